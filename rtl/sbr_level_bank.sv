// One level bank with its posted-write buffer and 256x64 macro.
module sbr_level_bank
  import sbr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_row,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  input  logic [1:0]       deposit_valid,   // one port for each level slot
  input  logic [1:0][7:0]  deposit_row,
  input  logic [1:0][63:0] deposit_data,
  input  logic        check_here,      // the read word holds the checked level
  input  level_check_t check,
  output logic [63:0] read_data,
  output logic        check_fail,
  output logic [2:0]  buffer_next      // entries in use from the next cycle
);

  localparam int DEPTH = LEVEL_BUFFER_DEPTH;
  localparam int INDEX = $clog2(DEPTH);

  logic [DEPTH-1:0] valid_q;
  logic [7:0]       row_q [DEPTH];
  logic [63:0]      data_q [DEPTH];

  // DRAIN SELECT
  // An entry stays valid for one cycle after its write, and is released from
  // a register, so the late read request never reaches the buffer logic.
  logic             written_q;
  logic [INDEX-1:0] written_index_q;
  logic             overwritten_q;
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] pending;
  logic             drain;
  logic [INDEX-1:0] drain_index;

  always_comb begin
    released = '0;
    if (written_q && !overwritten_q)
      released[written_index_q] = 1'b1;
    pending = valid_q & ~released;
    drain_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--)
      if (pending[i])
        drain_index = INDEX'(i);
  end

  assign drain = !init_active && !read_valid && pending != '0;

  // MACRO
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign sram_ce = init_active || read_valid || drain;
  assign sram_we = init_active || drain;
  assign sram_addr = init_active ? init_row : (read_valid ? read_row : row_q[drain_index]);
  assign sram_wdata = init_active ? '0 : data_q[drain_index];

  sbr_sram_256x64 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // READ CORRECTION
  // A released entry holds what the macro holds, so it may still correct.
  // The entry that corrects a read is chosen in the read cycle, from the read
  // row and the entries as they stand after the edge (see below), so the
  // returned data meets only an AND-OR and a single mux. No two valid
  // entries hold one row.
  logic [DEPTH-1:0] correct_q;
  logic [63:0]      correct_data;

  always_comb begin
    correct_data = '0;
    for (int i = 0; i < DEPTH; i++)
      correct_data = correct_data | (data_q[i] & {64{correct_q[i]}});
    read_data = correct_q != '0 ? correct_data : sram_rdata;
  end

  // BOUND CHECK
  // The checked level is compared here, on the bank's own word, so that only
  // the fail flag crosses to the level update. A level passes its quantity
  // bound when the sum with a rising change carries out of 24 bits, and it
  // saturates when the sum with its rollback quantity does.
  logic [23:0] check_quantity;
  logic [7:0]  check_count;
  logic        check_beyond;
  logic        check_saturates;

  assign check_quantity = check.half ? read_data[63:40] : read_data[31:8];
  assign check_count = check.half ? read_data[39:32] : read_data[7:0];

  sbr_level_carry u_beyond (
    .a    (check_quantity),
    .b    (check.change),
    .carry(check_beyond)
  );

  sbr_level_carry u_saturates (
    .a    (check_quantity),
    .b    ({4'b0, check.restore}),
    .carry(check_saturates)
  );

  assign check_fail = check_here && ((check.gain && check_count == 8'hFF)
                                     || (check_saturates ? check.clipped_fails : check.rises && check_beyond));

  // BUFFER
  // The two ports never carry the same row, since a level pair in one word
  // uses a single slot.
  logic [DEPTH-1:0]      kept;
  logic [1:0][DEPTH-1:0] into;
  logic [DEPTH-1:0]      taken;
  logic [1:0]            placed;

  always_comb begin
    kept = valid_q & ~released;
    into = '0;
    placed = '0;
    taken = kept;
    for (int p = 0; p < 2; p++) begin
      if (deposit_valid[p]) begin
        for (int i = 0; i < DEPTH; i++)
          if (kept[i] && row_q[i] == deposit_row[p] && !placed[p]) begin
            into[p][i] = 1'b1;
            placed[p] = 1'b1;
          end
        for (int i = 0; i < DEPTH; i++)
          if (!taken[i] && !placed[p]) begin
            into[p][i] = 1'b1;
            placed[p] = 1'b1;
          end
        taken = taken | into[p];
      end
    end
  end

  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [7:0]  entry_row_q;
    logic [63:0] entry_data_q;

    sbr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (into[0][i] || into[1][i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry_row_q <= into[1][i] ? deposit_row[1] : deposit_row[0];
      entry_data_q <= into[1][i] ? deposit_data[1] : deposit_data[0];
    end

    assign row_q[i] = entry_row_q;
    assign data_q[i] = entry_data_q;
  end

  logic [DEPTH-1:0] next_valid;

  assign next_valid = kept | into[0] | into[1];

  // The read row is compared with the deposits and the entries in parallel
  // with the deposit placement, which then selects.
  logic [1:0]       deposit_read;
  logic [DEPTH-1:0] entry_read;
  logic [DEPTH-1:0] correct_next;

  always_comb begin
    for (int p = 0; p < 2; p++)
      deposit_read[p] = deposit_row[p] == read_row;
    for (int i = 0; i < DEPTH; i++) begin
      entry_read[i] = row_q[i] == read_row;
      correct_next[i] = (into[1][i] && deposit_read[1]) || (!into[1][i] && into[0][i] && deposit_read[0])
                        || (!into[1][i] && !into[0][i] && kept[i] && entry_read[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++)
      correct_q[i] <= !(reset || init_active) && correct_next[i];
  end

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      valid_q <= '0;
      written_q <= 1'b0;
      overwritten_q <= 1'b0;
    end
    else begin
      valid_q <= next_valid;
      written_q <= drain;
      overwritten_q <= into[0][drain_index] || into[1][drain_index];
    end
    written_index_q <= drain_index;
  end

  always_comb begin
    buffer_next = '0;
    if (!(reset || init_active))
      for (int i = 0; i < DEPTH; i++)
        buffer_next = buffer_next + {2'b0, next_valid[i]};
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset)
      level_buffer_overflow: assert ((deposit_valid & ~placed) == 2'b00);
  end

endmodule
