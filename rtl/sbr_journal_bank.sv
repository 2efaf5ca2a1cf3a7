// One journal bank with its 256x64 macro.
module sbr_journal_bank
  import sbr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic        init_active,
  input  logic [7:0]  init_row,
  input  logic        read_valid,
  input  logic [7:0]  read_row,
  input  logic        deposit_valid,
  input  logic [7:0]  deposit_row,
  input  logic [63:0] deposit_data,
  input  logic        sweep_request,
  input  logic        sweep_force,
  input  logic [7:0]  sweep_row,
  output logic        sweep_accept,
  output logic        sweep_data_valid,
  output logic [63:0] sweep_data,
  input  logic [8:0]  now,
  input  logic [8:0]  timeout,
  output logic [1:0]  sweep_expired,
  output logic [63:0] return_data,
  output logic         buffer_full
);

  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  sbr_bank_port #(
    .WIDTH(64)
  ) u_port (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .freeze          (freeze),
    .init_active     (init_active),
    .init_row        (init_row),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .deposit_valid   (deposit_valid),
    .deposit_row     (deposit_row),
    .deposit_data    (deposit_data),
    .sweep_force     (sweep_force),
    .sweep_request   (sweep_request),
    .sweep_row       (sweep_row),
    .sweep_accept    (sweep_accept),
    .sweep_data_valid(sweep_data_valid),
    .sweep_data      (sweep_data),
    .return_data     (return_data),
    .buffer_full     (buffer_full),
    .sram_ce         (sram_ce),
    .sram_we         (sram_we),
    .sram_addr       (sram_addr),
    .sram_wdata      (sram_wdata),
    .sram_rdata      (sram_rdata)
  );

  // EXPIRY
  // The entries of a sweep read are checked here, next to the corrected
  // data, so that only the flags cross to the rollback sequencer.
  function automatic logic is_expired(input journal_entry_t entry, input logic [8:0] unit, input logic [8:0] limit);
    logic [8:0] age;
    age = unit - entry.stamp;
    return entry.valid && limit != '0 && age >= limit;
  endfunction

  for (genvar e = 0; e < 2; e++) begin : g_expiry
    assign sweep_expired[e] = is_expired(sweep_data[32*e +: 32], now, timeout);
  end

  sbr_sram_256x64 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

endmodule
