set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(SBR_FLOW_DIR)] ? $::env(SBR_FLOW_DIR) : "build/flow"}]
set stage_dir $flow_dir/stages
set report_dir $flow_dir/reports
set threads 8

# FLOORPLAN
set utilization 0.46
set aspect_ratio 4.0
# The outline was fixed at RTL freeze from the 46% utilization of that synthesis, and no longer follows the
# netlist, so that later netlists keep every macro and pin in place.
set core_width 523.476
set core_height 131.760
set core_margin 2.16                    ;# die edge to core, a multiple of the row and M4 pitches
set macro_grid 0.054                    ;# one site
set pin_channel 14.0                    ;# between facing macro pin edges
set ingress_width 24.0
set lanes_width 30.0
set egress_width 30.0
set turn_width 10.8                      ;# between the order and level sections
set least_gap 8.0
set macro_halo 1.08
set mouth_depth 6.0                     ;# soft blockage at each pin channel mouth
set tap_distance 25
set spare_room {199.908 92.070 212.868 98.550}  ;# x0 y0 x1 y1 beside the journal match, held for the late changes
set spare_room_free 45.0                ;# um2 left free there: 250 cells of 0.09 um2 at half density

# POWER GRID
set rail_pitch 0.54
set m9_width 1.0
set m9_pitch 5.4                        ;# each net, so that every channel and the occupancy map see both nets
set m8_width 1.6
set m8_pitch 10.8
set m5_width 0.12
set m5_pitch 2.16
set supply_pin_layer M9

# SIGNAL ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# SCAN
set scan_chains 16
set scan_stitched 0

# PLACEMENT
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
