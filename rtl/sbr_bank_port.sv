// Bank port logic for one order or journal macro: read register, posted writes and read-return correction.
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
  input  logic [7:0]       sweep_row,
  output logic             sweep_accept,
  output logic             sweep_data_valid,
  output logic [WIDTH-1:0] return_data,
  output logic             sram_ce,
  output logic             sram_we,
  output logic [7:0]       sram_addr,
  output logic [WIDTH-1:0] sram_wdata,
  input  logic [WIDTH-1:0] sram_rdata
);

  // SRAM INPUT REGISTER
  logic             ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [WIDTH-1:0] wdata_q;
  logic             event_read_q;    // holds a read of the REQ-stage event
  logic             sweep_read_q;

  // READ PIPELINE
  logic             mem_read_q;      // sram_rdata is fresh data of the MEM-stage event
  logic             mem_sweep_q;
  logic [7:0]       mem_row_q;
  logic             skid_valid_q;
  logic [7:0]       skid_row_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             ret_valid_q;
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

  assign buffer_row_q[0] = oldest_row_q;
  assign buffer_data_q[0] = oldest_data_q;
  assign buffer_row_q[1] = newest_row_q;
  assign buffer_data_q[1] = newest_data_q;

  // NEXT OPERATION
  logic hold_read;
  logic take_read;
  logic drain;
  logic take_sweep;

  assign hold_read = freeze && event_read_q;
  assign take_read = !init_active && !freeze && read_valid;
  assign drain = !init_active && !take_read && !hold_read && buffer_valid_q[0];
  assign take_sweep = !init_active && !take_read && !hold_read && !buffer_valid_q[0] && sweep_request;
  assign sweep_accept = take_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      event_read_q <= 1'b0;
      sweep_read_q <= 1'b0;
    end
    else if (!hold_read) begin
      ce_q <= init_active || take_read || drain || take_sweep;
      we_q <= init_active || drain;
      event_read_q <= take_read;
      sweep_read_q <= take_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if (init_active)
      addr_q <= init_row;
    else if (take_read)
      addr_q <= read_row;
    else if (drain)
      addr_q <= buffer_row_q[0];
    else if (take_sweep)
      addr_q <= sweep_row;
  end

  logic write_data_enable;
  logic write_data_clk;

  assign write_data_enable = init_active || drain;

  sbr_clock_gate u_write_data_gate (
    .clk      (clk),
    .enable   (write_data_enable),
    .scan_en  (scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    wdata_q <= init_active ? '0 : buffer_data_q[0];
  end

  assign sram_ce = ce_q;
  assign sram_we = we_q;
  assign sram_addr = addr_q;
  assign sram_wdata = wdata_q;

  // READ-RETURN CORRECTION
  logic [WIDTH-1:0] fresh_data;

  always_comb begin
    fresh_data = sram_rdata;
    if (ce_q && we_q && addr_q == mem_row_q)
      fresh_data = wdata_q;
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
    mem_row_q <= addr_q;
  end

  assign sweep_data_valid = mem_sweep_q;

  // SKID, used while ORET is frozen
  logic             skid_load;
  logic             skid_fix;
  logic             skid_enable;
  logic             skid_clk;

  assign skid_load = freeze && mem_read_q && !skid_valid_q;
  assign skid_fix = skid_valid_q && deposit_valid && deposit_row == skid_row_q;
  assign skid_enable = skid_load || skid_fix;

  sbr_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_enable),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= skid_load ? fresh_data : deposit_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      skid_valid_q <= 1'b0;
    else if (skid_load)
      skid_valid_q <= 1'b1;
    else if (!freeze)
      skid_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (skid_load)
      skid_row_q <= mem_row_q;
  end

  // RETURN REGISTER
  logic             ret_from_skid;
  logic             ret_from_mem;
  logic             ret_fix;
  logic             ret_enable;
  logic             ret_clk;
  logic [WIDTH-1:0] skid_fixed;

  assign ret_from_skid = !freeze && skid_valid_q;
  assign ret_from_mem = !freeze && !skid_valid_q && mem_read_q;
  assign ret_fix = freeze && ret_valid_q && deposit_valid && deposit_row == ret_row_q;
  assign ret_enable = ret_from_skid || ret_from_mem || ret_fix;
  assign skid_fixed = skid_fix ? deposit_data : skid_data_q;

  sbr_clock_gate u_return_gate (
    .clk      (clk),
    .enable   (ret_enable),
    .scan_en  (scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (ret_from_skid)
      ret_data_q <= skid_fixed;
    else if (ret_from_mem)
      ret_data_q <= fresh_data;
    else
      ret_data_q <= deposit_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      ret_valid_q <= 1'b0;
    else if (!freeze)
      ret_valid_q <= skid_valid_q || mem_read_q;
  end

  always_ff @(posedge clk) begin
    if (ret_from_skid)
      ret_row_q <= skid_row_q;
    else if (ret_from_mem)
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
    kept_valid = drain ? {1'b0, buffer_valid_q[1]} : buffer_valid_q;
    kept_row[0] = drain ? buffer_row_q[1] : buffer_row_q[0];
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

  assign entry_enable[0] = deposit_into[0] || drain;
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
    if (!reset) begin
      buffer_overflow: assert (!(deposit_valid && deposit_hit == 2'b00 && kept_valid == 2'b11));
    end
  end

endmodule
