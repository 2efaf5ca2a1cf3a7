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
