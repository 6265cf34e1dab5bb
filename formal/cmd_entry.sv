// Command entry proof

module cmd_entry (
  input          mclk,
  input          rst,
  input          rst_next,
  input          bc8_enable,
  input          rmw_enable,
  input          cmd_valid,
  input  [1:0]   cmd_kind,
  input  [45:0]  cmd_addr,
  input  [15:0]  cmd_tag,
  input  [5:0]   first_entry,
  input  [5:0]   second_entry,
  input  [511:0] rd_data,
  input  [63:0]  rd_enables,
  input          drain_full,
  input          mc_cmd_ready
);

  localparam [1:0] KIND_LINE = 2'd1;

  wire         first_pop;
  wire         first_rd_en;
  wire [5:0]   first_rd_entry;
  wire         first_drain_push;
  wire [5:0]   first_drain_entry;
  wire         first_mc_valid;
  wire [2:0]   first_mc_kind;
  wire [45:0]  first_mc_addr;
  wire [15:0]  first_mc_tag;
  wire [511:0] first_mc_wdata;
  wire [63:0]  first_mc_wmask;
  wire [191:0] first_counts;

  wire         second_pop;
  wire         second_rd_en;
  wire [5:0]   second_rd_entry;
  wire         second_drain_push;
  wire [5:0]   second_drain_entry;
  wire         second_mc_valid;
  wire [2:0]   second_mc_kind;
  wire [45:0]  second_mc_addr;
  wire [15:0]  second_mc_tag;
  wire [511:0] second_mc_wdata;
  wire [63:0]  second_mc_wmask;
  wire [191:0] second_counts;

  // Share every input but the entry
  // The staging read data may be shared because a staging macro changes its
  // output only on a read, at the address given with it. Both copies must then
  // read alike, which the rd_en and rd_entry checks below make explicit.
  fup_burst u_first (
    .mclk             (mclk),
    .rst              (rst),
    .rst_next         (rst_next),
    .bc8_enable       (bc8_enable),
    .rmw_enable       (rmw_enable),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_tag          (cmd_tag),
    .cmd_entry        (first_entry),
    .cmd_pop          (first_pop),
    .rd_en            (first_rd_en),
    .rd_entry         (first_rd_entry),
    .rd_data          (rd_data),
    .rd_enables       (rd_enables),
    .drain_push       (first_drain_push),
    .drain_entry      (first_drain_entry),
    .drain_full       (drain_full),
    .mc_cmd_valid     (first_mc_valid),
    .mc_cmd_ready     (mc_cmd_ready),
    .mc_cmd_kind      (first_mc_kind),
    .mc_cmd_addr      (first_mc_addr),
    .mc_cmd_tag       (first_mc_tag),
    .mc_wdata         (first_mc_wdata),
    .mc_wmask         (first_mc_wmask),
    .cnt_rd           (first_counts[31:0]),
    .cnt_wr           (first_counts[63:32]),
    .cnt_wrc          (first_counts[95:64]),
    .cnt_wrm          (first_counts[127:96]),
    .cnt_cmp          (first_counts[159:128]),
    .cnt_ready_stalls (first_counts[191:160])
  );

  fup_burst u_second (
    .mclk             (mclk),
    .rst              (rst),
    .rst_next         (rst_next),
    .bc8_enable       (bc8_enable),
    .rmw_enable       (rmw_enable),
    .cmd_valid        (cmd_valid),
    .cmd_kind         (cmd_kind),
    .cmd_addr         (cmd_addr),
    .cmd_tag          (cmd_tag),
    .cmd_entry        (second_entry),
    .cmd_pop          (second_pop),
    .rd_en            (second_rd_en),
    .rd_entry         (second_rd_entry),
    .rd_data          (rd_data),
    .rd_enables       (rd_enables),
    .drain_push       (second_drain_push),
    .drain_entry      (second_drain_entry),
    .drain_full       (drain_full),
    .mc_cmd_valid     (second_mc_valid),
    .mc_cmd_ready     (mc_cmd_ready),
    .mc_cmd_kind      (second_mc_kind),
    .mc_cmd_addr      (second_mc_addr),
    .mc_cmd_tag       (second_mc_tag),
    .mc_wdata         (second_mc_wdata),
    .mc_wmask         (second_mc_wmask),
    .cnt_rd           (second_counts[31:0]),
    .cnt_wr           (second_counts[63:32]),
    .cnt_wrc          (second_counts[95:64]),
    .cnt_wrm          (second_counts[127:96]),
    .cnt_cmp          (second_counts[159:128]),
    .cnt_ready_stalls (second_counts[191:160])
  );

  // Start in reset
  reg started = 1'b0;

  always @(posedge mclk) begin
    started <= started | rst;
  end

  // Start both copies from one power-up state
  // The mutant differs from the original in one constant only, so both share
  // every register, and the registers the reset leaves alone start alike.
  wire same_control =
       u_first.read_valid == u_second.read_valid
    && u_first.read_kind == u_second.read_kind
    && u_first.read_addr == u_second.read_addr
    && u_first.read_tag == u_second.read_tag
    && u_first.hold_word[0] == u_second.hold_word[0]
    && u_first.hold_word[1] == u_second.hold_word[1]
    && u_first.hold_write_ptr == u_second.hold_write_ptr
    && u_first.hold_read_ptr == u_second.hold_read_ptr
    && u_first.hold_count == u_second.hold_count
    && u_first.offer_last == u_second.offer_last
    && u_first.out_valid_last == u_second.out_valid_last
    && u_first.ready_last == u_second.ready_last
    && u_first.kind_last == u_second.kind_last
    && u_first.drain_count == u_second.drain_count
    && u_first.out_valid == u_second.out_valid
    && u_first.out_kind == u_second.out_kind
    && u_first.out_addr == u_second.out_addr
    && u_first.out_tag == u_second.out_tag
    && u_first.out_wdata == u_second.out_wdata
    && u_first.out_wmask == u_second.out_wmask
    && u_first.count_rd == u_second.count_rd
    && u_first.count_wr == u_second.count_wr
    && u_first.count_wrc == u_second.count_wrc
    && u_first.count_wrm == u_second.count_wrm
    && u_first.count_cmp == u_second.count_cmp
    && u_first.count_stalls == u_second.count_stalls;

  wire same_entries =
       u_first.read_entry == u_second.read_entry
    && u_first.drain_slot0 == u_second.drain_slot0
    && u_first.drain_slot1 == u_second.drain_slot1;

  always @* begin
    if (!started) begin
      assume (rst);
      assume (same_control && same_entries);
    end
  end

  // Give both copies one entry for a line command
  // The mutant changes the entry of a read leaving the wait queue only. The
  // kind travels in the same crossing word as the entry, so a line word carries
  // one entry in both.
  always @* begin
    if (cmd_valid && cmd_kind == KIND_LINE) assume (first_entry == second_entry);
  end

  // Check the ports
  // Compare rd_entry only on a read and drain_entry only on a push, because the
  // staging macros and the drain crossing take them on no other cycle.
  always @* begin
    same_pop: assert (first_pop == second_pop);
    same_read: assert (first_rd_en == second_rd_en);
    same_read_entry: assert (!first_rd_en || first_rd_entry == second_rd_entry);
    same_drain: assert (first_drain_push == second_drain_push);
    same_drain_entry: assert (!first_drain_push || first_drain_entry == second_drain_entry);
    same_command: assert (first_mc_valid == second_mc_valid && first_mc_kind == second_mc_kind
                          && first_mc_addr == second_mc_addr && first_mc_tag == second_mc_tag);
    same_data: assert (first_mc_wdata == second_mc_wdata && first_mc_wmask == second_mc_wmask);
    same_counts: assert (first_counts == second_counts);
  end

  // Relate the two copies' registers
  // A read stage entry counts only for a line command, and a drain slot only
  // while the drain count covers it.
  wire read_counted = u_first.read_valid && u_first.read_kind == KIND_LINE;

  always @* begin
    state_control: assert (same_control);
    state_read_entry: assert (!read_counted || u_first.read_entry == u_second.read_entry);
    state_slot0: assert (u_first.drain_count == 2'd0 || u_first.drain_slot0 == u_second.drain_slot0);
    state_slot1: assert (u_first.drain_count < 2'd2 || u_first.drain_slot1 == u_second.drain_slot1);
  end

  // Pop a non-line command with two entries, then drain a later line command
  reg other_popped = 1'b0;
  reg line_after = 1'b0;

  wire other_pop = first_pop && cmd_kind != KIND_LINE && first_entry != second_entry;

  always @(posedge mclk) begin
    if (rst) begin
      other_popped <= 1'b0;
      line_after <= 1'b0;
    end else begin
      other_popped <= other_popped | other_pop;
      line_after <= line_after | (other_popped & first_rd_en);
    end
  end

  always @* begin
    if (started && !rst) begin
      pop_other: cover (other_pop);
      split_read_entry: cover (other_popped && u_first.read_entry != u_second.read_entry);
      drain_after_other: cover (line_after && first_drain_push);
    end
  end

endmodule
