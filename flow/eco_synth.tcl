yosys -import
rename synth flow_synth
proc synth {args} {
    flow_synth {*}$args
    if {"-flatten" in $args} {
        script $::env(SBR_SYNTH_EDIT)
    }
}
source $::env(SCRIPTS_DIR)/synth.tcl
