# Lists the nets of the pins in a sign-off max_slew report: driver, cell, fanout, pin box, wire capacitance
# and the number and worst slew of their missing pins, one line each, sorted by the worst slew.
# SBR_CHECK_DB database, SBR_SPEF parasitics of the slow corner, SBR_SDC constraints,
# SBR_SLEW_REPORT the max_slew report, SBR_OUT the list. A report with no missing pin is an error.
source flow/settings.tcl
suppress_message STA 1212
foreach vt {L R SL} {
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${version}.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach var {SBR_CHECK_DB SBR_SPEF SBR_SDC SBR_SLEW_REPORT SBR_OUT} {
    if {![info exists ::env($var)]} {
        puts "FAIL slew_nets: set $var"
        exit 1
    }
}
read_db $::env(SBR_CHECK_DB)
read_spef $::env(SBR_SPEF)
read_sdc $::env(SBR_SDC)
set block [ord::get_db_block]

# Pin lines of the report: pin, limit, slew, slack, (VIOLATED). Each pin is listed once per section.
set pins {}
set handle [open $::env(SBR_SLEW_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
        dict set pins $pin $slew
    }
}
close $handle
if {![dict size $pins]} {
    puts "FAIL slew_nets: no missing pin in $::env(SBR_SLEW_REPORT)"
    exit 1
}

set nets {}
set net_of {}
dict for {pin slew} $pins {
    set sta_net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $sta_net]
    dict lappend nets $name $slew
    dict set net_of $name [list [[sta::sta_to_db_pin [get_pins $pin]] getNet] $sta_net]
}
set scene [sta::cmd_scene]
set rows {}
dict for {name slews} $nets {
    lassign [dict get $net_of $name] net sta_net
    set driver "-"
    set cell "-"
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set cell [[[$iterm getInst] getMaster] getName]
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    set box [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set cap [$sta_net wire_capacitance $scene max]
    set worst [tcl::mathfunc::max {*}$slews]
    lappend rows [list $worst [format "%-44s %-28s %-22s fanout %3d box %6.1f um wire %6.2f fF pins %3d worst %.3f ns" \
        $name $driver $cell [expr {[llength [$net getITerms]] - 1}] $box [expr {$cap * 1e15}] [llength $slews] $worst]]
}
set out [open $::env(SBR_OUT) w]
puts $out "[dict size $pins] pins on [dict size $nets] nets"
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [lindex $row 1]
}
close $out
puts "slew_nets: [dict size $pins] pins on [dict size $nets] nets, list in $::env(SBR_OUT)"
