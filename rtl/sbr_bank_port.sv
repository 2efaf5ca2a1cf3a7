// Bank port logic of one order or journal macro.
module sbr_bank_port #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             freeze,
  input  logic             init_active,
  input  logic [7:0]       init_row,
  input  logic             read_valid,
  input  logic [7:0]       read_row,
  input  logic             deposit_valid,
  input  logic [7:0]       deposit_row,
  input  logic [WIDTH-1:0] deposit_data,
  input  logic             sweep_request,
  input  logic             sweep_force,
  input  logic [7:0]       sweep_row,
  output logic             sweep_accept,
  output logic             sweep_data_valid,
  output logic [WIDTH-1:0] sweep_data,
  output logic [WIDTH-1:0] return_data,
  output logic             buffer_full,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [WIDTH-1:0] sram_wdata,
  input  logic [WIDTH-1:0] sram_rdata
);

  // READ REGISTER
  logic             event_read_q;    // read of the REQ-stage event
  logic             sweep_read_q;
  logic [7:0]       read_row_q;

  // READ PIPELINE
  logic             mem_read_q;      // sram_rdata is fresh data of the MEM-stage event
  logic             mem_sweep_q;
  logic [7:0]       mem_row_q;
  logic [7:0]       ret_row_q;
  logic [WIDTH-1:0] ret_data_q;

  // POSTED WRITES, entry 0 oldest
  logic [1:0]       buffer_valid_q;
  logic [7:0]       buffer_row_q [2];
  logic [WIDTH-1:0] buffer_data_q [2];
  logic [7:0]       oldest_row_q;
  logic [WIDTH-1:0] oldest_data_q;
  logic [7:0]       newest_row_q;
  logic [WIDTH-1:0] newest_data_q;

  assign buffer_full = buffer_valid_q[1];
  assign buffer_row_q[0] = oldest_row_q;
  assign buffer_data_q[0] = oldest_data_q;
  assign buffer_row_q[1] = newest_row_q;
  assign buffer_data_q[1] = newest_data_q;

  // NEXT READ
  // A frozen REQ read stays in the register and is repeated, because the
  // freeze is known too late to change the operation of the next edge.
  // The freeze arrives late from the level section, so the event row sits
  // behind a clock gate and the read valids take the freeze at their final
  // select. A sweep read addresses the macro with the sweep row, which holds
  // until the sweep data returns, and needs no row register.
  logic sweep_ready;
  logic take_read;
  logic row_clk;

  assign sweep_ready = !init_active && sweep_request && !sweep_read_q && !mem_sweep_q
                       && ((sweep_force && !buffer_valid_q[1]) || (buffer_valid_q == '0 && !deposit_valid));
  assign take_read = !init_active && read_valid;
  assign sweep_accept = sweep_read_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_read_q <= 1'b0;
      sweep_read_q <= 1'b0;
    end
    else begin
      event_read_q <= freeze ? event_read_q : take_read;
      sweep_read_q <= freeze ? !event_read_q && sweep_ready : !take_read && sweep_ready;
    end
  end

  sbr_clock_gate u_row_gate (
    .clk      (clk),
    .enable   (take_read && !freeze),
    .scan_en  (scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    read_row_q <= read_row;
  end

  // MACRO PINS
  // The oldest posted write goes to the macro in every cycle without a read.
  logic       write_now;
  logic [7:0] read_address;

  assign write_now = !init_active && !event_read_q && !sweep_read_q && buffer_valid_q[0];
  assign read_address = event_read_q ? read_row_q : sweep_row;
  assign sram_ce = init_active || event_read_q || sweep_read_q || buffer_valid_q[0];
  assign sram_we = init_active || write_now;
  assign sram_addr = init_active ? init_row : (event_read_q || sweep_read_q) ? read_address : oldest_row_q;
  assign sram_wdata = init_active ? '0 : oldest_data_q;

  // READ-RETURN CORRECTION
  logic [WIDTH-1:0] fresh_data;

  always_comb begin
    fresh_data = sram_rdata;
    for (int i = 0; i < 2; i++)
      if (buffer_valid_q[i] && buffer_row_q[i] == mem_row_q)
        fresh_data = buffer_data_q[i];
    if (deposit_valid && deposit_row == mem_row_q)
      fresh_data = deposit_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_read_q <= 1'b0;
      mem_sweep_q <= 1'b0;
    end
    else begin
      mem_read_q <= event_read_q && !freeze;
      mem_sweep_q <= sweep_read_q;
    end
  end

  always_ff @(posedge clk) begin
    mem_row_q <= read_address;
  end

  assign sweep_data_valid = mem_sweep_q;
  assign sweep_data = fresh_data;

  // RETURN REGISTER
  // Fresh data always moves in. A frozen ORET event keeps its set in its
  // lane, and data held here while frozen takes the writes that land.
  logic ret_fix;
  logic ret_enable;
  logic ret_clk;

  assign ret_fix = !mem_read_q && deposit_valid && deposit_row == ret_row_q;
  assign ret_enable = mem_read_q || ret_fix;

  sbr_clock_gate u_return_gate (
    .clk      (clk),
    .enable   (ret_enable),
    .scan_en  (scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data_q <= mem_read_q ? fresh_data : deposit_data;
  end

  always_ff @(posedge clk) begin
    if (mem_read_q)
      ret_row_q <= mem_row_q;
  end

  assign return_data = ret_data_q;

  // POSTED-WRITE BUFFER
  logic [1:0]       kept_valid;
  logic [7:0]       kept_row [2];
  logic [1:0]       deposit_hit;
  logic [1:0]       deposit_into;
  logic [1:0]       next_valid;

  always_comb begin
    kept_valid = write_now ? {1'b0, buffer_valid_q[1]} : buffer_valid_q;
    kept_row[0] = write_now ? buffer_row_q[1] : buffer_row_q[0];
    kept_row[1] = buffer_row_q[1];
    for (int i = 0; i < 2; i++)
      deposit_hit[i] = kept_valid[i] && kept_row[i] == deposit_row;
    deposit_into = '0;
    if (deposit_valid) begin
      if (deposit_hit[0])
        deposit_into[0] = 1'b1;
      else if (deposit_hit[1])
        deposit_into[1] = 1'b1;
      else if (!kept_valid[0])
        deposit_into[0] = 1'b1;
      else
        deposit_into[1] = 1'b1;
    end
    next_valid = kept_valid | deposit_into;
  end

  logic [1:0] entry_enable;
  logic [1:0] entry_clk;

  assign entry_enable[0] = deposit_into[0] || write_now;
  assign entry_enable[1] = deposit_into[1];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    sbr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_enable[i]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    if (deposit_into[0]) begin
      oldest_row_q <= deposit_row;
      oldest_data_q <= deposit_data;
    end
    else begin
      oldest_row_q <= newest_row_q;
      oldest_data_q <= newest_data_q;
    end
  end

  always_ff @(posedge entry_clk[1]) begin
    newest_row_q <= deposit_row;
    newest_data_q <= deposit_data;
  end

  always_ff @(posedge clk) begin
    if (reset || init_active)
      buffer_valid_q <= '0;
    else
      buffer_valid_q <= next_valid;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset)
      buffer_overflow: assert (!(deposit_valid && deposit_hit == 2'b00 && kept_valid == 2'b11));
  end

endmodule
