module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA || SE;
  assign GCLK = CLK && enable_latched;
endmodule
