source flow/settings.tcl

# LIMITS
# Skew is the spread of late arrivals over every flop and macro clock pin at one corner. Insertion is the
# latest of them.
set max_skew_ps 60
set max_insertion_ps 450

# LIBRARIES OF ONE CORNER
suppress_message STA 1212
set process [expr {[info exists ::env(SBR_CORNER)] ? $::env(SBR_CORNER) : "SS"}]
foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${version}.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# DESIGN
if {[info exists ::env(SBR_CHECK_DB)]} {
    read_db $::env(SBR_CHECK_DB)
    source flow/wire_rc.tcl
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {[info exists ::env(SBR_CHECK_SPEF)]} {
        read_spef $::env(SBR_CHECK_SPEF)
    } elseif {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        file mkdir build/backend
        write_spef build/backend/clock_report.spef
        read_spef build/backend/clock_report.spef
    } else {
        estimate_parasitics -placement
    }
} elseif {[info exists ::env(SBR_CHECK_NETLIST)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_verilog $::env(SBR_CHECK_NETLIST)
    link_design [expr {[info exists ::env(SBR_CHECK_TOP)] ? $::env(SBR_CHECK_TOP) : "sbr"}]
} else {
    puts "FAIL clock_report: set SBR_CHECK_DB or SBR_CHECK_NETLIST"
    exit 1
}

create_clock -name core_clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]

# SINKS
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# A flop is gated when a clock gate stands between it and the clock port.
proc behind_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set groups {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set group [expr {[behind_gate $iterm] ? "gated flops" : "free flops"}]
    dict lappend groups $group [list $pin [arrival $pin]]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ni {"" NULL} && [get_property $pin is_clock]} {
            dict lappend groups macros [list $pin [arrival $pin]]
        }
    }
}

# REPORT
set all {}
puts [format "%-12s %6s %9s %9s %9s   (ps, %s, late arrival)" group pins min mean max $process]
dict for {group items} $groups {
    set times [lmap item $items { lindex $item 1 }]
    lappend all {*}$items
    puts [format "%-12s %6d %9.1f %9.1f %9.1f" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
if {![llength $all]} {
    puts "FAIL clock_report: no clock sinks found"
    exit 1
}
set sorted [lsort -real -index 1 $all]
set early [lindex $sorted 0]
set late [lindex $sorted end]
set skew [expr {[lindex $late 1] - [lindex $early 1]}]
set insertion [lindex $late 1]
puts [format "earliest %.1f ps at %s" [lindex $early 1] [get_full_name [lindex $early 0]]]
puts [format "latest   %.1f ps at %s" [lindex $late 1] [get_full_name [lindex $late 0]]]

set failed 0
if {$skew > $max_skew_ps} {
    puts [format "FAIL skew %.1f ps at %s, limit %d ps" $skew $process $max_skew_ps]
    set failed 1
}
if {$insertion > $max_insertion_ps} {
    puts [format "FAIL insertion %.1f ps at %s, limit %d ps" $insertion $process $max_insertion_ps]
    set failed 1
}
if {$failed} {
    exit 1
}
puts [format "PASS clock_report %s: skew %.1f ps, insertion %.1f ps" $process $skew $insertion]
