source flow/settings.tcl

# DATABASE
set design $::env(SBR_CHECK_DB)
if {[file extension $design] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {name faults detail} {
    if {[llength $faults]} {
        incr ::failed
        puts "FAIL $name: [llength $faults] faults, first: [lindex $faults 0]"
    } else {
        incr ::passed
        puts "PASS $name: $detail"
    }
}

proc layer_number {name} {
    return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# FLOW SETTINGS
set faults {}
if {$utilization != 0.46} { lappend faults "utilization setting $utilization, the target is 0.46" }
if {$aspect_ratio != 4.0} { lappend faults "aspect ratio setting $aspect_ratio, the target is 4" }
if {$top_signal_layer ne "M7"} { lappend faults "top signal layer $top_signal_layer, the target is M7" }
foreach range [list $signal_layers $clock_layers] {
    if {[lindex [split $range -] end] ne "M7"} { lappend faults "routing range $range does not end at M7" }
}
if {$supply_pin_layer ne "M9"} { lappend faults "supply pins on $supply_pin_layer, the target is M9" }
verdict settings $faults "46% utilization, 4:1, signals M1 to M7, supply pins on M9"

# OUTLINE AND UTILIZATION
# The outline is the one fixed at RTL freeze, to the nanometre.
set placed_core_width [expr {[$core dx] / $units}]
set placed_core_height [expr {[$core dy] / $units}]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set faults {}
foreach {name have want} [list \
    "core width" $placed_core_width $core_width "core height" $placed_core_height $core_height \
    "die width" $die_width [expr {$core_width + 2 * $core_margin}] \
    "die height" $die_height [expr {$core_height + 2 * $core_margin}]] {
    if {abs($have - $want) > 0.0005} {
        lappend faults [format "%s %.3f um, frozen at %.3f um" $name $have $want]
    }
}
verdict outline $faults [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $placed_core_width $placed_core_height]

# Repair buffers and scan flops add a few points to the 46% that the floorplan starts from.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set percent [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set faults {}
if {$percent < 44.0 || $percent > 52.0} {
    lappend faults [format "utilization %.1f%%" $percent]
}
verdict utilization $faults [format "%.1f%% of the core" $percent]

# MACROS
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set faults {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "[$inst getName] at [$inst getOrient]"
    }
}
verdict orientation $faults "[llength $macros] macros at R0 or MY"

set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] reaches out of the core"
    }
    if {![$inst isFixed]} {
        lappend faults "[$inst getName] is not fixed"
    }
}
verdict outside $faults "every macro is fixed inside the core"

set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "[$inst getName] overlaps [$other getName]"
        }
    }
}
verdict overlap $faults "no two macros overlap"

# Each macro must sit inside a hard blockage at least 1 um wider on every side that is not a core edge.
set halo [expr {round(1.0 * $units)}]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set want [list \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [lindex $want 0] && [$keep yMin] <= [lindex $want 1] &&
            [$keep xMax] >= [lindex $want 2] && [$keep yMax] >= [lindex $want 3]} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend faults "[$inst getName] has no halo"
    }
}
verdict halo $faults "every macro has a keep-out of 1 um or more"

# SPARE ROOM
set faults {}
set free 0.0
lassign [lmap value $spare_room { expr {round($value * $units)} }] room_x0 room_y0 room_x1 room_y1
set kept 0
foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$blockage isSoft] && [$keep xMin] == $room_x0 && [$keep yMin] == $room_y0 && [$keep xMax] == $room_x1 && [$keep yMax] == $room_y1} {
        set kept 1
    }
}
if {!$kept} {
    lappend faults "no keep-out over the spare room"
}
set room_area [expr {($room_x1 - $room_x0) * double($room_y1 - $room_y0) / $units / $units}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [$master isBlock]} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], $room_x1) - max([$box xMin], $room_x0)}]
    set dy [expr {min([$box yMax], $room_y1) - max([$box yMin], $room_y0)}]
    if {$dx > 0 && $dy > 0} {
        set used [expr {$used + $dx * double($dy) / $units / $units}]
    }
}
set free [expr {$room_area - $used}]
if {$free < $spare_room_free} {
    lappend faults [format "spare room has %.1f um2 free of %.1f, needs %.1f" $free $room_area $spare_room_free]
}
verdict spare_room $faults [format "%.1f um2 of %.1f free beside the journal match" $free $room_area]

# PINS
set faults {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        ev_* { set side west }
        upd_* { set side east }
        default { set side south }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "$name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set found [expr {
                [$box xMin] == [$die xMin] ? "west" :
                [$box xMax] == [$die xMax] ? "east" :
                [$box yMin] == [$die yMin] ? "south" :
                [$box yMax] == [$die yMax] ? "north" : "inside"}]
            if {$found ne $side} {
                lappend faults "$name on the $found edge, wanted $side"
            }
            if {[layer_number [[$box getTechLayer] getName]] > [layer_number M7]} {
                lappend faults "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    dict incr counts $side
}
verdict pin_side $faults "signal pins by side: $counts"

# SUPPLY AND ROUTING LAYERS
set faults {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend faults "no $net pin"
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                lappend faults "$net pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict supply_layers $faults "supply pins on $supply_pin_layer"

set faults {}
set top [layer_number M7]
if {[$block getMaxRoutingLayer] > $top} {
    lappend faults "the database allows routing up to layer [$block getMaxRoutingLayer]"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top} {
            lappend faults "[$net getName] routed on [$layer getName]"
            break
        }
    }
}
verdict signal_layers $faults "no signal wire above M7"

# SCAN
set faults {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match SDFH* [$master getName]]} {
        lappend scan_flops $inst
    } elseif {![string match ICG* [$master getName]]} {
        lappend faults "[$inst getName] is a [$master getName]"
    }
}
if {![llength $scan_flops]} {
    lappend faults "no scan flop"
}
verdict scan_swap $faults "[llength $scan_flops] SDFH flops, no other flop"

# A chain runs from scan_in[i] through SI and QN, past buffers and inverters, to scan_out[i].
proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    return $loads
}

# The net that drives this one through repair buffers.
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc trace_chain {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    set visited {}
    while {$net ne "NULL" && [llength $flops] <= 100000} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                return $flops
            }
        }
        set next "NULL"
        foreach iterm [next_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend flops [$inst getName]
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { set next [$output getNet] }
                }
                break
            }
        }
        if {[dict exists $visited $next]} {
            error "chain $index loops"
        }
        dict set visited $next 1
        set net $next
    }
    error "chain $index does not reach scan_out\[$index\]"
}

set faults {}
if {$scan_stitched} {
    set on_chain 0
    for {set i 0} {$i < $scan_chains} {incr i} {
        if {[catch {trace_chain $i} chain]} {
            lappend faults $chain
        } else {
            incr on_chain [llength $chain]
        }
    }
    if {![llength $faults] && $on_chain != [llength $scan_flops]} {
        lappend faults "$on_chain of [llength $scan_flops] scan flops are on a chain"
    }
    verdict scan_chains $faults "$scan_chains chains hold every scan flop"
} else {
    foreach inst $scan_flops {
        if {[source_net [[$inst findITerm SI] getNet]] ne [[$inst findITerm QN] getNet]} {
            lappend faults "[$inst getName] has SI off its own QN before stitching"
        }
    }
    verdict scan_chains $faults "not stitched at this stage: every SI is held on its own QN"
}

# SUMMARY
puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
