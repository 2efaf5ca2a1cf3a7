`timescale 1ns / 1ps

module scan_shift_check;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic         clk = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ev_ready;
  logic         upd_valid;
  logic [127:0] upd_data;

  sbr dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .ev_valid (1'b0),
    .ev_ready (ev_ready),
    .ev_data  (128'b0),
    .upd_valid(upd_valid),
    .upd_ready(1'b1),
    .upd_data (upd_data),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = !clk;

  int  length [CHAINS];
  bit  sent [CHAINS][MAX_CYCLES];
  int  checked [CHAINS];
  int  errors [CHAINS];
  int  longest;
  int  seed = 1;
  int  value;
  int  failed;

  // Every SDFH flop gives QN, so a chain of odd length returns its input inverted.
  initial begin
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", i), value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", i);
        $finish;
      end
      length[i] = value;
      if (length[i] > longest)
        longest = length[i];
      for (int j = 0; j < MAX_CYCLES; j++)
        sent[i][j] = $random(seed) & 1;
    end
    if (longest + 64 > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: chain of %0d flops is longer than the bench", longest);
      $finish;
    end

    for (int edges = 0; edges < longest + 64; edges++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (edges >= length[i]) begin
          checked[i]++;
          if (scan_out[i] !== (sent[i][edges - length[i]] ^ length[i] % 2)) begin
            if (errors[i] < 3)
              $display("chain %0d after %0d edges: scan_out %b, expected %b", i, edges, scan_out[i],
                       sent[i][edges - length[i]] ^ length[i] % 2);
            errors[i]++;
          end
        end
        scan_in[i] = sent[i][edges];
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %2d: %4d flops, %4d bits checked, %0d wrong", i, length[i], checked[i], errors[i]);
      if (errors[i] != 0 || checked[i] < 64)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
