# DESIGN
if {![info exists ::env(SBR_CHECK_DB)]} {
    puts "FAIL hold_buffers: set SBR_CHECK_DB"
    exit 1
}
read_db $::env(SBR_CHECK_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_hold {inst} {
    return [expr {$inst ne "" && [string match hold* [$inst getName]]}]
}

# CHAINS OF HOLD BUFFERS
# Each chain is counted once, from its first buffer, by the pins that it drives past its last one. A shift
# path between flops on one clock leaf and on two leaves is told apart by the clock nets of its ends.
set chains {}
set buffers 0
set same_leaf 0
set other_leaf 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr buffers
    set source [driver_of [[$inst findITerm A] getNet]]
    if {[is_hold $source]} continue
    set pins {}
    set length 0
    set queue [list [[$inst findITerm Y] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        incr length
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {[is_hold $load]} {
                lappend queue [[$load findITerm Y] getNet]
                continue
            }
            set pin [expr {[[$load getMaster] isBlock] ? "macro" : [[$iterm getMTerm] getName]}]
            lappend pins $pin
            if {$pin eq "SI" && $source ne "" && [string match SDFH* [[$source getMaster] getName]]} {
                if {[[$source findITerm CLK] getNet] eq [[$load findITerm CLK] getNet]} {
                    incr same_leaf
                } else {
                    incr other_leaf
                }
            }
        }
    }
    set class [join [lsort -unique $pins] +]
    if {![dict exists $chains $class]} {
        dict set chains $class {0 0}
    }
    lassign [dict get $chains $class] count cells
    dict set chains $class [list [incr count] [incr cells $length]]
}

# REPORT
if {!$buffers} {
    puts "FAIL hold_buffers: no hold buffer in $::env(SBR_CHECK_DB)"
    exit 1
}
puts [format "%-16s %7s %7s" "pins driven" chains buffers]
set rows {}
foreach {class figures} $chains {
    lappend rows [list $class {*}$figures]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
    puts [format "%-16s %7d %7d" {*}$row]
}
puts [format "hold buffers %d of %d instances; shift paths from a flop through hold buffers: %d on one leaf, %d across leaves" \
    $buffers [llength [$block getInsts]] $same_leaf $other_leaf]
