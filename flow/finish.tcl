source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_eco.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# ROUTER MARKERS
# The whole route can end on a marker that its last iterations keep (run base-q: one M4 spacing marker
# between a data net's wire and the left edge of order bank 3's SRAM, kept for twelve iterations). Its
# guides climb from M2 to M6 in the global-route cell that touches the SRAM, so the vias cannot keep
# their distance, and routed again from the same guides the net kept the marker. The wires of the nets
# that the markers name are taken out, their guides are widened by one global-route cell on each side,
# and those nets alone are routed again over every other wire, up to three times; the markers that
# remain are carried on. The router routes every net that has guides, so the others' guides are set
# aside for the route and put back after it: the next revision's patch stage starts its incremental
# global route from them.
source flow/eco_droute.tcl
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        foreach {- name} [regexp -all -inline {\mnet:(\S+)} $line] {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [$::block findNet [string map {\\ ""} $name]]
            }
            if {$net eq "NULL"} {
                utl::error FLW 507 "net $name of a router marker is not in the database"
            }
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}
proc set_guides_aside {} {
    set kept {}
    foreach net [$::block getNets] {
        foreach guide [$net getGuides] {
            lappend kept [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isJumper] [$guide isConnectedToTerm]]
        }
    }
    return $kept
}
proc put_guides_back {kept} {
    foreach net [$::block getNets] {
        $net clearGuides
    }
    foreach item $kept {
        lassign $item net layer via_layer box congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}
proc gcell_size {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 508 "the database has no global-route grid"
    }
    set xs [$grid getGridX]
    return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}
proc widen_guides {net} {
    set step [gcell_size]
    set die [[ord::get_db_block] getDieArea]
    set guides {}
    foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
            [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    foreach item $guides {
        lassign $item layer via_layer box congested jumper to_term
        set wide [odb::Rect]
        $wide init [expr {max([$die xMin], [$box xMin] - $step)}] [expr {max([$die yMin], [$box yMin] - $step)}] \
            [expr {min([$die xMax], [$box xMax] + $step)}] [expr {min([$die yMax], [$box yMax] + $step)}]
        set guide [odb::dbGuide_create $net $layer $via_layer $wide $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
    }
}
set marker_report $report_dir/8_eco_drc.rpt
set violations [eco_count_markers $marker_report]
if {$violations > 0} {
    set kept_guides [set_guides_aside]
    set_routing_layers -signal $signal_layers -clock $tree_layers
    for {set round 1} {$round <= 3 && $violations > 0} {incr round} {
        set nets [marker_nets $marker_report]
        if {![dict size $nets]} {
            utl::warn FLW 505 "$violations router markers name no signal net that can be routed again"
            break
        }
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            widen_guides $net
        }
        eco_keep_guides $nets
        set marker_report $report_dir/8_final_drc_$round.rpt
        detailed_route -output_drc $marker_report -verbose 1 -droute_end_iter 20
        set violations [eco_count_markers $marker_report]
        utl::info FLW 506 "marker repair, round $round: [dict size $nets] nets routed again, $violations markers left"
    }
    put_guides_back $kept_guides
}
file copy -force $marker_report $report_dir/8_final_drc.rpt

# FILL
# Every threshold flavour needs its own filler, or filler_placement stops (DPL-0050).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# FINAL DATABASE
# Database and DEF go out before extraction, which drops the router's patches.
write_db $stage_dir/8_final.odb
write_def $stage_dir/8_final.def
write_verilog $stage_dir/8_final.v

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/8_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/8_final.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report_dir/8_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $report_dir/8_final_hold.rpt
report_design_area
utl::info FLW 502 [format "final: %d route violations, setup %.1f ps, hold %.1f ps" \
    $violations [sta::worst_slack -max] [sta::worst_slack -min]]

if {$violations > 0} {
    if {[info exists ::env(SBR_ROUTE_OPEN_TIMING)] && $::env(SBR_ROUTE_OPEN_TIMING)} {
        utl::warn FLW 504 "$violations routing violations, see $report_dir/8_final_drc.rpt, carried on to the GDS"
    } else {
        utl::error FLW 503 "$violations routing violations, see $report_dir/8_final_drc.rpt"
    }
}
