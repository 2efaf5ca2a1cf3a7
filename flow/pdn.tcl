source flow/settings.tcl
source flow/checks.tcl

read_db $stage_dir/1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer width pitch} {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
        -offset [expr {$pitch / 4}] -spacing [expr {$pitch / 2 - $width}]
}

# CORE GRID
# Rails on M1 and M2 rise straight to the M9 straps, which are the block's supply pins.
# Each stack is held to two cuts across, so that it takes few M3 to M7 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
straps core M9 $m9_width $m9_pitch
add_pdn_connect -grid core -layers {M1 M2}
# Cuts 100 nm apart in both stacks' via arrays: the default put V6 cuts 34 nm apart where the deck
# wants 45, and V8 needs 57.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.1 0.1}

# MACRO GRID
# The SRAM supply pins are M4 bars across the full width. M5 straps join them, and M8 straps over each
# macro tie the M5 straps to the M9 straps. M8 stays out of the core grid because pdngen then takes the
# rails between M8 straps for unconnected channels (PDN-0179), although the stacks reach them from M9.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
    -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
straps sram M5 $m5_width $m5_pitch
straps sram M8 $m8_width $m8_pitch
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

check_supplies $block

# SAVE
write_db $stage_dir/2_pdn.odb
