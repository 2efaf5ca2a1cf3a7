# Read an SDC and stop on any warning from the timer, such as a name that matches nothing.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$file: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        utl::error FLW 2 "$file gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc check_macros {block} {
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
                [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        utl::warn FLW 3 $fault
    }
    if {[llength $faults]} {
        utl::error FLW 4 "[llength $faults] illegal macros"
    }
    utl::info FLW 5 "[llength $macros] macros legal"
}

# Every supply pin of every instance must sit on its net, and each net must form one grid.
proc check_supplies {block} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 6 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        utl::error FLW 7 "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            utl::error FLW 8 "$net grid: $message"
        }
    }
    utl::info FLW 9 "every supply pin is connected"
}

# Stop on an unclocked register, an unconstrained endpoint, a combinational loop or a clock conflict.
proc check_constrained {} {
    utl::teeStringBegin
    check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    set log [string trim [utl::teeStringEnd]]
    if {$log ne ""} {
        utl::error FLW 15 "check_setup found faults: [lindex [split $log \n] 0]"
    }
    utl::info FLW 16 "every endpoint is constrained"
}

proc report_cell_mix {file} {
    set counts {}
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set out [open $file w]
    puts $out "cells $cells"
    dict for {vt count} $counts {
        puts $out [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
    }
    close $out
    puts [read [open $file]]
}
