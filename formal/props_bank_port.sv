module props_bank_port #(
  parameter int WIDTH = 64
) (
  input logic             clk,
  input logic             reset,
  input logic             scan_en,
  input logic             freeze,
  input logic             init_active,
  input logic [7:0]       init_row,
  input logic             read_valid,
  input logic [7:0]       read_row,
  input logic             deposit_valid,
  input logic [7:0]       deposit_row,
  input logic [WIDTH-1:0] deposit_data,
  input logic             sweep_request,
  input logic             sweep_force,
  input logic [7:0]       sweep_row,
  input logic [WIDTH-1:0] sram_rdata
);

  logic sweep_accept;
  logic sweep_data_valid;
  logic buffer_full;

  sbr_bank_port #(.WIDTH(WIDTH)) u_port (
    .clk(clk), .reset(reset), .scan_en(scan_en), .freeze(freeze), .init_active(init_active), .init_row(init_row),
    .read_valid(read_valid), .read_row(read_row), .deposit_valid(deposit_valid), .deposit_row(deposit_row),
    .deposit_data(deposit_data), .sweep_request(sweep_request), .sweep_force(sweep_force), .sweep_row(sweep_row),
    .sweep_accept(sweep_accept), .sweep_data_valid(sweep_data_valid), .sweep_data(), .return_data(),
    .buffer_full(buffer_full), .sram_ce(), .sram_we(), .sram_addr(), .sram_wdata(), .sram_rdata(sram_rdata)
  );

  // START
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (reset);
    assume (!scan_en);
  end

  // ROLLBACK SEQUENCER
  always @* begin
    if (sweep_force)
      assume (sweep_request);
  end

  // SWEEP READS
  // The buffer conditions are those of the cycle in which the sweep read is
  // registered, with the write that arrives in it. The read itself comes a
  // cycle later, in the slot that the read register leaves free.
  logic buffer_ready;
  logic allowed_q;
  logic due_q;

  assign buffer_ready = (sweep_force && !buffer_full) || (u_port.buffer_valid_q == 2'b00 && !deposit_valid);

  always_ff @(posedge clk) begin
    allowed_q <= !reset && !init_active && sweep_request && buffer_ready;
    due_q <= !reset && !init_active && sweep_request && buffer_ready && !sweep_accept && !sweep_data_valid;
  end

  always @* begin
    if (started && sweep_accept) begin
      sweep_issue_allowed: assert (allowed_q);
      sweep_slot_free: assert (!u_port.event_read_q);
    end
    if (started && due_q && !u_port.event_read_q)
      sweep_takes_free_slot: assert (sweep_accept);
  end

endmodule
