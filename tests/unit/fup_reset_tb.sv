// Reset synchronization testbench

`timescale 1ns/100fs

module fup_reset_tb;

  localparam PULSES = 400;
  localparam real LCLK_PERIOD = 0.941;
  localparam real MCLK_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 4.0;
  localparam real SHORTEST_PULSE = 0.1;

  // Clocks
  logic lclk = 1'b0;
  logic mclk = 1'b0;
  logic hclk = 1'b0;

  always #(LCLK_PERIOD / 2.0) lclk = ~lclk;

  initial begin
    #0.3;
    forever #(MCLK_PERIOD / 2.0) mclk = ~mclk;
  end

  initial begin
    #1.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Device under test
  logic lrst_n = 1'b0;
  logic mrst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  wire  l_link_rst;
  wire  l_dp_rst;
  wire  m_dp_rst;
  wire  l_ahb_rst;
  wire  m_ahb_rst;
  wire  h_l_dp_rst;
  wire  h_m_dp_rst;

  fup_reset dut (
    .lclk        (lclk),
    .mclk        (mclk),
    .hclk        (hclk),
    .lrst_n      (lrst_n),
    .mrst_n      (mrst_n),
    .ahb_hresetn (ahb_hresetn),
    .l_link_rst  (l_link_rst),
    .l_dp_rst    (l_dp_rst),
    .m_dp_rst    (m_dp_rst),
    .l_ahb_rst   (l_ahb_rst),
    .m_ahb_rst   (m_ahb_rst),
    .h_l_dp_rst  (h_l_dp_rst),
    .h_m_dp_rst  (h_m_dp_rst)
  );

  // Edge and cycle records, cleared before each pulse
  int      l_dp_rises;
  int      m_dp_rises;
  int      link_rises;
  int      l_ahb_rises;
  int      m_ahb_rises;
  int      h_l_rises;
  int      h_m_rises;
  realtime l_dp_rise_at;
  realtime l_dp_fall_at;
  realtime m_dp_rise_at;
  realtime m_dp_fall_at;
  realtime link_fall_at;
  int      l_edges;
  int      m_edges;
  int      l_released_edges;
  int      l_dp_rise_edge;
  int      m_dp_rise_edge;
  int      l_dp_cycles;
  int      m_dp_cycles;
  int      l_dp_after_link;
  bit      pulsing = 0;
  int      errors = 0;
  realtime worst_spread = 0;
  int      shortest_l_dp = 1000;
  int      shortest_m_dp = 1000;

  task automatic clear_records();
    l_dp_rises = 0;
    m_dp_rises = 0;
    link_rises = 0;
    l_ahb_rises = 0;
    m_ahb_rises = 0;
    h_l_rises = 0;
    h_m_rises = 0;
    l_dp_cycles = 0;
    m_dp_cycles = 0;
    l_dp_after_link = 0;
    link_fall_at = 0;
    l_dp_rise_edge = 0;
    m_dp_rise_edge = 0;
  endtask

  // Count clock edges from the fall of each pin reset
  always @(negedge lrst_n) begin
    l_edges = 0;
  end

  always @(negedge mrst_n) begin
    m_edges = 0;
  end

  always @(posedge lrst_n) begin
    l_released_edges = 0;
  end

  always @(posedge lclk) begin
    l_edges++;
    if (lrst_n) begin
      l_released_edges++;
    end
  end

  always @(posedge mclk) begin
    m_edges++;
  end

  always @(posedge l_dp_rst) begin
    l_dp_rises++;
    l_dp_rise_at = $realtime;
    l_dp_rise_edge = l_edges;
  end

  always @(negedge l_dp_rst) begin
    l_dp_fall_at = $realtime;
  end

  always @(posedge m_dp_rst) begin
    m_dp_rises++;
    m_dp_rise_at = $realtime;
    m_dp_rise_edge = m_edges;
  end

  always @(negedge m_dp_rst) begin
    m_dp_fall_at = $realtime;
  end

  // Check that the link reset follows the first lclk edge after the fall of lrst_n
  // The synchronizer holds the reset through two edges after the release, and the link
  // reset register through one more.
  always @(posedge l_link_rst) begin
    link_rises++;
    if (pulsing && l_edges != 1) begin
      fail($sformatf("%s: l_link_rst rose at lclk edge %0d after lrst_n fell, expected edge 1", name, l_edges));
    end
  end

  always @(negedge l_link_rst) begin
    link_fall_at = $realtime;
    if (!lrst_n || l_released_edges != 3) begin
      fail($sformatf("%s: l_link_rst fell at lclk edge %0d after the release of lrst_n, expected edge 3", name,
                     l_released_edges));
    end
  end

  always @(posedge l_ahb_rst) begin
    l_ahb_rises++;
  end

  always @(posedge m_ahb_rst) begin
    m_ahb_rises++;
  end

  always @(posedge h_l_dp_rst) begin
    h_l_rises++;
  end

  always @(posedge h_m_dp_rst) begin
    h_m_rises++;
  end

  always @(posedge lclk) begin
    if (l_dp_rst) begin
      l_dp_cycles++;
      if (link_rises != 0 && !l_link_rst) begin
        l_dp_after_link++;
      end
    end
  end

  always @(posedge mclk) begin
    if (m_dp_rst) begin
      m_dp_cycles++;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Check one datapath reset event
  // near_period is the clock of the domain whose pin reset was pulsed. The far
  // domain's reset must rise before the near domain's zeroed pointers can reach a
  // far synchronizer output, one near cycle plus one far cycle after the near rise.
  task automatic check_datapath(input string name, input bit from_lclk, input bit from_mclk);
    realtime spread;
    if (l_dp_rises != 1 || m_dp_rises != 1) begin
      fail($sformatf("%s: l_dp_rst rose %0d times, m_dp_rst %0d times", name, l_dp_rises, m_dp_rises));
      return;
    end
    if (l_dp_cycles < 8) begin
      fail($sformatf("%s: l_dp_rst held %0d lclk cycles", name, l_dp_cycles));
    end
    if (m_dp_cycles < 8) begin
      fail($sformatf("%s: m_dp_rst held %0d mclk cycles", name, m_dp_cycles));
    end
    spread = l_dp_fall_at - m_dp_fall_at;
    if (spread < 0) begin
      spread = -spread;
    end
    if (spread > worst_spread) begin
      worst_spread = spread;
    end
    if (l_dp_cycles < shortest_l_dp) begin
      shortest_l_dp = l_dp_cycles;
    end
    if (m_dp_cycles < shortest_m_dp) begin
      shortest_m_dp = m_dp_cycles;
    end
    if (spread > 16 * LCLK_PERIOD) begin
      fail($sformatf("%s: the datapath resets end %0.3f ns apart", name, spread));
    end
    if (l_dp_fall_at < m_dp_rise_at + MCLK_PERIOD + 3 * LCLK_PERIOD) begin
      fail($sformatf("%s: lclk leaves reset before it can see mclk pointers cleared", name));
    end
    if (m_dp_fall_at < l_dp_rise_at + LCLK_PERIOD + 3 * MCLK_PERIOD) begin
      fail($sformatf("%s: mclk leaves reset before it can see lclk pointers cleared", name));
    end
    if (from_lclk && !from_mclk && m_dp_rise_at > l_dp_rise_at + LCLK_PERIOD + MCLK_PERIOD) begin
      fail($sformatf("%s: m_dp_rst rises %0.3f ns after l_dp_rst", name, m_dp_rise_at - l_dp_rise_at));
    end
    if (from_mclk && !from_lclk && l_dp_rise_at > m_dp_rise_at + LCLK_PERIOD + MCLK_PERIOD) begin
      fail($sformatf("%s: l_dp_rst rises %0.3f ns after m_dp_rst", name, l_dp_rise_at - m_dp_rise_at));
    end
    if (from_lclk && (l_dp_rise_edge < 1 || l_dp_rise_edge > 4)) begin
      fail($sformatf("%s: l_dp_rst rose at lclk edge %0d after lrst_n fell, expected edge 4 at the latest", name,
                     l_dp_rise_edge));
    end
    if (from_mclk && !from_lclk && (m_dp_rise_edge < 1 || m_dp_rise_edge > 4)) begin
      fail($sformatf("%s: m_dp_rst rose at mclk edge %0d after mrst_n fell, expected edge 4 at the latest", name,
                     m_dp_rise_edge));
    end
    if (h_l_rises != 1 || h_m_rises != 1) begin
      fail($sformatf("%s: hclk status rose %0d and %0d times", name, h_l_rises, h_m_rises));
    end
    if (from_lclk && link_rises != 1) begin
      fail($sformatf("%s: l_link_rst rose %0d times", name, link_rises));
    end
    if (from_lclk && l_dp_after_link == 0) begin
      fail($sformatf("%s: l_dp_rst was never high after l_link_rst fell", name));
    end
    if (!from_lclk && link_rises != 0) begin
      fail($sformatf("%s: l_link_rst rose without lrst_n", name));
    end
  endtask

  // Pick a short pulse width
  // Short pulses run from the shortest width of the specification to one period of the pin's
  // own clock, so that many of them hold no clock edge at all.
  function automatic realtime short_width(input real period);
    return SHORTEST_PULSE + ($urandom % 1000) / 1000.0 * (period - SHORTEST_PULSE);
  endfunction

  // Pulse one reset pin at a random phase
  task automatic pulse(input int kind, input bit short);
    realtime width;
    #(($urandom % 20000) / 1000.0);
    case (kind)
      0: begin
        width = short ? short_width(LCLK_PERIOD) : LCLK_PERIOD * (1 + ($urandom % 30));
        lrst_n = 1'b0;
        #(width);
        lrst_n = 1'b1;
      end
      1: begin
        width = short ? short_width(MCLK_PERIOD) : MCLK_PERIOD * (1 + ($urandom % 30));
        mrst_n = 1'b0;
        #(width);
        mrst_n = 1'b1;
      end
      2: begin
        width = ($urandom % 5) / 1.0 * LCLK_PERIOD;
        lrst_n = 1'b0;
        #(width);
        mrst_n = 1'b0;
        #(short ? short_width(MCLK_PERIOD) : MCLK_PERIOD * (1 + ($urandom % 10)));
        lrst_n = 1'b1;
        mrst_n = 1'b1;
      end
      default: begin
        @(posedge hclk);
        #0.1;
        ahb_hresetn = 1'b0;
        repeat (short ? 1 : 1 + ($urandom % 4)) @(posedge hclk);
        #0.1;
        ahb_hresetn = 1'b1;
      end
    endcase
  endtask

  // Run the pulses
  int    index;
  int    kind;
  bit    short;
  int    short_pulses;
  int    seed;
  string name;
  string pin;
  int    counts[4];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("fup_reset_tb: seed %0d, %0d pulses", seed, PULSES);

    // Leave the power-on reset
    #50;
    lrst_n = 1'b1;
    mrst_n = 1'b1;
    ahb_hresetn = 1'b1;
    #100;
    pulsing = 1;

    for (index = 0; index < PULSES; index++) begin
      kind = $urandom % 4;
      short = ($urandom % 3) != 0;
      case (kind)
        0: pin = "lrst_n";
        1: pin = "mrst_n";
        2: pin = "lrst_n and mrst_n";
        default: pin = "ahb_hresetn";
      endcase
      name = $sformatf("pulse %0d (%s, %0s)", index, pin, short ? "short" : "longer");
      clear_records();
      pulse(kind, short);
      short_pulses += short;
      #(70 * LCLK_PERIOD);
      if (l_dp_rst || m_dp_rst || l_link_rst || h_l_dp_rst || h_m_dp_rst || l_ahb_rst || m_ahb_rst) begin
        fail($sformatf("%s: a reset is still high", name));
      end
      if (kind == 3) begin
        if (l_ahb_rises != 1 || m_ahb_rises != 1) begin
          fail($sformatf("%s: AHB reset copies rose %0d and %0d times", name, l_ahb_rises, m_ahb_rises));
        end
        if (l_dp_rises != 0 || m_dp_rises != 0 || link_rises != 0) begin
          fail($sformatf("%s: a datapath reset followed ahb_hresetn", name));
        end
      end else begin
        check_datapath(name, kind != 1, kind != 0);
        if (l_ahb_rises != 0 || m_ahb_rises != 0) begin
          fail($sformatf("%s: an AHB reset copy followed a datapath reset", name));
        end
      end
      counts[kind]++;
      if (index % 100 == 99) begin
        $display("%0d pulses checked, %0d errors", index + 1, errors);
      end
    end

    $display("pulses: %0d lrst_n, %0d mrst_n, %0d both, %0d ahb_hresetn, %0d of them short",
             counts[0], counts[1], counts[2], counts[3], short_pulses);
    $display("shortest datapath resets: %0d lclk and %0d mclk cycles, ends at most %0.3f ns (%0.1f lclk cycles) apart",
             shortest_l_dp, shortest_m_dp, worst_spread, worst_spread / LCLK_PERIOD);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(1ms);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
