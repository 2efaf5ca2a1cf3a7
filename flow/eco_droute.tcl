# Detailed route of an ECO round on a routed database, shared by the closure ECO stage (flow/eco.tcl)
# and the functional ECO revisions (flow/eco_route.tcl). Sourced after the database and the routing
# layers are set; the caller names the changed nets and clears their wires before this runs.

# GUIDES OF THE CHANGED NETS ONLY
# The detailed router routes every net that has guides, over the wires that it already has. In run
# route-g every net kept its guides, the router reached 13,136 markers in its first iteration and stopped
# on a pin of an untouched net (DRT-1231). Unchanged nets lose their guides, so that their wires are the
# start of the route.
proc eco_keep_guides {changed} {
    set guided 0
    foreach net [$::block getNets] {
        if {[dict exists $changed [$net getName]]} {
            incr guided [expr {[llength [$net getGuides]] > 0}]
        } else {
            $net clearGuides
        }
    }
    utl::info FLW 740 "$guided of [dict size $changed] changed nets have guides, every other net's guides dropped"
}

proc eco_write_nets {file nets} {
    set handle [open $file w]
    foreach name [lsort [dict keys $nets]] {
        puts $handle $name
    }
    close $handle
}

proc eco_read_nets {file} {
    set nets {}
    set handle [open $file]
    foreach name [split [string trimright [read $handle] \n] \n] {
        if {$name eq ""} continue
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 745 "changed net $name is not in the database"
        }
        dict set nets $name $net
    }
    close $handle
    return $nets
}

# A whole route takes out every signal and clock wire and routes the block again, globally with the
# settings of the global-route stage and then in detail. The closure round uses it, because its changes
# lie all over the block and the first pass of a partial route takes as long as a whole one. The global
# route is run afresh, because a database written after a partial route keeps guides on its changed nets
# only.
proc eco_clear_all_wires {} {
    set cleared 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::info FLW 746 "whole route: wires of $cleared nets taken out"
    pin_access
    global_route -congestion_iterations 50 -allow_congestion -resistance_aware
}

proc eco_count_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

proc eco_count_antennas {} {
    utl::teeStringBegin
    check_antennas
    set log [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $log -> count]} {
        utl::error FLW 741 "check_antennas printed no count"
    }
    return $count
}

# The router can stop on a pin without an access point (DRT-1231). The error that reaches Tcl does not
# name the pin, so the router's output is read for it. In run route-g and in the next round it stopped
# so at the scan enable of an unchanged flop whose net had no guides. Reconnecting the pin did not give
# its net guides from an incremental global route, so a failed route of the changed nets is followed by
# a whole route (the make rule runs it), and a failed whole route stops the flow.
proc eco_route_open_nets {report changed_var} {
    upvar $changed_var changed
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 20} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set pins [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] { set pin }]
        eco_route_failed "detailed route of the $::eco_mode nets failed: $message [join $pins]"
    }
    return 1
}

# Rerouted long nets can break an antenna rule again, so repair and route are repeated while any remain.
# Only the nets that gain a diode are routed again, even after a whole route.
proc eco_antennas {report} {
    set rounds 0
    while {[set antennas [eco_count_antennas]] > 0} {
        if {[incr rounds] > 3} {
            eco_route_failed "$antennas antenna violations left after three repairs"
            return $rounds
        }
        utl::info FLW 743 "antenna repair, round $rounds: $antennas nets"
        set pin_counts {}
        foreach net [$::block getNets] {
            dict set pin_counts [$net getName] [llength [$net getITerms]]
        }
        repair_antennas
        set repaired {}
        foreach net [$::block getNets] {
            set name [$net getName]
            if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
                dict set repaired $name $net
            }
        }
        set ::eco_mode changed
        eco_keep_guides $repaired
        eco_route_open_nets $report repaired
    }
    utl::info FLW 744 "antennas: none left after $rounds repairs, [eco_count_markers $report] router markers"
    return $rounds
}
