// Link input testbench

`timescale 1ns/100fs

module fup_link_in_tb;

  localparam PHASES = 60;
  localparam real LCLK_PERIOD = 0.941;
  localparam real MCLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 4.0;

  // Clocks
  logic lclk = 1'b0;
  logic mclk = 1'b0;
  logic hclk = 1'b0;

  always #(LCLK_PERIOD / 2.0) lclk = ~lclk;

  initial begin
    #0.2;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #0.7;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Resets through the design's own synchronizers
  logic lrst_n = 1'b0;
  logic mrst_n = 1'b0;
  wire  l_link_rst;
  wire  l_dp_rst;
  wire  m_dp_rst;
  wire  l_ahb_rst;
  wire  m_ahb_rst;
  wire  h_l_dp_rst;
  wire  h_m_dp_rst;

  fup_reset u_reset (
    .lclk        (lclk),
    .mclk        (mclk),
    .hclk        (hclk),
    .lrst_n      (lrst_n),
    .mrst_n      (mrst_n),
    .ahb_hresetn (1'b1),
    .l_link_rst  (l_link_rst),
    .l_dp_rst    (l_dp_rst),
    .m_dp_rst    (m_dp_rst),
    .l_ahb_rst   (l_ahb_rst),
    .m_ahb_rst   (m_ahb_rst),
    .h_l_dp_rst  (h_l_dp_rst),
    .h_m_dp_rst  (h_m_dp_rst)
  );

  // Device under test
  logic         lk_flit_valid = 1'b0;
  wire          lk_flit_ready;
  logic [511:0] lk_flit_data = '0;
  logic         lk_flit_last = 1'b0;
  wire          lk_credit_return;
  wire          store_wen;
  wire  [6:0]   store_waddr;
  wire  [511:0] store_wdata;
  wire          beat_valid;
  wire  [6:0]   beat_addr;
  wire  [511:0] beat_data;
  wire  [7:0]   wr_ptr;
  logic         flit_done = 1'b0;
  wire  [31:0]  cnt_flits;
  wire  [31:0]  cnt_framing;

  fup_link_in dut (
    .lclk             (lclk),
    .link_rst         (l_link_rst),
    .rst              (l_dp_rst),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Link layer model
  // It takes lrst_n through two flops of its own, as the block does, and starts
  // again with 32 credits.
  logic    link_sync1;
  logic    link_sync2;
  int      credits = 32;
  int      beat_index = 0;
  int      serial = 0;
  bit      traffic = 1'b0;
  bit      finish_flit = 1'b0;
  int      valid_percent = 100;
  int      framing_percent = 0;
  int      transfers = 0;
  int      credits_returned = 0;
  int      framing_sent = 0;

  always @(posedge lclk) begin
    link_sync1 <= ~lrst_n;
    link_sync2 <= link_sync1;
  end

  wire link_in_reset = link_sync2;

  // Drive the beats
  bit taken = 1'b0;

  always @(negedge lclk) begin
    logic [511:0] data;
    bit           start_ok;
    if (link_in_reset) begin
      lk_flit_valid <= 1'b0;
    end else if (lk_flit_valid && !taken) begin
      lk_flit_valid <= 1'b1;
    end else begin
      start_ok = beat_index != 0 || (credits > 0 && traffic && !finish_flit);
      if (start_ok && ($urandom % 100) < valid_percent) begin
        data = {16{$urandom}};
        data[31:0] = beat_index == 0 ? serial + 1 : serial;
        data[33:32] = 2'(beat_index);
        lk_flit_data <= data;
        lk_flit_last <= (beat_index == 3) ^ (($urandom % 100) < framing_percent);
        lk_flit_valid <= 1'b1;
      end else begin
        lk_flit_valid <= 1'b0;
      end
    end
  end

  // Extractor stand-in: returns complete flits in any later cycle
  int pending_done = 0;
  int done_percent = 50;

  always @(negedge lclk) begin
    flit_done <= 1'b0;
    if (!l_dp_rst && pending_done > 0 && ($urandom % 100) < done_percent) begin
      flit_done <= 1'b1;
      pending_done--;
    end
  end

  // Monitor, sampled at each rising edge
  int      write_expected = 0;
  int      last_serial = -1;
  int      last_beat = 3;
  bit      flit_dirty = 1'b0;
  int      check_serial = -1;
  int      writes_of[int];
  logic [511:0] sent[int];
  int      flits_epoch = 0;
  int      framing_epoch = 0;
  bit      rst_prev = 1'b1;
  bit      link_rst_prev = 1'b1;
  bit      restart_model = 1'b1;
  int      ready_rises = 0;
  int      first_cycle_transfers = 0;
  bit      ready_prev = 1'b0;

  always @(posedge lclk) begin
    int key;
    int beat;
    int flit;
    bit transfer;

    transfer = lk_flit_valid && lk_flit_ready;

    // Check the store write
    if (store_wen) begin
      flit = int'(store_wdata[31:0]);
      beat = int'(store_wdata[33:32]);
      key = flit * 4 + beat;
      if (!sent.exists(key)) begin
        fail($sformatf("write of a beat never sent, flit %0d beat %0d", flit, beat));
      end else if (store_wdata !== sent[key]) begin
        fail($sformatf("flit %0d beat %0d written with wrong data", flit, beat));
      end
      if (store_waddr != 7'(write_expected)) begin
        fail($sformatf("flit %0d beat %0d written at %0d, expected %0d", flit, beat, store_waddr, write_expected));
      end
      if (store_waddr[1:0] != 2'(beat)) begin
        fail($sformatf("flit %0d beat %0d written at %0d, misframed", flit, beat, store_waddr));
      end
      if (beat == 0 ? (last_beat != 3 || flit <= last_serial) : (flit != last_serial || beat != last_beat + 1)) begin
        fail($sformatf("flit %0d beat %0d written after flit %0d beat %0d", flit, beat, last_serial, last_beat));
      end
      if (beat_valid !== 1'b1 || beat_addr !== store_waddr || beat_data !== store_wdata || wr_ptr[6:0] !== store_waddr) begin
        fail("beat register outputs differ from the store write");
      end
      last_serial = flit;
      last_beat = beat;
      writes_of[flit] = writes_of.exists(flit) ? writes_of[flit] + 1 : 1;
    end else if (beat_valid) begin
      fail("beat_valid without a store write");
    end

    // Every clean flit is written in full one cycle after its last beat
    if (check_serial >= 0) begin
      if (!writes_of.exists(check_serial) || writes_of[check_serial] != 4) begin
        fail($sformatf("flit %0d was taken cleanly but not written in full", check_serial));
      end else begin
        pending_done++;
      end
      check_serial = -1;
    end

    // Check lk_flit_ready against the resets of the cycle before
    if (lk_flit_ready && (rst_prev || link_rst_prev)) begin
      fail("lk_flit_ready high in the cycle after a reset cycle");
    end
    if (!lk_flit_ready && !rst_prev && !link_rst_prev && !restart_model) begin
      fail("lk_flit_ready low outside reset");
    end
    if (lk_flit_ready && !ready_prev) begin
      ready_rises++;
      if (transfer) begin
        first_cycle_transfers++;
      end
    end
    ready_prev = lk_flit_ready;
    rst_prev = l_dp_rst;
    link_rst_prev = l_link_rst;

    // Follow the datapath reset
    if (l_dp_rst) begin
      write_expected = 0;
      last_beat = 3;
      pending_done = 0;
      flits_epoch = 0;
      framing_epoch = 0;
      restart_model = 1'b0;
    end else if (store_wen) begin
      write_expected = (write_expected + 1) % 128;
    end
    if (l_link_rst) begin
      restart_model = 1'b1;
    end
    if (l_dp_rst || l_link_rst || link_in_reset) begin
      flit_dirty = 1'b1;
    end

    // Take the transfer into the link model
    taken = 1'b0;
    if (link_in_reset) begin
      credits = 32;
      beat_index = 0;
    end else begin
      if (lk_credit_return) begin
        credits++;
        credits_returned++;
        if (credits > 32) begin
          fail("more than 32 credits at the link layer");
        end
      end
      if (transfer) begin
        taken = 1'b1;
        transfers++;
        if (beat_index == 0) begin
          serial++;
          credits--;
          flit_dirty = l_dp_rst || l_link_rst;
          if (!l_dp_rst) begin
            flits_epoch++;
          end
        end
        if (lk_flit_data[31:0] != 32'(serial) || lk_flit_data[33:32] != 2'(beat_index)) begin
          fail("testbench sent a beat out of order");
        end
        sent[serial * 4 + beat_index] = lk_flit_data;
        if (lk_flit_last != (beat_index == 3) && !l_dp_rst) begin
          framing_epoch++;
          framing_sent++;
        end
        if (beat_index == 3) begin
          if (!flit_dirty) begin
            check_serial = serial;
          end
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
    end
  end

  // Pulse a reset pin at a random phase
  // A single-cycle pulse is one period plus 1 ps, because a pulse of exactly one
  // period can start and end on clock edges in a zero-delay simulation.
  task automatic reset_pulse(input int kind);
    realtime width;
    #(($urandom % 4000) / 1000.0);
    if (kind == 1 || kind == 2) begin
      width = kind == 1 ? LCLK_PERIOD + 0.001 : LCLK_PERIOD * (2 + ($urandom % 20));
      lrst_n = 1'b0;
      #(width);
      lrst_n = 1'b1;
    end else begin
      width = kind == 3 ? MCLK_PERIOD + 0.001 : MCLK_PERIOD * (2 + ($urandom % 20));
      mrst_n = 1'b0;
      #(width);
      mrst_n = 1'b1;
    end
  endtask

  // Wait for the link to go quiet and check credits and counters
  task automatic settle(input int phase);
    int timeout;
    traffic = 1'b0;
    finish_flit = 1'b1;
    timeout = 0;
    while ((beat_index != 0 || lk_flit_valid || pending_done != 0 || l_dp_rst || credits != 32) && timeout < 4000) begin
      @(posedge lclk);
      timeout++;
    end
    repeat (8) @(posedge lclk);
    if (credits != 32) begin
      fail($sformatf("phase %0d: link layer holds %0d credits when idle", phase, credits));
    end
    if (cnt_flits != 32'(flits_epoch)) begin
      fail($sformatf("phase %0d: FLITS is %0d, expected %0d", phase, cnt_flits, flits_epoch));
    end
    if (cnt_framing != 32'(framing_epoch)) begin
      fail($sformatf("phase %0d: FRAMING is %0d, expected %0d", phase, cnt_framing, framing_epoch));
    end
    finish_flit = 1'b0;
  endtask

  // Run the phases
  int    phase;
  int    kind;
  int    seed;
  int    resets[5];
  string kind_name[5] = '{"no reset", "lrst_n one cycle", "lrst_n longer", "mrst_n one cycle", "mrst_n longer"};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("fup_link_in_tb: seed %0d, %0d phases", seed, PHASES);
    #40;
    lrst_n = 1'b1;
    mrst_n = 1'b1;
    wait (!l_dp_rst);
    repeat (4) @(posedge lclk);

    for (phase = 0; phase < PHASES; phase++) begin
      valid_percent = ($urandom % 2) ? 100 : 30 + ($urandom % 70);
      done_percent = 5 + ($urandom % 96);
      framing_percent = ($urandom % 3) ? 0 : 5;
      kind = $urandom % 5;
      traffic = 1'b1;
      repeat (50 + ($urandom % 400)) @(posedge lclk);
      if (kind != 0) begin
        reset_pulse(kind);
      end
      repeat (20 + ($urandom % 200)) @(posedge lclk);
      settle(phase);
      resets[kind]++;
      if (phase % 10 == 9) begin
        $display("phase %0d: %0d beats, %0d flits, %0d credits returned, %0d framing errors sent, %0d errors",
                 phase, transfers, serial, credits_returned, framing_sent, errors);
      end
    end

    for (kind = 0; kind < 5; kind++) begin
      $display("%0d phases with %s", resets[kind], kind_name[kind]);
    end
    $display("%0d reset ends with a transfer in the first ready cycle", first_cycle_transfers);
    if (first_cycle_transfers == 0) begin
      fail("no transfer in the first cycle after a reset");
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
