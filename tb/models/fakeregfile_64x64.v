// 64x64 register file model

module fakeregfile_64x64 (
  input             wclk,
  input             rclk,
  input             wen_in,
  input             ren_in,
  input      [5:0]  waddr_in,
  input      [5:0]  raddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] rows [0:63];

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, holding the output while ren_in is low
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

endmodule
