source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/eco_droute.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_patch.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# DETAILED ROUTE
# Only the nets whose wires the patch stage cleared have guides, and they are the changed set.
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment M2-M7 0.25
proc eco_route_failed {message} {
    utl::error FLW 821 $message
}
set changed {}
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        dict set changed [$net getName] $net
    }
}
set attempts [eco_route_open_nets $report_dir/8_eco_drc.rpt changed]
utl::info FLW 825 "detailed route: [eco_count_markers $report_dir/8_eco_drc.rpt] markers after $attempts attempts"
eco_antennas $report_dir/8_eco_drc.rpt changed

# Fill and the supply connections follow in the final stage, as in the base.
write_db $stage_dir/8_eco.odb
