source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl

read_db $stage_dir/3_scan.odb
set block [ord::get_db_block]
read_constraints constraints/sbr_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
check_constrained

# PORT BUFFERS
# The buffers that ABC left are taken out first, so that repair buffers the placed nets afresh.
remove_buffers
# buffer_ports skips scan_en because of its case analysis, so its buffer is inserted by name.
buffer_ports -inputs -outputs
insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name input_scan_en -net_name scan_en_buffered

# GLOBAL PLACEMENT
# Timing weights are set once, at 30% overflow: each weighting runs a full repair_design, which took half an
# hour at this size.
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1 \
    -timing_driven_net_reweight_overflow {30}

# REPAIR
# The case analysis is lifted while slews and fanouts are repaired, so that scan_en gets its buffer tree too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
write_db $stage_dir/4_place_legal.odb

# Timing repair is skipped while the worst slack is beyond a tenth of the period: such paths need RTL
# changes, and repair_timing spent over an hour on them without closing any.
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]
set worst [sta::worst_slack -max]
if {$worst > -0.1 * $period} {
    repair_timing -setup -repair_tns 100
    detailed_placement
} else {
    utl::warn FLW 17 [format "worst slack %.1f ps is beyond a tenth of the period: timing repair skipped" $worst]
}
check_placement -verbose
check_macros $block

# REPORTS
estimate_parasitics -placement
file mkdir $report_dir
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/4_place_setup.rpt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1 > $report_dir/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_cell_mix $report_dir/4_place_cells.rpt
check_constrained

# SAVE
write_db $stage_dir/4_place.odb
