source flow/settings.tcl
source flow/checks.tcl
source flow/libraries.tcl

set_thread_count [expr {[info exists ::env(SBR_THREADS)] ? $::env(SBR_THREADS) : $threads}]
read_db $stage_dir/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SCAN FLOPS
set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[string match DFF* $master] || [string match SDFL* $master]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 200 "[llength $plain] flops are not SDFH, first: [lindex $plain 0]"
}
if {[llength $flops] < $scan_chains} {
    utl::error FLW 201 "only [llength $flops] scan flops for $scan_chains chains"
}

# SCAN ENABLE
set scan_en [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set pin [$inst findITerm SE]
        if {[$pin getNet] eq "NULL"} {
            $pin connect $scan_en
        }
        if {[string match ICG* $master]} {
            incr gates
        }
    }
}

# Every SE must now reach the scan_en port, through buffers at most.
proc source_port {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICG* $master]} continue
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        utl::error FLW 202 "[$inst getName]/SE is not driven from scan_en"
    }
}
utl::info FLW 203 "[llength $flops] scan flops and $gates clock gates have SE on scan_en"

# RESET REGISTER
# The two stages of the reset register go first in their chain, in order, so that neither ends a chain
# and the first stage feeds only the second.
set reset_flops [lmap inst $flops {
    if {![string match u_reset* [$inst getName]]} continue
    set inst
}]
if {[llength $reset_flops] != 2} {
    utl::error FLW 204 "expected two reset register flops, found [llength $reset_flops]"
}

proc feeds {from to} {
    set net [[$from findITerm QN] getNet]
    set sink [[$to findITerm D] getNet]
    if {$net eq $sink} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] eq $sink} {
                return 1
            }
        }
    }
    return 0
}

lassign $reset_flops first second
if {[feeds $second $first]} {
    lassign [list $second $first] first second
} elseif {![feeds $first $second]} {
    utl::error FLW 205 "the reset register flops do not form a two-stage chain"
}

# CHAIN ENDS
# A chain ends on a flop whose value is known once reset has acted and stays known while the inputs are
# idle, so that scan_out is never unknown after reset in functional mode. Candidates are the flops that
# reset clears from the free-running clock, found by case analysis from rst_n through both stages of the
# reset register. A four-state simulation of the netlist then keeps those that stay known for 300 cycles
# after reset, since a data path held by a valid bit keeps a flop known where no structural rule can tell.
proc sim_value {inst pin} {
    return [sta::pin_sim_logic_value [sta::find_pin [$inst getName]/$pin]]
}

set_case_analysis 0 [get_ports rst_n]
foreach stage [list $first $second] {
    set value [sim_value $stage D]
    if {$value ni {0 1}} {
        utl::error FLW 206 "[$stage getName]/D is not constant with rst_n low"
    }
    set_case_analysis [expr {!$value}] [sta::find_pin [$stage getName]/QN]
}
set clock_net [[$block findBTerm clk] getNet]
set cleared {}
foreach inst $flops {
    if {$inst in $reset_flops} continue
    if {[[$inst findITerm CLK] getNet] ne $clock_net} continue
    if {[sim_value $inst D] in {0 1}} {
        lappend cleared $inst
    }
}
unset_case_analysis [get_ports rst_n]
foreach stage [list $first $second] {
    unset_case_analysis [sta::find_pin [$stage getName]/QN]
}

