// Flit store

module fup_flit_store (
  input          lclk,
  input          wen,
  input  [6:0]   waddr,
  input  [511:0] wdata,
  input          ren,
  input  [6:0]   raddr,
  output [511:0] rdata
);

  // Give each memory eight bytes of the beat
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_bank
      fup_ram_flit u_ram (
        .wclk  (lclk),
        .rclk  (lclk),
        .wen   (wen),
        .waddr (waddr),
        .wdata (wdata[64*k +: 64]),
        .ren   (ren),
        .raddr (raddr),
        .rdata (rdata[64*k +: 64])
      );
    end
  endgenerate

endmodule
