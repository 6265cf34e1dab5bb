// Burst builder unit testbench

`timescale 1ns/1ps

module fup_burst_tb;

  localparam real PERIOD = 1.25;
  localparam int DRAIN_DEPTH = 16;
  localparam int CMD_DEPTH = 16;

  localparam logic [1:0] KIND_RD = 2'd0;
  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_CMP = 2'd2;

  localparam logic [2:0] MC_RD = 3'd1;
  localparam logic [2:0] MC_WR = 3'd2;
  localparam logic [2:0] MC_WRC_LO = 3'd3;
  localparam logic [2:0] MC_WRC_HI = 3'd4;
  localparam logic [2:0] MC_WRM = 3'd5;
  localparam logic [2:0] MC_CMP = 3'd6;

  typedef struct packed {
    logic [1:0] kind;
    logic [45:0] addr;
    logic [15:0] tag;
    logic [5:0] entry;
  } command_t;

  typedef struct packed {
    logic [2:0] kind;
    logic [45:0] addr;
    logic [15:0] tag;
    logic [63:0] wmask;
    logic [511:0] wdata;
  } mc_word_t;

  logic mclk = 1'b0;
  logic rst = 1'b1;
  logic rst_next = 1'b1;
  logic bc8_enable = 1'b1;
  logic cmd_valid = 1'b0;
  logic [1:0] cmd_kind = '0;
  logic [45:0] cmd_addr = '0;
  logic [15:0] cmd_tag = '0;
  logic [5:0] cmd_entry = '0;
  logic cmd_pop;
  logic rd_en;
  logic [5:0] rd_entry;
  logic [511:0] rd_data = '0;
  logic [63:0] rd_enables = '0;
  logic drain_push;
  logic [5:0] drain_entry;
  logic drain_full = 1'b0;
  logic mc_cmd_valid;
  logic mc_cmd_ready = 1'b0;
  logic [2:0] mc_cmd_kind;
  logic [45:0] mc_cmd_addr;
  logic [15:0] mc_cmd_tag;
  logic [511:0] mc_wdata;
  logic [63:0] mc_wmask;
  logic [31:0] cnt_rd;
  logic [31:0] cnt_wr;
  logic [31:0] cnt_wrc;
  logic [31:0] cnt_wrm;
  logic [31:0] cnt_cmp;
  logic [31:0] cnt_ready_stalls;

  fup_burst dut (
    .mclk(mclk),
    .rst(rst),
    .rst_next(rst_next),
    .bc8_enable(bc8_enable),
    .rmw_enable(1'b0),
    .cmd_valid(cmd_valid),
    .cmd_kind(cmd_kind),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .cmd_entry(cmd_entry),
    .cmd_pop(cmd_pop),
    .rd_en(rd_en),
    .rd_entry(rd_entry),
    .rd_data(rd_data),
    .rd_enables(rd_enables),
    .drain_push(drain_push),
    .drain_entry(drain_entry),
    .drain_full(drain_full),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_cmd_kind(mc_cmd_kind),
    .mc_cmd_addr(mc_cmd_addr),
    .mc_cmd_tag(mc_cmd_tag),
    .mc_wdata(mc_wdata),
    .mc_wmask(mc_wmask),
    .cnt_rd(cnt_rd),
    .cnt_wr(cnt_wr),
    .cnt_wrc(cnt_wrc),
    .cnt_wrm(cnt_wrm),
    .cnt_cmp(cnt_cmp),
    .cnt_ready_stalls(cnt_ready_stalls)
  );

  always #(PERIOD / 2) mclk = ~mclk;

  // testbench state
  int errors = 0;
  longint cycle = 0;

  command_t cmd_queue[$];
  mc_word_t expect_queue[$];
  logic [5:0] line_order[$];
  logic [5:0] drain_queue[$];
  logic [5:0] free_entries[$];
  bit entry_read[64];
  logic [511:0] stage_data[64];
  logic [63:0] stage_enables[64];

  // traffic knobs
  int ready_mode = 0;
  int ready_percent = 100;
  int drop_period = 0;
  int stretch_left = 0;
  int gap_percent = 0;
  int full_percent = 0;
  int drain_pop_percent = 100;
  bit gap_now = 1'b0;
  bit force_full = 1'b0;

  // port bookkeeping
  longint sent_by_kind[8];
  longint stall_cycles = 0;
  longint sent_total = 0;
  bit held_valid = 1'b0;
  mc_word_t held_word;

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [63:0] random_enables();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [2:0] expected_code(logic [63:0] enables);
    if (&enables)
      return MC_WR;
    if (bc8_enable && enables == 64'h00000000_FFFFFFFF)
      return MC_WRC_LO;
    if (bc8_enable && enables == 64'hFFFFFFFF_00000000)
      return MC_WRC_HI;
    return MC_WRM;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  // queue one command with its expected memory controller word
  function automatic bit enqueue(logic [1:0] kind, logic [63:0] enables);
    command_t command;
    mc_word_t word;
    command.kind = kind;
    command.addr = 46'({$urandom, $urandom});
    command.tag = 16'($urandom);
    command.entry = 6'($urandom);
    word.addr = command.addr;
    word.tag = command.tag;
    word.wmask = '0;
    word.wdata = '0;
    if (kind == KIND_LINE) begin
      if (free_entries.size() == 0)
        return 1'b0;
      command.entry = free_entries.pop_front();
      stage_data[command.entry] = random_line();
      stage_enables[command.entry] = enables;
      entry_read[command.entry] = 1'b0;
      word.kind = expected_code(enables);
      word.wmask = enables;
      word.wdata = stage_data[command.entry];
    end else if (kind == KIND_CMP) begin
      word.kind = MC_CMP;
    end else begin
      word.kind = MC_RD;
    end
    cmd_queue.push_back(command);
    expect_queue.push_back(word);
    return 1'b1;
  endfunction

  function automatic logic [1:0] random_kind();
    int pick = $urandom_range(0, 9);
    if (pick < 2)
      return KIND_RD;
    if (pick < 3)
      return KIND_CMP;
    return KIND_LINE;
  endfunction

  function automatic logic [63:0] random_pattern();
    case ($urandom_range(0, 7))
      0: return '1;
      1: return 64'h00000000_FFFFFFFF;
      2: return 64'hFFFFFFFF_00000000;
      3: return 64'h00000001_FFFFFFFF;
      4: return 64'hFFFFFFFF_80000000;
      5: return '0;
      default: return random_enables();
    endcase
  endfunction

  // drive inputs at the falling edge
  always @(negedge mclk) begin
    gap_now = ($urandom_range(0, 99) < gap_percent);
    force_full = ($urandom_range(0, 99) < full_percent);
    if (cmd_queue.size() > 0 && !gap_now) begin
      cmd_valid <= 1'b1;
      cmd_kind <= cmd_queue[0].kind;
      cmd_addr <= cmd_queue[0].addr;
      cmd_tag <= cmd_queue[0].tag;
      cmd_entry <= cmd_queue[0].entry;
    end else begin
      cmd_valid <= 1'b0;
      cmd_kind <= 2'($urandom);
      cmd_addr <= 46'({$urandom, $urandom});
      cmd_tag <= 16'($urandom);
      cmd_entry <= 6'($urandom);
    end
    drain_full <= force_full || drain_queue.size() >= DRAIN_DEPTH;
    case (ready_mode)
      0: mc_cmd_ready <= 1'b1;
      1: mc_cmd_ready <= ($urandom_range(0, 99) < ready_percent);
      2: mc_cmd_ready <= (drop_period == 0) || (cycle % longint'(drop_period) != 0);
      3: begin
        if (stretch_left > 0) begin
          stretch_left--;
          mc_cmd_ready <= 1'b0;
        end else if ($urandom_range(0, 99) < 3) begin
          stretch_left = $urandom_range(20, 200);
          mc_cmd_ready <= 1'b0;
        end else begin
          mc_cmd_ready <= 1'b1;
        end
      end
      default: mc_cmd_ready <= 1'b0;
    endcase
  end

  // Flip ready late in the cycle and check that no other output follows it.
  logic probe_pop;
  logic probe_rd_en;
  logic [5:0] probe_rd_entry;
  logic probe_drain_push;
  logic [5:0] probe_drain_entry;
  logic probe_valid;
  logic [640:0] probe_word;

  always @(negedge mclk) begin
    #(PERIOD / 4);
    probe_pop = cmd_pop;
    probe_rd_en = rd_en;
    probe_rd_entry = rd_entry;
    probe_drain_push = drain_push;
    probe_drain_entry = drain_entry;
    probe_valid = mc_cmd_valid;
    probe_word = {mc_cmd_kind, mc_cmd_addr, mc_cmd_tag, mc_wmask, mc_wdata};
    mc_cmd_ready = ~mc_cmd_ready;
    #(PERIOD / 16);
    if (cmd_pop !== probe_pop || rd_en !== probe_rd_en || rd_entry !== probe_rd_entry)
      fail("pop or staging read follows mc_cmd_ready");
    if (drain_push !== probe_drain_push || drain_entry !== probe_drain_entry)
      fail("drain push follows mc_cmd_ready");
    if (mc_cmd_valid !== probe_valid || {mc_cmd_kind, mc_cmd_addr, mc_cmd_tag, mc_wmask, mc_wdata} !== probe_word)
      fail("mc_ outputs follow mc_cmd_ready");
    mc_cmd_ready = ~mc_cmd_ready;
  end

  // staging read port, one cycle of latency and no hold between reads
  always @(posedge mclk) begin
    if (rd_en) begin
      rd_data <= stage_data[rd_entry];
      rd_enables <= stage_enables[rd_entry];
    end else begin
      rd_data <= random_line();
      rd_enables <= random_enables();
    end
  end

  // sample and check at the rising edge
  always @(posedge mclk) begin
    cycle++;

    if (cycle > 2 && $isunknown({mc_cmd_valid, cmd_pop, rd_en, drain_push}))
      fail("control output unknown");
    if (!rst && $isunknown(mc_cmd_kind))
      fail("mc_cmd_kind unknown after reset");

    if (rst) begin
      if (mc_cmd_valid)
        fail("mc_cmd_valid high during reset");
      if (cmd_pop || rd_en || drain_push)
        fail("pop, read or drain during reset");
    end

    // a reset may drop the offered command
    if (held_valid && !rst) begin
      if (!mc_cmd_valid)
        fail("mc_cmd_valid fell before the transfer");
      else if ({mc_cmd_kind, mc_cmd_addr, mc_cmd_tag, mc_wmask, mc_wdata} !== held_word)
        fail("mc_ outputs changed while stalled");
    end
    held_valid = mc_cmd_valid && !mc_cmd_ready;
    held_word = {mc_cmd_kind, mc_cmd_addr, mc_cmd_tag, mc_wmask, mc_wdata};

    if (mc_cmd_valid && !mc_cmd_ready)
      stall_cycles++;

    if (mc_cmd_valid && mc_cmd_ready) begin
      sent_total++;
      sent_by_kind[mc_cmd_kind]++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected command kind %0d", mc_cmd_kind));
      end else begin
        mc_word_t want;
        want = expect_queue.pop_front();
        if (mc_cmd_kind !== want.kind)
          fail($sformatf("kind %0d, expected %0d (wmask %h)", mc_cmd_kind, want.kind, want.wmask));
        if (mc_cmd_addr !== want.addr || mc_cmd_tag !== want.tag)
          fail("address or tag differs");
        if (mc_wmask !== want.wmask)
          fail($sformatf("wmask %h, expected %h", mc_wmask, want.wmask));
        if (mc_wdata !== want.wdata)
          fail("wdata differs");
      end
    end

    if (cmd_pop) begin
      if (!cmd_valid)
        fail("pop without a command");
      else begin
        void'(cmd_queue.pop_front());
        if (cmd_kind == KIND_LINE) begin
          if (!rd_en || rd_entry !== cmd_entry)
            fail("LINE popped without its staging read");
          line_order.push_back(cmd_entry);
        end else if (rd_en) begin
          fail("staging read for a RD or CMP");
        end
      end
    end else if (rd_en) begin
      fail("staging read without a pop");
    end

    if (rd_en)
      entry_read[rd_entry] = 1'b1;

    if (drain_push) begin
      if (drain_full)
        fail("drain push while full");
      if (line_order.size() == 0) begin
        fail("drain push with no line popped");
      end else begin
        logic [5:0] want_entry;
        want_entry = line_order.pop_front();
        if (drain_entry !== want_entry)
          fail($sformatf("drain entry %0d, expected %0d", drain_entry, want_entry));
        if (!entry_read[drain_entry] || (rd_en && rd_entry == drain_entry))
          fail("entry drained before its rows were read");
      end
      drain_queue.push_back(drain_entry);
    end

    // lclk side of the drain FIFO frees entries
    if (drain_queue.size() > 0 && !(drain_push && drain_queue.size() == 1) && $urandom_range(0, 99) < drain_pop_percent) begin
      logic [5:0] freed;
      freed = drain_queue.pop_front();
      stage_data[freed] = random_line();
      stage_enables[freed] = random_enables();
      free_entries.push_back(freed);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((expect_queue.size() > 0 || cmd_queue.size() > 0) && waited < limit) begin
      @(posedge mclk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d commands still queued after %0d cycles", expect_queue.size(), limit));
    wait_cycles(4);
  endtask

  task automatic reset_models();
    cmd_queue.delete();
    expect_queue.delete();
    line_order.delete();
    drain_queue.delete();
    free_entries.delete();
    for (int i = 0; i < 64; i++) begin
      free_entries.push_back(6'(i));
      entry_read[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++)
      sent_by_kind[i] = 0;
    stall_cycles = 0;
    sent_total = 0;
  endtask

  // Lead the reset by its next state, one cycle ahead, as the reset block does
  task automatic apply_reset(int cycles);
    for (int i = 0; i <= cycles + 1; i++) begin
      @(negedge mclk);
      if (i == cycles + 1)
        reset_models();
      rst = rst_next;
      rst_next = i < cycles;
    end
  endtask

  task automatic check_counters(string phase);
    wait_cycles(3);
    if (cnt_rd != 32'(sent_by_kind[MC_RD]) || cnt_wr != 32'(sent_by_kind[MC_WR]) || cnt_cmp != 32'(sent_by_kind[MC_CMP]))
      fail($sformatf("%s: RD/WR/CMP counters %0d %0d %0d, expected %0d %0d %0d", phase, cnt_rd, cnt_wr, cnt_cmp,
                     sent_by_kind[MC_RD], sent_by_kind[MC_WR], sent_by_kind[MC_CMP]));
    if (cnt_wrc != 32'(sent_by_kind[MC_WRC_LO] + sent_by_kind[MC_WRC_HI]) || cnt_wrm != 32'(sent_by_kind[MC_WRM]))
      fail($sformatf("%s: WRC/WRM counters %0d %0d, expected %0d %0d", phase, cnt_wrc, cnt_wrm,
                     sent_by_kind[MC_WRC_LO] + sent_by_kind[MC_WRC_HI], sent_by_kind[MC_WRM]));
    if (cnt_ready_stalls != 32'(stall_cycles))
      fail($sformatf("%s: READY_STALLS %0d, expected %0d", phase, cnt_ready_stalls, stall_cycles));
    $display("  %s: sent %0d (RD %0d WR %0d WRC %0d WRM %0d CMP %0d), stall cycles %0d", phase, sent_total,
             cnt_rd, cnt_wr, cnt_wrc, cnt_wrm, cnt_cmp, cnt_ready_stalls);
  endtask

  task automatic set_traffic(int ready, int gaps, int full, int drain_pops);
    ready_mode = ready;
    gap_percent = gaps;
    full_percent = full;
    drain_pop_percent = drain_pops;
  endtask

  // keep the command FIFO topped up for a number of cycles
  task automatic feed(int cycles, bit line_only);
    repeat (cycles) begin
      @(negedge mclk);
      #(PERIOD / 8);
      while (cmd_queue.size() < CMD_DEPTH) begin
        logic [1:0] kind;
        kind = line_only ? KIND_LINE : random_kind();
        if (!enqueue(kind, random_pattern()))
          break;
      end
    end
  endtask

  // classification of every kind
  task automatic classify_all(bit bc8);
    logic [63:0] patterns[$];
    patterns = '{64'hFFFFFFFF_FFFFFFFF, 64'h00000000_FFFFFFFF, 64'hFFFFFFFF_00000000, 64'h00000001_FFFFFFFF,
                 64'h00000000_7FFFFFFF, 64'hFFFFFFFF_00000001, 64'h7FFFFFFF_00000000,
                 64'hFFFFFFFF_FFFFFFFE, 64'h0, 64'h00000000_00000001, 64'h0000FFFF_FFFF0000};
    @(negedge mclk);
    bc8_enable = bc8;
    #(PERIOD / 8);
    void'(enqueue(KIND_RD, '0));
    void'(enqueue(KIND_CMP, '0));
    foreach (patterns[i])
      void'(enqueue(KIND_LINE, patterns[i]));
    void'(enqueue(KIND_CMP, '0));
    void'(enqueue(KIND_RD, '0));
    wait_idle(200);
  endtask

  // lines per mclk cycle with mc_cmd_ready held high
  task automatic measure_rate(bit line_only, string name);
    longint start_sent;
    longint start_cycle;
    feed(20, line_only);
    start_sent = sent_total;
    start_cycle = cycle;
    feed(1000, line_only);
    $display("  %s: %0d commands in %0d cycles, %0d per mille", name, sent_total - start_sent,
             cycle - start_cycle, (sent_total - start_sent) * 1000 / (cycle - start_cycle));
    if (sent_total - start_sent != cycle - start_cycle)
      fail($sformatf("%s: not one command per cycle", name));
    wait_idle(200);
  endtask

  // watchdog
  initial begin
    #(PERIOD * 200000);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    reset_models();
    $display("fup_burst_tb: reset");
    wait_cycles(10);
    apply_reset(8);
    wait_cycles(4);

    $display("fup_burst_tb: classification with BC8_EN = 1");
    classify_all(1'b1);
    check_counters("classify bc8 1");

    $display("fup_burst_tb: classification with BC8_EN = 0");
    classify_all(1'b0);
    check_counters("classify bc8 0");

    $display("fup_burst_tb: random classification");
    @(negedge mclk);
    bc8_enable = 1'b1;
    feed(400, 0);
    wait_idle(500);
    check_counters("random kinds");

    $display("fup_burst_tb: sustained rate, lines only");
    set_traffic(0, 0, 0, 100);
    measure_rate(1, "lines");

    $display("fup_burst_tb: sustained rate, mixed kinds");
    measure_rate(0, "mixed");
    check_counters("sustained");

    $display("fup_burst_tb: single-cycle ready drops");
    drop_period = 7;
    set_traffic(2, 0, 0, 100);
    feed(700, 0);
    drop_period = 2;
    feed(300, 1);
    drop_period = 3;
    feed(300, 1);
    set_traffic(0, 0, 0, 100);
    wait_idle(500);
    check_counters("single drops");

    $display("fup_burst_tb: long ready stretches");
    set_traffic(3, 0, 0, 100);
    feed(3000, 0);
    set_traffic(0, 0, 0, 100);
    wait_idle(500);
    check_counters("long stretches");

    $display("fup_burst_tb: random ready, command gaps and drain back-pressure");
    ready_percent = 60;
    set_traffic(1, 25, 20, 30);
    feed(3000, 0);
    set_traffic(0, 0, 0, 100);
    wait_idle(1000);
    check_counters("random");

    $display("fup_burst_tb: drain FIFO held full");
    set_traffic(0, 0, 100, 100);
    feed(50, 1);
    set_traffic(0, 0, 0, 100);
    wait_idle(500);
    check_counters("drain full");

    $display("fup_burst_tb: reset in mid-traffic");
    ready_percent = 70;
    set_traffic(1, 10, 10, 80);
    feed(150, 0);
    apply_reset(8);
    if (cnt_rd != 0 || cnt_wr != 0 || cnt_wrc != 0 || cnt_wrm != 0 || cnt_cmp != 0 || cnt_ready_stalls != 0)
      fail("counters not cleared by reset");
    feed(600, 0);
    set_traffic(0, 0, 0, 100);
    wait_idle(1000);
    check_counters("after reset");

    $display("fup_burst_tb: single-cycle reset while stalled");
    set_traffic(4, 0, 0, 100);
    feed(10, 1);
    apply_reset(1);
    set_traffic(0, 0, 0, 100);
    feed(200, 0);
    wait_idle(500);
    check_counters("after short reset");

    if (errors == 0) begin
      $display("fup_burst_tb: all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("fup_burst_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
