// Staging memory

module fup_ram_stage (
  input         wclk,
  input         rclk,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
