// Command and drain crossing

module fup_cmd_cdc (
  input         lclk,
  input         l_rst,
  input         mclk,
  input         m_rst,
  input         scan_en,
  input         cmd_push,
  input  [1:0]  cmd_kind,
  input  [45:0] cmd_addr,
  input  [15:0] cmd_tag,
  input  [5:0]  cmd_entry,
  output        cmd_full,
  output        drain_valid,
  output [5:0]  drain_entry,
  input         drain_pop,
  output        m_cmd_valid,
  output [1:0]  m_cmd_kind,
  output [45:0] m_cmd_addr,
  output [15:0] m_cmd_tag,
  output [5:0]  m_cmd_entry,
  input         m_cmd_pop,
  input         m_drain_push,
  input  [5:0]  m_drain_entry,
  output        m_drain_full
);

  localparam DEPTH = 16;
  localparam CMD_WIDTH = 70;
  localparam DRAIN_WIDTH = 6;

  genvar i;

  // Command FIFO, lclk to mclk
  wire [CMD_WIDTH-1:0]       cmd_word = {cmd_entry, cmd_tag, cmd_addr, cmd_kind};
  wire [DEPTH*CMD_WIDTH-1:0] cmd_store;
  reg  [4:0]                 cmd_wr_bin;
  reg  [4:0]                 cmd_wr_gray;
  reg                        cmd_full_q;
  reg  [4:0]                 cmd_rd_bin;
  reg  [4:0]                 cmd_rd_gray;
  wire [4:0]                 cmd_rd_gray_l;
  wire [4:0]                 cmd_wr_gray_m;

  // Store command words behind per-word clock gates
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_cmd_word
      wire                 gclk;
      reg  [CMD_WIDTH-1:0] word;

      fup_clock_gate u_gate (
        .clk         (lclk),
        .enable      (cmd_push && cmd_wr_bin[3:0] == i),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk) begin
        word <= cmd_word;
      end

      assign cmd_store[CMD_WIDTH*i +: CMD_WIDTH] = word;
    end
  endgenerate

  // Advance the command write pointer
  wire [4:0] cmd_wr_bin_next = cmd_wr_bin + {4'd0, cmd_push};
  wire [4:0] cmd_wr_gray_next = cmd_wr_bin_next ^ (cmd_wr_bin_next >> 1);

  always @(posedge lclk) begin
    if (l_rst) begin
      cmd_wr_bin <= 5'd0;
      cmd_wr_gray <= 5'd0;
      cmd_full_q <= 1'b0;
    end else begin
      cmd_wr_bin <= cmd_wr_bin_next;
      cmd_wr_gray <= cmd_wr_gray_next;
      cmd_full_q <= cmd_wr_gray_next == {~cmd_rd_gray_l[4:3], cmd_rd_gray_l[2:0]};
    end
  end

  assign cmd_full = cmd_full_q;

  // Synchronize the command pointers
  fup_sync #(.WIDTH(5)) u_cmd_wr_sync (
    .clk (mclk),
    .d   (cmd_wr_gray),
    .q   (cmd_wr_gray_m)
  );

  fup_sync #(.WIDTH(5)) u_cmd_rd_sync (
    .clk (lclk),
    .d   (cmd_rd_gray),
    .q   (cmd_rd_gray_l)
  );

  // Read the command head on mclk
  wire [4:0]           cmd_rd_bin_next = cmd_rd_bin + {4'd0, m_cmd_pop};
  wire [CMD_WIDTH-1:0] cmd_head = cmd_store[CMD_WIDTH*cmd_rd_bin[3:0] +: CMD_WIDTH];

  always @(posedge mclk) begin
    if (m_rst) begin
      cmd_rd_bin <= 5'd0;
      cmd_rd_gray <= 5'd0;
    end else begin
      cmd_rd_bin <= cmd_rd_bin_next;
      cmd_rd_gray <= cmd_rd_bin_next ^ (cmd_rd_bin_next >> 1);
    end
  end

  assign m_cmd_valid = cmd_rd_gray != cmd_wr_gray_m;
  assign m_cmd_kind = cmd_head[1:0];
  assign m_cmd_addr = cmd_head[47:2];
  assign m_cmd_tag = cmd_head[63:48];
  assign m_cmd_entry = cmd_head[69:64];

  // Drain FIFO, mclk to lclk
  wire [DEPTH*DRAIN_WIDTH-1:0] drain_store;
  reg  [4:0]                   drain_wr_bin;
  reg  [4:0]                   drain_wr_gray;
  reg                          drain_full_q;
  reg  [4:0]                   drain_rd_bin;
  reg  [4:0]                   drain_rd_gray;
  wire [4:0]                   drain_rd_gray_m;
  wire [4:0]                   drain_wr_gray_l;

  // Store drained entries behind per-word clock gates
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_drain_word
      wire                   gclk;
      reg  [DRAIN_WIDTH-1:0] word;

      fup_clock_gate u_gate (
        .clk         (mclk),
        .enable      (m_drain_push && drain_wr_bin[3:0] == i),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always @(posedge gclk) begin
        word <= m_drain_entry;
      end

      assign drain_store[DRAIN_WIDTH*i +: DRAIN_WIDTH] = word;
    end
  endgenerate

  // Advance the drain write pointer
  wire [4:0] drain_wr_bin_next = drain_wr_bin + {4'd0, m_drain_push};
  wire [4:0] drain_wr_gray_next = drain_wr_bin_next ^ (drain_wr_bin_next >> 1);

  always @(posedge mclk) begin
    if (m_rst) begin
      drain_wr_bin <= 5'd0;
      drain_wr_gray <= 5'd0;
      drain_full_q <= 1'b0;
    end else begin
      drain_wr_bin <= drain_wr_bin_next;
      drain_wr_gray <= drain_wr_gray_next;
      drain_full_q <= drain_wr_gray_next == {~drain_rd_gray_m[4:3], drain_rd_gray_m[2:0]};
    end
  end

  assign m_drain_full = drain_full_q;

  // Synchronize the drain pointers
  fup_sync #(.WIDTH(5)) u_drain_wr_sync (
    .clk (lclk),
    .d   (drain_wr_gray),
    .q   (drain_wr_gray_l)
  );

  fup_sync #(.WIDTH(5)) u_drain_rd_sync (
    .clk (mclk),
    .d   (drain_rd_gray),
    .q   (drain_rd_gray_m)
  );

  // Read the drain head on lclk
  wire [4:0] drain_rd_bin_next = drain_rd_bin + {4'd0, drain_pop};

  always @(posedge lclk) begin
    if (l_rst) begin
      drain_rd_bin <= 5'd0;
      drain_rd_gray <= 5'd0;
    end else begin
      drain_rd_bin <= drain_rd_bin_next;
      drain_rd_gray <= drain_rd_bin_next ^ (drain_rd_bin_next >> 1);
    end
  end

  assign drain_valid = drain_rd_gray != drain_wr_gray_l;
  assign drain_entry = drain_store[DRAIN_WIDTH*drain_rd_bin[3:0] +: DRAIN_WIDTH];

  // Check the handshakes
  always @(posedge lclk) begin
    if (!l_rst) begin
      assert (!(cmd_push && cmd_full_q));
      assert (!(drain_pop && !drain_valid));
    end
  end

  always @(posedge mclk) begin
    if (!m_rst) begin
      assert (!(m_cmd_pop && !m_cmd_valid));
      assert (!(m_drain_push && drain_full_q));
    end
  end

endmodule
