source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/eco_droute.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
set tag $::env(SBR_ECO)
set start $::env(SBR_ECO_START)
# A placed database without wires can stand in for the routed one while the edit is developed.
set routed [expr {![info exists ::env(SBR_ECO_UNROUTED)] || !$::env(SBR_ECO_UNROUTED)}]
read_db $start.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source flow/wire_rc.tcl
set ::clock_tree_built 1
file mkdir $stage_dir $report_dir

# PARASITICS OF THE START
# The previous revision's extracted wires, read per corner as sign-off reads them. The constraints are
# read after them, so that the port budgets take their reference clock pin as sign-off takes it: read
# on wires without parasitics, the reference moved and the start's hold misses from ev_data into the
# ingress skid read as met.
if {$routed} {
    foreach corner {slow fast} {
        read_spef -corner $corner $start.spef
    }
}
read_constraints constraints/sbr_func.sdc
if {$routed} {
    utl::info FLW 801 [format "start: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# MISSES OF THE START
# The nets of the worst path to each endpoint that misses on the start's extraction, with scan enable
# free for hold, are freed for the repair beside the patch's, so that the revision also closes what its
# start left open; the hold repair brings them to its margin. The clock network stays held. Only paths
# that miss are freed: with every hold path within the repair's 8 ps margin freed as well (107 on
# round-p), the hold repair of the start took its setup from -19.5 ps to -36.9 ps, and the patch's setup
# repair over 2,986 free cells ended at -125.5 ps on estimates (run eco1-p), where it had closed at
# -1.0 ps over 2,162 (run eco1-o).
proc find_named {kind name} {
    set found [$::block find$kind $name]
    if {$found eq "NULL"} {
        set found [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $found
}

proc miss_path_nets {path_ends} {
    set nets {}
    foreach path_end $path_ends {
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            set slash [string last / $name]
            if {$slash < 0} {
                set term [find_named BTerm $name]
            } else {
                set inst [find_named Inst [string range $name 0 [expr {$slash - 1}]]]
                set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
            }
            if {$term eq "NULL"} {
                utl::error FLW 848 "pin $name of a missing path is not in the database"
            }
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

set hold_margin 8                       ;# ps
set miss_nets {}
if {$routed} {
    unset_case_analysis [get_ports scan_en]
    set hold_misses [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    set hold_count [llength $hold_misses]
    set miss_nets [miss_path_nets $hold_misses]
    set_case_analysis 0 [get_ports scan_en]
    set setup_misses [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    set setup_count [llength $setup_misses]
    set miss_nets [lsort -unique [concat $miss_nets [miss_path_nets $setup_misses]]]
    utl::info FLW 845 "start: $hold_count hold endpoints and $setup_count setup endpoints miss, [llength $miss_nets] nets on their paths"
}

# CELLS AND NETS AS STARTED
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    return [lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]]
}

if {$routed} {
    remove_fillers
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [net_pins $net]
}

set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment M2-M7 0.25
if {$routed} {
    global_route -start_incremental
}

# NETLIST OF THE START
# The cone comparison reads the database from a flat dump, with the names as the database holds them.
proc dump_database {file} {
    set dump [open $file w]
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        puts $dump [join [list I [$inst getName] [$master getName] {*}[$inst getLocation]] \t]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            puts $dump [join [list P [$inst getName] [[$iterm getMTerm] getName] [$net getName]] \t]
        }
    }
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $dump [join [list T [$bterm getName] [$net getName] [$bterm getIoType]] \t]
    }
    close $dump
}

proc cone_script {args} {
    set liberty [list $::platform_dir/lib/NLDM/asap7sc7p5t_*_*VT_SS_nldm_2*.lib* $::platform_dir/lib/NLDM/fake*.lib]
    set failed [catch {exec python3 scripts/eco_cone.py --liberty {*}$liberty --new $::env(SBR_ECO_NETLIST) {*}$args 2>@1} message]
    puts $message
    return [expr {!$failed}]
}

dump_database $report_dir/8_patch_start.txt

# CHANGED CONES
set patch_file $report_dir/8_patch.txt
set variants {}
if {[info exists ::env(SBR_ECO_SELECT)] && $::env(SBR_ECO_SELECT) ne ""} {
    set variants [list --select $::env(SBR_ECO_SELECT)]
    foreach {script netlist} $::env(SBR_ECO_COFACTORS) {
        lappend variants --cofactor $script $netlist
    }
}
if {![cone_script --base $::env(SBR_ECO_BASE) --design $::env(SBR_ECO_DESIGN) \
        --database $report_dir/8_patch_start.txt --expected $::env(SBR_ECO_REGISTERS) --tag $tag \
        --patch $patch_file {*}$variants]} {
    utl::error FLW 802 "the cone comparison failed"
}

# PATCH
set new_cells {}
set new_flops {}
set old_data {}
set handle [open $patch_file]
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line \t] kind first second third
    switch $kind {
        cell {
            set master [$db findMaster $second]
            if {$master eq "NULL"} {
                utl::error FLW 803 "no master $second"
            }
            lappend new_cells [odb::dbInst_create $block $master $first]
        }
        flop {
            set inst [odb::dbInst_create $block [$db findMaster $second] $first]
            lappend new_cells $inst
            lappend new_flops [list $inst $third]
        }
        net {
            set net [odb::dbNet_create $block $first]
            $net setSigType SIGNAL
        }
        connect {
            set inst [$block findInst $first]
            set net [$block findNet $third]
            if {$inst eq "NULL" || $net eq "NULL"} {
                utl::error FLW 804 "patch line names a missing instance or net: $line"
            }
            [$inst findITerm $second] connect $net
        }
        reconnect {
            set iterm [[$block findInst $first] findITerm $second]
            set net [$block findNet $third]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                utl::error FLW 805 "patch line names a missing pin or net: $line"
            }
            if {[$iterm getNet] ne "NULL"} {
                lappend old_data [[$iterm getNet] getName]
                $iterm disconnect
            }
            $iterm connect $net
        }
        default {
            utl::error FLW 806 "cannot read patch line: $line"
        }
    }
}
close $handle
global_connect

