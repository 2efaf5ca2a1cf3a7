source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_route.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
set_dont_use $dont_use_cells
file mkdir $report_dir

# EXTRACTED PARASITICS
# The repair reads the routed wires, since hold and slew were repaired before detailed routing on
# estimates that missed the routed tree by 150 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/8_eco_in.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_eco_in.spef
}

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
# Slew and load first, then hold with the scan enable free so that the shift paths are covered.
# Setup is not repaired here, because its paths need RTL changes.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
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
    file copy -force $report_dir/8_route_drc.rpt $report_dir/8_eco_drc.rpt
    file copy -force $stage_dir/8_route.odb $stage_dir/8_eco.odb
    exit
}

# Unchanged cells are locked while the new and resized ones are legalized around them.
detailed_placement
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

# GUIDES OF CHANGED NETS
# A net also counts as changed when it lost or gained a pin, as where a removed buffer stood.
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

# The detailed router reroutes every net from its guide and does not keep the wires it finds: with them
# left in place, the fifth pass's round reached 1.9 million markers in its first iteration and lost the
# connections of untouched nets (DRT-0206). Every signal and clock wire is therefore taken out, and the
# whole block is routed again from the guides, which are unchanged outside the repaired nets.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::info FLW 708 "$cleared routed nets cleared for the detailed route"

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched. The
# wires of the nets at the named pins are taken out as well and the route is run again.
set_routing_layers -signal $signal_layers -clock $tree_layers
set attempts 0
while {1} {
    incr attempts
    if {![catch {detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
        break
    }
    if {$attempts >= 4 || ![string match *DRT-1231* $message]} {
        utl::error FLW 703 "detailed route of the ECO failed after $attempts attempts: $message"
    }
    set cleared 0
    foreach {- inst_name} [regexp -all -inline {([^\s/()]+)/[^\s/()]+} $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    if {!$cleared} {
        utl::error FLW 704 "DRT-1231 named no net that could be cleared: $message"
    }
    utl::warn FLW 705 "detailed route stopped on DRT-1231, $cleared more nets cleared, attempt [expr {$attempts + 1}]"
}
set handle [open $report_dir/8_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
utl::info FLW 706 "ECO detailed route: $violations violations after $attempts attempts"

# ANTENNAS
# Rerouted nets can break the antenna rules again, so diodes are added and their nets routed once more.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    utl::info FLW 709 "antenna check, round $round: $antennas violations"
    if {!$antennas} break
    repair_antennas
    detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1 -droute_end_iter 20
}
set handle [open $report_dir/8_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# RESULT
# The database goes out before extraction, which drops the router's patches.
write_db $stage_dir/8_eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/8_eco_out.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_eco_out.spef
}
report_state after
report_design_area
