source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

# THRESHOLD SWAP ON THE ROUTED DATABASE
# The cells of the three threshold flavours share their outline and pin shapes and differ only in the
# threshold implant, so a cell swapped for its own flavour needs no new wire and no new extraction.
# After the whole re-route of the base's ECO round moved every wire, its sizing was lost (run route-h:
# -18.5 ps on the old wires, -65.6 ps after). This stage reads the final database with the parasitics
# extracted from it and swaps, without moving a cell:
# - every cell on a setup path within the margin, to SLVT, pass after pass while any is left (eight passes
#   left the base at -8.1 ps, with 14 cells swapped in the last);
# - the driver of every net that breaks the slew limit, to SLVT;
# - back to its own flavour, every swapped cell on a path that then misses hold.
# Clock buffers and clock gates are never swapped, so that the tree stays as built.
set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
source flow/wire_rc.tcl
set ::clock_tree_built 1
# The constraints are read on the extracted wires, so that the port budgets take their reference clock
# pin as sign-off takes it.
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_final.spef
}
read_constraints constraints/sbr_func.sdc
set setup_margin 5.0                    ;# ps
set setup_passes 20
set hold_rounds 4

proc swap_state {label} {
    set setup [sta::worst_slack -max]
    set setup_count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::worst_slack -min]
    set hold_count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    set_case_analysis 0 [get_ports scan_en]
    utl::info FLW 850 [format "%s: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints (scan enable free), %d slew misses" \
        $label $setup $setup_count $hold $hold_count [sta::max_slew_violation_count]]
}

# Timing reports name cells as written, the database with its brackets escaped.
proc swap_find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 851 "cell $name of a timing report is not in the database"
    }
    return $inst
}

proc swap_path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} continue
        dict set cells [swap_find_inst [string range $name 0 [expr {$slash - 1}]]] 1
    }
    return [dict keys $cells]
}

proc swap_is_clock_cell {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                return 1
            }
        }
    }
    return 0
}

# The SLVT twin of an RVT or LVT cell, or NULL.
proc swap_to_slvt {inst} {
    if {[dict exists $::swapped $inst] || [swap_is_clock_cell $inst]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> stem]} {
        return 0
    }
    set twin [$::db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
        return 0
    }
    if {[$twin getWidth] != [[$inst getMaster] getWidth]} {
        utl::error FLW 852 "$master and its SLVT twin differ in width"
    }
    dict set ::swapped $inst $master
    $inst swapMaster $twin
    return 1
}

# The resizer's callbacks need the global router's incremental state, even though nothing is routed.
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

swap_state "routed"
set swapped {}

# SETUP
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
    set count 0
    foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
        foreach inst [swap_path_cells $path_end] {
            incr count [swap_to_slvt $inst]
        }
    }
    swap_state "setup pass $pass, $count cells swapped"
    if {!$count} break
}

# SLEW
set slew_misses [sta::max_slew_violation_count]
report_check_types -max_slew -violators > $report_dir/8_swap_slew.rpt
set handle [open $report_dir/8_swap_slew.rpt]
set count 0
set pins 0
foreach line [split [read $handle] \n] {
    if {![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    set slash [string last / $name]
    if {$slash < 0} continue
    incr pins
    set inst [swap_find_inst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            incr count [swap_to_slvt [$other getInst]]
        }
    }
}
close $handle
if {$pins != $slew_misses} {
    utl::error FLW 853 "read $pins slew misses from the report, the timer counts $slew_misses"
}
swap_state "slew, $count drivers swapped"

# HOLD
# Hold is judged with the scan enable free, so that the shift paths count. A path that misses hold gets
# its swapped cells back in their own flavour. Where it has none, one of its logic cells with at least
# hold_setup_room of setup slack through its output is swapped one flavour slower (SLVT to LVT, LVT to
# RVT), the cell nearest the endpoint first, the launching register included; clock cells and held cells
# are left alone. In run route-h the last hold miss was a scan path of hold buffers that were RVT
# already, between two registers.
set hold_setup_room 30.0                ;# ps
set slowed {}

proc swap_slower {inst output} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [swap_is_clock_cell $inst] || [dict exists $::slowed $inst]} {
        return 0
    }
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> stem flavour]} {
        return 0
    }
    set twin [$::db findMaster ${stem}_ASAP7_75t_[dict get {SL L L R} $flavour]]
    if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} {
        return 0
    }
    set setup [find_timing_paths -path_delay max -through $output -group_path_count 1]
    if {[llength $setup] && [[lindex $setup 0] slack] < $::hold_setup_room} {
        return 0
    }
    dict set ::slowed $inst $master
    $inst swapMaster $twin
    return 1
}

# The cells and output pins of every missing path are read before the first swap, since a swap and the
# search in swap_slower free the path ends of the last search (a crash in Path::vertex at 12 paths, eco2).
for {set round 1} {$round <= $hold_rounds} {incr round} {
    unset_case_analysis [get_ports scan_en]
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
        set outputs {}
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        lappend misses [list [swap_path_cells $path_end] $outputs]
    }
    set back 0
    set slower 0
    foreach miss $misses {
        lassign $miss cells outputs
        set found 0
        foreach inst $cells {
            if {[dict exists $swapped $inst]} {
                $inst swapMaster [$db findMaster [dict get $swapped $inst]]
                dict unset swapped $inst
                incr back
                set found 1
            }
        }
        if {$found} continue
        foreach pin $outputs {
            set name [get_full_name $pin]
            set slash [string last / $name]
            if {$slash < 0} continue
            if {[swap_slower [swap_find_inst [string range $name 0 [expr {$slash - 1}]]] $pin]} {
                incr slower
                break
            }
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    swap_state "hold round $round, $back cells swapped back, $slower swapped slower"
    if {!$back && !$slower} break
}
utl::info FLW 854 "[dict size $swapped] cells swapped to SLVT and [dict size $slowed] one flavour slower, none moved"

# FINAL DATABASE
write_db $stage_dir/8_final.odb
write_def $stage_dir/8_final.def
write_verilog $stage_dir/8_final.v
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/8_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/8_final_hold.rpt
utl::info FLW 855 [format "final after the swap: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
