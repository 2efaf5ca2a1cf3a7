source flow/settings.tcl
source flow/checks.tcl
source flow/handoff_procs.tcl

set_thread_count $::env(SBR_HANDOFF_THREADS)
set corner $::env(SBR_CORNER)
read_corner_libraries $corner
read_db $::env(SBR_HANDOFF_DB)
read_spef $::env(SBR_HANDOFF_SPEF)
report_parasitic_annotation

# The flow SDC needs the built tree to count its budgets from the registers.
set ::clock_tree_built 1
read_constraints $::env(SBR_HANDOFF_SDC)

# MEAN CLOCK ARRIVAL
# Only the flow SDC sources the sign-off helper, so only its session writes the arrival.
if {[info exists ::env(SBR_HANDOFF_ARRIVAL)]} {
    set clock [get_name [lindex [all_clocks] 0]]
    set mean [mean_clock_arrival $clock]
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength [all_clocks]] != 1 || [llength $chosen] != 1} {
        utl::error FLW 602 "expected one clock and one reference register, found [llength [all_clocks]] and [llength $chosen]"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set out [open $::env(SBR_HANDOFF_ARRIVAL) w]
    puts $out "clock $clock"
    puts $out "corner $corner"
    puts $out [format "mean %.4f" $mean]
    puts $out "reference [get_full_name $pin]"
    puts $out [format "late %.4f" [get_property $pin arrival_max_rise]]
    puts $out [format "early %.4f" [get_property $pin arrival_min_rise]]
    close $out
}

if {[info exists ::env(SBR_HANDOFF_REPORT)]} {
    report_port_timing $::env(SBR_HANDOFF_REPORT)
}

# TIMING MODEL
if {[info exists ::env(SBR_HANDOFF_MODEL)]} {
    write_timing_model -library_name sbr_$corner -cell_name sbr $::env(SBR_HANDOFF_MODEL)
}
