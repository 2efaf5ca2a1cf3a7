source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl

# DESIGN
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(SBR_NETLIST)
link_design sbr

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, %.1f%% of the frozen core %.3f x %.3f um" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $core_width $core_height]

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]] \
    -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO GROUPS
# Bank numbers come from the generate blocks, so that each journal bank stands next to the order banks it serves.
foreach group {order journal level} {
    set bank($group) {}
}
set occupancy {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend occupancy $inst
    } elseif {[regexp {g_(order|journal|level)_bank\\?\[(\d+)\\?\]} $name -> group index]} {
        dict set bank($group) $index $inst
    } else {
        utl::error FLW 10 "macro $name ($master) belongs to no bank group"
    }
}
foreach {group count} {order 8 journal 4 level 8} {
    if {[dict size $bank($group)] != $count} {
        utl::error FLW 11 "found [dict size $bank($group)] $group banks, expected $count"
    }
}
if {[llength $occupancy] != 1} {
    utl::error FLW 12 "found [llength $occupancy] occupancy macros, expected 1"
}

proc bank {group index} {
    return [dict get $::bank($group) $index]
}

# MACRO COLUMNS
# Each pair faces across one pin channel: the west bank is mirrored (pins east), the east bank is not.
set order_row [list \
    [list [bank order 0] [bank order 1]] \
    [list [bank journal 0] [bank journal 1]] \
    [list [bank order 2] [bank order 3]] \
    lanes \
    [list [bank order 4] [bank order 5]] \
    [list [bank journal 2] [bank journal 3]] \
    [list [bank order 6] [bank order 7]]]
set level_north [list [list [bank level 0] [bank level 1]] [list [bank level 2] [bank level 3]]]
set level_south [list [list [bank level 4] [bank level 5]] [list [bank level 6] [bank level 7]]]

set macro_width [expr {[[[bank order 0] getMaster] getWidth] / double($units)}]
set pair_width [expr {2 * $macro_width + $pin_channel}]
set spare [expr {$core_width - 8 * $pair_width - $turn_width - $ingress_width - $lanes_width - $egress_width}]
set gap_scale [expr {1.0 + $spare / ($ingress_width + $lanes_width + $egress_width)}]
foreach gap {ingress_width lanes_width egress_width} {
    set $gap [expr {[set $gap] * $gap_scale}]
    if {[set $gap] < $least_gap} {
        utl::error FLW 13 [format "%s of %.1f um is below %.1f um: the core is too narrow for the macro rows" $gap [set $gap] $least_gap]
    }
}
puts [format "Floorplan: ingress %.1f um, lanes %.1f um, turn %.1f um, egress %.1f um" $ingress_width $lanes_width $turn_width $egress_width]

# Macro widths are off the site grid, so each position is rounded up from the edge of the one before.
proc snap {value} {
    return [expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid}]
}

proc place_pair {pair x north} {
    lassign $pair west east
    set height [expr {[[$west getMaster] getHeight] / double($::units)}]
    set y [expr {$north ? $::y1 - $height : $::y0}]
    place_macro -macro_name [$west getName] -location [list [snap $x] $y] -orientation MY
    set x [expr {[[$west getBBox] xMax] / double($::units) + $::pin_channel}]
    place_macro -macro_name [$east getName] -location [list [snap $x] $y] -orientation R0
    return [expr {[[$east getBBox] xMax] / double($::units)}]
}

set x [expr {$x0 + $ingress_width}]
foreach pair $order_row {
    if {$pair eq "lanes"} {
        set x [expr {$x + $lanes_width}]
        continue
    }
    set x [place_pair $pair $x 1]
}
# The highway leaves the south strip and climbs between the level columns, so it needs a gap to turn through.
set level_x [expr {$x + $turn_width}]
set x $level_x
foreach pair $level_north {
    set x [place_pair $pair $x 1]
}
set x $level_x
foreach pair $level_south {
    set x [place_pair $pair $x 0]
}

