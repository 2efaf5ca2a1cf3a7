source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/eco_droute.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db [expr {[info exists ::env(SBR_ECO_START)] ? $::env(SBR_ECO_START) : "$stage_dir/8_patch.odb"}]
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# DETAILED ROUTE
# Only the nets whose wires the patch stage cleared have guides, and they are the changed set.
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment M2-M7 0.25
# A first pass of the base carried on with timing open (SBR_ECO_FALLBACK names its routed database)
# keeps that database when the round's route fails, so that every later check runs.
proc eco_route_failed {message} {
    global stage_dir report_dir
    if {[info exists ::env(SBR_ECO_FALLBACK)] && $::env(SBR_ECO_FALLBACK) ne ""} {
        utl::warn FLW 828 "$message: $::env(SBR_ECO_FALLBACK) is carried on without the round's repair"
        file copy -force $report_dir/8_route_drc.rpt $report_dir/8_eco_drc.rpt
        file copy -force $::env(SBR_ECO_FALLBACK) $stage_dir/8_eco.odb
        exit
    }
    utl::error FLW 821 $message
}
set changed {}
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        dict set changed [$net getName] $net
    }
}
if {![dict size $changed]} {
    utl::info FLW 829 "no net to route: the database is passed on"
    write_db $stage_dir/8_eco.odb
    if {[file exists $report_dir/8_route_drc.rpt]} {
        file copy -force $report_dir/8_route_drc.rpt $report_dir/8_eco_drc.rpt
    } else {
        close [open $report_dir/8_eco_drc.rpt w]
    }
    exit
}
set attempts [eco_route_open_nets $report_dir/8_eco_drc.rpt changed]
utl::info FLW 825 "detailed route: [eco_count_markers $report_dir/8_eco_drc.rpt] markers after $attempts attempts"
eco_antennas $report_dir/8_eco_drc.rpt changed

# Fill and the supply connections follow in the final stage, as in the base.
write_db $stage_dir/8_eco.odb
