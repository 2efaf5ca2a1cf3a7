source flow/settings.tcl

set_thread_count $::env(SBR_HANDOFF_THREADS)
read_db $::env(SBR_HANDOFF_DB)
set out $::env(SBR_HANDOFF_DIR)

# ABSTRACT
write_abstract_lef $out/sbr.lef

# NETLISTS
# Fill and tap cells have no function and stay out of the netlist without supply pins. The netlist with
# supply pins keeps every cell, for LVS at the chip.
write_verilog -remove_cells {FILLER* TAPCELL*} $out/sbr.v
write_verilog -include_pwr_gnd $out/sbr_pg.v
