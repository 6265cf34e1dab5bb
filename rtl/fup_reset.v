// Reset synchronization

module fup_reset (
  input  lclk,
  input  mclk,
  input  hclk,
  input  lrst_n,
  input  mrst_n,
  input  ahb_hresetn,
  output l_link_rst,
  output l_link_rst_next,
  output l_dp_rst,
  output l_dp_rst_next,
  output m_dp_rst,
  output m_dp_rst_next,
  output l_ahb_rst,
  output m_ahb_rst,
  output h_l_dp_rst,
  output h_m_dp_rst
);

  localparam HOLD_START = 3'd7;

  // Synchronize the pin resets
  // Each pin sets both stages at once and is released through them, so a pulse between two
  // clock edges still counts. The local reset then rises between edges, and a register that
  // samples it close to an edge may settle either way. It is still high at the next edge, so
  // every register has taken it by then.
  wire l_local_rst;
  wire m_local_rst;

  fup_reset_sync u_lrst_sync (
    .clk   (lclk),
    .rst_n (lrst_n),
    .rst   (l_local_rst)
  );

  fup_reset_sync u_mrst_sync (
    .clk   (mclk),
    .rst_n (mrst_n),
    .rst   (m_local_rst)
  );

  // Stretch each local reset to eight cycles or more
  reg       l_stretch;
  reg [2:0] l_stretch_count;
  reg       m_stretch;
  reg [2:0] m_stretch_count;

  always @(posedge lclk) begin
    if (l_local_rst) begin
      l_stretch_count <= HOLD_START;
    end else if (l_stretch_count != 3'd0) begin
      l_stretch_count <= l_stretch_count - 3'd1;
    end
    l_stretch <= l_local_rst | (l_stretch_count != 3'd0);
  end

  always @(posedge mclk) begin
    if (m_local_rst) begin
      m_stretch_count <= HOLD_START;
    end else if (m_stretch_count != 3'd0) begin
      m_stretch_count <= m_stretch_count - 3'd1;
    end
    m_stretch <= m_local_rst | (m_stretch_count != 3'd0);
  end

  // Register the link reset
  // The timer does not follow a set pin to its output, so the rise of a local reset between
  // edges reaches only short paths in this module. The deep link-side logic takes it from this
  // register instead.
  reg l_link_rst_q;

  always @(posedge lclk) begin
    l_link_rst_q <= l_local_rst;
  end

  // Cross the stretched resets
  wire l_remote_rst;
  wire m_remote_rst;

  fup_sync u_m_stretch_sync (
    .clk (lclk),
    .d   (m_stretch),
    .q   (l_remote_rst)
  );

  fup_sync u_l_stretch_sync (
    .clk (mclk),
    .d   (l_stretch),
    .q   (m_remote_rst)
  );

  // Delay the local resets
  // The local datapath reset starts one cycle after the stretched reset leaves for the
  // other domain. The far half of each crossing FIFO then sees its own reset at least
  // one cycle before the pointers on this side return to zero, and takes no stale word.
  reg l_stretch_delay;
  reg m_stretch_delay;

  always @(posedge lclk) begin
    l_stretch_delay <= l_stretch;
  end

  always @(posedge mclk) begin
    m_stretch_delay <= m_stretch;
  end

  // Combine into the datapath resets
  // A reset from the other domain can be shorter than eight cycles of this clock, so
  // it is held for eight more cycles here once it falls.
  reg       l_dp_rst_q;
  reg [2:0] l_remote_hold;
  reg       m_dp_rst_q;
  reg [2:0] m_remote_hold;
  wire      l_dp_rst_d = l_stretch_delay | l_remote_rst | (l_remote_hold != 3'd0);
  wire      m_dp_rst_d = m_stretch_delay | m_remote_rst | (m_remote_hold != 3'd0);

  always @(posedge lclk) begin
    if (l_remote_rst) begin
      l_remote_hold <= HOLD_START;
    end else if (l_remote_hold != 3'd0) begin
      l_remote_hold <= l_remote_hold - 3'd1;
    end
    l_dp_rst_q <= l_dp_rst_d;
  end

  always @(posedge mclk) begin
    if (m_remote_rst) begin
      m_remote_hold <= HOLD_START;
    end else if (m_remote_hold != 3'd0) begin
      m_remote_hold <= m_remote_hold - 3'd1;
    end
    m_dp_rst_q <= m_dp_rst_d;
  end

  assign l_link_rst = l_link_rst_q;
  assign l_dp_rst = l_dp_rst_q;
  assign m_dp_rst = m_dp_rst_q;

  // Tell the port registers one cycle ahead
  // lk_flit_ready, lk_credit_return and mc_cmd_valid are plain flip-flops, so they must
  // fall at the edge where their reset rises to act on no old state in its first cycle.
  assign l_dp_rst_next = l_dp_rst_d;
  assign l_link_rst_next = l_local_rst;
  assign m_dp_rst_next = m_dp_rst_d;

  // Register the AHB reset on hclk
  // The port's 2.0 ns budget leaves no room inside the 941 ps bound on a crossing, so the
  // synchronizers take a registered copy and the far halves leave reset one hclk cycle later.
  reg h_ahb_rst;

  always @(posedge hclk) begin
    h_ahb_rst <= ~ahb_hresetn;
  end

  // Copy the AHB reset into lclk and mclk
  fup_sync u_l_ahb_sync (
    .clk (lclk),
    .d   (h_ahb_rst),
    .q   (l_ahb_rst)
  );

  fup_sync u_m_ahb_sync (
    .clk (mclk),
    .d   (h_ahb_rst),
    .q   (m_ahb_rst)
  );

  // Report the datapath resets to hclk
  fup_sync u_h_l_dp_sync (
    .clk (hclk),
    .d   (l_dp_rst_q),
    .q   (h_l_dp_rst)
  );

  fup_sync u_h_m_dp_sync (
    .clk (hclk),
    .d   (m_dp_rst_q),
    .q   (h_m_dp_rst)
  );

endmodule
