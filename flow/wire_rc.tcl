# WIRE PARASITICS
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and M6 only, so it is
# estimated with their own resistance and capacitance.
set tree_layers M5-M6
set_wire_rc -clock -layers {M5 M6}
