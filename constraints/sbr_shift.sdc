# CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en has no case analysis here, so that its input delay is timed at scan_clk from the pin through its
# buffer tree to the scan-enable pin of every scan flop and the test enable of every clock gate, for setup
# and hold (Integration notes, Timing at the ports: 9,357 ps inside in this mode). With scan_en free both
# legs of each scan multiplexer are timed at scan_clk: the scan inputs, as in shifting, and the data inputs.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file models have a typical view only, so they carry twice the cell derate.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# event bus, west edge
set_input_delay {*}$outside -max 500 [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports ev_ready]
set_output_delay {*}$outside -min 0 [get_ports ev_ready]

# update bus, east edge
set_input_delay {*}$outside -max 445 [get_ports upd_ready]
set_input_delay {*}$outside -min 0 [get_ports upd_ready]
set_output_delay {*}$outside -max 445 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {upd_valid upd_data[*]}]

# reset and scan, south edge
set_input_delay {*}$outside -max 610 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 610 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
