// Flit-to-line request unpacker

module fup #(
  parameter PENDING_LINES = 40
) (
  // Clocks and resets
  input          lclk,
  input          lrst_n,
  input          mclk,
  input          mrst_n,
  input          hclk,
  input          ahb_hresetn,

  // Link layer
  input          lk_flit_valid,
  output         lk_flit_ready,
  input  [511:0] lk_flit_data,
  input          lk_flit_last,
  output         lk_credit_return,

  // Memory controller
  output         mc_cmd_valid,
  input          mc_cmd_ready,
  output [2:0]   mc_cmd_kind,
  output [45:0]  mc_cmd_addr,
  output [15:0]  mc_cmd_tag,
  output [511:0] mc_wdata,
  output [63:0]  mc_wmask,

  // Read-return pass-through
  input  [543:0] rr_in_data,
  output [543:0] rr_out_data,

  // Scan
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,

  // AHB-Lite
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata
);

  // Tie off the chains until the layout stitches them
  assign scan_out = 16'b0;

  // Resets
  wire l_link_rst;
  wire l_link_rst_next;
  wire l_dp_rst;
  wire l_dp_rst_next;
  wire m_dp_rst;
  wire m_dp_rst_next;
  wire l_ahb_rst;
  wire m_ahb_rst;
  wire h_l_dp_rst;
  wire h_m_dp_rst;

  fup_reset u_reset (
    .lclk        (lclk),
    .mclk        (mclk),
    .hclk        (hclk),
    .lrst_n      (lrst_n),
    .mrst_n      (mrst_n),
    .ahb_hresetn (ahb_hresetn),
    .l_link_rst  (l_link_rst),
    .l_link_rst_next (l_link_rst_next),
    .l_dp_rst    (l_dp_rst),
    .l_dp_rst_next (l_dp_rst_next),
    .m_dp_rst    (m_dp_rst),
    .m_dp_rst_next (m_dp_rst_next),
    .l_ahb_rst   (l_ahb_rst),
    .m_ahb_rst   (m_ahb_rst),
    .h_l_dp_rst  (h_l_dp_rst),
    .h_m_dp_rst  (h_m_dp_rst)
  );

  // Link input
  wire         store_wen;
  wire [6:0]   store_waddr;
  wire [511:0] store_wdata;
  wire         beat_valid;
  wire [6:0]   beat_addr;
  wire [511:0] beat_data;
  wire [7:0]   wr_ptr;
  wire         flit_done;
  wire [31:0]  cnt_flits;
  wire [31:0]  cnt_framing;

  fup_link_in u_link_in (
    .lclk             (lclk),
    .link_rst         (l_link_rst),
    .link_rst_next    (l_link_rst_next),
    .rst              (l_dp_rst),
    .rst_next         (l_dp_rst_next),
    .lk_flit_valid    (lk_flit_valid),
    .lk_flit_ready    (lk_flit_ready),
    .lk_flit_data     (lk_flit_data),
    .lk_flit_last     (lk_flit_last),
    .lk_credit_return (lk_credit_return),
    .store_wen        (store_wen),
    .store_waddr      (store_waddr),
    .store_wdata      (store_wdata),
    .beat_valid       (beat_valid),
    .beat_addr        (beat_addr),
    .beat_data        (beat_data),
    .wr_ptr           (wr_ptr),
    .flit_done        (flit_done),
    .cnt_flits        (cnt_flits),
    .cnt_framing      (cnt_framing)
  );

  // Flit store
  wire         store_ren;
  wire [6:0]   store_raddr;
  wire [511:0] store_rdata;

  fup_flit_store u_flit_store (
    .lclk  (lclk),
    .wen   (store_wen),
    .waddr (store_waddr),
    .wdata (store_wdata),
    .ren   (store_ren),
    .raddr (store_raddr),
    .rdata (store_rdata)
  );

  // Slot extractor
  wire [1:0]   req_valid;
  wire [1:0]   req_write;
  wire [1:0]   req_last_write;
  wire [91:0]  req_addr;
  wire [31:0]  req_tag;
  wire [1:0]   take;
  wire [31:0]  cnt_malformed;
  wire [31:0]  cnt_reads;
  wire [31:0]  cnt_writes;
  wire [31:0]  cnt_stalls;

  // Window from the extractor to the staging writer
  wire [511:0] win_data;
  wire [1:0]   win_head;
  wire [1:0]   win_head_write;
  wire [3:0]   win_carried;
  wire [3:0]   win_first;
  wire [3:0]   win_data_slot;
  wire [7:0]   win_data_index;
  wire [3:0]   win_be_slot;
  wire [3:0]   win_rwd_slot;

  fup_extractor u_extractor (
    .lclk           (lclk),
    .rst            (l_dp_rst),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_data      (beat_data),
    .wr_ptr         (wr_ptr),
    .flit_done      (flit_done),
    .store_ren      (store_ren),
    .store_raddr    (store_raddr),
    .store_rdata    (store_rdata),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_last_write (req_last_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .take           (take),
    .win_data       (win_data),
    .win_head       (win_head),
    .win_head_write (win_head_write),
    .win_carried    (win_carried),
    .win_first      (win_first),
    .win_data_slot  (win_data_slot),
    .win_data_index (win_data_index),
    .win_be_slot    (win_be_slot),
    .win_rwd_slot   (win_rwd_slot),
    .cnt_malformed  (cnt_malformed),
    .cnt_reads      (cnt_reads),
    .cnt_writes     (cnt_writes),
    .cnt_stalls     (cnt_stalls)
  );

  // Hazard tracker
  wire [11:0] res_entry;
  wire [1:0]  res_alloc;
  wire        staged_valid;
  wire [5:0]  staged_entry;
  wire        cmd_push;
  wire [1:0]  cmd_kind;
  wire [45:0] cmd_addr;
  wire [15:0] cmd_tag;
  wire [5:0]  cmd_entry;
  wire        cmd_full;
  wire        drain_valid;
  wire [5:0]  drain_entry;
  wire        drain_pop;
  wire [31:0] cnt_merges;

  fup_hazard #(
    .PENDING_LINES (PENDING_LINES)
  ) u_hazard (
    .lclk           (lclk),
    .rst            (l_dp_rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_last_write (req_last_write),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .take           (take),
    .res_entry      (res_entry),
    .res_alloc      (res_alloc),
    .staged_valid   (staged_valid),
    .staged_entry   (staged_entry),
    .cmd_push       (cmd_push),
    .cmd_kind       (cmd_kind),
    .cmd_addr       (cmd_addr),
    .cmd_tag        (cmd_tag),
    .cmd_entry      (cmd_entry),
    .cmd_full       (cmd_full),
    .drain_valid    (drain_valid),
    .drain_entry    (drain_entry),
    .drain_pop      (drain_pop),
    .cnt_merges     (cnt_merges)
  );

  // Staging writer
  wire         rd_en;
  wire [5:0]   rd_entry;
  wire [511:0] rd_data;
  wire [63:0]  rd_enables;

  fup_stage_write u_stage_write (
    .lclk           (lclk),
    .rst            (l_dp_rst),
    .mclk           (mclk),
    .win_data       (win_data),
    .win_head       (win_head),
    .win_head_write (win_head_write),
    .win_carried    (win_carried),
    .win_first      (win_first),
    .win_data_slot  (win_data_slot),
    .win_data_index (win_data_index),
    .win_be_slot    (win_be_slot),
    .win_rwd_slot   (win_rwd_slot),
    .take           (take),
    .res_entry      (res_entry),
    .res_alloc      (res_alloc),
    .staged_valid   (staged_valid),
    .staged_entry   (staged_entry),
    .rd_en          (rd_en),
    .rd_entry       (rd_entry),
    .rd_data        (rd_data),
    .rd_enables     (rd_enables)
  );

  // Command and drain crossing
  wire        m_cmd_valid;
  wire [1:0]  m_cmd_kind;
  wire [45:0] m_cmd_addr;
  wire [15:0] m_cmd_tag;
  wire [5:0]  m_cmd_entry;
  wire        m_cmd_pop;
  wire        m_drain_push;
  wire [5:0]  m_drain_entry;
  wire        m_drain_full;

  fup_cmd_cdc u_cmd_cdc (
    .lclk          (lclk),
    .l_rst         (l_dp_rst),
    .mclk          (mclk),
    .m_rst         (m_dp_rst),
    .scan_en       (scan_en),
    .cmd_push      (cmd_push),
    .cmd_kind      (cmd_kind),
    .cmd_addr      (cmd_addr),
    .cmd_tag       (cmd_tag),
    .cmd_entry     (cmd_entry),
    .cmd_full      (cmd_full),
    .drain_valid   (drain_valid),
    .drain_entry   (drain_entry),
    .drain_pop     (drain_pop),
    .m_cmd_valid   (m_cmd_valid),
    .m_cmd_kind    (m_cmd_kind),
    .m_cmd_addr    (m_cmd_addr),
    .m_cmd_tag     (m_cmd_tag),
    .m_cmd_entry   (m_cmd_entry),
    .m_cmd_pop     (m_cmd_pop),
    .m_drain_push  (m_drain_push),
    .m_drain_entry (m_drain_entry),
    .m_drain_full  (m_drain_full)
  );

  // Burst builder
  wire        bc8_enable;
  wire        rmw_enable;
  wire [31:0] cnt_rd;
  wire [31:0] cnt_wr;
  wire [31:0] cnt_wrc;
  wire [31:0] cnt_wrm;
  wire [31:0] cnt_cmp;
  wire [31:0] cnt_ready_stalls;

  fup_burst u_burst (
    .mclk             (mclk),
    .rst              (m_dp_rst),
    .rst_next         (m_dp_rst_next),
    .bc8_enable       (bc8_enable),
    .rmw_enable       (rmw_enable),
    .cmd_valid        (m_cmd_valid),
    .cmd_kind         (m_cmd_kind),
    .cmd_addr         (m_cmd_addr),
    .cmd_tag          (m_cmd_tag),
    .cmd_entry        (m_cmd_entry),
    .cmd_pop          (m_cmd_pop),
    .rd_en            (rd_en),
    .rd_entry         (rd_entry),
    .rd_data          (rd_data),
    .rd_enables       (rd_enables),
    .drain_push       (m_drain_push),
    .drain_entry      (m_drain_entry),
    .drain_full       (m_drain_full),
    .mc_cmd_valid     (mc_cmd_valid),
    .mc_cmd_ready     (mc_cmd_ready),
    .mc_cmd_kind      (mc_cmd_kind),
    .mc_cmd_addr      (mc_cmd_addr),
    .mc_cmd_tag       (mc_cmd_tag),
    .mc_wdata         (mc_wdata),
    .mc_wmask         (mc_wmask),
    .cnt_rd           (cnt_rd),
    .cnt_wr           (cnt_wr),
    .cnt_wrc          (cnt_wrc),
    .cnt_wrm          (cnt_wrm),
    .cnt_cmp          (cnt_cmp),
    .cnt_ready_stalls (cnt_ready_stalls)
  );

  // Read-return pass-through
  fup_passthru u_passthru (
    .mclk        (mclk),
    .rr_in_data  (rr_in_data),
    .rr_out_data (rr_out_data)
  );

  // Registers
  fup_regs u_regs (
    .hclk               (hclk),
    .ahb_hresetn        (ahb_hresetn),
    .lclk               (lclk),
    .mclk               (mclk),
    .l_ahb_rst          (l_ahb_rst),
    .m_ahb_rst          (m_ahb_rst),
    .l_dp_rst           (l_dp_rst),
    .m_dp_rst           (m_dp_rst),
    .h_l_dp_rst         (h_l_dp_rst),
    .h_m_dp_rst         (h_m_dp_rst),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .l_cnt_flits        (cnt_flits),
    .l_cnt_malformed    (cnt_malformed),
    .l_cnt_framing      (cnt_framing),
    .l_cnt_reads        (cnt_reads),
    .l_cnt_writes       (cnt_writes),
    .l_cnt_merges       (cnt_merges),
    .l_cnt_stalls       (cnt_stalls),
    .m_cnt_rd           (cnt_rd),
    .m_cnt_wr           (cnt_wr),
    .m_cnt_wrc          (cnt_wrc),
    .m_cnt_wrm          (cnt_wrm),
    .m_cnt_cmp          (cnt_cmp),
    .m_cnt_ready_stalls (cnt_ready_stalls),
    .m_bc8_enable       (bc8_enable),
    .m_rmw_enable       (rmw_enable)
  );

endmodule
