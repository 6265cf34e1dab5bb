// Reset synchronizer

module fup_reset_sync (
  input  clk,
  input  rst_n,
  output rst
);

  // Assert at once, release in two stages
  reg sync1;
  reg sync2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync1 <= 1'b1;
      sync2 <= 1'b1;
    end else begin
      sync1 <= 1'b0;
      sync2 <= sync1;
    end
  end

  assign rst = sync2;

endmodule
