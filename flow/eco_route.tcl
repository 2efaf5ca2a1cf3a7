source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/eco_droute.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
set start [expr {[info exists ::env(SBR_ECO_START)] ? $::env(SBR_ECO_START) : "$stage_dir/8_patch"}]
read_db $start.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# DETAILED ROUTE
# SBR_ECO_ROUTE is "changed" to route only the changed nets, with every other net's wires as they are, or
# "whole" to route the block again from every net's guides.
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
set ::eco_mode [expr {[info exists ::env(SBR_ECO_ROUTE)] ? $::env(SBR_ECO_ROUTE) : "changed"}]
set mode $::eco_mode
set changed [eco_read_nets $start.nets]
utl::info FLW 830 "$mode route, [dict size $changed] changed nets"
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
if {$mode eq "whole"} {
    eco_clear_all_wires
} elseif {$mode eq "changed"} {
    eco_keep_guides $changed
} else {
    utl::error FLW 831 "SBR_ECO_ROUTE is $mode, not changed or whole"
}
set attempts [eco_route_open_nets $report_dir/8_eco_drc.rpt changed]
utl::info FLW 825 "detailed route: [eco_count_markers $report_dir/8_eco_drc.rpt] markers after $attempts attempts"
eco_antennas $report_dir/8_eco_drc.rpt

# Fill and the supply connections follow in the final stage, as in the base.
write_db $stage_dir/8_eco.odb
