set limit_pct 32.0                      ;# SLVT share of the standard cells, taps and fill aside

if {$argc != 1} {
    puts "FAIL vt_share: give one netlist"
    exit 1
}
set netlist [lindex $argv 0]
if {[catch {open $netlist} handle]} {
    puts "FAIL vt_share: $handle"
    exit 1
}

set counts [dict create L 0 R 0 SL 0]
while {[gets $handle line] >= 0} {
    if {![regexp {^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(} $line -> cell vt]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $vt
}
close $handle

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "FAIL vt_share: no ASAP7 cells in $netlist"
    exit 1
}
dict for {vt count} $counts {
    puts [format "%-4s %7d  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $limit_pct} {
    puts [format "FAIL vt_share: SLVT is %.1f%% of %d cells, limit %.0f%%" $share $total $limit_pct]
    exit 1
}
puts [format "PASS vt_share: SLVT is %.1f%% of %d cells" $share $total]
