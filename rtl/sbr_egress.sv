// Update beat format, output FIFO and credit return at the east edge.
module sbr_egress
  import sbr_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  report_t           report,
  input  logic              best_valid,
  input  logic [5:0]        best_tick,
  input  logic [15:0]       window_base,       // of the report's instrument
  input  logic              shown,             // the report's levels may be shown
  output logic              upd_valid,
  input  logic              upd_ready,
  output logic [127:0]      upd_data,
  output logic [1:0]        credit_return
);

  // SPLIT CARRY
  logic        carry_a_valid_q;
  logic [15:0] carry_a_price_q;
  level_t      carry_a_level_q;

  // FORMAT
  logic         a_valid;
  logic [15:0]  a_price;
  level_t       a_level;
  logic         b_valid;
  logic [15:0]  b_price;
  level_t       b_level;
  logic [15:0]  best_price;
  logic [127:0] beat;
  logic         push;

  assign best_price = best_valid ? window_base + {10'b0, best_tick} : '0;

  always_comb begin
    a_valid = report.a_valid;
    a_price = report.a_price;
    a_level = report.a_level;
    b_valid = report.b_valid;
    b_price = report.b_price;
    b_level = report.b_level;
    if (report.split_second) begin
      if (!report.same_level) begin
        b_valid = report.a_valid;
        b_price = report.a_price;
        b_level = report.a_level;
        a_valid = carry_a_valid_q;
        a_price = carry_a_price_q;
        a_level = carry_a_level_q;
      end
    end
    a_valid = a_valid && shown;
    b_valid = b_valid && shown;
    if (!a_valid) begin
      a_price = '0;
      a_level = '0;
    end
    if (!b_valid) begin
      b_price = '0;
      b_level = '0;
    end

    beat = '0;
    beat[127:124] = report.status;
    if (report.op == OP_CONFIG) begin
      beat[39:32] = report.cfg_address;
      beat[31:0] = report.cfg_data;
    end
    else begin
      beat[123:121] = report.fill2;
      beat[120:116] = report.instrument;
      beat[115] = report.side;
      beat[114] = best_valid;
      beat[113:98] = best_price;
      beat[97] = a_valid;
      beat[96:81] = a_price;
      beat[80:57] = a_level.quantity;
      beat[56:49] = a_level.count;
      if (report.op == OP_TIMEOUT) begin
        beat[47:16] = report.order_id;
      end
      else begin
        beat[48] = b_valid;
        beat[47:32] = b_price;
        beat[31:8] = b_level.quantity;
        beat[7:0] = b_level.count;
      end
    end
  end

  assign push = report.valid && !report.split_first && !report.drop;

  always_ff @(posedge clk) begin
    if (reset)
      carry_a_valid_q <= 1'b0;
    else if (report.valid && report.split_first)
      carry_a_valid_q <= report.a_valid;
    if (report.valid && report.split_first) begin
      carry_a_price_q <= report.a_price;
      carry_a_level_q <= report.a_level;
    end
  end

  // OUTPUT FIFO, the head register drives the port
  localparam int ARRAY_DEPTH = FIFO_DEPTH - 1;

  logic         head_valid_q;
  logic [127:0] head_q;
  logic [127:0] array_q [ARRAY_DEPTH];
  logic [3:0]   read_q;
  logic [3:0]   write_q;
  logic [3:0]   count_q;
  logic         pop;
  logic         head_open;
  logic         from_array;
  logic         push_to_head;
  logic         push_to_array;

  assign pop = head_valid_q && upd_ready;
  assign head_open = !head_valid_q || pop;
  assign from_array = head_open && count_q != '0;
  assign push_to_head = push && head_open && count_q == '0;
  assign push_to_array = push && !push_to_head;

  always_ff @(posedge clk) begin
    if (reset)
      head_valid_q <= 1'b0;
    else if (head_open)
      head_valid_q <= from_array || push_to_head;
  end

  // Each entry and the head have their own clock gate, since the kit has no
  // enable flop and a hold mux on every bit would cost about 2,000 cells.
  logic                   head_clk;
  logic [ARRAY_DEPTH-1:0] entry_clk;

  sbr_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (from_array || push_to_head),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= from_array ? array_q[read_q] : beat;
  end

  for (genvar i = 0; i < ARRAY_DEPTH; i++) begin : g_entry
    sbr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (push_to_array && write_q == 4'(i)),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [127:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= beat;
    end

    assign array_q[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end
    else begin
      if (from_array)
        read_q <= read_q == 4'(ARRAY_DEPTH - 1) ? '0 : read_q + 4'd1;
      if (push_to_array)
        write_q <= write_q == 4'(ARRAY_DEPTH - 1) ? '0 : write_q + 4'd1;
      count_q <= count_q + {3'b0, push_to_array} - {3'b0, from_array};
    end
  end

  assign upd_valid = head_valid_q;
  assign upd_data = head_q;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= '0;
    else
      credit_return <= {1'b0, pop} + {1'b0, report.valid && report.drop};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset)
      fifo_overflow: assert (!(push_to_array && count_q == 4'(ARRAY_DEPTH) && !from_array));
  end

endmodule
