source flow/settings.tcl
source flow/checks.tcl
source flow/handoff_procs.tcl

set corner $::env(SBR_CORNER)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(SBR_HANDOFF_LEF)
read_corner_libraries $corner
read_liberty $::env(SBR_HANDOFF_MODEL)

# WRAPPER
# One instance of the model under a top with the block's own ports, so that the hand-off SDC applies unchanged.
set master [[ord::get_db] findMaster sbr]
if {$master eq "NULL"} {
    utl::error FLW 611 "$::env(SBR_HANDOFF_LEF) has no macro sbr"
}
set widths {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set io [expr {[$mterm getIoType] eq "INPUT" ? "input" : "output"}]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set widths $bus io $io
        dict set widths $bus top [expr {max($bit, [dict exists $widths $bus top] ? [dict get $widths $bus top] : 0)}]
    } else {
        dict set widths $name io $io
    }
}
set wrapper $::env(SBR_HANDOFF_WRAPPER)
set out [open $wrapper w]
puts $out "module sbr_wrapper ([join [dict keys $widths] {, }]);"
dict for {name port} $widths {
    set range [expr {[dict exists $port top] ? "\[[dict get $port top]:0\] " : ""}]
    puts $out "  [dict get $port io] $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat ".$name" "($name)" }]
puts $out "  sbr block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design sbr_wrapper

read_constraints $::env(SBR_HANDOFF_SDC)

report_port_timing $::env(SBR_HANDOFF_REPORT)
