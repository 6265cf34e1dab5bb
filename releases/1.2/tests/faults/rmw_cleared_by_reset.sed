# deliberate test bug: review finding R32, the memory side's copy of RMW_EN cleared by the
# request-path reset, on the patched register block
/^  fup_sync u_sync_rmw (.clk(mclk), .d(ctrl_rmw), .q(m_ctrl_rmw));$/c\
  reg [1:0] rmw_stages;\
  always @(posedge mclk) begin\
    if (m_dp_rst)\
      rmw_stages <= 2'b00;\
    else\
      rmw_stages <= {rmw_stages[0], ctrl_rmw};\
  end\
  assign m_ctrl_rmw = rmw_stages[1];
