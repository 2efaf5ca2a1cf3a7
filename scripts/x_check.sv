`timescale 1ns / 1ps

module x_check;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  logic         clk = 1'b1;
  logic         rst_n = 1'b0;
  logic         ev_ready;
  logic         upd_valid;
  logic [127:0] upd_data;
  logic [15:0]  scan_out;

  sbr dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .ev_valid (1'b0),
    .ev_ready (ev_ready),
    .ev_data  (128'b0),
    .upd_valid(upd_valid),
    .upd_ready(1'b1),
    .upd_data (upd_data),
    .scan_en  (1'b0),
    .scan_in  (16'b0),
    .scan_out (scan_out)
  );

  always #0.5555 clk = !clk;

  int unknown;
  int ready_cycle;

  // Flops and memories start unknown. From the end of the shortest reset on, every control output must be 0 or 1.
  initial begin
    unknown = 0;
    ready_cycle = -1;
    repeat (RESET_CYCLES) @(negedge clk);
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES)
        rst_n = 1'b1;
      if ($isunknown({ev_ready, upd_valid, scan_out})) begin
        if (unknown < 5)
          $display("cycle %0d: ev_ready %b, upd_valid %b, scan_out %b", cycle, ev_ready, upd_valid, scan_out);
        unknown++;
      end
      if (rst_n && ev_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle - RESET_CYCLES;
    end
    $display("ev_ready rose %0d cycles after reset", ready_cycle);
    if (unknown != 0)
      $display("X CHECK FAIL: a control output was unknown in %0d cycles", unknown);
    else
      $display("X CHECK PASS: ev_ready, upd_valid and scan_out known in %0d cycles", RESET_CYCLES + RUN_CYCLES);
    $finish;
  end

endmodule
