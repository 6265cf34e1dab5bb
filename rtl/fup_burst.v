// Burst builder

module fup_burst (
  input mclk,
  input rst,
  input rst_next,
  input bc8_enable,
  input rmw_enable,

  input cmd_valid,
  input [1:0] cmd_kind,
  input [45:0] cmd_addr,
  input [15:0] cmd_tag,
  input [5:0] cmd_entry,
  output cmd_pop,

  output rd_en,
  output [5:0] rd_entry,
  input [511:0] rd_data,
  input [63:0] rd_enables,

  output drain_push,
  output [5:0] drain_entry,
  input drain_full,

  output mc_cmd_valid,
  input mc_cmd_ready,
  output [2:0] mc_cmd_kind,
  output [45:0] mc_cmd_addr,
  output [15:0] mc_cmd_tag,
  output [511:0] mc_wdata,
  output [63:0] mc_wmask,

  output [31:0] cnt_rd,
  output [31:0] cnt_wr,
  output [31:0] cnt_wrc,
  output [31:0] cnt_wrm,
  output [31:0] cnt_cmp,
  output [31:0] cnt_ready_stalls
);

  // command FIFO kinds, RD is 0
  localparam [1:0] KIND_LINE = 2'd1;
  localparam [1:0] KIND_CMP = 2'd2;

  // memory controller kinds
  localparam [2:0] MC_RD = 3'd1;
  localparam [2:0] MC_WR = 3'd2;
  localparam [2:0] MC_WRC_LO = 3'd3;
  localparam [2:0] MC_WRC_HI = 3'd4;
  localparam [2:0] MC_WRM = 3'd5;
  localparam [2:0] MC_CMP = 3'd6;
  localparam [2:0] MC_RMW = 3'd7;

  // word layout: kind, addr, tag, wmask, wdata
  localparam WORD_BITS = 3 + 46 + 16 + 64 + 512;

  // read stage
  reg read_valid;
  reg [1:0] read_kind;
  reg [45:0] read_addr;
  reg [15:0] read_tag;
  reg [5:0] read_entry;

  // holding stage
  reg [WORD_BITS-1:0] hold_word [0:1];
  reg hold_write_ptr;
  reg hold_read_ptr;
  reg [1:0] hold_count;

  // offer bookkeeping, one cycle behind the port
  reg offer_last;
  reg out_valid_last;
  reg ready_last;
  reg [2:0] kind_last;

  // drain queue
  reg [1:0] drain_count;
  reg [5:0] drain_slot0;
  reg [5:0] drain_slot1;

  // output registers
  reg out_valid;
  reg [2:0] out_kind;
  reg [45:0] out_addr;
  reg [15:0] out_tag;
  reg [511:0] out_wdata;
  reg [63:0] out_wmask;

  // counters
  reg [31:0] count_rd;
  reg [31:0] count_wr;
  reg [31:0] count_wrc;
  reg [31:0] count_wrm;
  reg [31:0] count_cmp;
  reg [31:0] count_stalls;

  // classify behind the staging read
  wire read_line = read_kind == KIND_LINE;
  wire read_cmp = read_kind == KIND_CMP;
  wire enables_full = &rd_enables;
  wire enables_low = (&rd_enables[31:0]) & ~(|rd_enables[63:32]);
  wire enables_high = (&rd_enables[63:32]) & ~(|rd_enables[31:0]);

  reg [2:0] read_code;
  always @(*) begin
    if (read_line) begin
      if (enables_full)
        read_code = MC_WR;
      else if (bc8_enable & enables_low)
        read_code = MC_WRC_LO;
      else if (bc8_enable & enables_high)
        read_code = MC_WRC_HI;
      else if (rmw_enable)
        read_code = MC_RMW;
      else
        read_code = MC_WRM;
    end else if (read_cmp) begin
      read_code = MC_CMP;
    end else begin
      read_code = MC_RD;
    end
  end

  wire [63:0] read_wmask = rd_enables & {64{read_line}};
  wire [511:0] read_wdata = rd_data & {512{read_line}};
  wire [WORD_BITS-1:0] read_word = {read_code, read_addr, read_tag, read_wmask, read_wdata};

  // The port took an offer in the last cycle when it was loaded with a valid one.
  // Only this registered copy of ready reaches the bookkeeping, so mc_cmd_ready
  // drives nothing but the load enable of the output registers.
  wire taken_last = offer_last & (~out_valid_last | ready_last);

  // live entries exclude the one taken in the last cycle
  wire [1:0] hold_live = hold_count - {1'b0, taken_last};
  wire hold_head = hold_read_ptr ^ taken_last;
  wire hold_any = hold_live != 2'd0;

  // offer the oldest held command, else the one leaving the read stage
  wire offer_valid = hold_any | read_valid;
  wire [WORD_BITS-1:0] offer_word = hold_any ? hold_word[hold_head] : read_word;

  // pop only with room for the read stage and the new command
  wire hold_room = hold_live + {1'b0, read_valid} <= 2'd1;
  wire read_drain = read_valid & read_line;
  wire drain_room = drain_count + {1'b0, read_drain} <= 2'd1;
  wire cmd_line = cmd_kind == KIND_LINE;

  assign cmd_pop = cmd_valid & ~rst & hold_room & (drain_room | ~cmd_line);
  assign rd_en = cmd_pop & cmd_line;
  assign rd_entry = cmd_entry;

  // return the entry once its rows are out of the staging macros
  wire drain_any = drain_count != 2'd0;
  assign drain_push = (drain_any | read_drain) & ~drain_full & ~rst;
  assign drain_entry = drain_any ? drain_slot0 : read_entry;

  // read stage
  always @(posedge mclk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= cmd_pop;
  end

  always @(posedge mclk) begin
    read_kind <= cmd_kind;
    read_addr <= cmd_addr;
    read_tag <= cmd_tag;
    read_entry <= cmd_entry;
  end

  // holding stage
  always @(posedge mclk) begin
    if (read_valid)
      hold_word[hold_write_ptr] <= read_word;
  end

  always @(posedge mclk) begin
    if (rst) begin
      hold_write_ptr <= 1'b0;
      hold_read_ptr <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      hold_write_ptr <= hold_write_ptr ^ read_valid;
      hold_read_ptr <= hold_head;
      hold_count <= hold_live + {1'b0, read_valid};
    end
  end

  always @(posedge mclk) begin
    if (rst) begin
      offer_last <= 1'b0;
      out_valid_last <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      offer_last <= offer_valid;
      out_valid_last <= out_valid;
      ready_last <= mc_cmd_ready;
    end
  end

  always @(posedge mclk) begin
    kind_last <= out_kind;
  end

  // drain queue
  wire drain_from_queue = drain_push & drain_any;
  wire drain_keep = read_drain & (drain_any | ~drain_push);
  wire [1:0] drain_left = drain_count - {1'b0, drain_from_queue};

  always @(posedge mclk) begin
    if (rst)
      drain_count <= 2'd0;
    else
      drain_count <= drain_left + {1'b0, drain_keep};
  end

  always @(posedge mclk) begin
    if (drain_count == 2'd2 && drain_from_queue)
      drain_slot0 <= drain_slot1;
    else if (drain_left == 2'd0)
      drain_slot0 <= read_entry;
    if (drain_left == 2'd1)
      drain_slot1 <= read_entry;
  end

  // output registers
  wire out_load = ~out_valid | mc_cmd_ready;

  always @(posedge mclk) begin
    if (rst | rst_next)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= offer_valid;
  end

  always @(posedge mclk) begin
    if (out_load) begin
      out_kind <= offer_word[WORD_BITS-1 -: 3] & {3{offer_valid}};
      out_addr <= offer_word[WORD_BITS-4 -: 46];
      out_tag <= offer_word[WORD_BITS-50 -: 16];
      out_wmask <= offer_word[575:512];
      out_wdata <= offer_word[511:0];
    end
  end

  assign mc_cmd_valid = out_valid;
  assign mc_cmd_kind = out_kind;
  assign mc_cmd_addr = out_addr;
  assign mc_cmd_tag = out_tag;
  assign mc_wdata = out_wdata;
  assign mc_wmask = out_wmask;

  // counters, one cycle behind the port
  wire sent_last = out_valid_last & ready_last;
  wire stalled_last = out_valid_last & ~ready_last;

  always @(posedge mclk) begin
    if (rst) begin
      count_rd <= 32'd0;
      count_wr <= 32'd0;
      count_wrc <= 32'd0;
      count_wrm <= 32'd0;
      count_cmp <= 32'd0;
      count_stalls <= 32'd0;
    end else begin
      if (sent_last && kind_last == MC_RD)
        count_rd <= count_rd + 32'd1;
      if (sent_last && kind_last == MC_WR)
        count_wr <= count_wr + 32'd1;
      if (sent_last && (kind_last == MC_WRC_LO || kind_last == MC_WRC_HI))
        count_wrc <= count_wrc + 32'd1;
      if (sent_last && (kind_last == MC_WRM || kind_last == MC_RMW))
        count_wrm <= count_wrm + 32'd1;
      if (sent_last && kind_last == MC_CMP)
        count_cmp <= count_cmp + 32'd1;
      if (stalled_last)
        count_stalls <= count_stalls + 32'd1;
    end
  end

  assign cnt_rd = count_rd;
  assign cnt_wr = count_wr;
  assign cnt_wrc = count_wrc;
  assign cnt_wrm = count_wrm;
  assign cnt_cmp = count_cmp;
  assign cnt_ready_stalls = count_stalls;

  // check occupancy bounds
  always @(posedge mclk) begin
    if (!rst) begin
      assert (!(read_valid && hold_live == 2'd2));
      assert (!(read_drain && drain_count == 2'd2));
      assert (!(cmd_pop && cmd_kind == 2'd3));
    end
  end

endmodule
