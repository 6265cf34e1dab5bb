// Register block

module fup_regs (
  input hclk,
  input ahb_hresetn,
  input lclk,
  input mclk,
  input l_ahb_rst,
  input m_ahb_rst,
  input l_dp_rst,
  input m_dp_rst,
  input h_l_dp_rst,
  input h_m_dp_rst,

  input ahb_hsel,
  input [11:0] ahb_haddr,
  input [1:0] ahb_htrans,
  input ahb_hwrite,
  input [2:0] ahb_hsize,
  input [31:0] ahb_hwdata,
  input ahb_hready,
  output ahb_hreadyout,
  output ahb_hresp,
  output [31:0] ahb_hrdata,

  input [31:0] l_cnt_flits,
  input [31:0] l_cnt_malformed,
  input [31:0] l_cnt_framing,
  input [31:0] l_cnt_reads,
  input [31:0] l_cnt_writes,
  input [31:0] l_cnt_merges,
  input [31:0] l_cnt_stalls,

  input [31:0] m_cnt_rd,
  input [31:0] m_cnt_wr,
  input [31:0] m_cnt_wrc,
  input [31:0] m_cnt_wrm,
  input [31:0] m_cnt_cmp,
  input [31:0] m_cnt_ready_stalls,

  output m_bc8_enable,
  output m_rmw_enable
);

  // ID: product code 0x465550 and a revision byte from tie cells
  localparam [23:0] ID_PRODUCT = 24'h465550;
  localparam [7:0] ID_REVISION = 8'h03;

  // word offsets
  localparam [9:0] WORD_ID = 10'd0;
  localparam [9:0] WORD_CTRL = 10'd1;
  localparam [9:0] WORD_SNAP = 10'd2;
  localparam [9:0] WORD_STATUS = 10'd3;
  localparam [9:0] WORD_L_FIRST = 10'd4;
  localparam [9:0] WORD_L_LAST = 10'd10;
  localparam [9:0] WORD_M_FIRST = 10'd11;
  localparam [9:0] WORD_M_LAST = 10'd16;

  wire h_rst = ~ahb_hresetn;

  // hclk state
  reg readyout;
  reg resp;
  reg [31:0] rdata;
  reg write_ctrl;
  reg write_snap;
  reg ctrl_bc8;
  reg ctrl_rmw;

  reg snap_req;
  reg snap_wait_l;
  reg snap_wait_m;
  reg [223:0] snap_l;
  reg [191:0] snap_m;

  // lclk half
  reg l_snap_seen;
  reg [223:0] l_hold;

  // mclk half
  reg m_snap_seen;
  reg [191:0] m_hold;
  reg m_bc8;

  // synchronizers
  wire l_snap_req;
  wire m_snap_req;
  wire h_l_ack;
  wire h_m_ack;
  wire m_ctrl_bc8;
  wire m_ctrl_rmw;

  wire [7:0] revision;

  fup_revision #(.VALUE(ID_REVISION)) u_revision (.revision(revision));

  fup_sync u_sync_snap_l (.clk(lclk), .d(snap_req), .q(l_snap_req));
  fup_sync u_sync_snap_m (.clk(mclk), .d(snap_req), .q(m_snap_req));
  fup_sync u_sync_ack_l (.clk(hclk), .d(l_snap_seen), .q(h_l_ack));
  fup_sync u_sync_ack_m (.clk(hclk), .d(m_snap_seen), .q(h_m_ack));
  fup_sync u_sync_ctrl (.clk(mclk), .d(ctrl_bc8), .q(m_ctrl_bc8));
  fup_sync u_sync_rmw (.clk(mclk), .d(ctrl_rmw), .q(m_ctrl_rmw));

  // address phase decode
  wire [9:0] word = ahb_haddr[11:2];
  wire start = ahb_hsel & ahb_hready & ahb_htrans[1];
  wire aligned = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  wire in_map = word <= WORD_M_LAST;
  wire is_l_counter = (word >= WORD_L_FIRST) & (word <= WORD_L_LAST);
  wire is_m_counter = (word >= WORD_M_FIRST) & (word <= WORD_M_LAST);
  wire is_ctrl = word == WORD_CTRL;
  wire is_snap = word == WORD_SNAP;

  wire l_domain = is_l_counter | is_snap;
  wire m_domain = is_m_counter | is_snap | is_ctrl;
  wire domain_down = (l_domain & h_l_dp_rst) | (m_domain & h_m_dp_rst);

  wire error = start & (~aligned | ~in_map | domain_down);
  wire accept = start & ~error;

  // snapshot progress
  wire snap_busy = snap_wait_l | snap_wait_m;
  wire snap_start = write_snap & ~snap_busy;
  wire take_l = snap_wait_l & (h_l_ack == snap_req);
  wire take_m = snap_wait_m & (h_m_ack == snap_req);

  // Forward a write in its data phase to a read in the same cycle, because
  // the register itself changes only at the end of that cycle.
  wire ctrl_now = write_ctrl ? ahb_hwdata[0] : ctrl_bc8;
  wire rmw_now = write_ctrl ? ahb_hwdata[1] : ctrl_rmw;
  wire busy_now = snap_busy | write_snap;

  reg [31:0] read_value;
  always @(*) begin
    case (word)
      WORD_ID: read_value = {ID_PRODUCT, revision};
      WORD_CTRL: read_value = {30'd0, rmw_now, ctrl_now};
      WORD_SNAP: read_value = {31'd0, busy_now};
      WORD_STATUS: read_value = {29'd0, busy_now, h_m_dp_rst, h_l_dp_rst};
      10'd4: read_value = snap_l[31:0];
      10'd5: read_value = snap_l[63:32];
      10'd6: read_value = snap_l[95:64];
      10'd7: read_value = snap_l[127:96];
      10'd8: read_value = snap_l[159:128];
      10'd9: read_value = snap_l[191:160];
      10'd10: read_value = snap_l[223:192];
      10'd11: read_value = snap_m[31:0];
      10'd12: read_value = snap_m[63:32];
      10'd13: read_value = snap_m[95:64];
      10'd14: read_value = snap_m[127:96];
      10'd15: read_value = snap_m[159:128];
      10'd16: read_value = snap_m[191:160];
      default: read_value = 32'd0;
    endcase
  end

  // response registers
  always @(posedge hclk) begin
    if (h_rst) begin
      readyout <= 1'b1;
      resp <= 1'b0;
    end else if (resp && !readyout) begin
      readyout <= 1'b1;
      resp <= 1'b1;
    end else begin
      readyout <= ~error;
      resp <= error;
    end
  end

  always @(posedge hclk) begin
    if (h_rst)
      rdata <= 32'd0;
    else if (accept && !ahb_hwrite)
      rdata <= read_value;
    else
      rdata <= 32'd0;
  end

  // data phase of a write
  always @(posedge hclk) begin
    if (h_rst) begin
      write_ctrl <= 1'b0;
      write_snap <= 1'b0;
    end else begin
      write_ctrl <= accept & ahb_hwrite & is_ctrl;
      write_snap <= accept & ahb_hwrite & is_snap;
    end
  end

  always @(posedge hclk) begin
    if (h_rst)
      ctrl_bc8 <= 1'b1;
    else if (write_ctrl)
      ctrl_bc8 <= ahb_hwdata[0];
  end

  always @(posedge hclk) begin
    if (h_rst)
      ctrl_rmw <= 1'b0;
    else if (write_ctrl)
      ctrl_rmw <= ahb_hwdata[1];
  end

  // Take an acknowledge only while waiting for it. After ahb_hresetn the
  // synchronizers can still carry a toggle of the abandoned snapshot for
  // two cycles, and it must not land in the cleared counter copies.
  always @(posedge hclk) begin
    if (h_rst) begin
      snap_req <= 1'b0;
      snap_wait_l <= 1'b0;
      snap_wait_m <= 1'b0;
    end else if (snap_start) begin
      snap_req <= ~snap_req;
      snap_wait_l <= 1'b1;
      snap_wait_m <= 1'b1;
    end else begin
      if (take_l)
        snap_wait_l <= 1'b0;
      if (take_m)
        snap_wait_m <= 1'b0;
    end
  end

  // copy the held counters on the synchronized acknowledge
  always @(posedge hclk) begin
    if (h_rst)
      snap_l <= 224'd0;
    else if (take_l)
      snap_l <= l_hold;
  end

  always @(posedge hclk) begin
    if (h_rst)
      snap_m <= 192'd0;
    else if (take_m)
      snap_m <= m_hold;
  end

  assign ahb_hreadyout = readyout;
  assign ahb_hresp = resp;
  assign ahb_hrdata = rdata;

  // lclk half
  always @(posedge lclk) begin
    if (l_ahb_rst)
      l_snap_seen <= 1'b0;
    else
      l_snap_seen <= l_snap_req;
  end

  always @(posedge lclk) begin
    if (l_snap_req != l_snap_seen)
      l_hold <= {l_cnt_stalls, l_cnt_merges, l_cnt_writes, l_cnt_reads, l_cnt_framing, l_cnt_malformed, l_cnt_flits};
  end

  // mclk half
  always @(posedge mclk) begin
    if (m_ahb_rst)
      m_snap_seen <= 1'b0;
    else
      m_snap_seen <= m_snap_req;
  end

  always @(posedge mclk) begin
    if (m_snap_req != m_snap_seen)
      m_hold <= {m_cnt_ready_stalls, m_cnt_cmp, m_cnt_wrm, m_cnt_wrc, m_cnt_wr, m_cnt_rd};
  end

  // CTRL holds a single bit, so it crosses as a level through the synchronizer.
  // A handshake would let a second write wait for the first acknowledge and
  // miss the 8 mclk cycles that the memory side is given.
  always @(posedge mclk) begin
    if (m_ahb_rst || m_dp_rst)
      m_bc8 <= 1'b1;
    else
      m_bc8 <= m_ctrl_bc8;
  end

  assign m_bc8_enable = m_bc8;

  // RMW_EN is not cleared by a request-path reset, so that the first partial
  // line after one still goes out as RMW. Only ahb_hresetn clears it.
  assign m_rmw_enable = m_ctrl_rmw;

endmodule
