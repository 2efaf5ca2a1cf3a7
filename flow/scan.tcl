source flow/settings.tcl

read_db $stage_dir/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, with D, CLK and QN kept on their nets.
# Until the chains are stitched, SI is tied to the flop's own QN and SE to scan_en.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
        utl::error FLW 20 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan findITerm SI] connect [dict get $nets QN]
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Any other flop would stay off the chains.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    utl::error FLW 21 "[llength $left] flops without a scan twin, first: [lindex $left 0]"
}
utl::info FLW 22 "$swapped flops swapped to SDFH"

# SAVE
write_db $stage_dir/3_scan.odb
