source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/5_stitch.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
source flow/wire_rc.tcl
read_constraints constraints/sbr_func.sdc
set_dont_use $dont_use_cells

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Nets of the free-running tree, from the clock port through buffers, stopping at clock gates
proc clock_nets_below {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL" && $out ni $nets} {
                lappend nets $out
                lappend queue $out
            }
        }
    }
    return $nets
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc arrival {iterm} {
    return [get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

set clock_net [[$block findBTerm clk] getNet]

# CLOCK GATE CLONES
# A gate that serves a whole register array drives a tree of its own, so its clock pin arrives that tree's
# depth before the registers that launch its enable. On the frozen RTL the order banks' entry gates were
# clocked 210 ps before their enables' registers (run groute-f). Each gate with more than clone_size sinks
# is split by location into clones of at most that many, and every gate then drives its registers directly,
# with no tree below it, so that its clock pin arrives at the depth of a leaf. Cloned alone, each clone still
# got a root and four leaf buffers from the tree builder and stayed 190 ps early (run groute-g).
set clone_size 32

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
        lassign [center [$iterm getBBox]] x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# Halves at the median along the longer side.
proc split_sinks {sinks} {
    global clone_size
    if {[llength $sinks] <= $clone_size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc group_center {sinks} {
    set x [expr {round([mean [lmap sink $sinks { lindex $sink 1 }]])}]
    set y [expr {round([mean [lmap sink $sinks { lindex $sink 2 }]])}]
    return [list $x $y]
}

set clones 0
set split_gates 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set groups [split_sinks [gate_sinks $gate]]
    if {[llength $groups] < 2} continue
    incr split_gates
    set gate_name [$gate getName]
    $gate setLocation {*}[group_center [lindex $groups 0]]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone$index]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block ${gate_name}_clone${index}_gclk]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $clone setLocation {*}[group_center $group]
        $clone setPlacementStatus PLACED
        incr clones
    }
}
utl::info FLW 308 "$clones clones of $split_gates clock gates, at most $clone_size sinks each"

# Gates drive their registers directly, so every one is an ICGx5.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}

# The enables now reach several clones across the array.
estimate_parasitics -placement
repair_design
detailed_placement

# BUFFERS LEFT ON THE CLOCK NET
# Repair before the tree may have buffered the clock input as a long wire. Those buffers go, so that the
# tree starts at the port.
set early_buffers {}
foreach net [clock_nets_below $clock_net] {
    set source [driver_of $net]
    if {$source ne ""} {
        lappend early_buffers [[$source getInst] getName]
    }
}
if {[llength $early_buffers]} {
    remove_buffers {*}$early_buffers
}
utl::info FLW 300 "[llength $early_buffers] buffers removed from the clock net before the tree"

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own, which arrives well before the
# registers. Their clock pins are taken off now and hung on register leaves once the tree stands.
set clock_net [[$block findBTerm clk] getNet]
set macros {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend macros [$iterm getInst] $iterm
    }
}
dict for {macro pins} $macros {
    foreach iterm $pins {
        $iterm disconnect
    }
}
utl::info FLW 301 "clock pins of [dict size $macros] macros taken off the tree"

# CLOCK TREE
# Tree buffers may be placed over the macros and are legalized beside them afterwards. Kept clear of the
# macros, the builder put them along the core edges: 30 ps more spread and 25 ps more insertion. Only the
# free-running net is listed, so that no tree is built below the gates.
clock_tree_synthesis \
    -clk_nets [$clock_net getName] \
    -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -no_obstruction_aware \
    -repair_clock_nets \
    -apply_ndr none

detailed_placement

set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
estimate_parasitics -placement

