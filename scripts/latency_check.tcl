package require json

set limit_cycles 11                     ;# event to update, without bank contention
set figure bench_latency_cycles

if {$argc != 1} {
    puts "FAIL latency_check: give the report.json of a sign-off run with the bench"
    exit 1
}
if {[catch {open [lindex $argv 0]} handle]} {
    puts "FAIL latency_check: $handle"
    exit 1
}
set report [json::json2dict [read $handle]]
close $handle

# The bench must have run and passed, and its workload run must have printed the figure.
if {![dict exists $report checks bench status]} {
    puts "FAIL latency_check: the bench was not run"
    exit 1
}
set status [dict get $report checks bench status]
if {$status ne "pass"} {
    puts "FAIL latency_check: the bench check is $status"
    exit 1
}
if {![dict exists $report figures $figure]} {
    puts "FAIL latency_check: no figure $figure in the report"
    exit 1
}
set latency [dict get $report figures $figure]
if {![string is double -strict $latency]} {
    puts "FAIL latency_check: $figure is '$latency'"
    exit 1
}
if {$latency > $limit_cycles} {
    puts "FAIL latency_check: $figure is $latency, limit $limit_cycles"
    exit 1
}
puts "PASS latency_check: $figure is $latency, limit $limit_cycles"