set probe_dir build/backend/stitch_probe
file mkdir $probe_dir
write_verilog $probe_dir/netlist.v
set bench [open $probe_dir/probe.v w]
puts $bench "module stitch_probe;
  reg clk = 1'b1;
  reg rst_n = 1'b0;
  reg counting = 1'b0;
  wire \[[llength $cleared] - 1:0\] probe;
  reg \[[llength $cleared] - 1:0\] unknown = 0;
  sbr dut (.clk(clk), .rst_n(rst_n), .ev_valid(1'b0), .ev_data(128'b0), .upd_ready(1'b1),
           .scan_en(1'b0), .scan_in(16'b0));
  always #1 clk = !clk;"
set index 0
foreach inst $cleared {
    puts $bench "  assign probe\[$index\] = dut.\\[string map {\\ {}} [$inst getName]] .QN;"
    incr index
}
puts $bench "  always @(negedge clk)
    if (counting)
      for (int i = 0; i < [llength $cleared]; i++)
        if (probe\[i\] !== 1'b0 && probe\[i\] !== 1'b1)
          unknown\[i\] = 1'b1;
  initial begin
    repeat (20) @(negedge clk);
    counting = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    for (int i = 0; i < [llength $cleared]; i++)
      if (!unknown\[i\])
        \$display(\"KNOWN %0d\", i);
    \$finish;
  end
endmodule"
close $bench
set models [list build/backend/sim/cells.v sim/fakeram_256x128.v sim/fakeram_256x64.v sim/fakeregfile_128x64.v]
exec iverilog -g2012 -o $probe_dir/probe.vvp -s stitch_probe $probe_dir/probe.v $probe_dir/netlist.v {*}$models
set known {}
foreach {- index} [regexp -all -inline -line {^KNOWN (\d+)$} [exec vvp -n $probe_dir/probe.vvp]] {
    dict set known [lindex $cleared $index] 1
}

set rank {}
foreach inst $cleared {
    dict set rank $inst [expr {[dict exists $known $inst] ? 2 : 1}]
}
utl::info FLW 207 "[llength $cleared] flops are cleared by reset, [dict size $known] of them stay known"

# CHAIN ORDER
# Flops are split west to east into equal columns, one per chain, in the order of the scan pins. A chain
# runs up and down strips of its column and ends near its scan_out pin.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {name} {
    set box [[$::block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set strip_width 6.0
set ordered [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [center $inst] 0] }]]
set total [llength $ordered]
set start 0
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set length [expr {$total / $scan_chains + ($i < $total % $scan_chains ? 1 : 0)}]
    set column [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set west [lindex $column 0 1]
    set east [lindex $column end 1]
    set strips [expr {max(2, 2 * round(($east - $west) / ($units * $strip_width * 2)))}]
    set chain {}
    for {set s 0} {$s < $strips} {incr s} {
        set members [lmap item [lrange $column [expr {$s * $length / $strips}] [expr {($s + 1) * $length / $strips - 1}]] {
            set inst [lindex $item 0]
            list $inst [lindex [center $inst] 1]
        }]
        set order [expr {$s % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $order -index 1 $members] {
            lappend chain [lindex $item 0]
        }
    }

    set has_reset [expr {$first in $chain}]
    set chain [lmap inst $chain { if {$inst in $reset_flops} continue; set inst }]
    if {$has_reset} {
        set chain [concat [list $first $second] $chain]
    }
    lappend chains $chain
}

# Each chain takes the best ranked flop nearest to its scan_out pin, from its own column if it holds a
# known one, else from anywhere. Flops taken from another column leave that chain.
proc rank_of {inst} {
    return [expr {[dict exists $::rank $inst] ? [dict get $::rank $inst] : 0}]
}

proc nearest {candidates x y taken} {
    set best ""
    set best_cost {}
    foreach inst $candidates {
        if {$inst in $::reset_flops || [dict exists $taken $inst]} continue
        lassign [center $inst] here_x here_y
        set cost [list [expr {-[rank_of $inst]}] [expr {abs($here_x - $x) + abs($here_y - $y)}]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
            set best $inst
            set best_cost $cost
        }
    }
    return $best
}

set known_flops [lmap inst $cleared { if {[rank_of $inst] < 2} continue; set inst }]
set taken {}
set tails {}
for {set i 0} {$i < $scan_chains} {incr i} {
    lassign [pin_location "scan_out\[$i\]"] x y
    set best [nearest [lindex $chains $i] $x $y $taken]
    if {[rank_of $best] < 2} {
        set other [nearest $known_flops $x $y $taken]
        if {$other ne ""} {
            set best $other
        }
    }
    if {[rank_of $best] < 2} {
        utl::warn FLW 210 "chain $i ends on [$best getName], which may be unknown after reset"
    }
    dict set taken $best 1
    lappend tails $best
}
set chains [lmap chain $chains tail $tails {
    concat [lmap inst $chain { if {[dict exists $taken $inst]} continue; set inst }] [list $tail]
}]

# STITCHING
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc add_buffer {name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_L] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

# Each scan_in port gets a buffer beside its pin, unless port buffering left one there already. Each
# scan_out port gets a net and a buffer of its own: synthesis tied the outputs together to one constant,
# and that tie logic is removed once every port has left it. A tie net that also holds a macro pin stays,
# renamed, since a net called like a port bit breaks the written netlist.
proc chain_input {i} {
    set port [$::block findBTerm "scan_in\[$i\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [new_net "scan_in\[$i\]"]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set out [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        if {$out ne "NULL" && ![llength [lmap iterm [$out getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]} {
            return $out
        }
    }
    if {[llength $loads]} {
        utl::error FLW 208 "scan_in\[$i\] already drives [llength $loads] pins"
    }
    lassign [pin_location "scan_in\[$i\]"] x y
    set buffer [add_buffer "scan_in_buffer_$i" $x $y]
    [$buffer findITerm A] connect $net
    set net [new_net "scan_chain_${i}_in"]
    [$buffer findITerm Y] connect $net
    return $net
}

set dead {}
set wire 0
set summary {}
for {set i 0} {$i < $scan_chains} {incr i} {
    set chain [lindex $chains $i]
    set net [chain_input $i]
    set previous [pin_location "scan_in\[$i\]"]
    foreach inst $chain {
        set pin [$inst findITerm SI]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $net
        set net [[$inst findITerm QN] getNet]
        set here [center $inst]
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }

    set port [$block findBTerm "scan_out\[$i\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        if {[string match {scan_out\[*} [$old_net getName]]} {
            $old_net rename "unstitched_scan_out_$i"
        }
        lappend dead [$old_net getName]
    }
    set out_net [new_net "scan_chain_${i}_out"]
    $port connect $out_net
    lassign [pin_location "scan_out\[$i\]"] x y
    set buffer [add_buffer "scan_out_buffer_$i" $x $y]
    [$buffer findITerm Y] connect $out_net
    [$buffer findITerm A] connect $net
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    lappend summary [list $i [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# Buffers and tie cells left without loads
set removed 0
while {[llength $dead]} {
    set dead [lassign $dead name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set source [driver $net]
    if {[llength [$net getITerms]] > ($source ne "" ? 1 : 0)} continue
    if {$source ne ""} {
        set inst [$source getInst]
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend dead [[$iterm getNet] getName]
                $iterm disconnect
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    odb::dbNet_destroy $net
}
utl::info FLW 211 "$removed tie cells and buffers of the unstitched scan outputs removed"

# REPORT
set lengths [lmap item $summary { lindex $item 1 }]
utl::info FLW 209 [format "%d chains, %d to %d flops, %.0f um of scan wire by Manhattan distance" \
    $scan_chains [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {$wire / $units}]]
set chain_file [open $stage_dir/5_stitch.chains w]
foreach item $summary chain $chains {
    lassign $item i length head tail
    puts [format "chain %2d: %4d flops, scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" $i $length $i $head $tail $i]
    puts $chain_file [concat $i $length [lmap inst $chain { $inst getName }]]
}
close $chain_file

# LEGALIZE AND REPAIR
# New scan wires can be long where a chain crosses a macro channel, so their slew is repaired before the tree.
# The scan enable is left free here, so that its fanout gets a buffer tree although the SDC holds it at 0.
read_constraints constraints/sbr_func.sdc
unset_case_analysis [get_ports scan_en]
set clock_name [[[$block findBTerm clk] getNet] getName]
set_dont_touch [get_nets $clock_name]
estimate_parasitics -placement
repair_design
unset_dont_touch [get_nets $clock_name]
detailed_placement
check_placement

write_db $stage_dir/5_stitch.odb