# MACRO CLOCK PINS ON REGISTER LEAVES
# Each macro gets a buffer of its own at its clock pin, driven from the net one level above the leaf buffer
# nearest to it, so that it is clocked with the registers that launch into it and can be delayed to its
# lead below. A macro clock pin loads as much as 40 flops, too much to add to a leaf, and joined to the
# branch net directly it was clocked 600 ps late.
set leaves {}
foreach net [clock_nets_below $clock_net] {
    set source [driver_of $net]
    if {$source eq ""} continue
    foreach iterm [loads_of $net] {
        if {[is_flop [$iterm getInst]]} {
            lappend leaves [$source getInst]
            break
        }
    }
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_buffers {}
dict for {macro pins} $macros {
    lassign [center [[lindex $pins 0] getBBox]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [center [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set name [string map {\\ "" [ _ ] _ . _} [$macro getName]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]

    # The buffer goes in the pin channel beside the clock pin. Placed on the pin, inside the macro, it
    # was legalized to the core edge 80 um away.
    set outline [$macro getBBox]
    set gap [expr {$units / 2}]
    if {$x - [$outline xMin] < [$outline xMax] - $x} {
        set buffer_x [expr {[$outline xMin] - [$macro_buffer getWidth] - $gap}]
    } else {
        set buffer_x [expr {[$outline xMax] + $gap}]
    }
    $buffer setLocation [expr {round($buffer_x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set branch [[$best findITerm A] getNet]
    set parent [driver_of $branch]
    if {$parent ne "" && [is_buffer [$parent getInst]]} {
        set branch [[[$parent getInst] findITerm A] getNet]
    }
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend macro_buffers $buffer
    utl::info FLW 302 [format "%s clocked beside leaf %s (%s), %.1f um away" \
        [$macro getName] [$best getName] [[$best getMaster] getName] [expr {double($best_distance) / $units}]]
}

# GATED BRANCHES
# The gates stay where the tree builder hung them. Moving each gate and macro buffer to the free-running
# net whose arrival suited its sinks widened the slow-corner spread of the third layout run's tree from
# 132.8 to 143.2 ps and its latest arrival from 468.3 to 503.5 ps, on placement parasitics, because every
# move also changed the loads of the nets that it left and joined. With a tolerance, a distance limit or
# early gates alone, the spread stayed between 149 and 153 ps.
set gates [lmap inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set inst
}]

proc gated_flops {gate} {
    set flops {}
    foreach net [clock_nets_below [[$gate findITerm GCLK] getNet]] {
        foreach iterm [loads_of $net] {
            if {[is_flop [$iterm getInst]]} {
                lappend flops $iterm
            }
        }
    }
    return $flops
}

set free_flops {}
foreach net [clock_nets_below $clock_net] {
    foreach iterm [loads_of $net] {
        if {[is_flop [$iterm getInst]]} {
            lappend free_flops $iterm
        }
    }
}
# Gated flops and macro pins against the free flops' mean
proc branch_spread {} {
    global free_flops gates macro_buffers
    set target [mean [lmap iterm $free_flops { arrival $iterm }]]
    set spread [lmap gate $gates {
        set flops [gated_flops $gate]
        if {![llength $flops]} continue
        expr {[mean [lmap iterm $flops { arrival $iterm }]] - $target}
    }]
    set macro_spread [lmap buffer $macro_buffers {
        expr {[arrival [lindex [loads_of [[$buffer findITerm Y] getNet]] 0]] - $target}
    }]
    return [format "gated flops from %.1f to %.1f ps, macros from %.1f to %.1f ps against the free flops" \
        [tcl::mathfunc::min 0 {*}$spread] [tcl::mathfunc::max 0 {*}$spread] \
        [tcl::mathfunc::min {*}$macro_spread] [tcl::mathfunc::max {*}$macro_spread]]
}
utl::info FLW 305 "tree as built: [llength $gates] gates, [branch_spread]"

# EARLY BRANCHES DELAYED
# The builder balances the gated branches against the free ones only coarsely, and hangs the gates high.
# Every leaf, clock gate and macro buffer whose sinks arrive more than 20 ps before the free flops' mean
# gets one BUFx4 more in front of its clock pin, round by round, until none is that early. The leaves go
# first, since a gate or a macro may hang below one. The SRAMs are aimed 25 ps early for their 50 ps input
# hold.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_threshold 20.0
set macro_lead 25.0
set delays 0

proc delay_early {groups} {
    global block delay_master delay_threshold delays free_flops
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set target [mean [lmap iterm $free_flops { arrival $iterm }]]
        set added 0
        foreach group $groups {
            lassign $group clock_pin sinks lead
            set offset [expr {[mean [lmap iterm $sinks { arrival $iterm }]] - ($target - $lead)}]
            if {$offset > -$delay_threshold} continue
            set buffer [odb::dbInst_create $block $delay_master clkbuf_delay_$delays]
            set net [odb::dbNet_create $block clknet_delay_$delays]
            $net setSigType CLOCK
            lassign [[$clock_pin getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [$clock_pin getNet]
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            incr delays
            incr added
        }
        if {!$added} break
    }
}

set groups {}
foreach leaf $leaves {
    set flops [lmap iterm [loads_of [[$leaf findITerm Y] getNet]] {
        if {![is_flop [$iterm getInst]]} continue
        set iterm
    }]
    lappend groups [list [$leaf findITerm A] $flops 0]
}
delay_early $groups

set groups {}
foreach gate $gates {
    set flops [gated_flops $gate]
    if {[llength $flops]} {
        lappend groups [list [$gate findITerm CLK] $flops 0]
    }
}
foreach buffer $macro_buffers {
    lappend groups [list [$buffer findITerm A] [loads_of [[$buffer findITerm Y] getNet]] $macro_lead]
}
delay_early $groups
detailed_placement

estimate_parasitics -placement
utl::info FLW 307 "$delays delay buffers: [branch_spread]"

# LATE GATES AND EARLY LAUNCH
# A gate drives its registers directly, so they arrive its own delay after its clock pin. Where that makes a
# gate's registers late against the free ones and its enable has slack to spare, the gate moves up the tree
# by one buffer level.
proc raise_pin {clock_pin budget levels} {
    set start [arrival $clock_pin]
    set net [$clock_pin getNet]
    set target ""
    for {set level 0} {$level < $levels} {incr level} {
        set source [driver_of $net]
        if {$source eq "" || ![is_buffer [$source getInst]]} break
        set input [[$source getInst] findITerm A]
        if {$start - [arrival $input] > $budget} break
        set net [$input getNet]
        set target $net
    }
    if {$target eq ""} {
        return 0
    }
    $clock_pin disconnect
    $clock_pin connect $target
    return 1
}

estimate_parasitics -placement
set target [mean [lmap iterm $free_flops { arrival $iterm }]]
set raised_gates 0
foreach gate $gates {
    set flops [gated_flops $gate]
    if {![llength $flops]} continue
    set late [expr {[mean [lmap iterm $flops { arrival $iterm }]] - $target}]
    if {$late < $delay_threshold} continue
    set slack [get_property [sta::find_pin [$gate getName]/ENA] slack_max]
    incr raised_gates [raise_pin [$gate findITerm CLK] [expr {min($late + 10.0, $slack - 20.0)}] 1]
}

# A gate's enable has that delay less of the cycle than a register's input. Registers that launch a failing
# enable are moved up the tree, up to three levels, as far as the slack at their own inputs allows.
estimate_parasitics -placement
set launchers {}
foreach gate $gates {
    set enable [sta::find_pin [$gate getName]/ENA]
    if {[get_property $enable slack_max] >= 0} continue
    foreach path_end [find_timing_paths -to $enable -path_delay max -group_path_count 50 -endpoint_path_count 50 -slack_max 0] {
        set start [sta::sta_to_db_pin [get_property $path_end startpoint]]
        if {$start eq "NULL"} continue
        set inst [$start getInst]
        if {[is_flop $inst]} {
            dict set launchers [$inst getName] [$inst findITerm CLK]
        }
    }
}
set raised_launchers 0
dict for {name clock_pin} $launchers {
    set slack [get_property [sta::find_pin $name/D] slack_max]
    incr raised_launchers [raise_pin $clock_pin [expr {$slack - 20.0}] 3]
}
estimate_parasitics -placement
utl::info FLW 309 "$raised_gates late gates and $raised_launchers of [dict size $launchers] enable launchers moved up the tree: [branch_spread]"

# TRUNK RULE
# Nets of the tree that drive only other tree cells get double spacing. With double width as well, the
# first pass kept about 370 rect-only markers on M5 through every detailed-route iteration.
set ndr_layers [string map {- :} $tree_layers]
create_ndr -name clock_trunk -spacing "$ndr_layers *2"
set trunk 0
foreach net [clock_nets_below $clock_net] {
    set sinks [lmap iterm [loads_of $net] {
        if {[is_buffer [$iterm getInst]]} continue
        set iterm
    }]
    if {![llength $sinks]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
utl::info FLW 303 "[llength $leaves] register leaves, $trunk trunk nets under clock_trunk"

# POST-TREE REPAIR
# Setup is repaired in functional mode as signed off. For hold the scan enable is left free, so that the
# shift paths (scan out to scan in, without logic) are repaired too. The hold margin covers the step from
# placement to extracted parasitics. Setup is repaired however far it misses: after the tree the gate
# enables' paths keep the cells that placement sized for ideal clocks, and skipping repair beyond a tenth of
# the period left an INVx1 at 151 ps on the worst of them (run groute-g).
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
file mkdir $report_dir
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
write_db $stage_dir/6_cts.odb

# One run stopped here with STA-0515 after the database was due, so the path reports come last.
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/6_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/6_cts_hold.rpt
