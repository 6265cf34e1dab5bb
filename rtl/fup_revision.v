// Revision byte

module fup_revision #(
  parameter [7:0] VALUE = 8'h00
) (
  output [7:0] revision
);

  wire [7:0] high;
  wire [7:0] low;

  // Give every bit a TIEHI and a TIELO of its own, so that a metal fix only moves the bit's net
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bit
      (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high[index]));
      (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low[index]));
      assign revision[index] = VALUE[index] ? high[index] : low[index];
    end
  endgenerate

endmodule
