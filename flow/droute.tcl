source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/7_groute.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# DETAILED ROUTE
# The router is held to 20 iterations. The first pass still had about 400 markers after 19, in 105
# minutes, and the stock limit of 64 would take hours more.
set_routing_layers -signal $signal_layers -clock $tree_layers
detailed_route -output_drc $report_dir/8_route_drc.rpt -verbose 1 -droute_end_iter 20
set handle [open $report_dir/8_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
utl::info FLW 501 "detailed route: $violations violations"

write_db $stage_dir/8_route.odb