# The occupancy map sits in the north-east corner facing west, with the output stage below it.
set occupancy [lindex $occupancy 0]
set width [expr {[[$occupancy getMaster] getWidth] / double($units)}]
set height [expr {[[$occupancy getMaster] getHeight] / double($units)}]
place_macro -macro_name [$occupancy getName] -orientation R0 \
    -location [list [expr {floor(($x1 - $width) / $macro_grid) * $macro_grid}] [expr {$y1 - $height}]]
set occupancy_bottom [expr {$y1 - $height - $macro_halo}]

check_macros $block

# TAPS
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# HALOS AND CHANNEL MOUTHS
# The halos match the rows that tapcell has cut around each macro.
proc micron {value} {
    return [expr {round($value * $::units)}]
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [micron $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [micron $x0])}] [expr {max([$box yMin] - $halo, [micron $y0])}] \
        [expr {min([$box xMax] + $halo, [micron $x1])}] [expr {min([$box yMax] + $halo, [micron $y1])}]
}

# Soft blockages below each pin channel keep the global placer from packing cells where its wires turn into
# the highway. They are soft because the detailed placer takes every blockage as hard.
foreach pair [concat $order_row $level_north] {
    if {$pair eq "lanes"} continue
    lassign $pair west east
    set top [[$west getBBox] yMin]
    set mouth [odb::dbBlockage_create $block \
        [[$west getBBox] xMax] [expr {$top - [micron $mouth_depth]}] [[$east getBBox] xMin] $top]
    $mouth setSoft
}
foreach pair $level_south {
    lassign $pair west east
    set bottom [[$west getBBox] yMax]
    set mouth [odb::dbBlockage_create $block \
        [[$west getBBox] xMax] $bottom [[$east getBBox] xMin] [expr {$bottom + [micron $mouth_depth]}]]
    $mouth setSoft
}

# SPARE ROOM
# The journal match logic of both lanes is placed in the lanes column level with the journal banks. A soft
# keep-out at the south end of that group holds room for the late changes. A hard one left the taps inside
# it off their rows (DPL-0004).
lassign $spare_room room_x0 room_y0 room_x1 room_y1
set room [odb::dbBlockage_create $block [micron $room_x0] [micron $room_y0] [micron $room_x1] [micron $room_y1]]
$room setSoft

# PINS
# Pins are centred on a track, M4 on the east and west edges and M5 on the south edge.
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc side_pins {names x top} {
    set pitch [expr {($top - $::y0 - 4.0) / [llength $names]}]
    set y [expr {$::y0 + 2.0 + $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer M4 -pin_size {0.24 0.024} -force_to_die_boundary \
            -location [list [expr {$x == 0 ? 0.12 : $x - 0.12}] [on_track $y 0.012 0.048]]
        set y [expr {$y + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

set die_x1 [expr {$x1 + $core_margin}]
side_pins [concat [lrange [bus ev_data 128] 0 63] ev_valid ev_ready [lrange [bus ev_data 128] 64 end]] 0 $y1
# The update pins stop below the occupancy map, which covers the north end of the east edge.
side_pins [concat [lrange [bus upd_data 128] 0 63] upd_valid upd_ready [lrange [bus upd_data 128] 64 end]] $die_x1 $occupancy_bottom

proc south_pin {name x} {
    place_pin -pin_name $name -layer M5 -pin_size {0.024 0.24} -force_to_die_boundary \
        -location [list [on_track $x 0.012 0.048] 0.12]
}

set middle [expr {($x0 + $x1) / 2}]
south_pin clk $middle
south_pin scan_en [expr {$middle - 2.0}]
# rst_n also reaches the ready register and the accept of the ingress within the cycle, with 468 ps inside the
# block, so it enters at the west end of the south edge, between the scan pins of chains 3 and 4.
south_pin rst_n [expr {$x0 + 4 * $core_width / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
    set x [expr {$x0 + ($i + 0.5) * $core_width / $scan_chains}]
    south_pin "scan_in\[$i\]" [expr {$x - 1.0}]
    south_pin "scan_out\[$i\]" [expr {$x + 1.0}]
}

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    utl::error FLW 14 "ports without a pin: $unplaced"
}

# SAVE
file mkdir $stage_dir
write_db $stage_dir/1_floorplan.odb
