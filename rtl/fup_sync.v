// Two-flop synchronizer

module fup_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // Resolve in two stages
  reg [WIDTH-1:0] sync1;
  reg [WIDTH-1:0] sync2;

  always @(posedge clk) begin
    sync1 <= d;
    sync2 <= sync1;
  end

  assign q = sync2;

endmodule
