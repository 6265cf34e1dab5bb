// Crossing FIFO testbench

`timescale 1ns/1ps

module fup_cmd_cdc_tb;

  localparam PHASES = 10;
  localparam WORDS_PER_PHASE = 400;

  // Clocks with periods that change per phase
  real lclk_half = 0.4705;
  real mclk_half = 0.625;
  logic lclk = 1'b0;
  logic mclk = 1'b0;

  always begin
    #(lclk_half);
    lclk = ~lclk;
  end

  always begin
    #(mclk_half);
    mclk = ~mclk;
  end

  // Device under test
  logic        l_rst = 1'b1;
  logic        m_rst = 1'b1;
  logic        cmd_push = 1'b0;
  logic [1:0]  cmd_kind = '0;
  logic [45:0] cmd_addr = '0;
  logic [15:0] cmd_tag = '0;
  logic [5:0]  cmd_entry = '0;
  wire         cmd_full;
  wire         drain_valid;
  wire [5:0]   drain_entry;
  logic        drain_pop = 1'b0;
  wire         m_cmd_valid;
  wire [1:0]   m_cmd_kind;
  wire [45:0]  m_cmd_addr;
  wire [15:0]  m_cmd_tag;
  wire [5:0]   m_cmd_entry;
  logic        m_cmd_pop = 1'b0;
  logic        m_drain_push = 1'b0;
  logic [5:0]  m_drain_entry = '0;
  wire         m_drain_full;

  fup_cmd_cdc dut (
    .lclk          (lclk),
    .l_rst         (l_rst),
    .mclk          (mclk),
    .m_rst         (m_rst),
    .scan_en       (1'b0),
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

  // Scoreboards
  logic [69:0] cmd_expected[$];
  realtime     cmd_pushed_at[$];
  logic [5:0]  drain_expected[$];
  realtime     drain_pushed_at[$];
  int          errors = 0;
  int          cmd_moved = 0;
  int          drain_moved = 0;
  int          cmd_full_seen = 0;
  int          drain_full_seen = 0;
  bit          traffic = 1'b0;
  bit          checking = 1'b0;
  int          push_percent = 50;
  int          pop_percent = 50;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Push commands on lclk
  always @(negedge lclk) begin
    logic [69:0] word;
    cmd_push <= 1'b0;
    if (cmd_full) begin
      cmd_full_seen++;
    end
    if (checking && cmd_expected.size() >= 16 && !cmd_full) begin
      fail("command FIFO holds 16 words but cmd_full is low");
    end
    if (traffic && !l_rst && !cmd_full && ($urandom % 100) < push_percent) begin
      word = {$urandom, $urandom, $urandom};
      cmd_push <= 1'b1;
      cmd_kind <= word[1:0];
      cmd_addr <= word[47:2];
      cmd_tag <= word[63:48];
      cmd_entry <= word[69:64];
      cmd_expected.push_back(word);
      cmd_pushed_at.push_back($realtime);
    end
  end

  // Pop and check commands on mclk
  always @(negedge mclk) begin
    logic [69:0] word;
    m_cmd_pop <= 1'b0;
    if (checking && !m_rst) begin
      if (m_cmd_valid) begin
        if (cmd_expected.size() == 0) begin
          fail("m_cmd_valid with no command pushed");
        end else begin
          word = {m_cmd_entry, m_cmd_tag, m_cmd_addr, m_cmd_kind};
          if (word !== cmd_expected[0]) begin
            fail($sformatf("command %0d is %h, expected %h", cmd_moved, word, cmd_expected[0]));
          end
          if (($urandom % 100) < pop_percent) begin
            m_cmd_pop <= 1'b1;
            void'(cmd_expected.pop_front());
            void'(cmd_pushed_at.pop_front());
            cmd_moved++;
          end
        end
      end else if (cmd_expected.size() != 0 && $realtime - cmd_pushed_at[0] > 6.0 * mclk_half + 2.0 * lclk_half) begin
        fail("command not visible on mclk within three mclk cycles of its push");
      end
    end
  end

  // Push drained entries on mclk
  always @(negedge mclk) begin
    logic [5:0] entry;
    m_drain_push <= 1'b0;
    if (m_drain_full) begin
      drain_full_seen++;
    end
    if (checking && drain_expected.size() >= 16 && !m_drain_full) begin
      fail("drain FIFO holds 16 words but m_drain_full is low");
    end
    if (traffic && !m_rst && !m_drain_full && ($urandom % 100) < push_percent) begin
      entry = 6'($urandom);
      m_drain_push <= 1'b1;
      m_drain_entry <= entry;
      drain_expected.push_back(entry);
      drain_pushed_at.push_back($realtime);
    end
  end

  // Pop and check drained entries on lclk
  always @(negedge lclk) begin
    drain_pop <= 1'b0;
    if (checking && !l_rst) begin
      if (drain_valid) begin
        if (drain_expected.size() == 0) begin
          fail("drain_valid with no entry pushed");
        end else begin
          if (drain_entry !== drain_expected[0]) begin
            fail($sformatf("drain %0d is %0d, expected %0d", drain_moved, drain_entry, drain_expected[0]));
          end
          if (($urandom % 100) < pop_percent) begin
            drain_pop <= 1'b1;
            void'(drain_expected.pop_front());
            void'(drain_pushed_at.pop_front());
            drain_moved++;
          end
        end
      end else if (drain_expected.size() != 0 && $realtime - drain_pushed_at[0] > 6.0 * lclk_half + 2.0 * mclk_half) begin
        fail("drain entry not visible on lclk within three lclk cycles of its push");
      end
    end
  end

  // Reset both halves with overlap, in either order
  task automatic reset_both(input bit lclk_first);
    int lead_cycles;
    int hold_cycles;
    traffic = 1'b0;
    checking = 1'b0;
    lead_cycles = 1 + ($urandom % 3);
    hold_cycles = 8 + ($urandom % 5);
    if (lclk_first) begin
      @(posedge lclk);
      l_rst <= 1'b1;
      repeat (lead_cycles) @(posedge mclk);
      m_rst <= 1'b1;
    end else begin
      @(posedge mclk);
      m_rst <= 1'b1;
      repeat (lead_cycles) @(posedge lclk);
      l_rst <= 1'b1;
    end
    fork
      begin
        repeat (hold_cycles) @(posedge lclk);
        l_rst <= 1'b0;
      end
      begin
        repeat (hold_cycles) @(posedge mclk);
        m_rst <= 1'b0;
      end
    join
    cmd_expected.delete();
    cmd_pushed_at.delete();
    drain_expected.delete();
    drain_pushed_at.delete();
    repeat (2) @(posedge lclk);
    repeat (2) @(posedge mclk);
    checking = 1'b1;
  endtask

  // Run the phases
  int phase;
  int cmd_target;
  int drain_target;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("fup_cmd_cdc_tb: seed %0d, %0d phases", seed, PHASES);
    repeat (4) @(posedge lclk);
    repeat (4) @(posedge mclk);
    l_rst = 1'b0;
    m_rst = 1'b0;
    repeat (3) @(posedge mclk);
    checking = 1'b1;

    for (phase = 0; phase < PHASES; phase++) begin
      // Pick the clocks and the traffic mix, starting from the design's own periods
      if (phase != 0) begin
        lclk_half = 0.4 + ($urandom % 2000) / 1000.0;
        mclk_half = 0.4 + ($urandom % 2000) / 1000.0;
      end
      push_percent = 10 + ($urandom % 91);
      pop_percent = 10 + ($urandom % 91);
      $display("phase %0d: lclk %0.3f ns, mclk %0.3f ns, push %0d%%, pop %0d%%",
               phase, 2.0 * lclk_half, 2.0 * mclk_half, push_percent, pop_percent);

      // Move words until both FIFOs have carried enough
      cmd_target = cmd_moved + WORDS_PER_PHASE;
      drain_target = drain_moved + WORDS_PER_PHASE;
      traffic = 1'b1;
      while (cmd_moved < cmd_target || drain_moved < drain_target) begin
        @(posedge lclk);
      end

      // Reset in mid-traffic
      reset_both(phase[0]);
      $display("phase %0d: %0d commands and %0d drains moved, reset with %s first",
               phase, cmd_moved, drain_moved, phase[0] ? "lclk" : "mclk");
    end

    if (cmd_full_seen == 0 || drain_full_seen == 0) begin
      fail("a FIFO never became full");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
