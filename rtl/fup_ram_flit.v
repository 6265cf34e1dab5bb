// Flit store memory

module fup_ram_flit (
  input         wclk,
  input         rclk,
  input         wen,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         ren,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  // Whole rows only, so the mask is tied high
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
