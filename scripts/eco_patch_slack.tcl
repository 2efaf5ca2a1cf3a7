source flow/settings.tcl
source flow/checks.tcl
source flow/corners.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : 4}]

# DESIGN
# The patched database is timed as the patch stage times it, on placement estimates.
read_db $::env(SBR_CHECK_DB)
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_constraints constraints/sbr_func.sdc
estimate_parasitics -placement

# WHOLE BLOCK
puts [format "setup %.1f ps" [sta::worst_slack -max]]
foreach margin {0 25 50 100} {
    set count [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]]
    puts "endpoints below $margin ps: $count"
}

# CHANGED ENDPOINTS
set listed {}
set handle [open $::env(SBR_ECO_REGISTERS)]
foreach line [split [string trim [read $handle]] \n] {
    dict set listed [string trim $line] ""
}
close $handle
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 100000] {
    set register [string map {\\ ""} [regsub {\$_DFF_P_/D$} [get_full_name [$path pin]] ""]]
    if {[dict exists $listed $register]} {
        dict set listed $register [expr {[$path slack] * 1e12}]
    }
}
set missing [lmap {register slack} $listed { if {$slack ne ""} continue; set register }]
if {[llength $missing]} {
    utl::error FLW 870 "[llength $missing] listed endpoints have no setup path, first: [lindex $missing 0]"
}
set slacks [lsort -real [dict values $listed]]
set counts {}
foreach margin {0 25 50} {
    lappend counts [llength [lmap slack $slacks { if {$slack >= $margin} continue; set slack }]]
}
puts [format "changed endpoints: %d, worst %.1f ps, median %.1f ps, below 0, 25 and 50 ps: %s" [llength $slacks] \
    [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [join $counts ", "]]

# WORST PATHS
foreach start {g_lane[0].u_lane.way_q$_DFF_P_ g_lane[0].u_lane.entry_q$_DFF_P_} {
    puts "from $start"
    report_checks -path_delay max -from [get_cells $start] -format end
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew input_pins} -digits 1
