source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_eco.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# ROUTER MARKERS
set handle [open $report_dir/8_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# FILL
# Every threshold flavour needs its own filler, or filler_placement stops (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# FINAL DATABASE
# Database and DEF go out before extraction, which drops the router's patches.
write_db $stage_dir/8_final.odb
write_def $stage_dir/8_final.def
write_verilog $stage_dir/8_final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/8_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_final.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/8_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/8_final_hold.rpt
report_design_area
utl::info FLW 502 [format "final: %d route violations, setup %.1f ps, hold %.1f ps" \
    $violations [sta::worst_slack -max] [sta::worst_slack -min]]

if {$violations > 0} {
    if {[info exists ::env(SBR_ROUTE_OPEN_TIMING)] && $::env(SBR_ROUTE_OPEN_TIMING)} {
        utl::warn FLW 504 "$violations routing violations, see $report_dir/8_eco_drc.rpt, carried on to the GDS"
    } else {
        utl::error FLW 503 "$violations routing violations, see $report_dir/8_eco_drc.rpt"
    }
}
