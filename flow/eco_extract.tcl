source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_route.odb
source flow/wire_rc.tcl

# EXTRACTION
# The routed database is extracted in a session of its own, because extraction drops the router's patches
# and the ECO's detailed route must start from the routed wires as they are.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/8_eco_in.spef
