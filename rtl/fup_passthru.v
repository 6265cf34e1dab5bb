// Read-return pass-through

module fup_passthru (
  input          mclk,
  input  [543:0] rr_in_data,
  output [543:0] rr_out_data
);

  // No reset, so the bus keeps passing while the request path is in reset
  reg [543:0] stage1;
  reg [543:0] stage2;

  always @(posedge mclk) begin
    stage1 <= rr_in_data;
    stage2 <= stage1;
  end

  assign rr_out_data = stage2;

endmodule