# DEAD GATES
# Cells left without loads by the reconnected pins are removed, back to registers, ports and macros.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set removed {}
set queue $old_data
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set source [driver_of $net]
    if {[llength [$net getITerms]] > ($source ne "" ? 1 : 0)} continue
    if {$source ne ""} {
        set inst [$source getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
utl::info FLW 807 "[llength $new_cells] cells added, [llength $removed] dead cells removed"

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, found outward from the old cells
# over a few rounds, and is then legalized with every other cell locked.
proc neighbours_mean {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed $neighbour]} continue
            lassign [dict get $placed $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return ""
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    set box [$inst getBBox]
    dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting]} {incr round} {
    set later {}
    set found {}
    foreach inst $waiting {
        set mean [neighbours_mean $inst $placed]
        if {$mean eq ""} {
            lappend later $inst
        } else {
            dict set found $inst $mean
        }
    }
    dict for {inst mean} $found {
        dict set placed $inst $mean
        $inst setLocation {*}$mean
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} {
    utl::error FLW 808 "[llength $waiting] new cells have no placed neighbour, first: [[lindex $waiting 0] getName]"
}

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New cells keep a site clear on each side. In the base's ECO round, with new cells legalized against
# unchanged ones, the router stopped twice at the same scan flop's enable pin (DRT-1231).
foreach inst $new_cells {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $new_cells {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# CLOCK LEAVES
# A new flop hangs on the nearest leaf buffer below its own source: the root for a free register, or
# its clock gate. A leaf is a net of the tree that clocks registers.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_leaves {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set clocks_flops 1
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
        if {$clocks_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_leaf {leaves inst} {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set source [driver_of $net]
        if {$source eq ""} {
            set here [list $x $y]
        } else {
            set here [center [$source getInst]]
        }
        set distance [expr {abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# A gate split by the tree stage counts with all its clones.
set root [[$block findBTerm clk] getNet]
foreach item $new_flops {
    lassign $item inst source
    set leaves {}
    if {$source eq "clk"} {
        set leaves [tree_leaves $root]
    } else {
        foreach gate [$block getInsts] {
            set name [$gate getName]
            if {$name eq $source || [string first "${source}_clone" $name] == 0} {
                lappend leaves {*}[tree_leaves [[$gate findITerm GCLK] getNet]]
            }
        }
    }
    lassign [nearest_leaf $leaves $inst] leaf distance
    if {$leaf eq ""} {
        utl::error FLW 809 "no clock leaf below $source for [$inst getName]"
    }
    [$inst findITerm CLK] connect $leaf
    utl::info FLW 810 [format "%s clocked from %s, %.1f um from its buffer" [$inst getName] [$leaf getName] \
        [expr {double($distance) / $units}]]
}

# SCAN CHAINS
# A new flop joins the chain of its nearest chain flop, after it, or before it where that flop ends
# the chain. It never goes between the two stages of the reset register. SDFH has QN only, so each
# flop takes its scan input from the QN of the one before.
set chains {}
set handle [open $::env(SBR_ECO_CHAINS)]
foreach line [split [string trim [read $handle]] \n] {
    lappend chains [lrange $line 2 end]
}
close $handle

foreach item $new_flops {
    set inst [lindex $item 0]
    lassign [center $inst] x y
    set best ""
    set index -1
    foreach chain $chains {
        incr index
        foreach name $chain {
            set member [$block findInst $name]
            if {$member eq "NULL"} {
                utl::error FLW 811 "chain flop $name is not in the database"
            }
            lassign [center $member] here_x here_y
            set distance [expr {abs($here_x - $x) + abs($here_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $index $name $distance]
            }
        }
    }
    lassign $best index name
    set chain [lindex $chains $index]
    set position [expr {[lsearch -exact $chain $name] + 1}]
    if {$position == [llength $chain]} {
        incr position -1
    }
    if {$position == 1 && [string match u_reset* [lindex $chain 0]]} {
        set position 2
    }
    set next [$block findInst [lindex $chain $position]]
    set scan_input [[$next findITerm SI] getNet]
    # Hold repair may have put buffers between two chain flops: the new flop goes after them.
    if {$position > 0} {
        set previous [$block findInst [lindex $chain [expr {$position - 1}]]]
        set link $scan_input
        while {$link ne [[$previous findITerm QN] getNet]} {
            set source [driver_of $link]
            if {$source eq "" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} break
            set link [[[$source getInst] findITerm A] getNet]
        }
        if {$link ne [[$previous findITerm QN] getNet]} {
            utl::error FLW 812 "chain $index in $::env(SBR_ECO_CHAINS) does not match the database at [lindex $chain $position]"
        }
    }
    [$inst findITerm SI] connect $scan_input
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    lset chains $index [linsert $chain $position [$inst getName]]
    utl::info FLW 813 "[$inst getName] joins chain $index at place $position of [llength $chain]"
}

set handle [open $stage_dir/8_eco.chains w]
set index 0
foreach chain $chains {
    puts $handle [concat $index [llength $chain] $chain]
    incr index
}
close $handle

# TIMING OF THE PATCH
# The patch's cells come from the synthesis of the whole RTL and are placed without repair: on ECO 1 its
# compares drove up to 33 loads from single-strength cells and the routed patch missed setup by 2.26 ns
# (run eco1-h). They are now sized and buffered on placement estimates, with hold repaired after. Only
# the patch's nets and the cells on them may change: every other cell and net of the start is held with
# dont_touch for the repair and released after it. A cell of the start on a patch net stays free, since
# the repair stops where it would buffer a net with a held load (RSZ-3006). Freeing four levels of the
# start's logic in front of the patch as well gained nothing (-490 against -469 ps on ECO 1), since the
# miss lies in the patch's depth. Registers are not held either, for the same reason; a cell of the
# start that the repair resizes counts as resized. A repair that stops is reported and the patch goes on
# as far as it got: the route and sign-off judge its timing.
set free_nets {}
foreach name $miss_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set free_nets $net 1
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set free_nets $net 1
        }
    }
}
set free {}
foreach net [dict keys $free_nets] {
    foreach iterm [$net getITerms] {
        dict set free [$iterm getInst] 1
    }
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $free $inst] && ![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets $net] && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
proc patch_state {label} {
    set setup [sta::worst_slack -max]
    set setup_count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::worst_slack -min]
    set hold_count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    set_case_analysis 0 [get_ports scan_en]
    utl::info FLW 840 [format "%s: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints (scan enable free), %d slew and %d load misses, placement estimates" \
        $label $setup $setup_count $hold $hold_count [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair $inst [[$inst getMaster] getName]
}

# BUFFER CHAINS
# The setup repair can string single-load buffers in series as a delay line: on ECO 1 it placed ten
# BUFx6f within 5 um on the partial flag's path (176 ps), which then set the worst path of the routed
# revision (run eco1-n). Every run of three or more of the repair's own buffers, each driving only the
# next, is removed, and the slew repair runs again on the nets that they leave.
proc remove_buffer_chains {before} {
    set block [ord::get_db_block]
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before $inst] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            dict set added $inst 1
        }
    }
    set next {}
    set fed {}
    foreach inst [dict keys $added] {
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [dict exists $added [lindex $loads 0]]} {
            dict set next $inst [lindex $loads 0]
            dict set fed [lindex $loads 0] 1
        }
    }
    set names {}
    set chains 0
    foreach inst [dict keys $next] {
        if {[dict exists $fed $inst]} continue
        set chain [list $inst]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= 3} {
            incr chains
            foreach member $chain {
                lappend names [$member getName]
            }
        }
    }
    utl::info FLW 844 "[llength $names] repair buffers in $chains chains of three or more removed"
    # An empty list would make remove_buffers strip every buffer, the clock tree's too.
    if {[llength $names]} {
        remove_buffers {*}$names
        repair_design -slew_margin 10 -cap_margin 10
    }
}

# The start's hold misses are repaired on its extraction, since the estimates of the clock nets lose the
# late capture clocks that make them.
if {[llength $miss_nets]} {
    unset_case_analysis [get_ports scan_en]
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
        utl::warn FLW 846 "the hold repair of the start's misses stopped: $message"
    }
    set_case_analysis 0 [get_ports scan_en]
    utl::info FLW 847 [format "start's misses repaired on its extraction: setup %.1f ps, hold %.1f ps" \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

estimate_parasitics -placement
patch_state "patch placed"
utl::info FLW 841 "[dict size $free] cells and [dict size $free_nets] nets free for the repair, [llength $held_cells] cells and [llength $held_nets] nets held"
foreach {label command} {
    slew {repair_design -slew_margin 10 -cap_margin 10}
    setup {repair_timing -setup -skip_gate_cloning -skip_pin_swap -max_passes 20}
    chains {remove_buffer_chains $before_repair}
    hold {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10}
} {
    if {$label eq "hold"} {
        unset_case_analysis [get_ports scan_en]
    }
    # On ECO 1 over round-p the setup repair stopped in its first iteration on GRT-0703 (no route segment at
    # a pin) in the incremental global route (run eco1-p). The global route is then brought up to date and
    # started again, and the step runs once more.
    if {[catch $command message]} {
        utl::warn FLW 843 "the patch's $label repair stopped: $message"
        if {$routed && [string match *GRT-0703* $message]} {
            global_route -end_incremental -allow_congestion
            global_route -start_incremental
            if {[catch $command message]} {
                utl::warn FLW 843 "the patch's $label repair stopped again: $message"
            } else {
                utl::info FLW 856 "the patch's $label repair ran again after the global route was brought up to date"
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    if {$label in {setup chains}} {
        patch_state "after the $label step"
    }
}
patch_state "patch repaired"
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# The repair's new cells join the patch's; they and the resized cells are legalized with a site clear on
# each side, every other cell locked.
set repaired {}
set added_by_repair 0
foreach inst [$block getInsts] {
    if {![dict exists $before_repair $inst]} {
        lappend new_cells $inst
        lappend repaired $inst
        incr added_by_repair
    } elseif {[[$inst getMaster] getName] ne [dict get $before_repair $inst]} {
        lappend repaired $inst
    }
}
utl::info FLW 842 "repair: $added_by_repair cells added, [expr {[llength $repaired] - $added_by_repair}] resized"
if {[llength $repaired]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {$inst ni $repaired && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $repaired {
        dpl::set_padding_inst $inst 1 1
    }
    detailed_placement
    foreach inst $repaired {
        dpl::set_padding_inst $inst 0 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# SCAN SHIFT
# The chains are shifted on the patched netlist before the route is spent on it.
set probe $report_dir/8_patch_scan
write_verilog $probe.v
if {[catch {exec sh scripts/scan_shift_check.sh $probe.v $stage_dir/8_eco.chains $probe.log 2>@1} message]} {
    puts $message
    utl::error FLW 814 "scan shift failed on the patched netlist, see $probe.log"
}
puts $message

# PROOF OF THE PATCH
# Every endpoint of the patched database is proved against the new netlist before the route is spent.
dump_database $report_dir/8_patch_done.txt
if {![cone_script --check --database $report_dir/8_patch_done.txt]} {
    utl::error FLW 818 "the patched database does not match the new netlist"
}

# CHANGED NETS
# A net is routed again where it gained or lost a pin, or where a cell on it is new or moved.
set moved 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set touched $inst 1
        continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        dict set touched $inst 1
    } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        dict set touched $inst 1
    }
}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach inst [dict keys $touched] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set cleared 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::info FLW 815 [format "%d cells added, %d removed, %d resized, %d moved; %d nets changed, %d wires cleared" \
    [llength $new_cells] [llength $removed] $resized $moved [dict size $nets] $cleared]
if {$moved} {
    utl::error FLW 816 "$moved cells of the start moved"
}
# The specification's limit is judged on the final databases by eco_count, so a larger patch is still
# carried to the GDS.
if {[llength $new_cells] > 250} {
    utl::warn FLW 819 "[llength $new_cells] cells added, over the 250 that the specification allows an ECO"
}

# The route stage reads the changed nets from a list, since it may route them alone or route the block
# again from every net's guides.
if {$routed} {
    global_route -end_incremental -allow_congestion
}
eco_write_nets $stage_dir/8_patch.nets $nets
write_db $stage_dir/8_patch.odb
