# WIRE PARASITICS
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 to M7 only, so it is
# estimated with their own resistance and capacitance. Held to M5 and M6, where the SRAM straps take
# tracks, a gated trunk was detoured 100 um by the global router.
set tree_layers M5-M7
set_wire_rc -clock -layers {M5 M6 M7}
