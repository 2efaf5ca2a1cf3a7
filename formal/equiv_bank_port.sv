module equiv_bank_port #(
  parameter WIDTH = 128
) (
  input              clk,
  input              reset,
  input              scan_en,
  input              freeze,
  input              init_active,
  input  [7:0]       init_row,
  input              read_valid,
  input  [7:0]       read_row,
  input              deposit_valid,
  input  [7:0]       deposit_row,
  input  [WIDTH-1:0] deposit_data,
  input              sweep_request,
  input              sweep_force,
  input  [7:0]       sweep_row,
  input  [WIDTH-1:0] sram_rdata
);

  wire [1:0]         sweep_accept;
  wire [1:0]         sweep_data_valid;
  wire [WIDTH-1:0]   sweep_data [0:1];
  wire [WIDTH-1:0]   return_data [0:1];
  wire [1:0]         buffer_full;
  wire [1:0]         sram_ce;
  wire [1:0]         sram_we;
  wire [7:0]         sram_addr [0:1];
  wire [WIDTH-1:0]   sram_wdata [0:1];

  sbr_bank_port u_original (
    .clk(clk), .reset(reset), .scan_en(scan_en), .freeze(freeze), .init_active(init_active), .init_row(init_row),
    .read_valid(read_valid), .read_row(read_row), .deposit_valid(deposit_valid), .deposit_row(deposit_row),
    .deposit_data(deposit_data), .sweep_request(sweep_request), .sweep_force(sweep_force), .sweep_row(sweep_row),
    .sram_rdata(sram_rdata), .sweep_accept(sweep_accept[0]), .sweep_data_valid(sweep_data_valid[0]),
    .sweep_data(sweep_data[0]), .return_data(return_data[0]), .buffer_full(buffer_full[0]), .sram_ce(sram_ce[0]),
    .sram_we(sram_we[0]), .sram_addr(sram_addr[0]), .sram_wdata(sram_wdata[0])
  );

  sbr_bank_port_mutant u_mutant (
    .clk(clk), .reset(reset), .scan_en(scan_en), .freeze(freeze), .init_active(init_active), .init_row(init_row),
    .read_valid(read_valid), .read_row(read_row), .deposit_valid(deposit_valid), .deposit_row(deposit_row),
    .deposit_data(deposit_data), .sweep_request(sweep_request), .sweep_force(sweep_force), .sweep_row(sweep_row),
    .sram_rdata(sram_rdata), .sweep_accept(sweep_accept[1]), .sweep_data_valid(sweep_data_valid[1]),
    .sweep_data(sweep_data[1]), .return_data(return_data[1]), .buffer_full(buffer_full[1]), .sram_ce(sram_ce[1]),
    .sram_we(sram_we[1]), .sram_addr(sram_addr[1]), .sram_wdata(sram_wdata[1])
  );

  // The clock gates' test enable is held low, as in function mode.
  always @* assume (!scan_en);

  // The macro ignores its address, write enable and write data while its enable is low.
  always @* begin
    assert (sweep_accept[0] == sweep_accept[1]);
    assert (sweep_data_valid[0] == sweep_data_valid[1]);
    assert (sweep_data[0] == sweep_data[1]);
    assert (return_data[0] == return_data[1]);
    assert (buffer_full[0] == buffer_full[1]);
    assert (sram_ce[0] == sram_ce[1]);
    if (sram_ce[0]) begin
      assert (sram_we[0] == sram_we[1]);
      assert (sram_addr[0] == sram_addr[1]);
      if (sram_we[0])
        assert (sram_wdata[0] == sram_wdata[1]);
    end
  end

endmodule
