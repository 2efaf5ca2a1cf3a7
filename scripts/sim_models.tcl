yosys -import
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out $::env(SBR_SIM_MODELS)

# Every cell of the three flavours at SS, with no delay: flops update on the edge and gates are
# continuous assignments, so a clock tree of buffers cannot race its own data.
set libraries {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*]
    }
}
read_liberty -ignore_miss_func {*}$libraries
write_verilog -noattr $out

# CLOCK GATES
# Liberty gives the clock gates no function, so each gets the same latch model: the enable is taken
# while the clock is low and held while it is high.
set gates {}
foreach library $libraries {
    if {![string match *SEQ* $library]} continue
    set handle [open $library]
    foreach {- name} [regexp -all -inline {cell\s*\(\s*(ICG\w+)\s*\)} [read $handle]] {
        lappend gates $name
    }
    close $handle
}
set handle [open $out a]
foreach name [lsort -unique $gates] {
    puts $handle "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}

# Physical cells without a function
foreach name {TAPCELL FILLER FILLERxp5} {
    foreach vt {L R SL} {
        puts $handle "\nmodule ${name}_ASAP7_75t_$vt ();\nendmodule"
    }
}
close $handle

