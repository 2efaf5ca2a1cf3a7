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
# name the pin, so the router's output is read. That pin's net loses its wires and gets guides from an
# incremental global route, every net outside the changed set loses its guides again, and the route is
# run once more. Returns the number of attempts; a failure that is not DRT-1231 or a fourth stop calls
# the caller's procedure eco_route_failed.
proc eco_route_open_nets {report changed_var} {
    upvar $changed_var changed
    set attempts 0
    while {1} {
        incr attempts
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 20} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return $attempts
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
        if {$attempts >= 4 || ![llength $pins]} {
            eco_route_failed "detailed route failed after $attempts attempts: $message"
            return $attempts
        }
        global_route -start_incremental
        foreach {- pin} $pins {
            set split [string last / $pin]
            set name [string range $pin 0 [expr {$split - 1}]]
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$::block findInst [string map {\\ {}} $name]]
            }
            if {$inst eq "NULL"} {
                eco_route_failed "DRT-1231 named $pin, which is not in the database"
                return $attempts
            }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            # Connecting the pin again marks the net for the incremental global route.
            $iterm disconnect
            $iterm connect $net
            dict set changed [$net getName] $net
            utl::warn FLW 742 "detailed route stopped on DRT-1231 at $pin: net [$net getName] routed again"
        }
        global_route -end_incremental -allow_congestion
        eco_keep_guides $changed
    }
}

# Rerouted long nets can break an antenna rule again, so repair and route are repeated while any remain.
proc eco_antennas {report changed_var} {
    upvar $changed_var changed
    set rounds 0
    while {[set antennas [eco_count_antennas]] > 0} {
        if {[incr rounds] > 3} {
            eco_route_failed "$antennas antenna violations left after three repairs"
            return $rounds
        }
        utl::info FLW 743 "antenna repair, round $rounds: $antennas nets"
        repair_antennas
        eco_route_open_nets $report changed
    }
    utl::info FLW 744 "antennas: none left after $rounds repairs, [eco_count_markers $report] router markers"
    return $rounds
}
