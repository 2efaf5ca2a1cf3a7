source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/eco_droute.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_route.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
set_dont_use $dont_use_cells
file mkdir $report_dir

# EXTRACTED PARASITICS
# The repair reads the routed wires, since hold and slew were repaired before detailed routing on
# estimates that missed the routed tree by 150 ps. They were extracted in a session of their own. The
# constraints are read after them, so that the port budgets take their reference clock pin as sign-off
# takes it.
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_eco_in.spef
}
read_constraints constraints/sbr_func.sdc

proc report_state {label} {
    set setup [sta::worst_slack -max]
    unset_case_analysis [get_ports scan_en]
    set hold [sta::worst_slack -min]
    set hold_count [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    set_case_analysis 0 [get_ports scan_en]
    set setup_count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    utl::info FLW 701 [format "%s: setup %.1f ps at %d endpoints, hold %.1f ps at %d endpoints (scan enable free), %d slew and %d load misses" \
        $label $setup $setup_count $hold $hold_count [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_check_types -max_slew -max_capacitance -violators > $::report_dir/8_eco_${label}_electrical.rpt
}
report_state before

# CELLS AS ROUTED
# Masters and places are kept to find the nets whose pins changed.
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# REPAIR
# Slew and load first, then setup by cell sizes and threshold flavours only (the late return gates of
# run route-g leave about 100 ps that no buffer mends), then hold with the scan enable free so that the
# shift paths are covered.
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_buffering -skip_gate_cloning -max_passes 10
report_state sized
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_case_analysis 0 [get_ports scan_en]

set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        continue
    }
    lassign [dict get $before $name] master location orient status
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed $inst
    } elseif {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# A round with nothing to repair passes the routed database on unchanged.
if {![llength $changed]} {
    utl::info FLW 707 "nothing to repair: the routed database is kept"
    eco_write_nets $stage_dir/8_eco_place.nets {}
    write_db $stage_dir/8_eco_place.odb
    exit
}

# Unchanged cells are locked while the new and resized ones are legalized around them, keeping a site
# clear on each side. With new cells abutting unchanged ones, the router stopped twice at the same scan
# flop's enable pin, which then had no access point (DRT-1231, run route-g and the next round).
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
set moved 0
dict for {name record} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lassign $record master location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        if {$inst ni $changed} {
            lappend changed $inst
            incr moved
        }
    }
    $inst setPlacementStatus $status
}
check_placement

# WIRES OF CHANGED NETS
# A net also counts as changed when it lost or gained a pin, as where a removed buffer stood. Only these
# lose their wires. In the fifth pass's round the wires of every net were reread after an extraction in the
# same session, and the router reached 1.9 million markers in its first iteration and lost untouched nets
# (DRT-0206). With the extraction in a session of its own, a routed database of that pass with seven nets
# cleared had 3 markers at 30% of the first iteration.
set nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pin_counts $name] && [dict get $pin_counts $name] != [llength [$net getITerms]]} {
        dict set nets $name $net
    }
}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 702 "[llength $changed] cells new, resized or moved ($moved moved), [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -resistance_aware
eco_write_nets $stage_dir/8_eco_place.nets $nets
write_db $stage_dir/8_eco_place.odb
