source flow/settings.tcl

# LIBRARIES OF ONE CORNER
suppress_message STA 1212
set process [expr {[info exists ::env(SBR_CORNER)] ? $::env(SBR_CORNER) : "TT"}]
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
if {![info exists ::env(SBR_CHECK_DB)]} {
    puts "FAIL clock_pin_slew: set SBR_CHECK_DB"
    exit 1
}
read_db $::env(SBR_CHECK_DB)
set block [ord::get_db_block]
source flow/wire_rc.tcl

# SBR_CHECK_SPEF reads the extracted wires of a routed database. Guides read back from a global route gave
# a worst register edge of 63 ps in run groute-g, where placement parasitics gave 264 ps and the extracted
# wires of run route-g 234 ps, so placement parasitics are the default before detailed route.
if {[info exists ::env(SBR_CHECK_SPEF)]} {
    read_spef $::env(SBR_CHECK_SPEF)
    set parasitics "extracted wires ($::env(SBR_CHECK_SPEF))"
} elseif {[info exists ::env(SBR_CHECK_GUIDES)]} {
    set_routing_layers -signal $signal_layers -clock $tree_layers
    read_guides $::env(SBR_CHECK_GUIDES)
    estimate_parasitics -global_routing
    set parasitics "global route guides"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
create_clock -name core_clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]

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

# REGISTER CLOCK PINS
set limit 60.0
set rows {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set group [expr {[behind_gate $iterm] ? "gated" : "free"}]
    lappend rows [list [get_full_name $pin] $group $slew [get_property $pin arrival_max_rise] \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
if {![llength $rows]} {
    puts "FAIL clock_pin_slew: no register clock pins found"
    exit 1
}

# REPORT
puts "parasitics: $parasitics, corner $process"
puts [format "%-6s %6s %8s %9s   %s" group pins "over 60" "worst ps" "worst pin"]
foreach group {gated free all} {
    set items [lmap row $rows {
        if {$group ne "all" && [lindex $row 1] ne $group} continue
        set row
    }]
    if {![llength $items]} continue
    set over [llength [lmap row $items { if {[lindex $row 2] <= $limit} continue; set row }]]
    set worst [lindex [lsort -real -index 2 $items] end]
    puts [format "%-6s %6d %8d %9.1f   %s" $group [llength $items] $over [lindex $worst 2] [lindex $worst 0]]
}

set counts {cells 0 buffers 0 gates 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master]} continue
    dict incr counts cells
    if {[string match BUF* $master]} {
        dict incr counts buffers
    }
    if {[string match ICG* $master]} {
        dict incr counts gates
    }
}
puts "cells [dict get $counts cells] (taps left out), buffers [dict get $counts buffers], clock gates [dict get $counts gates]"

if {[info exists ::env(SBR_PIN_LIST)]} {
    set handle [open $::env(SBR_PIN_LIST) w]
    foreach row $rows {
        puts $handle [join [lrange $row 0 3] " "]
    }
    close $handle
}

# Nets that drive registers, with their driver, span and worst register edge.
if {[info exists ::env(SBR_NET_LIST)]} {
    set units [$block getDbUnitsPerMicron]
    set slews {}
    foreach row $rows {
        dict set slews [lindex $row 4] [lindex $row 2]
    }
    set handle [open $::env(SBR_NET_LIST) w]
    puts $handle "net driver sinks width_um height_um worst_ps"
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst ""
        set xs {}
        set ys {}
        set sinks 0
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
                continue
            }
            incr sinks
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $slews $name]} {
                set worst [expr {$worst eq "" ? [dict get $slews $name] : max($worst, [dict get $slews $name])}]
            }
        }
        if {$driver eq "" || $worst eq ""} continue
        puts $handle [format "%s %s %d %.1f %.1f %.1f" [$net getName] [$driver getName] $sinks \
            [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $worst]
    }
    close $handle
}
