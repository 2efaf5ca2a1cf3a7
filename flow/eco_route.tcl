source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/8_patch.odb
set block [ord::get_db_block]
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
file mkdir $report_dir

# DETAILED ROUTE
# Only the nets whose wires the patch stage cleared are open. The router can stop on a pin without
# an access point (DRT-1231) on a net that was not touched: the wires of the nets at the named pins
# are cleared as well and the route is run again.
set_routing_layers -signal $signal_layers -clock $tree_layers
proc route_open_nets {report} {
    set attempts 0
    while {1} {
        incr attempts
        if {![catch {detailed_route -output_drc $report -verbose 1 -droute_end_iter 20} message]} {
            return $attempts
        }
        if {$attempts >= 4 || ![string match *DRT-1231* $message]} {
            utl::error FLW 821 "detailed route failed after $attempts attempts: $message"
        }
        set cleared 0
        foreach {- name} [regexp -all -inline {([^\s/()]+)/[^\s/()]+} $message] {
            set inst [$::block findInst $name]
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
            utl::error FLW 822 "DRT-1231 named no net that could be cleared: $message"
        }
        utl::warn FLW 823 "detailed route stopped on DRT-1231, $cleared more nets cleared"
    }
}

proc count_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

proc count_antennas {} {
    utl::teeStringBegin
    check_antennas
    set log [utl::teeStringEnd]
    if {![regexp {Found (\d+) net violations} $log -> count]} {
        utl::error FLW 824 "check_antennas printed no count"
    }
    return $count
}

set attempts [route_open_nets $report_dir/8_eco_drc.rpt]
utl::info FLW 825 "detailed route: [count_markers $report_dir/8_eco_drc.rpt] markers after $attempts attempts"

# ANTENNAS
# Rerouted long nets can break an antenna rule again, so repair and route are repeated while any remain.
set rounds 0
while {[set antennas [count_antennas]] > 0} {
    if {[incr rounds] > 3} {
        utl::error FLW 826 "$antennas antenna violations left after three repairs"
    }
    repair_antennas
    route_open_nets $report_dir/8_eco_drc.rpt
}
utl::info FLW 827 "antennas: none left after $rounds repairs, [count_markers $report_dir/8_eco_drc.rpt] router markers"

# Fill and the supply connections follow in the final stage, as in the base.
write_db $stage_dir/8_eco.odb
