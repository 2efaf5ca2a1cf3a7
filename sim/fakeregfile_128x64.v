// Behavioural model of the kit's fakeregfile_128x64 register file (one read, one masked write port).
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  output reg [63:0] rdata_out,
  input             wen_in,
  input             ren_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // A read at the edge of a write to the same row gives the old row
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
