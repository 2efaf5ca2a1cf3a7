source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/6_cts.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
set_dont_use $dont_use_cells
file mkdir $report_dir

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment M2-M7 0.25
pin_access

# The router lists every overflowing edge in its congestion report, so the total is summed from there.
proc route_and_count {report args} {
    file delete $report
    global_route {*}$args -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set handle [open $report]
        foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
            incr overflow $count
        }
        close $handle
    }
    return $overflow
}

# The router is resistance aware. Without it, the tree nets above the leaves were detoured around the
# crowded middle band on M5 and M6, and the slow-corner spread of the tree grew from 143 to 214 ps.
set overflow [route_and_count $report_dir/7_groute_congestion.rpt -congestion_iterations 50 -allow_congestion -resistance_aware]
utl::info FLW 401 "global route overflow $overflow"

# REPAIR ON ROUTED PARASITICS
# Setup is repaired on the global route's parasitics.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 5 -repair_tns 100

# Slews, loads and hold are repaired on placement parasitics, with the global route kept incremental. On
# routed ones every hold buffer reran the global router on its nets, and the repair had not ended after 40
# minutes, and the slew repair of run groute-g stopped on a new net (GRT-0183, heap underflow in the 3D maze
# route). The scan enable is left free, so that its tree and the shift paths are repaired too. Held at 0,
# its tree kept wires of the second layout run with 1.015 ns of slew at the ingress flops. The margins cover
# nets that detailed routing makes longer than their estimate, since the fifth pass kept 175 slew misses at
# sign-off on repair buffers' nets with no margin, and lost about 10 ps of hold after global route.
estimate_parasitics -placement
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement
set overflow [route_and_count $report_dir/7_groute_congestion_repaired.rpt -end_incremental -allow_congestion -resistance_aware]
check_placement

# Hold is read again on routed parasitics, for the record only. A second repair round there reran the
# global router for each hold buffer and had not ended after an hour.
estimate_parasitics -global_routing
report_clock_skew
unset_case_analysis [get_ports scan_en]
report_worst_slack -min
set_case_analysis 0 [get_ports scan_en]

# JUDGEMENT
# Detailed routing is started only on a routable and nearly closed design: no overflow, and setup
# within 5% of the period at this stage.
estimate_parasitics -global_routing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report_dir/7_groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/7_groute_hold.rpt
report_design_area
utl::info FLW 402 [format "global route: overflow %d, setup %.1f ps, hold %.1f ps" $overflow $setup $hold]

write_db $stage_dir/7_groute.odb
write_guides $stage_dir/7_groute.guide

if {$overflow > 0} {
    utl::error FLW 403 "global route overflows by $overflow, see $report_dir/7_groute_congestion.png"
}
# A first pass may be carried to the GDS with timing open (SBR_ROUTE_OPEN_TIMING=1), so that every later
# check runs and each miss is known.
if {$setup < -56} {
    if {[info exists ::env(SBR_ROUTE_OPEN_TIMING)] && $::env(SBR_ROUTE_OPEN_TIMING)} {
        utl::warn FLW 406 [format "setup slack %.1f ps at global route is worse than -56 ps, routed anyway" $setup]
    } else {
        utl::error FLW 404 [format "setup slack %.1f ps at global route is worse than -56 ps" $setup]
    }
}
