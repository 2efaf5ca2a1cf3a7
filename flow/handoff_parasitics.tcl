source flow/settings.tcl

set_thread_count $::env(SBR_HANDOFF_THREADS)
read_db $::env(SBR_HANDOFF_DB)

# EXTRACTION
# The kit has one set of extraction rules, so every corner takes model 0 and the three SPEFs agree.
set corner $::env(SBR_CORNER)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SBR_HANDOFF_SPEF)
