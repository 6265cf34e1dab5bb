// Request unpacker testbench

package fup_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import fup_ref_pkg::*;

  function automatic slot_t random_slot();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic line_data_t random_line();
    line_data_t value;
    for (int w = 0; w < 16; w++)
      value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [45:0] random_address();
    bit [63:0] value;
    value = {$urandom, $urandom};
    return value[45:0];
  endfunction

  // Enable patterns for partial writes
  localparam int EN_FULL = 0;
  localparam int EN_LOW = 1;
  localparam int EN_HIGH = 2;
  localparam int EN_NONE = 3;
  localparam int EN_RANDOM = 4;
  localparam int EN_ONE_BYTE = 5;
  localparam int EN_LOW_BUT_ONE = 6;
  localparam int EN_LOW_AND_ONE = 7;
  localparam int EN_HIGH_BUT_ONE = 8;
  localparam int EN_STYLES = 9;

  function automatic line_mask_t enables_of(int style);
    line_mask_t mask;
    case (style)
      EN_FULL: mask = MASK_ALL;
      EN_LOW: mask = MASK_LOW;
      EN_HIGH: mask = MASK_HIGH;
      EN_NONE: mask = '0;
      EN_ONE_BYTE: mask = 64'd1 << $urandom_range(63);
      EN_LOW_BUT_ONE: mask = MASK_LOW & ~(64'd1 << $urandom_range(31));
      EN_LOW_AND_ONE: mask = MASK_LOW | (64'd1 << $urandom_range(63, 32));
      EN_HIGH_BUT_ONE: mask = MASK_HIGH & ~(64'd1 << $urandom_range(63, 32));
      default: mask = {$urandom, $urandom};
    endcase
    return mask;
  endfunction

  // Enables with holes spread over the line and at least one in bytes 32 to 63
  function automatic line_mask_t holed_enables();
    line_mask_t mask;
    case ($urandom_range(5))
      0: mask = {$urandom, $urandom};
      1: mask = {$urandom | $urandom, $urandom | $urandom};
      2: begin
        mask = MASK_ALL;
        repeat ($urandom_range(1, 6))
          mask[$urandom_range(63)] = 0;
      end
      3: begin
        mask = MASK_ALL;
        repeat ($urandom_range(1, 6))
          mask[$urandom_range(63, 32)] = 0;
      end
      4: mask = {$urandom, 32'hFFFF_FFFF};
      default: mask = ~(64'h8001_8001_8001_8001 & {$urandom, $urandom});
    endcase
    if (&mask[63:32])
      mask[$urandom_range(63, 32)] = 0;
    return mask;
  endfunction

  // One flit as the link layer sends it
  class tb_flit;
    slot_t slots[16];
    int next_slot;
    bit last_flag[4];
    int pause[4];
    int serial;
    int epoch;
    int model_number;
    bit expect_malformed;
    longint first_beat_cycle;
    longint last_beat_cycle;
    realtime last_beat_time;

    function new();
      for (int s = 0; s < 16; s++)
        slots[s] = random_slot();
      slots[0][63:0] = 64'h1;
      next_slot = 1;
      for (int b = 0; b < 4; b++) begin
        last_flag[b] = b == 3;
        pause[b] = 0;
      end
      serial = 0;
      epoch = 0;
      model_number = -1;
      expect_malformed = 0;
      first_beat_cycle = 0;
      last_beat_cycle = 0;
      last_beat_time = 0;
    endfunction

    function int room();
      return 16 - next_slot;
    endfunction

    function void set_kind(int slot, int kind);
      slots[0][4 * slot +: 4] = kind[3:0];
    endfunction

    function void set_format(bit [3:0] format);
      slots[0][3:0] = format;
    endfunction

    function void make_room(int count);
      if (next_slot + count > 16) begin
        $display("ERROR at %0.3f ns: bench: flit %0d has no room for %0d slots from slot %0d", $realtime, serial,
                 count, next_slot);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void header(int kind, bit [45:0] addr, bit [15:0] tag);
      set_kind(next_slot, kind);
      slots[next_slot][61:0] = {tag, addr};
      next_slot++;
    endfunction

    function void data_slots(line_data_t data, int count);
      for (int j = 0; j < count; j++) begin
        set_kind(next_slot, SLOT_DATA);
        slots[next_slot] = data[128 * j +: 128];
        next_slot++;
      end
    endfunction

    function void read(bit [45:0] addr, bit [15:0] tag);
      make_room(1);
      header(SLOT_REQ, addr, tag);
    endfunction

    function void write(bit [45:0] addr, bit [15:0] tag, line_data_t data);
      make_room(5);
      header(SLOT_RWD, addr, tag);
      data_slots(data, 4);
    endfunction

    function void partial(bit [45:0] addr, bit [15:0] tag, line_mask_t enables, line_data_t data);
      make_room(6);
      header(SLOT_RWDP, addr, tag);
      set_kind(next_slot, SLOT_BE);
      slots[next_slot][63:0] = enables;
      next_slot++;
      data_slots(data, 4);
    endfunction

    function void skip(int count);
      next_slot += count;
    endfunction

    function beat_t beat(int index);
      return {slots[4 * index + 3], slots[4 * index + 2], slots[4 * index + 1], slots[4 * index]};
    endfunction

    function void pauses(int before_1, int before_2, int before_3);
      pause[1] = before_1;
      pause[2] = before_2;
      pause[3] = before_3;
    endfunction
  endclass

  // One AHB-Lite transfer as the master drives it
  class ahb_transfer;
    bit select;
    bit [1:0] trans;
    bit write;
    bit [2:0] size;
    bit [11:0] addr;
    bit [31:0] wdata;
    int other_wait;
    bit done;
    bit aborted;
    bit error;
    bit [31:0] rdata;
    int low_cycles;
    longint done_cycle;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] wdata_in);
      select = 1;
      trans = 2'b10;
      write = write_in;
      size = 3'b010;
      addr = addr_in;
      wdata = wdata_in;
      other_wait = 0;
      done = 0;
      aborted = 0;
      error = 0;
      rdata = '0;
      low_cycles = 0;
      done_cycle = 0;
    endfunction
  endclass

endpackage

module fup_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fup_ref_pkg::*;
  import fup_tb_pkg::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_SNAP = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_FLITS = 12'h010;
  localparam bit [11:0] REG_MALFORMED = 12'h014;
  localparam bit [11:0] REG_FRAMING = 12'h018;
  localparam bit [11:0] REG_READS = 12'h01C;
  localparam bit [11:0] REG_WRITES = 12'h020;
  localparam bit [11:0] REG_MERGES = 12'h024;
  localparam bit [11:0] REG_STALLS = 12'h028;
  localparam bit [11:0] REG_CMD_RD = 12'h02C;
  localparam bit [11:0] REG_CMD_WR = 12'h030;
  localparam bit [11:0] REG_CMD_WRC = 12'h034;
  localparam bit [11:0] REG_CMD_WRM = 12'h038;
  localparam bit [11:0] REG_CMD_CMP = 12'h03C;
  localparam bit [11:0] REG_READY_STALLS = 12'h040;

  // A change of CTRL.RMW_EN settles on the memory side within this many mclk cycles
  localparam int RMW_SETTLE_CYCLES = 8;

  // Pattern of mc_cmd_ready
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_DROPS = 3;
  localparam int READY_BURSTS = 4;
  localparam int READY_ALTERNATE = 5;
  localparam int READY_MIXED_DROPS = 6;

  // State of the lclk request path as the link sees it
  localparam int PATH_START = 0;
  localparam int PATH_RUN = 1;
  localparam int PATH_FALLING = 2;
  localparam int PATH_LOW = 3;

  localparam int TAG_POISON = 16'hF000;

  // Clocks, resets and ports
  logic lclk = 0;
  logic mclk = 0;
  logic hclk = 0;
  logic lrst_n = 1;
  logic mrst_n = 1;
  logic ahb_hresetn = 1;

  wire lk_flit_valid;
  wire lk_flit_ready;
  logic [511:0] lk_flit_data = '0;
  logic lk_flit_last = 0;
  wire lk_credit_return;

  wire mc_cmd_valid;
  logic mc_cmd_ready = 0;
  wire [2:0] mc_cmd_kind;
  wire [45:0] mc_cmd_addr;
  wire [15:0] mc_cmd_tag;
  wire [511:0] mc_wdata;
  wire [63:0] mc_wmask;

  logic [543:0] rr_in_data = '0;
  wire [543:0] rr_out_data;

  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  fup dut (
    .lclk(lclk),
    .lrst_n(lrst_n),
    .mclk(mclk),
    .mrst_n(mrst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .lk_flit_valid(lk_flit_valid),
    .lk_flit_ready(lk_flit_ready),
    .lk_flit_data(lk_flit_data),
    .lk_flit_last(lk_flit_last),
    .lk_credit_return(lk_credit_return),
    .mc_cmd_valid(mc_cmd_valid),
    .mc_cmd_ready(mc_cmd_ready),
    .mc_cmd_kind(mc_cmd_kind),
    .mc_cmd_addr(mc_cmd_addr),
    .mc_cmd_tag(mc_cmd_tag),
    .mc_wdata(mc_wdata),
    .mc_wmask(mc_wmask),
    .rr_in_data(rr_in_data),
    .rr_out_data(rr_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  fup_ref model = new();

  string test_name = "";
  real lclk_period = 0.941;
  real mclk_period = 1.25;
  real hclk_period = 4.0;
  bit [31:0] id_value;
  int errors = 0;
  bit finishing = 0;
  real watchdog_us = 0.0;
  bit trace = 0;

  // Reporting
  function automatic void fail(string what);
    if (finishing)
      return;
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, what);
    if (errors >= 20) begin
      finishing = 1;
      $display("Stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Period of the slower request clock, the unit of every time limit
  function automatic real slow_period();
    return lclk_period > mclk_period ? lclk_period : mclk_period;
  endfunction

  function automatic void print_figure(string name, longint value);
    if (!finishing)
      $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic void note(string what);
    if (finishing)
      return;
    $display("[%0.3f ns] %s: %s", $realtime, test_name, what);
  endfunction

  // Clocks
  initial begin : clocks
    real lclk_high;
    void'($value$plusargs("period_ns=%f", lclk_period));
    void'($value$plusargs("mclk_ns=%f", mclk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    lclk_high = $floor(lclk_period * 500.0) / 1000.0;
    fork
      forever begin
        #(lclk_period - lclk_high) lclk = 1;
        #(lclk_high) lclk = 0;
      end
      begin
        #0.3;
        forever #(mclk_period / 2.0) mclk = ~mclk;
      end
      begin
        #0.7;
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none
  end

  // Request stream
  int next_tag = 1;
  int flit_serial = 0;
  bit [45:0] pool[$];
  bit used_lines[bit [45:0]];

  function automatic bit [15:0] new_tag();
    if (next_tag >= TAG_POISON)
      fail("the bench ran out of request tags");
    return next_tag++;
  endfunction

  function automatic bit [45:0] distinct_line();
    bit [45:0] addr;
    do
      addr = random_address();
    while (used_lines.exists(addr));
    used_lines[addr] = 1;
    return addr;
  endfunction

  function automatic bit [45:0] pick_line();
    if (pool.size() == 0)
      return distinct_line();
    return pool[$urandom_range(pool.size() - 1)];
  endfunction

  // Fill the pool with lines, some a single bit apart
  function automatic void make_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++) begin
      if (i > 0 && $urandom_range(2) == 0)
        pool.push_back(pool[i - 1] ^ (46'd1 << $urandom_range(45)));
      else
        pool.push_back(distinct_line());
    end
  endfunction

  function automatic tb_flit new_flit();
    tb_flit flit;
    flit = new();
    flit.serial = flit_serial++;
    return flit;
  endfunction

  // Random well-formed flit from weights of read, full write, partial write and empty slot
  function automatic tb_flit random_flit(int read_weight, int full_weight, int partial_weight,
                                         int empty_weight, int gap_percent);
    tb_flit flit;
    int total;
    int pick;
    flit = new_flit();
    total = read_weight + full_weight + partial_weight + empty_weight;
    while (flit.room() > 0) begin
      pick = $urandom_range(total - 1);
      if (pick < read_weight)
        flit.read(pick_line(), new_tag());
      else if (pick < read_weight + full_weight && flit.room() >= 5)
        flit.write(pick_line(), new_tag(), random_line());
      else if (pick < read_weight + full_weight + partial_weight && flit.room() >= 6)
        flit.partial(pick_line(), new_tag(), enables_of($urandom_range(EN_STYLES - 1)), random_line());
      else
        flit.skip(1);
      if ($urandom_range(19) == 0)
        break;
    end
    for (int b = 0; b < 4; b++)
      if ($urandom_range(99) < gap_percent)
        flit.pause[b] = $urandom_range(1, 12);
    return flit;
  endfunction

  function automatic tb_flit three_writes();
    tb_flit flit;
    flit = new_flit();
    for (int w = 0; w < 3; w++)
      flit.write(distinct_line(), new_tag(), random_line());
    return flit;
  endfunction

  // Memory controller
  int ready_mode = READY_HIGH;
  int ready_percent = 70;
  int ready_run = 0;
  bit ready_level = 1;
  int ready_stalls = 0;
  int commands_taken = 0;
  int kinds_taken[8] = '{default: 0};
  int kind_of_tag[bit [15:0]];
  longint mclk_cycle = 0;
  realtime mclk_previous = 0;
  realtime shown_time = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  bit [2:0] previous_kind = '0;
  bit [45:0] previous_addr = '0;
  bit [15:0] previous_tag = '0;
  bit [511:0] previous_wdata = '0;
  bit [63:0] previous_wmask = '0;
  bit rate_armed = 0;
  bit rate_counting = 0;
  bit rate_done = 0;
  int rate_cycles = 0;
  int rate_commands = 0;
  bit [543:0] rr_history[2];
  int rr_count = 0;

  // Command FIFO writes as mc_ shows them
  // From an idle crossing a command loads the mc_ output registers crossing_edges mclk edges after
  // the one that captured its write pointer. It was therefore written at one of the lclk edges
  // from the mclk edge before the capture up to the capture.
  // A command appears at mc_ at most MC_LATENCY_CYCLES mclk cycles after its write. With mc_
  // idle for two edges more than that, every earlier command had left before this one was
  // written, so the crossing was idle.
  localparam int MC_LATENCY_CYCLES = 6;
  localparam int IDLE_EDGES = MC_LATENCY_CYCLES + 2;
  int crossing_edges = 0;
  localparam int EDGE_HISTORY = 64;
  realtime lclk_edges[EDGE_HISTORY];
  realtime mclk_edges[EDGE_HISTORY];
  longint shown_cycle = 0;
  int idle_edges = 0;
  bit shown_after_idle = 0;
  bit [15:0] first_tag[int];
  bit first_after_idle[int];
  longint write_earliest[int];
  longint write_latest[int];

  // Flits measured for the first-line latency, with their lclk cycles
  typedef struct {
    bit [15:0] tag;
    longint last_beat_cycle;
    longint earliest;
    longint latest;
    int cycles;
  } first_line_record;
  first_line_record first_line_records[$];

  bit [31:0] stalls_seen = 0;

  // Link layer
  tb_flit link_queue[$];
  tb_flit link_flit = null;
  bit link_active = 0;
  logic ready_seen = 0;
  int link_beat = 0;
  int link_wait = 0;
  logic link_valid = 0;
  bit link_hold = 0;
  int credits = 32;
  int flits_started = 0;
  int flits_done = 0;
  int credits_back = 0;
  int flits_cut = 0;
  int flits_loose = 0;
  int framing_count = 0;
  longint lclk_cycle = 0;
  longint last_credit_cycle = 0;
  longint ready_rise_cycle = 0;
  longint first_offer_cycle = 0;
  longint link_rearm_cycle = -1;
  longint first_beat_after_reset = -1;

  assign lk_flit_valid = link_valid & lrst_n;

  // Request-path reset as the link sees it
  int lpath = PATH_START;
  int lpath_count = 0;
  int lpath_released = 0;
  longint lrst_rise_cycle = -1;
  longint lpath_deadline = 0;
  int lpath_limit = 0;
  string lpath_cause = "";
  bit lpath_reported = 0;
  bit lpath_event = 0;
  bit lpath_link_reset = 0;
  int path_resets = 0;

  // Latest mclk edge at which mc_cmd_valid may still be high after a reset
  bit mc_quiet = 0;
  bit mc_quiet_reported = 0;
  longint mc_deadline = 0;
  int mc_limit = 0;
  string mc_cause = "";

  // The link waits for lk_flit_ready low and then high after lrst_n
  bit link_rearm = 0;
  bit link_seen_low = 0;

  // The link ignores lk_flit_ready and lk_credit_return at the first two lclk edges after lrst_n falls
  longint link_ignore_until = 0;

  // Offer the first beat after lrst_n while lk_flit_ready is still low
  bit offer_early = 0;

  // The port is closed from the second lclk edge after lrst_n falls, or the third for a fall close to an edge
  localparam real CLOSE_FALL_PERIODS = 0.125;
  longint port_fall_cycle = -1;
  longint port_closed_from = 0;
  bit port_ready_closed = 0;
  bit port_credit_closed = 0;
  longint mrst_fall_cycle = -1;

  // Each bound counts the clock edges after the reset input falls, and the earliest bound wins
  function automatic void request_path_reset(string cause, int lclk_limit, int mclk_limit, bit link_reset);
    if ((lpath == PATH_RUN && !lpath_event) || lclk_cycle + lclk_limit < lpath_deadline) begin
      lpath_deadline = lclk_cycle + lclk_limit;
      lpath_limit = lclk_limit;
      lpath_cause = cause;
    end
    lpath_event = 1;
    if (lpath == PATH_RUN)
      lpath_link_reset = 0;
    lpath_link_reset |= link_reset;
    if (!mc_quiet || mclk_cycle + mclk_limit < mc_deadline) begin
      mc_deadline = mclk_cycle + mclk_limit;
      mc_limit = mclk_limit;
      mc_cause = cause;
    end
    mc_quiet = 1;
    mc_quiet_reported = 0;
    model.begin_reset($realtime + mclk_limit * mclk_period);
  endfunction

  // Reset the link layer with the block, also for a pulse that holds no lclk edge
  always @(negedge lrst_n) begin
    if (trace)
      $display("[%0.3f ns] lrst_n asserted", $realtime);
    if (!(offer_early && link_active && link_beat == 0)) begin
      link_active = 0;
      link_valid <= 0;
    end
    credits = 32;
    flits_started = 0;
    flits_done = 0;
    credits_back = 0;
    flits_cut = 0;
    link_rearm = 1;
    link_seen_low = 0;
    link_ignore_until = lclk_cycle + 2;

    // Judge the port after every lrst_n but the power-on one, which finds the port unknown
    if (lpath != PATH_START) begin
      port_fall_cycle = lclk_cycle;
      port_closed_from = lclk_cycle + 2;
      if (lclk_period - ($realtime - lclk_edges[lclk_cycle % EDGE_HISTORY]) < CLOSE_FALL_PERIODS * lclk_period - 0.0015)
        port_closed_from++;
      port_ready_closed = 1;
      port_credit_closed = 1;
    end
    request_path_reset("lrst_n", 2, 6, 1);
  end

  always @(posedge lrst_n or posedge mrst_n)
    if (trace)
      $display("[%0.3f ns] lrst_n %b mrst_n %b", $realtime, lrst_n, mrst_n);

  always @(posedge lrst_n)
    lrst_rise_cycle = lclk_cycle;

  always @(negedge mrst_n) begin
    if (trace)
      $display("[%0.3f ns] mrst_n asserted", $realtime);
    mrst_fall_cycle = lclk_cycle;
    request_path_reset("mrst_n", 7, 4, 0);
  end

  function automatic void deliver(tb_flit flit);
    beat_t beats[4];
    string fault;
    for (int b = 0; b < 4; b++)
      beats[b] = flit.beat(b);
    flit.model_number = model.add_flit(beats, flit.epoch, fault);
    if (flit.expect_malformed && flit.model_number >= 0)
      fail($sformatf("bench: flit %0d was built malformed but meets every rule", flit.serial));
    if (!flit.expect_malformed && flit.model_number < 0)
      fail($sformatf("bench: flit %0d was built well formed but has %s", flit.serial, fault));
  endfunction

  always @(posedge lclk) begin : link_layer
    bit ignoring;
    bit port_open;
    lclk_cycle++;
    lclk_edges[lclk_cycle % EDGE_HISTORY] = $realtime;
    ignoring = lclk_cycle <= link_ignore_until;

    // Port closed after lrst_n until the request path leaves reset
    // lk_flit_ready must be low at the first judged edge, so a later rise is the request path leaving
    // reset, whose timing the path checks below judge. Credits stay off until a beat is taken again.
    port_open = 0;
    if (lclk_cycle >= port_closed_from && port_ready_closed && lk_flit_ready !== 1'b0) begin
      port_ready_closed = 0;
      port_open = lclk_cycle == port_closed_from || lk_flit_ready !== 1'b1;
      if (port_open)
        fail($sformatf("port open after lrst_n: lk_flit_ready is %b at lclk edge %0d after the fall, expected low",
                       lk_flit_ready, lclk_cycle - port_fall_cycle));
    end
    if (lclk_cycle >= port_closed_from && port_credit_closed) begin
      if (flits_started > 0) begin
        port_credit_closed = 0;
      end else if (lk_credit_return !== 1'b0) begin
        port_credit_closed = 0;
        fail($sformatf("port open after lrst_n: lk_credit_return is %b at lclk edge %0d after the fall, before a flit was received",
                       lk_credit_return, lclk_cycle - port_fall_cycle));
      end
    end

    // Track the request path through lk_flit_ready
    if (lpath_event) begin
      lpath_event = 0;
      if (lpath == PATH_RUN) begin
        lpath = PATH_FALLING;
        lpath_count = 0;
        lpath_reported = 0;
      end
    end
    if (trace && lk_flit_ready !== ready_seen)
      $display("[%0.3f ns] lk_flit_ready %b", $realtime, lk_flit_ready);
    ready_seen = lk_flit_ready;
    case (lpath)
      PATH_START: begin
        // Judge nothing until the first reset has had time to act
        if (lclk_cycle > 6) begin
          if (lk_flit_ready !== 1'b0)
            fail($sformatf("lk_flit_ready is %b six cycles into the first reset", lk_flit_ready));
          lpath = PATH_LOW;
          lpath_count = 1;
          lpath_released = 0;
        end
      end
      PATH_RUN: begin
        if (lk_flit_ready !== 1'b1)
          fail($sformatf("lk_flit_ready is %b outside reset", lk_flit_ready));
      end
      PATH_FALLING: begin
        if (lk_flit_ready === 1'b0) begin
          lpath = PATH_LOW;
          lpath_count = 1;
          lpath_released = 0;
          if (link_active && link_beat > 0)
            flits_cut++;
        end else begin
          lpath_count++;
          if (lclk_cycle > lpath_deadline && !lpath_reported) begin
            lpath_reported = 1;
            fail($sformatf("lk_flit_ready high after lclk edge %0d from the fall of %s, expected low from edge %0d",
                           lclk_cycle - 1 - lpath_deadline + lpath_limit, lpath_cause, lpath_limit));
          end
        end
      end
      default: begin
        // A port left open after lrst_n is not the request path leaving reset
        if (lk_flit_ready === 1'b1 && !port_open) begin
          if (!lrst_n || !mrst_n)
            fail("lk_flit_ready rose while a request-path reset is asserted");
          if (lpath_count < 8)
            fail($sformatf("lclk request path left reset after %0d cycles, expected at least 8", lpath_count));
          if (lrst_rise_cycle >= 0 && lclk_cycle - lrst_rise_cycle < 14)
            fail($sformatf("lk_flit_ready rose at lclk edge %0d after lrst_n rose, expected edge 13 at the earliest",
                           lclk_cycle - 1 - lrst_rise_cycle));
          lrst_rise_cycle = -1;
          lpath = PATH_RUN;
          path_resets++;
          model.end_reset();
          framing_count = 0;
          ready_stalls = 0;
          restart_stall_count(0);
          flits_loose = link_active && link_beat > 0;
          ready_rise_cycle = lclk_cycle;
          first_offer_cycle = lclk_cycle + (link_rearm && !offer_early);
          first_beat_after_reset = -1;
        end else begin
          lpath_count++;
          if (lrst_n && mrst_n) begin
            lpath_released++;
            if (lpath_released == 64)
              fail("lk_flit_ready still low 64 lclk cycles after the resets were released");
          end
        end
      end
    endcase

    // Rearm the link after lrst_n once lk_flit_ready was low and then high
    if (link_rearm && !ignoring) begin
      if (lk_flit_ready === 1'b0) begin
        link_seen_low = 1;
      end else if (lk_flit_ready === 1'b1 && link_seen_low) begin
        link_rearm = 0;
        link_rearm_cycle = lclk_cycle;
      end
    end

    if (!lrst_n) begin
      // The link layer is reset with the block
      if (!(offer_early && link_active && link_beat == 0)) begin
        link_active = 0;
        link_valid <= 0;
      end
      credits = 32;
      flits_started = 0;
      flits_done = 0;
      credits_back = 0;
      flits_cut = 0;
    end else begin
      // Beat taken at this edge
      if (lk_flit_valid === 1'b1 && lk_flit_ready === 1'b1 && !ignoring && !link_rearm) begin
        if (trace)
          $display("[%0.3f ns] beat %0d of flit %0d taken, %0d credits", $realtime, link_beat, link_flit.serial,
                   credits - (link_beat == 0));
        if (lpath == PATH_FALLING && lpath_link_reset)
          fail("beat taken after lrst_n was asserted and before lk_flit_ready fell: the block drops it in its reset");
        if (first_beat_after_reset < 0)
          first_beat_after_reset = lclk_cycle;
        if (link_beat == 0) begin
          if (lpath == PATH_RUN)
            mc_quiet = 0;
          if (credits <= 0)
            fail("bench: the link started a flit without a credit");
          credits--;
          flits_started++;
          link_flit.epoch = model.epoch;
          link_flit.first_beat_cycle = lclk_cycle;

          // The block may issue a request as soon as its slot arrives
          deliver(link_flit);
          count_lookup_stalls(link_flit);
        end
        if (lk_flit_last != (link_beat == 3))
          framing_count++;
        if (link_beat == 3) begin
          flits_done++;
          link_flit.last_beat_time = $realtime;
          link_flit.last_beat_cycle = lclk_cycle;
          link_active = 0;
        end else begin
          link_beat++;
          link_wait = link_flit.pause[link_beat];
        end
      end

      // Credit returned at this edge
      if (lk_credit_return === 1'b1 && ignoring) begin
        if (trace)
          $display("[%0.3f ns] credit pulse ignored after lrst_n", $realtime);
      end else if (lk_credit_return === 1'b1) begin
        if (trace)
          $display("[%0.3f ns] credit returned, %0d credits", $realtime, credits + 1);
        credits++;
        credits_back++;
        last_credit_cycle = lclk_cycle;
        if (credits > 32)
          fail($sformatf("the link holds %0d credits, more than 32", credits));
        if (credits_back > flits_started)
          fail($sformatf("credit returned with all credits at the link (%0d returned for %0d flits started)",
                         credits_back, flits_started));
        else if (credits_back > flits_done + flits_cut)
          fail($sformatf("credit returned for a flit not fully received (%0d returned, %0d flits received)",
                         credits_back, flits_done));
      end else if (lk_credit_return !== 1'b0 && lpath != PATH_START) begin
        fail($sformatf("lk_credit_return is %b", lk_credit_return));
      end

      // Next beat to offer, the first after lrst_n without its pause
      if (!link_active && !link_hold && (!link_rearm || (offer_early && !ignoring)) && link_queue.size() > 0
          && credits > 0) begin
        link_flit = link_queue.pop_front();
        link_active = 1;
        link_beat = 0;
        link_wait = lclk_cycle == link_rearm_cycle || link_rearm ? 0 : link_flit.pause[0];
      end
      if (link_active && link_wait == 0) begin
        link_valid <= 1;
        lk_flit_data <= link_flit.beat(link_beat);
        lk_flit_last <= link_flit.last_flag[link_beat];
      end else begin
        if (link_active)
          link_wait--;
        link_valid <= 0;
        lk_flit_data <= {random_line()};
        lk_flit_last <= $urandom_range(1);
      end
    end
  end

  // Lookup stalls as the flits give them
  // STALLS is exact while only the read-write pair rule can hold a request. Other holds wait
  // on the crossing, so past them STALLS is only bounded until the block is next seen idle.
  localparam int STALL_UNSENT_LIMIT = 14;
  localparam int STALL_WRITE_LIMIT = 40;
  bit [31:0] stall_base = 0;
  longint stall_base_cycle = 0;
  int stall_pairs = 0;
  int stall_writes = 0;
  bit stall_written[bit [45:0]];
  bit stall_exact = 1;
  string stall_reason = "";

  function automatic void stall_inexact(string why);
    if (stall_exact)
      stall_reason = why;
    stall_exact = 0;
  endfunction

  function automatic void restart_stall_count(bit [31:0] base);
    stall_base = base;
    stall_base_cycle = lclk_cycle;
    stall_pairs = 0;
    stall_writes = 0;
    stall_written.delete();
    stall_exact = 1;
    stall_reason = "";
  endfunction

  function automatic int unsent_requests();
    int sent;
    sent = 0;
    foreach (model.commands[k])
      sent += model.commands[k];
    return model.reads + model.writes - sent;
  endfunction

  // Count the read-write pairs of one line and mark what makes the count inexact
  function automatic void count_lookup_stalls(tb_flit flit);
    int heads[$];
    int kind;
    int first;
    int second;
    bit [45:0] addr;
    if (flit.model_number < 0 || flit.epoch != model.epoch || model.reset_open)
      return;

    // Pair the first and second header of each beat, then the third and fourth
    for (int b = 0; b < 4; b++) begin
      heads.delete();
      for (int s = 4 * b; s < 4 * b + 4; s++)
        if (s > 0 && slot_kind(flit.slots[0], s) inside {SLOT_REQ, SLOT_RWD, SLOT_RWDP})
          heads.push_back(s);
      for (int p = 0; p + 1 < heads.size(); p += 2) begin
        first = heads[p];
        second = heads[p + 1];
        if (slot_kind(flit.slots[0], first) == SLOT_REQ && slot_kind(flit.slots[0], second) != SLOT_REQ
            && flit.slots[first][45:0] == flit.slots[second][45:0])
          stall_pairs++;
      end
    end

    // Reads behind pending writes and a table that may fill
    for (int s = 1; s < 16; s++) begin
      kind = slot_kind(flit.slots[0], s);
      addr = flit.slots[s][45:0];
      if (kind == SLOT_REQ && stall_written.exists(addr))
        stall_inexact("a read of a line written since the block was last idle");
      if (kind == SLOT_RWD || kind == SLOT_RWDP) begin
        stall_written[addr] = 1;
        stall_writes++;
        if (stall_writes >= STALL_WRITE_LIMIT)
          stall_inexact($sformatf("%0d writes since the block was last idle", STALL_WRITE_LIMIT));
      end
    end
  endfunction

  always @(posedge lclk)
    if (lpath == PATH_RUN && unsent_requests() > STALL_UNSENT_LIMIT)
      stall_inexact($sformatf("more than %0d requests without a command", STALL_UNSENT_LIMIT));

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_DROPS: begin
        if (ready_run > 0) begin
          ready_run--;
          return 1;
        end
        ready_run = $urandom_range(1, 8);
        return 0;
      end
      READY_ALTERNATE: return !mc_cmd_ready;
      READY_MIXED_DROPS: begin
        if (ready_run > 0) begin
          ready_run--;
          return ready_level;
        end
        ready_level = !ready_level;
        if (ready_level)
          ready_run = $urandom_range(12);
        else
          ready_run = $urandom_range(1) ? 0 : $urandom_range(1, 15);
        return ready_level;
      end
      default: begin
        if (ready_run > 0) begin
          ready_run--;
          return ready_level;
        end
        ready_level = !ready_level;
        ready_run = $urandom_range(1, 40);
        return ready_level;
      end
    endcase
  endfunction

  function automatic bit [543:0] random_return();
    bit [543:0] value;
    for (int w = 0; w < 17; w++)
      value[32 * w +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit resets_quiet();
    return lrst_n && mrst_n && !lpath_event && lpath == PATH_RUN && mclk_cycle > mc_deadline + 1;
  endfunction

  // Bound the lclk edge at which a flit's first command was written, from its capture edge
  function automatic void bound_first_write(int flit_number, bit [15:0] tag);
    longint capture;
    longint oldest;
    realtime opens;
    realtime closes;
    realtime edge_time;
    first_tag[flit_number] = tag;
    first_after_idle[flit_number] = shown_after_idle;
    capture = shown_cycle - crossing_edges;
    oldest = lclk_cycle < EDGE_HISTORY ? 1 : lclk_cycle - EDGE_HISTORY + 1;
    if (capture < 2 || mclk_cycle - capture + 1 >= EDGE_HISTORY)
      return;
    opens = mclk_edges[(capture - 1) % EDGE_HISTORY];
    closes = mclk_edges[capture % EDGE_HISTORY];
    if (oldest > 1 && lclk_edges[oldest % EDGE_HISTORY] >= opens)
      return;

    // Take both ends, where an lclk edge may meet an mclk edge
    for (longint cycle = oldest; cycle <= lclk_cycle; cycle++) begin
      edge_time = lclk_edges[cycle % EDGE_HISTORY];
      if (edge_time >= opens - 0.0005 && edge_time <= closes + 0.0005) begin
        if (!write_earliest.exists(flit_number))
          write_earliest[flit_number] = cycle;
        write_latest[flit_number] = cycle;
      end
    end
  endfunction

  always @(posedge mclk) begin : memory_controller
    string fault;
    bit valid;
    bit ready;
    bit first;
    int flit_number;
    mclk_cycle++;
    mclk_edges[mclk_cycle % EDGE_HISTORY] = $realtime;
    valid = mc_cmd_valid === 1'b1;
    ready = mc_cmd_ready;

    // Outputs defined once out of reset
    if (path_resets > 0 && $isunknown(mc_cmd_valid))
      fail("mc_cmd_valid is unknown");
    if (valid && ($isunknown(mc_cmd_kind) || $isunknown(mc_cmd_addr) || $isunknown(mc_cmd_tag)
                  || $isunknown(mc_wmask)))
      fail("mc_ command fields unknown while mc_cmd_valid is high");

    // Nothing offered from the reset's bound until the link sends again
    if (valid && mc_quiet && mclk_cycle > mc_deadline && !mc_quiet_reported) begin
      mc_quiet_reported = 1;
      fail($sformatf("mc_cmd_valid high after mclk edge %0d from the fall of %s, expected low from edge %0d (tag %04h)",
                     mclk_cycle - 1 - mc_deadline + mc_limit, mc_cause, mc_limit, mc_cmd_tag));
    end

    // Command held while not taken
    if (previous_valid && !previous_ready && resets_quiet()) begin
      if (!valid)
        fail("mc_cmd_valid fell before the command was taken");
      else if (mc_cmd_kind != previous_kind || mc_cmd_addr != previous_addr || mc_cmd_tag != previous_tag
               || mc_wdata != previous_wdata || mc_wmask != previous_wmask)
        fail($sformatf("mc_ outputs changed while mc_cmd_ready was low (tag %04h to %04h)", previous_tag,
                       mc_cmd_tag));
    end
    if (valid && (!previous_valid || previous_ready)) begin
      shown_time = mclk_previous;
      shown_cycle = mclk_cycle - 1;
      shown_after_idle = !previous_valid && idle_edges >= IDLE_EDGES;
    end
    idle_edges = valid ? 0 : idle_edges + 1;
    if (trace && valid != previous_valid)
      $display("[%0.3f ns] mc_cmd_valid %b", $realtime, valid);

    // Command taken at this edge
    if (valid && ready) begin
      if (trace)
        $display("[%0.3f ns] %s tag %04h line %012h taken", $realtime, command_name(mc_cmd_kind), mc_cmd_tag,
                 mc_cmd_addr);
      commands_taken++;
      kinds_taken[mc_cmd_kind]++;
      kind_of_tag[mc_cmd_tag] = mc_cmd_kind;
      flit_number = model.by_tag.exists(mc_cmd_tag) ? model.by_tag[mc_cmd_tag].flit : -1;
      first = flit_number >= 0 && !model.first_command.exists(flit_number);
      fault = model.check_command(mc_cmd_kind, mc_cmd_addr, mc_cmd_tag, mc_wdata, mc_wmask, $realtime,
                                  shown_time);
      if (fault != "")
        fail(fault);
      if (first && model.first_command.exists(flit_number))
        bound_first_write(flit_number, mc_cmd_tag);
    end
    if (valid && !ready)
      ready_stalls++;

    // Rate from the rise of mc_cmd_ready until mc_cmd_valid falls
    if (rate_armed && ready) begin
      rate_armed = 0;
      rate_counting = 1;
    end
    if (rate_counting) begin
      if (valid) begin
        rate_cycles++;
        if (ready)
          rate_commands++;
      end else begin
        rate_counting = 0;
        rate_done = 1;
      end
    end

    previous_valid = valid;
    previous_ready = ready;
    previous_kind = mc_cmd_kind;
    previous_addr = mc_cmd_addr;
    previous_tag = mc_cmd_tag;
    previous_wdata = mc_wdata;
    previous_wmask = mc_wmask;
    mclk_previous = $realtime;
    mc_cmd_ready <= next_ready();

    // Read-return pass-through, two mclk cycles, through every reset
    if (rr_count >= 2 && rr_out_data !== rr_history[1])
      fail("rr_out_data differs from rr_in_data two mclk cycles earlier");
    rr_history[1] = rr_history[0];
    rr_history[0] = rr_in_data;
    rr_count++;
    rr_in_data <= random_return();
  end

  // AHB-Lite master, with a second slave on the bus for wait states
  ahb_transfer ahb_queue[$];
  ahb_transfer ahb_address = new(0, '0, '0);
  ahb_transfer ahb_data = new(0, '0, '0);
  int ahb_reset_left = 10;
  int other_left = 0;
  logic other_active = 0;
  logic other_ready = 1;
  longint hclk_cycle = 0;
  bit ahb_reset_sampled = 0;

  assign ahb_hready = other_active ? other_ready : ahb_hreadyout;

  function automatic void ahb_finish(ahb_transfer transfer, bit error);
    transfer.done = 1;
    transfer.error = error;
    transfer.rdata = ahb_hrdata;
    transfer.done_cycle = hclk_cycle;

    // Follow RMW_EN through every CTRL write that took effect
    if (transfer.select && transfer.trans[1] && transfer.write && transfer.addr == REG_CTRL && !error)
      model.rmw_change(transfer.wdata[1], $realtime, $realtime + RMW_SETTLE_CYCLES * mclk_period);
  endfunction

  function automatic void ahb_abort(ahb_transfer transfer);
    if (!transfer.done) begin
      transfer.done = 1;
      transfer.aborted = 1;
      transfer.done_cycle = hclk_cycle;
    end
  endfunction

  function automatic ahb_transfer ahb_idle();
    ahb_transfer idle;
    idle = new(0, '0, '0);
    idle.select = 0;
    idle.trans = 2'b00;
    idle.done = 1;
    return idle;
  endfunction

  function automatic void ahb_next_address();
    ahb_transfer idle;
    if (ahb_queue.size() > 0) begin
      ahb_address = ahb_queue.pop_front();
    end else begin
      idle = new($urandom_range(1), $urandom, $urandom);
      idle.select = $urandom_range(1);
      idle.trans = 2'b00;
      idle.size = $urandom;
      ahb_address = idle;
    end
    ahb_hsel <= ahb_address.select;
    ahb_htrans <= ahb_address.trans;
    ahb_haddr <= ahb_address.addr;
    ahb_hwrite <= ahb_address.write;
    ahb_hsize <= ahb_address.size;
  endfunction

  function automatic void ahb_step();
    bit ready;
    ready = ahb_hready === 1'b1;

    // Data phase
    if (!ahb_data.done) begin
      if (ahb_data.select && ahb_data.trans[1]) begin
        if (ahb_hreadyout === 1'b0) begin
          if (ahb_hresp !== 1'b1)
            fail("ahb_hreadyout low without ahb_hresp: the slave must have no wait states");
          ahb_data.low_cycles++;
          if (ahb_data.low_cycles > 1)
            fail("ahb_hreadyout low for a second cycle");
        end else if (ahb_hreadyout === 1'b1) begin
          if (ahb_data.low_cycles == 1 && ahb_hresp !== 1'b1)
            fail("ERROR response without ahb_hresp in its second cycle");
          if (ahb_data.low_cycles == 0 && ahb_hresp !== 1'b0)
            fail("ahb_hresp high without a first ERROR cycle");
          if (!ahb_data.write && ahb_data.low_cycles == 0 && $isunknown(ahb_hrdata))
            fail($sformatf("ahb_hrdata unknown for a read of %03h", ahb_data.addr));
          ahb_finish(ahb_data, ahb_data.low_cycles == 1);
        end else begin
          fail("ahb_hreadyout is unknown");
        end
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("%s transfer not answered OKAY at once (hreadyout %b hresp %b)",
                         !ahb_data.select ? "unselected" : ahb_data.trans == 2'b01 ? "BUSY" : "IDLE",
                         ahb_hreadyout, ahb_hresp));
        if (ready)
          ahb_finish(ahb_data, 0);
      end
    end

    // Address phase taken at this edge
    if (ready) begin
      ahb_data = ahb_address;
      ahb_hwdata <= ahb_data.write ? ahb_data.wdata : $urandom;
      if (!ahb_data.select && ahb_data.trans[1]) begin
        other_active <= 1;
        other_left = ahb_data.other_wait;
        other_ready <= ahb_data.other_wait == 0;
      end else begin
        other_active <= 0;
        other_ready <= 1;
      end
      ahb_next_address();
    end else if (other_active) begin
      other_left--;
      other_ready <= other_left <= 0;
    end
  endfunction

  always @(posedge hclk) begin : ahb_master
    hclk_cycle++;

    // Reset values from the first edge that samples ahb_hresetn low
    if (ahb_reset_sampled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b after an hclk edge with ahb_hresetn low", ahb_hreadyout,
                     ahb_hresp));
    ahb_reset_sampled = !ahb_hresetn;
    if (!ahb_hresetn)
      model.rmw_change(0, $realtime, $realtime + RMW_SETTLE_CYCLES * mclk_period);

    if (!ahb_hresetn) begin
      if (ahb_reset_left > 0) begin
        ahb_reset_left--;
      end else begin
        ahb_hresetn <= 1;
        ahb_data = ahb_idle();
        ahb_next_address();
      end
    end else if (ahb_reset_left > 0) begin
      ahb_reset_left--;
      ahb_hresetn <= 0;
      ahb_abort(ahb_address);
      ahb_abort(ahb_data);
      ahb_address = ahb_idle();
      ahb_data = ahb_idle();
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      other_active <= 0;
      other_ready <= 1;
    end else begin
      if ($isunknown(ahb_hresp) || $isunknown(ahb_hreadyout))
        fail("ahb_hreadyout or ahb_hresp is unknown");
      ahb_step();
    end
  end

  // Waits
  task automatic lclk_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic mclk_cycles(int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Register access
  function automatic ahb_transfer ahb_push(bit write, bit [11:0] addr, bit [31:0] wdata);
    ahb_transfer transfer;
    transfer = new(write, addr, wdata);
    ahb_queue.push_back(transfer);
    return transfer;
  endfunction

  task automatic ahb_wait(ahb_transfer transfer);
    int waited;
    waited = 0;
    while (!transfer.done) begin
      @(posedge hclk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("AHB transfer to %03h never completed", transfer.addr));
        return;
      end
    end
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    ahb_transfer transfer;
    transfer = ahb_push(0, addr, '0);
    ahb_wait(transfer);
    data = transfer.rdata;
    error = transfer.error;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data, output bit error);
    ahb_transfer transfer;
    transfer = ahb_push(1, addr, data);
    ahb_wait(transfer);
    error = transfer.error;
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    bit error;
    reg_read(addr, data, error);
    if (error)
      fail($sformatf("read of %s got ERROR", name));
    else if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  task automatic expect_write(bit [11:0] addr, bit [31:0] data, string name);
    bit error;
    reg_write(addr, data, error);
    if (error)
      fail($sformatf("write of %s got ERROR", name));
  endtask

  task automatic expect_error(bit write, bit [11:0] addr, bit [2:0] size, string why);
    ahb_transfer transfer;
    transfer = ahb_push(write, addr, $urandom);
    transfer.size = size;
    ahb_wait(transfer);
    if (!transfer.error)
      fail($sformatf("%s of %03h (%s) got OKAY, expected ERROR", write ? "write" : "read", addr, why));
  endtask

  // Snapshot of every counter, with the 16-cycle bound
  task automatic take_snapshot();
    ahb_transfer start;
    ahb_transfer poll;
    start = ahb_push(1, REG_SNAP, $urandom);
    ahb_wait(start);
    if (start.error) begin
      fail("write of SNAP got ERROR");
      return;
    end
    for (int i = 0; i < 24; i++) begin
      poll = ahb_push(0, REG_SNAP, '0);
      ahb_wait(poll);
      if (poll.error) begin
        fail("read of SNAP got ERROR");
        return;
      end
      if (!poll.rdata[0]) begin
        if (poll.done_cycle - start.done_cycle > 17)
          fail($sformatf("snapshot took %0d hclk cycles", poll.done_cycle - start.done_cycle - 1));
        return;
      end
    end
    fail("SNAP.BUSY still high 24 reads after the snapshot started");
  endtask

  function automatic void compare_counter(string name, bit [31:0] seen, int low, int high);
    if (seen < low || seen > high)
      fail(low == high ? $sformatf("counter %s is %0d, expected %0d", name, seen, low)
                       : $sformatf("counter %s is %0d, expected %0d to %0d", name, seen, low, high));
  endfunction

  // STALLS from the read-write pairs since the block was last idle
  // A new base is taken only from a snapshot of an idle block, in which no request can still wait.
  function automatic void check_stalls(bit [31:0] seen, bit fresh);
    longint cycles;
    cycles = lclk_cycle - stall_base_cycle;
    if (stall_exact) begin
      compare_counter("STALLS", seen, stall_base + stall_pairs, stall_base + stall_pairs);
    end else begin
      note($sformatf("STALLS bounded by %0d read-write pairs and %0d lclk cycles, not exact after %s", stall_pairs,
                     cycles, stall_reason));
      compare_counter("STALLS", seen, stall_base + stall_pairs, stall_base + stall_pairs + cycles);
    end
    if (fresh && lpath == PATH_RUN && !lpath_event && link_queue.size() == 0 && !link_active && credits == 32
        && unsent_requests() == 0 && mc_cmd_valid !== 1'b1)
      restart_stall_count(seen);
  endfunction

  // Counter registers as the last snapshot left them
  task automatic read_counters(output bit [31:0] value[17]);
    ahb_transfer reads[$];
    for (int r = 4; r <= 16; r++)
      reads.push_back(ahb_push(0, 12'(4 * r), '0));
    foreach (reads[i]) begin
      ahb_wait(reads[i]);
      if (reads[i].error)
        fail($sformatf("read of counter %03h got ERROR", reads[i].addr));
      value[i + 4] = reads[i].rdata;
    end
  endtask

  // Counters against what the bench sent and saw, from a new snapshot unless told otherwise
  task automatic check_counters(string what, bit fresh = 1);
    bit [31:0] value[17];
    note($sformatf("counters %s", what));
    if (fresh)
      take_snapshot();
    read_counters(value);
    compare_counter("FLITS", value[4], model.flits, model.flits + flits_loose);
    compare_counter("MALFORMED", value[5], model.malformed, model.malformed);
    compare_counter("FRAMING", value[6], framing_count, framing_count);
    compare_counter("READS", value[7], model.reads, model.reads);
    compare_counter("WRITES", value[8], model.writes, model.writes);
    compare_counter("MERGES", value[9], model.merges, model.merges);
    compare_counter("CMD_RD", value[11], model.commands[CMD_RD], model.commands[CMD_RD]);
    compare_counter("CMD_WR", value[12], model.commands[CMD_WR], model.commands[CMD_WR]);
    compare_counter("CMD_WRC", value[13], model.commands[CMD_WRC_LO] + model.commands[CMD_WRC_HI],
                    model.commands[CMD_WRC_LO] + model.commands[CMD_WRC_HI]);
    compare_counter("CMD_WRM", value[14], model.commands[CMD_WRM] + model.commands[CMD_RMW],
                    model.commands[CMD_WRM] + model.commands[CMD_RMW]);
    compare_counter("CMD_CMP", value[15], model.commands[CMD_CMP], model.commands[CMD_CMP]);
    compare_counter("READY_STALLS", value[16], ready_stalls, ready_stalls);
    check_stalls(value[10], fresh);
    stalls_seen = value[10];
    note($sformatf("FLITS %0d MALFORMED %0d FRAMING %0d READS %0d WRITES %0d MERGES %0d STALLS %0d",
                   value[4], value[5], value[6], value[7], value[8], value[9], value[10]));
    note($sformatf("CMD_RD %0d CMD_WR %0d CMD_WRC %0d CMD_WRM %0d CMD_CMP %0d READY_STALLS %0d",
                   value[11], value[12], value[13], value[14], value[15], value[16]));
  endtask

  // The counter registers keep the last snapshot through a request-path reset
  task automatic expect_counters_kept(bit [31:0] kept[17], string what);
    bit [31:0] value[17];
    note($sformatf("counters kept through %s", what));
    read_counters(value);
    for (int r = 4; r <= 16; r++)
      if (value[r] != kept[r])
        fail($sformatf("counter %03h reads %0d after %s without a new snapshot, expected %0d", 4 * r, value[r], what,
                       kept[r]));
  endtask

  // Wait until every flit is served and every credit is back
  task automatic drain(string what, real limit_kilocycles = 10.0);
    realtime start;
    real limit_us;
    start = $realtime;
    limit_us = limit_kilocycles * slow_period();
    while (link_queue.size() != 0 || link_active || credits != 32 || model.pending() != 0
           || mc_cmd_valid === 1'b1) begin
      @(posedge lclk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: not drained after %0.1f us: %0d flits queued, %0d of 32 credits, %0d requests without a command",
                       what, limit_us, link_queue.size() + link_active, credits, model.pending()));
        if (!finishing)
          model.show_pending(8);
        return;
      end
    end
    mclk_cycles(40);
    model.retire();
    note($sformatf("%s drained, %0d commands so far", what, commands_taken));
  endtask

  task automatic send(tb_flit flit);
    link_queue.push_back(flit);
  endtask

  // Wait until the link has no credit and none comes back for a while
  task automatic wait_stall(string what, int quiet_cycles);
    longint start;
    start = lclk_cycle;
    while (!(credits == 0 && lclk_cycle - last_credit_cycle >= quiet_cycles)) begin
      @(posedge lclk);
      if (lclk_cycle - start > 50000) begin
        fail($sformatf("%s: the block never stalled the link (%0d credits)", what, credits));
        return;
      end
    end
    note($sformatf("%s: link stalled after %0d flits, %0d credits returned", what, flits_started, credits_back));
  endtask

  task automatic wait_path_up(string what);
    int waited;
    waited = 0;
    while (lpath != PATH_RUN || lpath_event) begin
      @(posedge lclk);
      waited++;
      if (waited == 400) begin
        fail($sformatf("%s: the request path did not leave reset", what));
        return;
      end
    end
  endtask

  task automatic set_bc8(bit value);
    expect_write(REG_CTRL, {31'd0, value}, "CTRL");
    model.bc8_mode = BC8_EITHER;
    mclk_cycles(12);
    model.bc8_mode = value ? BC8_ON : BC8_OFF;
  endtask

  // Reset pulses
  // The latest rising edge of each clock gives the phase of a pulse.
  localparam real SHORTEST_PULSE_NS = 0.1;
  localparam int SHORT_PULSES = 12;
  realtime lclk_rise_at = 0;
  realtime mclk_rise_at = 0;

  always @(posedge lclk)
    lclk_rise_at = $realtime;

  always @(posedge mclk)
    mclk_rise_at = $realtime;

  // Width of the k-th short pulse: one period of the pin's own clock, the shortest, or between
  function automatic real pulse_width(int k, real period);
    case (k % 3)
      0: return period;
      1: return SHORTEST_PULSE_NS;
      default: return SHORTEST_PULSE_NS + (period - SHORTEST_PULSE_NS) * $urandom_range(999) / 1000.0;
    endcase
  endfunction

  // Pulse lrst_n or mrst_n at a random phase of lclk or mclk
  task automatic pulse_random(bit link, bit on_lclk, real width, output string what);
    real period;
    period = on_lclk ? lclk_period : mclk_period;
    if (on_lclk)
      @(posedge lclk);
    else
      @(posedge mclk);
    #(period * $urandom_range(10, 990) / 1000.0);
    what = $sformatf("%s pulse of %0.3f ns at %0.2f of lclk and %0.2f of mclk", link ? "lrst_n" : "mrst_n", width,
                     ($realtime - lclk_rise_at) / lclk_period, ($realtime - mclk_rise_at) / mclk_period);
    note($sformatf("%s, %0d requests unserved, %s", what, model.pending(),
                   link_active ? $sformatf("beat %0d of a flit next", link_beat) : "no flit in transfer"));
    if (link)
      lrst_n = 0;
    else
      mrst_n = 0;
    #(width);
    if (link)
      lrst_n = 1;
    else
      mrst_n = 1;
  endtask

  // Pulse a reset in mid-traffic and check that the block starts afresh
  // Commands wait at mc_ and a flit is in transfer when the pulse comes.
  task automatic short_pulse(bit link, int k);
    string what;
    make_pool(6);
    backlog(6);
    for (int f = 0; f < 4; f++)
      send(random_flit(3, 2, 2, 1, 0));
    lclk_cycles($urandom_range(8));
    pulse_random(link, k % 2 == 0, pulse_width(k, link ? lclk_period : mclk_period), what);
    for (int f = 0; f < 4; f++)
      send(random_flit(3, 2, 2, 1, 0));
    wait_path_up(what);
    after_reset(what);
    make_pool(6);
    ready_mode = READY_HIGH;
    for (int f = 0; f < 6; f++)
      send(random_flit(3, 2, 2, 1, 5));
    drain(what);
  endtask

  task automatic pulse_lrst(real offset, real width);
    @(posedge lclk);
    #(offset);
    lrst_n = 0;
    #(width);
    lrst_n = 1;
  endtask

  task automatic pulse_mrst(real offset, real width);
    @(posedge mclk);
    #(offset);
    mrst_n = 0;
    #(width);
    mrst_n = 1;
  endtask

  // Runs

  task automatic run_slots();
    tb_flit flit;
    note("every slot kind");
    ready_mode = READY_RANDOM;
    ready_percent = 75;

    flit = new_flit();
    for (int i = 0; i < 15; i++)
      flit.read(distinct_line(), new_tag());
    send(flit);

    flit = new_flit();
    for (int i = 0; i < 3; i++)
      flit.write(distinct_line(), new_tag(), random_line());
    send(flit);

    flit = new_flit();
    flit.partial(distinct_line(), new_tag(), MASK_ALL, random_line());
    flit.partial(distinct_line(), new_tag(), MASK_LOW, random_line());
    flit.read(distinct_line(), new_tag());
    flit.read(distinct_line(), new_tag());
    flit.read(distinct_line(), new_tag());
    send(flit);

    flit = new_flit();
    flit.partial(distinct_line(), new_tag(), MASK_HIGH, random_line());
    flit.partial(distinct_line(), new_tag(), '0, random_line());
    send(flit);

    flit = new_flit();
    send(flit);

    flit = new_flit();
    flit.skip(1);
    flit.read(distinct_line(), new_tag());
    flit.skip(1);
    flit.write(distinct_line(), new_tag(), random_line());
    flit.skip(1);
    flit.partial(distinct_line(), new_tag(), enables_of(EN_RANDOM), random_line());
    send(flit);

    flit = new_flit();
    flit.partial(distinct_line(), new_tag(), enables_of(EN_ONE_BYTE), random_line());
    flit.partial(distinct_line(), new_tag(), enables_of(EN_LOW_AND_ONE), random_line());
    flit.read(distinct_line(), new_tag());
    flit.read(distinct_line(), new_tag());
    flit.read(distinct_line(), new_tag());
    send(flit);

    flit = new_flit();
    flit.skip(10);
    flit.write(distinct_line(), new_tag(), random_line());
    send(flit);

    flit = new_flit();
    flit.skip(9);
    flit.partial(distinct_line(), new_tag(), enables_of(EN_HIGH_BUT_ONE), random_line());
    send(flit);

    flit = new_flit();
    flit.partial(distinct_line(), new_tag(), enables_of(EN_LOW_BUT_ONE), random_line());
    flit.skip(4);
    flit.read(distinct_line(), new_tag());
    flit.skip(4);
    send(flit);
    drain("fixed flits");

    note("random flits of every kind");
    make_pool(12);
    for (int i = 0; i < 200; i++)
      send(random_flit(4, 2, 2, 2, 20));
    drain("random flits");
    check_counters("after every slot kind");
  endtask

  task automatic malformed_flit(int rule, int variant);
    tb_flit flit;
    flit = new_flit();
    flit.expect_malformed = 1;
    flit.read(distinct_line(), new_tag());
    case (rule)
      1: begin
        flit.read(distinct_line(), new_tag());
        flit.set_format(variant == 0 ? 4'h0 : variant == 1 ? 4'h2 : 4'hF);
      end
      2: begin
        flit.read(distinct_line(), new_tag());
        flit.set_kind(variant == 0 ? 3 : variant == 1 ? 15 : 9,
                      variant == 0 ? $urandom_range(6, 9) : variant == 1 ? $urandom_range(10, 13) : $urandom_range(14, 15));
      end
      3: begin
        if (variant == 0) begin
          flit.skip(10);
          flit.header(SLOT_RWD, distinct_line(), new_tag());
          flit.data_slots(random_line(), 3);
        end else if (variant == 1) begin
          flit.header(SLOT_RWD, distinct_line(), new_tag());
          flit.data_slots(random_line(), 3);
          flit.read(distinct_line(), new_tag());
        end else begin
          flit.header(SLOT_RWD, distinct_line(), new_tag());
          flit.set_kind(flit.next_slot, SLOT_BE);
          flit.skip(1);
          flit.data_slots(random_line(), 3);
        end
      end
      4: begin
        if (variant == 0) begin
          flit.skip(9);
          flit.header(SLOT_RWDP, distinct_line(), new_tag());
          flit.set_kind(flit.next_slot, SLOT_BE);
          flit.skip(1);
          flit.data_slots(random_line(), 3);
        end else if (variant == 1) begin
          flit.header(SLOT_RWDP, distinct_line(), new_tag());
          flit.data_slots(random_line(), 4);
        end else begin
          flit.header(SLOT_RWDP, distinct_line(), new_tag());
          flit.set_kind(flit.next_slot, SLOT_BE);
          flit.skip(1);
          flit.data_slots(random_line(), 3);
          flit.read(distinct_line(), new_tag());
        end
      end
      default: begin
        if (variant == 0) begin
          flit.read(distinct_line(), new_tag());
          flit.data_slots(random_line(), 1);
        end else if (variant == 1) begin
          flit.write(distinct_line(), new_tag(), random_line());
          flit.set_kind(flit.next_slot, SLOT_BE);
          flit.skip(1);
        end else begin
          flit.write(distinct_line(), new_tag(), random_line());
          flit.data_slots(random_line(), 1);
          flit.read(distinct_line(), new_tag());
        end
      end
    endcase
    send(flit);
  endtask

  task automatic run_malformed();
    tb_flit flit;
    note("malformed flits, each rule");
    ready_mode = READY_DROPS;
    make_pool(6);
    for (int rule = 1; rule <= 5; rule++)
      for (int variant = 0; variant < 3; variant++) begin
        malformed_flit(rule, variant);
        send(random_flit(3, 1, 1, 1, 10));
      end
    drain("malformed flits");
    check_counters("after malformed flits");

    note("lk_flit_last disagreeing with the beat count");
    for (int pattern = 0; pattern < 6; pattern++) begin
      flit = random_flit(3, 1, 1, 1, 10);
      case (pattern)
        0: flit.last_flag[1] = 1;
        1: flit.last_flag[3] = 0;
        2: flit.last_flag = '{1, 1, 1, 1};
        3: flit.last_flag = '{1, 0, 0, 0};
        4: flit.last_flag = '{0, 0, 1, 1};
        default: flit.last_flag = '{1, 1, 1, 0};
      endcase
      send(flit);
      send(random_flit(3, 1, 1, 1, 0));
    end
    malformed_flit(2, 1);
    link_queue[$].last_flag[2] = 1;
    send(random_flit(3, 1, 1, 1, 0));
    drain("framing");
    check_counters("after framing faults");
  endtask

  // Two writes to one line in one flit at every pair of slots, the later one partial
  task automatic merges_at_every_slot();
    tb_flit flit;
    bit [45:0] line;
    line_mask_t later;
    line_mask_t earlier;
    int size;
    note("two writes to one line at every pair of slots");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int kind = SLOT_RWD; kind <= SLOT_RWDP; kind++) begin
      size = kind == SLOT_RWD ? 5 : 6;
      for (int first = 1; first + size + 6 <= 16; first++)
        for (int second = first + size; second <= 10; second++)
          for (int polarity = 0; polarity < 2; polarity++) begin
            // Each byte is left out by the later write and enabled by the earlier one in one of the two polarities
            line = distinct_line();
            later = enables_of(EN_RANDOM);
            if (polarity)
              later = ~later;
            earlier = ~later | enables_of(EN_RANDOM);
            flit = new_flit();
            flit.skip(first - 1);
            if (kind == SLOT_RWD)
              flit.write(line, new_tag(), random_line());
            else
              flit.partial(line, new_tag(), earlier, random_line());
            flit.skip(second - flit.next_slot);
            flit.partial(line, new_tag(), later, random_line());
            if (polarity)
              flit.pauses($urandom_range(4), $urandom_range(4), $urandom_range(4));
            send(flit);
          end
    end
    drain("two writes at every pair of slots");
  endtask

  typedef struct packed {
    bit [15:0] earlier_tag;
    bit [15:0] later_tag;
    line_data_t data;
    line_mask_t mask;
  } merge_pair_t;

  // Fill the free slots ahead of stop_slot with reads, some of lines still pending, and empty slots
  function automatic void fill_with_reads(tb_flit flit, int stop_slot, bit [45:0] pending[$]);
    while (flit.next_slot < stop_slot)
      case ($urandom_range(3))
        0, 1: flit.read(distinct_line(), new_tag());
        2: flit.read(pending.size() > 0 ? pending[$urandom_range(pending.size() - 1)] : distinct_line(), new_tag());
        default: flit.skip(1);
      endcase
  endfunction

  // Partial writes merged into a line written earlier in the flit, the later header late in its beat
  task automatic late_partial_merges(int pairs, int ready, int most_fillers, string what);
    tb_flit flit;
    merge_pair_t pair;
    merge_pair_t sent[$];
    fup_request later;
    bit [45:0] line;
    bit [45:0] filler;
    bit [45:0] recent[$];
    line_data_t earlier_data;
    line_data_t later_data;
    line_mask_t earlier_mask;
    line_mask_t later_mask;
    int late_slots[3] = '{6, 7, 10};
    int chain_left;
    int later_slot;
    int earlier_slot;
    int earlier_kind;
    int by_slot[11];
    int three_beats;
    int four_beats;
    int holes_low;
    int holes_high;
    int fewest_credits;
    int mismatches;
    bit [31:0] stalls_before;

    note($sformatf("partial writes merged late in the beat, %s", what));
    ready_mode = ready;
    stalls_before = stalls_seen;
    chain_left = 0;
    three_beats = 0;
    four_beats = 0;
    holes_low = 0;
    holes_high = 0;
    foreach (by_slot[s])
      by_slot[s] = 0;

    for (int i = 0; i < pairs; i++) begin
      // Keep one line for a chain of one to three flits
      if (chain_left == 0) begin
        line = distinct_line();
        chain_left = $urandom_range(9) < 6 ? 1 : $urandom_range(2, 3);
      end
      chain_left--;

      // Place the later write, mostly with its header or BE in the last slot of a beat
      later_slot = $urandom_range(2) != 0 ? late_slots[$urandom_range(2)] : $urandom_range(6, 10);
      earlier_kind = later_slot == 6 || $urandom_range(1) ? SLOT_RWD : SLOT_RWDP;
      earlier_slot = $urandom_range(1, later_slot - (earlier_kind == SLOT_RWD ? 5 : 6));
      by_slot[later_slot]++;
      if (later_slot == 7)
        three_beats++;
      if (earlier_slot < 4 && later_slot >= 7)
        four_beats++;

      // Cover the later write's holes with the earlier write, in full or in bytes 32 to 63 only
      later_mask = holed_enables();
      holes_low += 32 - $countones(later_mask[31:0]);
      holes_high += 32 - $countones(later_mask[63:32]);
      if (earlier_kind == SLOT_RWD)
        earlier_mask = MASK_ALL;
      else if ($urandom_range(1))
        earlier_mask = ~later_mask | {$urandom, $urandom};
      else
        earlier_mask = (~later_mask & MASK_HIGH) | {$urandom, $urandom};

      // Make every later byte differ from the earlier one, so that a stray enable shows in the data
      earlier_data = random_line();
      later_data = earlier_data;
      for (int b = 0; b < 64; b++)
        later_data[8 * b +: 8] ^= 8'($urandom_range(1, 255));

      // Build the flit with reads around the pair and idle gaps between beats
      flit = new_flit();
      pair.earlier_tag = new_tag();
      pair.later_tag = new_tag();
      fill_with_reads(flit, earlier_slot, recent);
      if (earlier_kind == SLOT_RWD)
        flit.write(line, pair.earlier_tag, earlier_data);
      else
        flit.partial(line, pair.earlier_tag, earlier_mask, earlier_data);
      fill_with_reads(flit, later_slot, recent);
      flit.partial(line, pair.later_tag, later_mask, later_data);
      if (flit.room() > 0 && $urandom_range(4) == 0)
        flit.read(line, new_tag());
      fill_with_reads(flit, 16, recent);
      for (int b = 0; b < 4; b++)
        flit.pause[b] = $urandom_range(5);
      send(flit);

      pair.mask = earlier_mask | later_mask;
      pair.data = earlier_data;
      for (int b = 0; b < 64; b++)
        if (later_mask[b])
          pair.data[8 * b +: 8] = later_data[8 * b +: 8];
      sent.push_back(pair);

      // Hold table entries with line writes to other lines, and the command port with reads
      repeat ($urandom_range(most_fillers)) begin
        flit = new_flit();
        if ($urandom_range(2) == 0) begin
          for (int r = 0; r < 15; r++)
            if (recent.size() > 0 && $urandom_range(3) == 0)
              flit.read(recent[$urandom_range(recent.size() - 1)], new_tag());
            else
              flit.read(distinct_line(), new_tag());
        end else begin
          for (int w = 0; w < 3; w++) begin
            filler = distinct_line();
            flit.write(filler, new_tag(), random_line());
            recent.push_back(filler);
            if (recent.size() > 16)
              void'(recent.pop_front());
          end
        end
        send(flit);
      end
    end
    note($sformatf("%0d pairs, later header in slot 6/7/8/9/10: %0d/%0d/%0d/%0d/%0d", pairs, by_slot[6], by_slot[7],
                   by_slot[8], by_slot[9], by_slot[10]));
    note($sformatf("%0d later writes over three beats, %0d pairs over four beats", three_beats, four_beats));
    note($sformatf("later enables clear %0d bytes in 0 to 31 and %0d in 32 to 63", holes_low, holes_high));

    // Watch the credits while the link sends
    fewest_credits = credits;
    while (link_queue.size() > 0 || link_active) begin
      @(posedge lclk);
      if (credits < fewest_credits)
        fewest_credits = credits;
    end
    drain(what, 60.0);

    // Compare the model's merged lines with the bench's own
    mismatches = 0;
    foreach (sent[i]) begin
      later = model.by_tag[sent[i].later_tag];
      if (later.group.leader.tag != sent[i].earlier_tag || later.group.mask != sent[i].mask
          || (later.group.data & model.mask_bits(sent[i].mask)) != (sent[i].data & model.mask_bits(sent[i].mask))
          || !later.seen || !later.group.seen) begin
        mismatches++;
        fail($sformatf("bench: merged line of tags %04h and %04h differs from the model's", sent[i].earlier_tag,
                       sent[i].later_tag));
      end
    end
    note($sformatf("%0d merged lines agree with the model", sent.size() - mismatches));

    check_counters($sformatf("after late partial merges, %s", what));
    note($sformatf("link down to %0d credits, STALLS up by %0d", fewest_credits, stalls_seen - stalls_before));
    if (ready != READY_HIGH && stalls_seen == stalls_before)
      fail($sformatf("%s: no lookup waited, so the pipeline never stalled", what));
  endtask

  task automatic run_merge();
    tb_flit flit;
    bit [45:0] line_a;
    bit [45:0] line_b;
    note("merges of one flit");
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    line_a = distinct_line();
    line_b = distinct_line();

    flit = new_flit();
    flit.partial(line_a, new_tag(), enables_of(EN_RANDOM), random_line());
    flit.partial(line_a, new_tag(), enables_of(EN_RANDOM), random_line());
    send(flit);

    flit = new_flit();
    flit.write(line_a, new_tag(), random_line());
    flit.partial(line_a, new_tag(), enables_of(EN_LOW), random_line());
    send(flit);

    flit = new_flit();
    flit.partial(line_b, new_tag(), MASK_LOW, random_line());
    flit.partial(line_b, new_tag(), MASK_HIGH, random_line());
    send(flit);

    flit = new_flit();
    flit.partial(line_a, new_tag(), MASK_LOW, random_line());
    flit.write(line_b, new_tag(), random_line());
    send(flit);
    flit = new_flit();
    flit.read(line_a, new_tag());
    flit.read(line_b, new_tag());
    flit.write(line_a, new_tag(), random_line());
    flit.partial(line_b, new_tag(), enables_of(EN_ONE_BYTE), random_line());
    send(flit);
    drain("merges");

    note("read waits and write stalls on a small pool");
    for (int round = 0; round < 4; round++) begin
      make_pool(round < 2 ? 2 : 4);
      ready_mode = round == 0 ? READY_RANDOM : round == 1 ? READY_BURSTS : round == 2 ? READY_DROPS : READY_HIGH;
      for (int i = 0; i < 100; i++)
        send(random_flit(4, 2, 3, 1, round * 10));
      drain($sformatf("collision round %0d", round));
    end
    merges_at_every_slot();
    check_counters("after merges");

    late_partial_merges(300, READY_HIGH, 2, "mc_cmd_ready high");
    late_partial_merges(300, READY_MIXED_DROPS, 5, "mc_cmd_ready dropping for one or more cycles");
  endtask

  // Review cases, then counterexamples of the protocol model

  task automatic case_write_read_write(int delay, bit partial);
    tb_flit flit;
    bit [45:0] line;
    line = distinct_line();
    flit = new_flit();
    if (partial) begin
      flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
      flit.read(line, new_tag());
      flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
    end else begin
      flit.write(line, new_tag(), random_line());
      flit.read(line, new_tag());
      flit.write(line, new_tag(), random_line());
      flit.read(line, new_tag());
    end
    ready_mode = READY_LOW;
    send(flit);
    while (link_active || link_queue.size() > 0)
      @(posedge lclk);
    mclk_cycles(delay);
    ready_mode = delay % 3 == 2 ? READY_ALTERNATE : READY_HIGH;
    drain($sformatf("W1 R1 W2, ready after %0d mclk cycles", delay));
  endtask

  task automatic case_consecutive_flits(int gap);
    tb_flit flit;
    bit [45:0] line;
    line = distinct_line();
    ready_mode = READY_HIGH;
    flit = new_flit();
    flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
    flit.pauses(gap % 3, gap % 5, gap % 2);
    send(flit);
    flit = new_flit();
    flit.read(distinct_line(), new_tag());
    flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
    flit.partial(distinct_line(), new_tag(), enables_of(EN_RANDOM), random_line());
    flit.pause[0] = gap / 4;
    flit.pauses(gap, gap, gap);
    send(flit);
    flit = new_flit();
    flit.write(line, new_tag(), random_line());
    flit.pauses(gap / 2, 0, gap);
    send(flit);
    drain($sformatf("one line in consecutive flits, gaps of %0d", gap));
  endtask

  task automatic case_paused_second_write(int before_1, int before_3);
    tb_flit flit;
    bit [45:0] line;
    line = distinct_line();
    ready_mode = READY_HIGH;
    flit = new_flit();
    flit.write(line, new_tag(), random_line());
    flit.write(line, new_tag(), random_line());
    flit.read(distinct_line(), new_tag());
    flit.pauses(before_1, 20, before_3);
    send(flit);
    drain($sformatf("W1 W2 with W2's data in beat 2 after a pause (%0d, 20, %0d)", before_1, before_3));
  endtask

  // Send the flits of one model case under one of seven mc_cmd_ready and pause patterns
  localparam int CASE_VARIANTS = 7;

  task automatic play_case(tb_flit flits[$], int variant, string what);
    tb_flit ahead;
    case (variant)
      0: ready_mode = READY_HIGH;
      3: ready_mode = READY_RANDOM;
      5: ready_mode = READY_BURSTS;
      default: ready_mode = READY_LOW;
    endcase
    ready_percent = 50;

    // Fill the command queues with reads, or the table with line writes, ahead of the case
    if (variant == 4) begin
      ahead = new_flit();
      for (int r = 0; r < 15; r++)
        ahead.read(distinct_line(), new_tag());
      send(ahead);
    end
    if (variant == 6)
      for (int i = 0; i < 13; i++)
        send(three_writes());

    foreach (flits[i]) begin
      if (variant == 3)
        flits[i].pauses(3, 7, 2);
      if (variant == 5)
        flits[i].pauses(0, 20, 0);
      send(flits[i]);
    end

    // Release mc_cmd_ready once the link has sent every beat
    if (ready_mode == READY_LOW) begin
      while (link_active || link_queue.size() > 0)
        @(posedge lclk);
      mclk_cycles(variant == 1 ? 4 : 30);
      ready_mode = variant == 2 ? READY_ALTERNATE : READY_HIGH;
    end
    drain($sformatf("%s, pattern %0d", what, variant));
  endtask

  task automatic case_reads_before_last_write();
    tb_flit flits[$];
    bit [45:0] line_a;
    note("W1 A, five reads to other lines, W2 A as the last write of one flit");
    for (int variant = 0; variant < CASE_VARIANTS; variant++) begin
      line_a = distinct_line();
      flits.delete();
      flits.push_back(new_flit());
      flits[0].write(line_a, new_tag(), random_line());
      for (int r = 0; r < 5; r++)
        flits[0].read(distinct_line(), new_tag());
      flits[0].write(line_a, new_tag(), random_line());
      play_case(flits, variant, "W1 A, five reads, W2 A");
    end
  endtask

  task automatic case_three_writes_two_lines();
    tb_flit flits[$];
    bit [45:0] line_a;
    bit [45:0] line_b;
    note("W1 A, W2 B, W3 A in one flit");
    for (int variant = 0; variant < CASE_VARIANTS; variant++) begin
      line_a = distinct_line();
      line_b = distinct_line();
      flits.delete();
      flits.push_back(new_flit());
      flits[0].write(line_a, new_tag(), random_line());
      flits[0].write(line_b, new_tag(), random_line());
      flits[0].write(line_a, new_tag(), random_line());
      play_case(flits, variant, "W1 A, W2 B, W3 A");
    end
  endtask

  // Beat 0 carries R A in slot 1 and W1 A in slot 2, beat 1 carries them in slots 4 and 5
  task automatic case_read_write_one_beat();
    tb_flit flits[$];
    bit [45:0] line_a;
    note("W0 A in one flit, then R A and W1 A in one beat of the next");
    for (int beat = 0; beat < 2; beat++)
      for (int variant = 0; variant < CASE_VARIANTS; variant++) begin
        line_a = distinct_line();
        flits.delete();
        flits.push_back(new_flit());
        flits[0].write(line_a, new_tag(), random_line());
        flits.push_back(new_flit());
        if (beat == 1)
          for (int r = 0; r < 3; r++)
            flits[1].read(distinct_line(), new_tag());
        flits[1].read(line_a, new_tag());
        flits[1].write(line_a, new_tag(), random_line());
        play_case(flits, variant, $sformatf("W0 A, then R A and W1 A in beat %0d", beat));
      end
  endtask

  task automatic case_read_between_writes();
    tb_flit flits[$];
    bit [45:0] line_a;
    note("W1 A, R A, W2 A in one flit");
    for (int variant = 0; variant < CASE_VARIANTS; variant++) begin
      line_a = distinct_line();
      flits.delete();
      flits.push_back(new_flit());
      flits[0].write(line_a, new_tag(), random_line());
      flits[0].read(line_a, new_tag());
      flits[0].write(line_a, new_tag(), random_line());
      play_case(flits, variant, "W1 A, R A, W2 A");
    end
  endtask

  // Pairs of requests in one window, each flit sent once the commands before it are out
  // Only the read and write of one line stall, for one cycle each, so STALLS gives the count.
  task automatic lookup_stall_pairs();
    tb_flit flit;
    bit [45:0] line;
    int pairs;
    note("read-write pairs in one window, other pairs alongside");
    pairs = stall_pairs;
    ready_mode = READY_HIGH;
    for (int variant = 0; variant < 8; variant++) begin
      flit = new_flit();
      line = distinct_line();
      case (variant)
        0: begin
          flit.read(line, new_tag());
          flit.read(line, new_tag());
        end
        1: begin
          flit.read(line, new_tag());
          flit.write(distinct_line(), new_tag(), random_line());
        end
        2: begin
          flit.read(line, new_tag());
          flit.write(line, new_tag(), random_line());
        end
        3: begin
          flit.read(line, new_tag());
          flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
        end
        4: begin
          flit.skip(3);
          flit.read(distinct_line(), new_tag());
          flit.read(distinct_line(), new_tag());
          flit.read(line, new_tag());
          flit.write(line, new_tag(), random_line());
        end
        5: begin
          flit.read(line, new_tag());
          flit.read(distinct_line(), new_tag());
          flit.skip(1);
          flit.read(distinct_line(), new_tag());
          flit.read(line, new_tag());
          flit.read(distinct_line(), new_tag());
          flit.write(line, new_tag(), random_line());
        end
        6: begin
          flit.skip(2);
          flit.read(line, new_tag());
          flit.skip(1);
          flit.write(line, new_tag(), random_line());
        end
        default: begin
          flit.read(distinct_line(), new_tag());
          flit.read(line, new_tag());
          flit.read(line, new_tag());
          flit.partial(distinct_line(), new_tag(), enables_of(EN_RANDOM), random_line());
        end
      endcase
      send(flit);
      while (link_queue.size() > 0 || link_active || unsent_requests() > 0)
        @(posedge lclk);
    end
    note($sformatf("%0d read-write pairs of one line, STALLS %s", stall_pairs - pairs,
                   stall_exact ? "exact" : $sformatf("not exact after %s", stall_reason)));
    if (!stall_exact)
      fail($sformatf("read-write pairs: STALLS cannot be counted after %s", stall_reason));
  endtask

  task automatic run_cases();
    lookup_stall_pairs();
    drain("read-write pairs");
    check_counters("after read-write pairs");

    note("W1 R1 W2 to one line in one flit");
    for (int delay = 0; delay < 14; delay++)
      case_write_read_write(delay, delay % 2);

    note("one line written in consecutive flits with gaps in lk_flit_valid");
    for (int gap = 0; gap < 32; gap += 3)
      case_consecutive_flits(gap);

    note("two full writes to one line, pause before beat 2");
    case_paused_second_write(20, 20);
    case_paused_second_write(0, 0);
    case_paused_second_write(7, 13);

    // Counterexamples of the protocol model go below, one task call each
    case_reads_before_last_write();
    case_three_writes_two_lines();
    case_read_write_one_beat();
    case_read_between_writes();

    check_counters("after the review cases");
  endtask

  task automatic fill_until_stall(string what);
    ready_mode = READY_LOW;
    for (int i = 0; i < 80; i++)
      send(three_writes());
    wait_stall(what, 300);
    link_queue.delete();
    ready_mode = READY_HIGH;
    drain(what, 20.0);
  endtask

  // Merge and read waits on each table entry in turn, the entries below it held by line writes
  task automatic case_every_entry();
    tb_flit flit;
    bit [45:0] line;
    note("merge and read waits at every table entry");
    for (int entry = 0; entry < 64; entry++) begin
      ready_mode = READY_LOW;
      for (int held = 0; held < entry; held += 3) begin
        flit = new_flit();
        for (int w = held; w < entry && w < held + 3; w++)
          flit.write(distinct_line(), new_tag(), random_line());
        send(flit);
      end
      line = distinct_line();
      flit = new_flit();
      flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
      flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
      flit.read(line, new_tag());
      send(flit);
      flit = new_flit();
      flit.read(line, new_tag());
      flit.write(line, new_tag(), random_line());
      send(flit);
      while (link_active || link_queue.size() > 0)
        @(posedge lclk);
      lclk_cycles(30);
      ready_mode = entry % 2 ? READY_HIGH : READY_ALTERNATE;
      drain($sformatf("entry %0d", entry));
    end
  endtask

  // Merges, second line writes and reads of one line at the top of the table
  // With mc_cmd_ready low the entries below are held by line writes, so the lookup allocates where
  // only a nearly full table reaches. The burst builder still takes three line writes and returns
  // their entries, so a line lands at the count of held line writes less three. A read that waits
  // on the wrong entry of its line either goes ahead of the second line write or never leaves,
  // and the drain or the order check fails.
  task automatic hold_entries(int count);
    tb_flit flit;
    for (int held = 0; held < count; held += 3) begin
      flit = new_flit();
      for (int w = held; w < count && w < held + 3; w++)
        flit.write(distinct_line(), new_tag(), random_line());
      send(flit);
    end
  endtask

  task automatic case_top_entries();
    tb_flit flit;
    bit [45:0] line;
    note("merges at the top of the table");
    for (int held = 20; held <= 42; held++)
      for (int second = 6; second <= 7; second++) begin
        lclk_cycles(30);
        ready_mode = READY_LOW;
        hold_entries(held);
        line = distinct_line();
        flit = new_flit();
        flit.write(line, new_tag(), random_line());
        flit.skip(second - flit.next_slot);
        flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
        send(flit);
        lclk_cycles(40);
        ready_mode = held % 2 ? READY_HIGH : READY_ALTERNATE;
        drain($sformatf("merge behind %0d line writes, later header in slot %0d", held, second));
      end

    note("second line write and read of one line at the top of the table");
    for (int held = 16; held <= 38; held++) begin
      lclk_cycles(30);
      ready_mode = READY_LOW;
      hold_entries(held);
      line = distinct_line();
      flit = new_flit();
      flit.write(line, new_tag(), random_line());
      send(flit);
      hold_entries(3);
      flit = new_flit();
      flit.write(line, new_tag(), random_line());
      flit.read(line, new_tag());
      send(flit);
      lclk_cycles(60);
      ready_mode = held % 2 ? READY_ALTERNATE : READY_HIGH;
      drain($sformatf("line written twice behind %0d line writes, then read", held));
    end

    // Merge in the window of the earlier write's last DATA slot, with the line write at the head
    // The later write's header lands in the beat that ends the earlier write's data, and its own
    // data follows after a pause. mc_cmd_ready rises in the pause before that beat, so every line
    // write ahead is sent first, and the line write must wait for the later write's data.
    // The first pause takes two lengths, so that the merge meets each entry one cycle apart.
    note("merge in the last data beat of the earlier write, line write at the head, at every table entry");
    for (int held = 0; held <= 42; held++)
      for (int pause = 120; pause <= 121; pause++) begin
        lclk_cycles(30);
        ready_mode = READY_LOW;
        hold_entries(held);
        line = distinct_line();
        flit = new_flit();
        flit.write(line, new_tag(), random_line());
        flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
        flit.pauses(pause, 90, 0);
        send(flit);
        while (link_flit != flit || link_beat < 1)
          @(posedge lclk);
        lclk_cycles(12);
        ready_mode = READY_HIGH;
        drain($sformatf("late merge behind %0d line writes after a pause of %0d cycles, line write at the head",
                        held, pause));
      end
  endtask

  // Hold an open line write at the head of the issue list, at each table entry in turn
  // The flit pauses before its second write to the line, and mc_cmd_ready rises in the pause, so
  // every line write ahead is sent first. The open line write must still wait for the merge.
  task automatic case_open_line_at_every_entry();
    tb_flit flit;
    bit [45:0] line;
    note("open line write at the head of the issue list at every table entry");
    for (int held = 0; held <= 34; held++) begin
      ready_mode = READY_LOW;
      for (int left = held; left > 0; left -= 3) begin
        flit = new_flit();
        for (int w = 0; w < 3 && w < left; w++)
          flit.write(distinct_line(), new_tag(), random_line());
        send(flit);
      end

      // Send W1 A, then W2 A after a pause before beat 2
      line = distinct_line();
      flit = new_flit();
      flit.write(line, new_tag(), random_line());
      flit.skip(2);
      flit.partial(line, new_tag(), enables_of(EN_RANDOM), random_line());
      flit.pauses(0, 90, 0);
      send(flit);

      // Raise mc_cmd_ready once W1 A is looked up
      while (link_flit != flit || link_beat < 2)
        @(posedge lclk);
      lclk_cycles(12);
      ready_mode = READY_HIGH;
      drain($sformatf("open line write behind %0d line writes", held));
    end
  endtask

  // Read and write the lowest and the highest line
  // A table entry that was never allocated holds its power-up line, often all zeros or all ones,
  // and must not match a request.
  task automatic case_corner_lines();
    tb_flit flit;
    bit [45:0] corners[2] = '{46'd0, {46{1'b1}}};
    note("reads and writes of the lowest and the highest line");
    ready_mode = READY_HIGH;
    flit = new_flit();
    foreach (corners[i]) begin
      used_lines[corners[i]] = 1;
      flit.read(corners[i], new_tag());
    end
    foreach (corners[i]) begin
      flit.write(corners[i], new_tag(), random_line());
      flit.read(corners[i], new_tag());
    end
    send(flit);
    drain("lowest and highest line");
  endtask

  task automatic run_full();
    tb_flit flit;
    pool.delete();
    note("full table: line writes with mc_cmd_ready low until the link stalls");
    fill_until_stall("full table");
    check_counters("after the full table");
    if (stalls_seen == 0)
      fail("STALLS stayed 0 through a full table");

    note("full wait queue: reads of pending lines with mc_cmd_ready low");
    make_pool(3);
    ready_mode = READY_LOW;
    flit = new_flit();
    foreach (pool[i])
      flit.write(pool[i], new_tag(), random_line());
    send(flit);
    for (int i = 0; i < 3; i++) begin
      flit = new_flit();
      for (int r = 0; r < 15; r++)
        flit.read(pool[r % 3], new_tag());
      send(flit);
    end
    flit = new_flit();
    flit.write(pool[0], new_tag(), random_line());
    flit.read(pool[0], new_tag());
    flit.partial(pool[1], new_tag(), enables_of(EN_RANDOM), random_line());
    send(flit);
    lclk_cycles(400);
    note($sformatf("wait queue held %0d flits with mc_cmd_ready low", flits_started));
    ready_mode = READY_HIGH;
    drain("full wait queue");

    note("reads only, mc_cmd_ready low for long stretches");
    pool.delete();
    ready_mode = READY_BURSTS;
    for (int i = 0; i < 40; i++) begin
      flit = new_flit();
      for (int r = 0; r < 15; r++)
        flit.read(distinct_line(), new_tag());
      send(flit);
    end
    ready_mode = READY_LOW;
    lclk_cycles(600);
    ready_mode = READY_BURSTS;
    drain("read flood", 20.0);
    check_counters("after the full queues");

    case_every_entry();
    case_top_entries();
    case_open_line_at_every_entry();
    case_corner_lines();
    check_counters("after every table entry");
  endtask

  task automatic run_ready();
    note("mc_cmd_ready dropping for single cycles");
    make_pool(16);
    ready_mode = READY_DROPS;
    for (int i = 0; i < 120; i++)
      send(random_flit(3, 2, 2, 1, 10));
    drain("single-cycle drops");
    note("mc_cmd_ready alternating");
    ready_mode = READY_ALTERNATE;
    for (int i = 0; i < 40; i++)
      send(random_flit(3, 2, 2, 1, 0));
    drain("alternating ready");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    for (int i = 0; i < 30; i++)
      send(random_flit(3, 2, 2, 1, 30));
    drain("sparse ready");
    check_counters("after ready patterns");
  endtask

  task automatic dense_flit(int shape, output tb_flit flit);
    flit = new_flit();
    case (shape)
      0: for (int r = 0; r < 15; r++) flit.read(distinct_line(), new_tag());
      1: begin
        for (int r = 0; r < 10; r++)
          flit.read(distinct_line(), new_tag());
        flit.write(distinct_line(), new_tag(), random_line());
      end
      2: begin
        flit.write(distinct_line(), new_tag(), random_line());
        for (int r = 0; r < 10; r++)
          flit.read(distinct_line(), new_tag());
      end
      3: begin
        flit.partial(distinct_line(), new_tag(), enables_of(EN_RANDOM), random_line());
        flit.partial(distinct_line(), new_tag(), enables_of(EN_RANDOM), random_line());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
      end
      4: begin
        flit.skip(10);
        flit.write(distinct_line(), new_tag(), random_line());
      end
      5: begin
        flit.skip(9);
        flit.partial(distinct_line(), new_tag(), enables_of(EN_RANDOM), random_line());
      end
      default: begin
        flit.skip(11);
        for (int r = 0; r < 4; r++)
          flit.read(distinct_line(), new_tag());
      end
    endcase
  endtask

  // First-line latency
  localparam int FIRST_LINE_LIMIT = 8;
  localparam int DENSE_SHAPES = 7;
  localparam int THREE_WRITES = DENSE_SHAPES;
  string latency_shapes[DENSE_SHAPES + 1] = '{"15 reads", "ten reads then a write", "a write then ten reads",
                                              "two partial writes, three reads",
                                              "one write with its data in the last beat",
                                              "one partial write with its data in the last beat",
                                              "four reads in the last beat", "three full-line writes"};

  // Repeat one shape, each flit alone, until one write cycle fits every flit
  // A window can hold two lclk edges. The lclk side does not depend on mclk, so flits sent at
  // other phases of the two clocks narrow it to one.
  task automatic measure_first_line(int shape, int least, output int cycles, output int port_cycles);
    tb_flit flit;
    int number;
    int earliest;
    int latest;
    int low;
    int high;
    int first_record;
    realtime span;
    low = -1000;
    high = 1000;
    cycles = 1000;
    port_cycles = 0;
    first_record = first_line_records.size();
    for (int index = 0; index < least || (low < high && index < 12); index++) begin
      if (shape == THREE_WRITES)
        flit = three_writes();
      else
        dense_flit(shape, flit);
      send(flit);
      drain(latency_shapes[shape]);
      number = flit.model_number;
      if (number < 0 || !write_earliest.exists(number)) begin
        fail($sformatf("%s: no first command seen for flit %0d", latency_shapes[shape], flit.serial));
        return;
      end
      if (!first_after_idle[number])
        fail($sformatf("%s: first command of flit %0d not shown from an idle mc_", latency_shapes[shape],
                       flit.serial));

      // Narrow the write cycle
      earliest = int'(write_earliest[number] - flit.last_beat_cycle);
      latest = int'(write_latest[number] - flit.last_beat_cycle);
      span = model.first_command[number] - flit.last_beat_time;
      if (int'($ceil(span / mclk_period - 0.001)) > port_cycles)
        port_cycles = int'($ceil(span / mclk_period - 0.001));
      if (span > FIRST_LINE_LIMIT * lclk_period + MC_LATENCY_CYCLES * mclk_period + 0.001)
        fail($sformatf("%s: first command of flit %0d at mc_ %0.3f ns after the last beat, limit %0d lclk and %0d mclk cycles",
                       latency_shapes[shape], flit.serial, span, FIRST_LINE_LIMIT, MC_LATENCY_CYCLES));
      note($sformatf("%s: first command at mc_ %0.3f ns after the last beat, written %0d to %0d lclk cycles after it",
                     latency_shapes[shape], span, earliest, latest));
      first_line_records.push_back('{first_tag[number], flit.last_beat_cycle, write_earliest[number],
                                    write_latest[number], 0});
      if (earliest > low)
        low = earliest;
      if (latest < high)
        high = latest;
      if (low > high) begin
        fail($sformatf("%s: no single write cycle fits the first commands of every flit", latency_shapes[shape]));
        return;
      end
      lclk_cycles(5 + 3 * index);
    end
    if (low < high) begin
      fail($sformatf("%s: first command written %0d to %0d lclk cycles after the last beat at every phase tried",
                     latency_shapes[shape], low, high));
      return;
    end
    cycles = low;
    for (int i = first_record; i < first_line_records.size(); i++)
      first_line_records[i].cycles = cycles;
    note($sformatf("%s: first command written %0d lclk cycles after the last beat", latency_shapes[shape], cycles));
    if (cycles > 8)
      fail($sformatf("%s: first command written %0d lclk cycles after the last beat, limit 8", latency_shapes[shape],
                     cycles));
  endtask

  // Full-line writes right behind a flit of 15 reads
  // The reads leave the extractor behind the link, so the writes' beats are read from the flit store.
  task automatic writes_behind_reads();
    tb_flit flit;
    tb_flit writes[$];
    longint cycles;
    int per_mille;
    note("full-line writes behind a flit of 15 reads, mc_cmd_ready high");
    ready_mode = READY_HIGH;
    dense_flit(0, flit);
    send(flit);
    for (int i = 0; i < 80; i++) begin
      flit = three_writes();
      writes.push_back(flit);
      send(flit);
    end
    drain("writes behind reads", 20.0);
    cycles = writes[$].last_beat_cycle - writes[0].first_beat_cycle + 1;
    per_mille = int'(longint'(4 * writes.size()) * 1000 / cycles);
    note($sformatf("writes behind reads: %0d beats in %0d lclk cycles", 4 * writes.size(), cycles));
    if (per_mille < 1000)
      fail($sformatf("writes behind reads: %0d beats took %0d lclk cycles, expected one beat per cycle",
                     4 * writes.size(), cycles));
  endtask

  task automatic run_dense();
    tb_flit flit;
    int cycles;
    int port_cycles;
    int worst;
    worst = -1000;
    ready_mode = READY_HIGH;
    for (int shape = 0; shape < DENSE_SHAPES; shape++) begin
      measure_first_line(shape, 3, cycles, port_cycles);
      if (cycles > worst)
        worst = cycles;
    end
    print_figure("dense_first_line_lclk_cycles", worst);

    note("header-dense flits back to back");
    ready_mode = READY_DROPS;
    for (int i = 0; i < 30; i++) begin
      dense_flit(i % DENSE_SHAPES, flit);
      send(flit);
    end
    drain("header-dense stream");
    writes_behind_reads();
    check_counters("after header-dense flits");
  endtask

  // Reset runs

  // Poll STATUS from the fall of a reset pin until both paths show the reset
  // STATUS comes through a synchronizer of unstated depth, so the checks wait for it and not for a
  // number of cycles.
  task automatic wait_status_in_reset(string what);
    bit [31:0] status;
    bit error;
    wait (!lrst_n || !mrst_n);
    forever begin
      reg_read(REG_STATUS, status, error);
      if (!error && status[1:0] == 2'b11)
        return;
      if (lrst_n && mrst_n) begin
        fail($sformatf("STATUS never showed both paths in reset during %s (last read %08h)", what, status));
        return;
      end
    end
  endtask

  task automatic registers_in_reset(string what);
    bit [31:0] status;
    bit error;
    expect_read(REG_ID, id_value, $sformatf("ID during %s", what));
    reg_read(REG_STATUS, status, error);
    if (error || status[1:0] != 2'b11)
      fail($sformatf("STATUS during %s reads %08h (error %b), expected both paths in reset", what, status, error));
    expect_error(0, REG_FLITS, 3'b010, $sformatf("lclk register during %s", what));
    expect_error(0, REG_CTRL, 3'b010, $sformatf("mclk register during %s", what));
    expect_error(1, REG_SNAP, 3'b010, $sformatf("SNAP during %s", what));
    expect_error(0, REG_CMD_RD, 3'b010, $sformatf("mclk counter during %s", what));
  endtask

  // Poll STATUS until both paths are out of reset, then access at once
  task automatic registers_after_reset(string what, bit [31:0] ctrl);
    ahb_transfer status;
    ahb_transfer first;
    ahb_transfer second;
    for (int i = 0; i < 60; i++) begin
      status = ahb_push(0, REG_STATUS, '0);
      first = ahb_push(0, REG_CTRL, '0);
      second = ahb_push(0, REG_FLITS, '0);
      ahb_wait(second);
      if (!status.error && status.rdata[1:0] == 2'b00) begin
        if (first.error || second.error)
          fail($sformatf("register access right after STATUS cleared (%s) got ERROR", what));
        else if (first.rdata != ctrl)
          fail($sformatf("CTRL reads %08h after %s, expected %08h", first.rdata, what, ctrl));
        return;
      end
    end
    fail($sformatf("STATUS still shows a path in reset long after %s", what));
  endtask

  task automatic backlog(int flits);
    ready_mode = READY_LOW;
    for (int i = 0; i < flits; i++)
      send(random_flit(3, 2, 2, 1, 10));
    lclk_cycles(60);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    lclk_cycles($urandom_range(5, 30));
  endtask

  // After lrst_n the link offers its first beat one cycle after it sees lk_flit_ready rise
  task automatic after_reset(string what);
    if (first_offer_cycle > ready_rise_cycle)
      while (lclk_cycle <= first_offer_cycle)
        @(posedge lclk);
    if (first_beat_after_reset >= 0 && first_beat_after_reset != first_offer_cycle)
      fail($sformatf("%s: first beat after the reset taken %0d cycles after lk_flit_ready rose, expected %0d", what,
                     first_beat_after_reset - ready_rise_cycle, first_offer_cycle - ready_rise_cycle));
  endtask

  task automatic run_lrst();
    bit [31:0] kept[17];
    note("lrst_n held in mid-traffic");
    make_pool(8);
    backlog(12);
    fork
      pulse_lrst(0.32 * lclk_period, 120.0 * lclk_period);
      begin
        wait_status_in_reset("lrst_n");
        registers_in_reset("lrst_n");
      end
    join
    wait_path_up("long lrst_n");
    after_reset("long lrst_n");
    registers_after_reset("lrst_n", 32'h1);
    make_pool(8);
    for (int i = 0; i < 10; i++)
      send(random_flit(3, 2, 2, 1, 10));
    drain("after a long lrst_n");
    check_counters("after lrst_n");
    read_counters(kept);

    note("lrst_n pulses of one lclk cycle and shorter at random phases");
    for (int k = 0; k < SHORT_PULSES; k++)
      short_pulse(1, k);
    expect_counters_kept(kept, "lrst_n pulses");
    check_counters("after lrst_n pulses");
    registers_after_reset("lrst_n pulses", 32'h1);
  endtask

  // Second reset pin at the end of a reset
  // Each run pulses from an lclk edge at one mclk phase, so that its reset lasts exactly as long as
  // the measured one. The second fall is placed in the cycle before the edge at which the measured
  // reset ends.

  // Offset of an lrst_n fall at quarter-cycle phase q, an eighth of a period clear of either edge
  function automatic real fall_offset(int q);
    return (0.125 + 0.25 * q) * lclk_period;
  endfunction

  // Find an lclk edge clear of mclk edges, from which pulse_mrst also falls clear of lclk edges
  task automatic quiet_lclk_edge(output real phase);
    real fall;
    for (int waited = 0; waited < 200; waited++) begin
      @(posedge lclk);
      phase = $realtime - mclk_rise_at;
      fall = 1.5 * mclk_period - phase;
      fall = (fall - lclk_period * $floor(fall / lclk_period)) / lclk_period;
      if (phase > 0.1 * mclk_period && phase < 0.9 * mclk_period && fall > 0.15 && fall < 0.85)
        return;
    end
    fail("no lclk edge clear of mclk edges in 200 cycles");
  endtask

  // Wait for the next lclk edge at the same mclk phase
  task automatic matching_lclk_edge(real phase, string what);
    real seen;
    for (int waited = 0; waited < 20000; waited++) begin
      @(posedge lclk);
      seen = $realtime - mclk_rise_at;
      if (seen > phase - 0.0005 && seen < phase + 0.0005)
        return;
    end
    fail($sformatf("%s: no lclk edge at an mclk phase of %0.3f ns in 20000 cycles", what, phase));
  endtask

  // Return between lclk edge number cycle and the next
  task automatic wait_after_edge(longint cycle, string what);
    if (lclk_cycle > cycle)
      fail($sformatf("%s: lclk edge %0d passed before the pulse, now at %0d", what, cycle, lclk_cycle));
    while (lclk_cycle < cycle)
      @(negedge lclk);
  endtask

  // Compare a reset's length with the first measure of it
  function automatic void same_length(string what, int edges[3], int m);
    if (m > 0 && edges[m] != edges[0])
      fail($sformatf("%s: lk_flit_ready rose at lclk edge %0d after the fall, %0d in the first measure", what,
                     edges[m], edges[0]));
  endfunction

  // Hold flits in the store with mc_cmd_ready low, so that credits are due
  // The command path absorbs a varying number of requests, so flits are sent in groups until
  // enough stay in the store.
  task automatic hold_flits(int due, string what);
    ready_mode = READY_LOW;
    for (int group = 0; group < 8 && 32 - credits < due; group++) begin
      for (int f = 0; f < 4; f++)
        send(random_flit(3, 2, 2, 0, 0));
      for (int waited = 0; link_queue.size() > 0 || link_active; waited++) begin
        @(posedge lclk);
        if (waited == 4000) begin
          fail($sformatf("%s: the link could not send 4 flits", what));
          return;
        end
      end
      lclk_cycles(40);
    end
    if (32 - credits < due)
      fail($sformatf("%s: %0d credits due with mc_cmd_ready low, expected at least %0d", what, 32 - credits, due));
    else
      note($sformatf("%0d credits due with mc_cmd_ready low", 32 - credits));
  endtask

  // Serve new flits after the resets
  task automatic traffic_after(string what);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int f = 0; f < 4; f++)
      send(random_flit(3, 2, 2, 1, 5));
    drain(what);
  endtask

  // A second lrst_n pulse in the last cycle of a first, the next flit's first beat on offer
  // Two measures of the first reset, then the run with the second pulse.
  task automatic second_lrst(int q);
    string what;
    real phase;
    longint fall;
    int edges[3];
    what = $sformatf("second lrst_n at %0.3f of lclk", 0.125 + 0.25 * q);
    note(what);
    offer_early = 1;
    ready_mode = READY_HIGH;
    quiet_lclk_edge(phase);
    for (int m = 0; m < 3; m++) begin
      if (m > 0)
        matching_lclk_edge(phase, what);
      pulse_lrst(fall_offset(q), lclk_period);
      fall = port_fall_cycle;
      send(random_flit(3, 2, 2, 1, 0));

      // Second pulse after edge fall + N - 2, so that the block takes it at the edge that would end the first reset
      if (m == 2) begin
        wait_after_edge(fall + edges[0] - 3, what);
        pulse_lrst(fall_offset(q), SHORTEST_PULSE_NS);
        if (port_fall_cycle != fall + edges[0] - 2)
          fail($sformatf("%s: second lrst_n fell after lclk edge %0d of the first reset, meant %0d", what,
                         port_fall_cycle - fall, edges[0] - 2));
        wait_after_edge(fall + edges[0] - 1, what);
        if (ready_rise_cycle > fall)
          fail($sformatf("%s: the first reset ended before the second lrst_n", what));
      end
      wait_path_up(what);
      edges[m] = ready_rise_cycle - (m == 2 ? port_fall_cycle : fall);
      if (m < 2)
        same_length(what, edges, m);
      else
        note($sformatf("first reset %0d lclk edges, second %0d", edges[0], edges[2]));

      // The beat on offer goes at the first edge with lk_flit_ready high
      after_reset(what);
      if (first_beat_after_reset != ready_rise_cycle)
        fail($sformatf("%s: first beat taken at lclk edge %0d, lk_flit_ready rose at %0d", what,
                       first_beat_after_reset, ready_rise_cycle));
      traffic_after(what);
    end
    offer_early = 0;
  endtask

  // lrst_n in the last cycle of an mrst_n reset, with credits due for flits in the store
  task automatic lrst_after_mrst(int q);
    string what;
    real phase;
    longint fall;
    int edges[3];
    what = $sformatf("lrst_n at %0.3f of lclk at the end of mrst_n", 0.125 + 0.25 * q);
    note(what);
    for (int m = 0; m < 3; m++) begin
      hold_flits(4, what);
      if (m == 0)
        quiet_lclk_edge(phase);
      else
        matching_lclk_edge(phase, what);
      pulse_mrst(0.5 * mclk_period, mclk_period);
      fall = mrst_fall_cycle;

      // lrst_n after edge fall + N - 2, so that the block takes it as the credit train would start
      if (m == 2) begin
        wait_after_edge(fall + edges[0] - 3, what);
        pulse_lrst(fall_offset(q), lclk_period);
        if (port_fall_cycle != fall + edges[0] - 2)
          fail($sformatf("%s: lrst_n fell after lclk edge %0d of the mrst_n reset, meant %0d", what,
                         port_fall_cycle - fall, edges[0] - 2));
        wait_after_edge(fall + edges[0] - 1, what);
        if (ready_rise_cycle > fall)
          fail($sformatf("%s: the mrst_n reset ended before lrst_n", what));
      end
      wait_path_up(what);
      edges[m] = ready_rise_cycle - (m == 2 ? port_fall_cycle : fall);
      if (m < 2)
        same_length(what, edges, m);
      else
        note($sformatf("mrst_n reset %0d lclk edges, lrst_n reset %0d", edges[0], edges[2]));
      after_reset(what);
      traffic_after(what);
    end
  endtask

  task automatic run_linkreset();
    note("second lrst_n in the last cycle of a first lrst_n reset");
    make_pool(8);
    for (int q = 0; q < 4; q++)
      second_lrst(q);
    check_counters("after the second lrst_n pulses");

    note("lrst_n in the last cycle of an mrst_n reset");
    make_pool(8);
    for (int q = 0; q < 4; q++)
      lrst_after_mrst(q);
    check_counters("after lrst_n at the end of mrst_n");
  endtask

  // mrst_n after beats 0 and 1 of a write flit whose later slots look like headers
  task automatic case_reset_between_beats(int pause);
    tb_flit flit;
    tb_flit next;
    slot_t fake;
    note(pause == 0 ? "mrst_n between beats 1 and 2 of a write flit, beat 2 offered during the reset"
                    : $sformatf("mrst_n between beats 1 and 2 of a write flit, beat 2 offered %0d cycles after it", pause));
    make_pool(4);
    backlog(8);
    ready_mode = READY_LOW;
    flit = new_flit();
    flit.write(distinct_line(), new_tag(), random_line());
    flit.write(distinct_line(), new_tag(), random_line());
    flit.write(distinct_line(), new_tag(), random_line());
    fake = random_slot();
    fake[63:0] = 64'h1111_1111_1111_1111;
    flit.slots[8] = fake;
    for (int s = 9; s < 16; s++)
      if (s != 11) begin
        fake = random_slot();
        fake[61:0] = {16'(TAG_POISON + s), distinct_line()};
        flit.slots[s] = fake;
      end
    flit.pauses(0, 100000, 3);
    send(flit);
    next = new_flit();
    for (int r = 0; r < 6; r++)
      next.read(distinct_line(), new_tag());
    next.write(distinct_line(), new_tag(), random_line());
    send(next);
    while (!(link_active && link_flit == flit && link_beat == 2))
      @(posedge lclk);
    lclk_cycles(2);
    pulse_mrst(0.32 * mclk_period, mclk_period);

    // Offer beat 2 while the block is in reset, or a while after it
    while (lpath != PATH_LOW)
      @(posedge lclk);
    if (pause == 0)
      link_wait = 0;
    wait_path_up("mrst_n between beats");
    if (pause > 0)
      link_wait = pause;
    after_reset("mrst_n between beats");
    ready_mode = READY_HIGH;
    drain("mrst_n between beats");
    if (next.model_number < 0 || !model.first_command.exists(next.model_number))
      fail("the flit after the cut one was not served");
  endtask

  task automatic run_mrst();
    bit [31:0] kept[17];
    tb_flit flit;
    note("mrst_n held in mid-traffic, CTRL.BC8_EN cleared");
    make_pool(8);
    set_bc8(0);
    backlog(12);
    fork
      pulse_mrst(0.16 * mclk_period, 100.0 * mclk_period);
      begin
        wait_status_in_reset("mrst_n");
        registers_in_reset("mrst_n");
      end
    join
    model.bc8_mode = BC8_EITHER;
    wait_path_up("long mrst_n");
    after_reset("long mrst_n");
    registers_after_reset("mrst_n", 32'h0);
    drain("flits queued across mrst_n");

    // The memory side takes CTRL again after its reset
    model.bc8_mode = BC8_OFF;
    make_pool(8);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 10; i++) begin
      flit = new_flit();
      flit.partial(distinct_line(), new_tag(), MASK_LOW, random_line());
      flit.partial(distinct_line(), new_tag(), MASK_HIGH, random_line());
      flit.read(pick_line(), new_tag());
      send(flit);
      send(random_flit(3, 2, 2, 1, 10));
    end
    drain("after a long mrst_n");
    check_counters("after mrst_n");
    take_snapshot();
    read_counters(kept);
    set_bc8(1);

    note("mrst_n pulses of one mclk cycle and shorter at random phases");
    for (int k = 0; k < SHORT_PULSES; k++)
      short_pulse(0, k);
    expect_counters_kept(kept, "mrst_n pulses");
    check_counters("after mrst_n pulses");

    case_reset_between_beats(60);
    case_reset_between_beats(0);
    check_counters("after the cut flits");
  endtask

  // Queue transfers behind an ahb_hresetn pulse, so that the first starts in the first cycle after it
  task automatic hresetn_then(int cycles, output ahb_transfer first, output ahb_transfer second,
                              output ahb_transfer third, input bit [31:0] ctrl);
    ahb_reset_left = cycles;
    first = ahb_push(1, REG_CTRL, ctrl);
    second = ahb_push(0, REG_CTRL, '0);
    third = ahb_push(0, REG_ID, '0);
    ahb_wait(third);
    if (first.aborted || first.error)
      fail($sformatf("write in the first cycle after ahb_hresetn was %s", first.aborted ? "lost" : "refused"));
    if (second.error || second.rdata != ctrl)
      fail($sformatf("CTRL reads %08h after a write of %08h in the first cycle after ahb_hresetn", second.rdata,
                     ctrl));
    if (third.error || third.rdata != id_value)
      fail("ID read after ahb_hresetn failed");
  endtask

  task automatic run_hrst();
    ahb_transfer first;
    ahb_transfer second;
    ahb_transfer third;
    tb_flit flit;
    note("ahb_hresetn in mid-traffic");
    make_pool(10);
    ready_mode = READY_RANDOM;
    ready_percent = 60;

    // Leave RMW_EN set for the first ahb_hresetn to clear under traffic
    set_ctrl(2'b10);
    model.bc8_mode = BC8_EITHER;
    for (int i = 0; i < 40; i++)
      send(random_flit(3, 2, 2, 1, 10));
    lclk_cycles(50);

    // Snapshot abandoned by the reset, reads in the first cycle after it
    void'(ahb_push(1, REG_SNAP, '1));
    hclk_cycles(2);
    ahb_reset_left = 3;
    first = ahb_push(0, REG_CTRL, '0);
    second = ahb_push(0, REG_FLITS, '0);
    third = ahb_push(0, REG_SNAP, '0);
    ahb_wait(third);
    if (first.error || first.rdata != 32'h1)
      fail($sformatf("CTRL reads %08h (error %b) in the first cycle after ahb_hresetn, expected 1", first.rdata,
                     first.error));
    if (second.error || second.rdata != 0)
      fail($sformatf("FLITS reads %08h (error %b) after ahb_hresetn, expected the cleared snapshot",
                     second.rdata, second.error));
    if (third.error || third.rdata != 0)
      fail("SNAP.BUSY still high after ahb_hresetn");

    note("ahb_hresetn pulses at several points of a transfer");
    for (int point = 0; point < 8; point++) begin
      void'(ahb_push(point % 2, point < 4 ? REG_CTRL : 12'h0F0, 32'h0));
      void'(ahb_push(1, REG_SNAP, 32'h0));
      hclk_cycles(point % 4);
      hresetn_then(point < 4 ? 1 : 2, first, second, third, {31'd0, point[0]});
    end
    drain("traffic across ahb_hresetn", 20.0);
    check_counters("after ahb_hresetn");

    note("CTRL returns to its reset value on the memory side");
    set_bc8(0);
    ahb_reset_left = 2;
    hclk_cycles(4);
    mclk_cycles(12);
    model.bc8_mode = BC8_ON;
    for (int i = 0; i < 4; i++) begin
      flit = new_flit();
      flit.partial(distinct_line(), new_tag(), MASK_LOW, random_line());
      flit.partial(distinct_line(), new_tag(), MASK_HIGH, random_line());
      flit.read(distinct_line(), new_tag());
      send(flit);
    end
    drain("half-line writes after ahb_hresetn");
    expect_read(REG_CTRL, 32'h1, "CTRL after ahb_hresetn");
    check_counters("at the end");
  endtask

  // Time a snapshot from its SNAP write to the first read of BUSY low
  // The reads follow the write back to back, and a second SNAP write can go in after the first
  // reads_before of them. A read in the data phase of a SNAP write always shows BUSY. The reads
  // go out in batches of six, and a later batch can start a cycle late, which only makes a
  // time above six cycles coarser.
  task automatic time_snapshot(int reads_before, bit second, output int cycles);
    ahb_transfer start;
    ahb_transfer other;
    ahb_transfer polls[$];
    start = ahb_push(1, REG_SNAP, $urandom);
    for (int i = 0; i < reads_before; i++)
      polls.push_back(ahb_push(0, REG_SNAP, '0));
    if (second)
      other = ahb_push(1, REG_SNAP, $urandom);
    cycles = -1;
    while (cycles < 0 && polls.size() < reads_before + 18) begin
      for (int i = 0; i < 6; i++)
        polls.push_back(ahb_push(0, REG_SNAP, '0));
      ahb_wait(polls[$]);
      foreach (polls[i])
        if (cycles < 0 && !polls[i].error && !polls[i].rdata[0])
          cycles = int'(polls[i].done_cycle - start.done_cycle);
    end
    if (start.error || (second && other.error))
      fail("write of SNAP got ERROR");
    foreach (polls[i])
      if (polls[i].error)
        fail("read of SNAP got ERROR");
    if (cycles < 0)
      fail("SNAP.BUSY still high 18 reads after the snapshot started");
    else if (second && cycles <= reads_before)
      fail($sformatf("SNAP.BUSY read low %0d hclk cycles after the write, before the second write went in", cycles));
  endtask

  // Check that a second SNAP write late in BUSY does not move the end of the snapshot
  // Lone snapshots are timed first at several phases of lclk and mclk. The second write then
  // takes effect in the last cycle in which every lone snapshot still read BUSY, and BUSY must
  // read low no later than after the longest of them, plus one hclk cycle for the crossings.
  task automatic snapshot_second_write();
    int cycles;
    int shortest;
    int longest;
    shortest = 1000;
    longest = 0;
    for (int i = 0; i < 3; i++) begin
      hclk_cycles($urandom_range(1, 5));
      time_snapshot(0, 0, cycles);
      if (cycles < shortest)
        shortest = cycles;
      if (cycles > longest)
        longest = cycles;
    end
    note($sformatf("lone snapshots read BUSY low %0d to %0d hclk cycles after the write", shortest, longest));
    if (shortest < 3) begin
      note("second SNAP write inside BUSY skipped: lone snapshots are too short to place it");
      return;
    end

    // Place the second write behind shortest - 3 reads
    for (int i = 0; i < 2; i++) begin
      hclk_cycles($urandom_range(1, 5));
      time_snapshot(shortest - 3, 1, cycles);
      if (cycles > longest + 1)
        fail($sformatf("SNAP.BUSY read low %0d hclk cycles after a snapshot with a second SNAP write %0d cycles behind, %0d at most alone: the second write started a snapshot",
                       cycles, shortest - 2, longest));
    end
  endtask

  task automatic run_regs();
    ahb_transfer list[$];
    ahb_transfer transfer;
    ahb_transfer snap_first;
    ahb_transfer snap_status;
    ahb_transfer snap_second;
    tb_flit flit;
    bit [31:0] flits_before;
    bit error;
    note("reset values");
    expect_read(REG_ID, id_value, "ID");
    expect_read(REG_CTRL, 32'h1, "CTRL");
    expect_read(REG_SNAP, 32'h0, "SNAP");
    expect_read(REG_STATUS, 32'h0, "STATUS");
    for (int r = 4; r <= 16; r++)
      expect_read(12'(4 * r), 32'h0, $sformatf("counter %03h", 4 * r));

    note("back-to-back reads and writes");
    list.push_back(ahb_push(1, REG_CTRL, 32'hFFFF_FFFE));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    list.push_back(ahb_push(1, REG_CTRL, 32'h0000_0003));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    list.push_back(ahb_push(0, REG_ID, '0));
    list.push_back(ahb_push(1, REG_ID, 32'h1234_5678));
    list.push_back(ahb_push(0, REG_ID, '0));
    list.push_back(ahb_push(1, REG_STATUS, 32'hFFFF_FFFF));
    list.push_back(ahb_push(0, REG_STATUS, '0));
    list.push_back(ahb_push(1, REG_FLITS, 32'hFFFF_FFFF));
    list.push_back(ahb_push(0, REG_FLITS, '0));
    list[4].trans = 2'b11;
    list[6].trans = 2'b11;
    foreach (list[i]) ahb_wait(list[i]);
    foreach (list[i])
      if (list[i].error)
        fail($sformatf("back-to-back transfer %0d got ERROR", i));
    if (list[1].rdata != 32'h2)
      fail($sformatf("CTRL reads %08h right after a write of FFFFFFFE", list[1].rdata));
    if (list[3].rdata != 32'h3)
      fail($sformatf("CTRL reads %08h right after a write of 3", list[3].rdata));
    if (list[4].rdata != id_value || list[6].rdata != id_value)
      fail("ID changed by a write");
    if (list[8].rdata != 32'h0)
      fail("STATUS changed by a write");
    if (list[10].rdata != 32'h0)
      fail("FLITS changed by a write");

    note("IDLE, BUSY and unselected transfers have no effect");
    list.delete();
    list.push_back(ahb_push(1, REG_CTRL, 32'h0));
    list[0].trans = 2'b00;
    list.push_back(ahb_push(1, REG_CTRL, 32'h0));
    list[1].trans = 2'b01;
    list.push_back(ahb_push(1, REG_CTRL, 32'h0));
    list[2].select = 0;
    list[2].other_wait = 3;
    list.push_back(ahb_push(0, REG_CTRL, '0));
    list.push_back(ahb_push(1, REG_CTRL, 32'h0));
    list[4].select = 0;
    list.push_back(ahb_push(0, REG_CTRL, '0));
    list.push_back(ahb_push(1, 12'h0F0, 32'h0));
    list[6].trans = 2'b01;
    list.push_back(ahb_push(0, REG_CTRL, '0));
    foreach (list[i]) ahb_wait(list[i]);
    if (list[3].error || list[3].rdata != 32'h3 || list[5].error || list[5].rdata != 32'h3
        || list[7].error || list[7].rdata != 32'h3)
      fail($sformatf("CTRL reads %08h, %08h, %08h after IDLE, BUSY and unselected writes of 0", list[3].rdata,
                     list[5].rdata, list[7].rdata));

    note("ERROR cases");
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(0, REG_ID, size[2:0], $sformatf("hsize %0d", size));
        expect_error(1, REG_CTRL, size[2:0], $sformatf("hsize %0d", size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(0, REG_ID + 12'(offset), 3'b010, "unaligned");
      expect_error(1, REG_CTRL + 12'(offset), 3'b010, "unaligned");
    end
    expect_error(0, 12'h044, 3'b010, "unmapped");
    expect_error(1, 12'h048, 3'b010, "unmapped");
    expect_error(0, 12'h080, 3'b010, "unmapped");
    expect_error(0, 12'h400, 3'b010, "unmapped");
    expect_error(1, 12'hFFC, 3'b010, "unmapped");
    expect_read(REG_CTRL, 32'h3, "CTRL after refused writes");

    note("ERROR followed at once by other transfers");
    list.delete();
    list.push_back(ahb_push(1, REG_CTRL, 32'h0));
    list[0].size = 3'b000;
    list.push_back(ahb_push(0, REG_ID, '0));
    list.push_back(ahb_push(0, 12'h100, '0));
    list.push_back(ahb_push(1, REG_CTRL, 32'h0));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    list.push_back(ahb_push(0, 12'h002, '0));
    list.push_back(ahb_push(1, REG_CTRL, 32'h1));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    foreach (list[i]) ahb_wait(list[i]);
    if (!list[0].error || list[1].error || !list[2].error || list[3].error || list[4].error || !list[5].error
        || list[6].error || list[7].error)
      fail("wrong responses in a mix of ERROR and OKAY transfers");
    if (list[1].rdata != id_value || list[4].rdata != 32'h0 || list[7].rdata != 32'h1)
      fail($sformatf("wrong data around ERROR responses: ID %08h CTRL %08h %08h", list[1].rdata, list[4].rdata,
                     list[7].rdata));

    note("CTRL.BC8_EN both ways");
    ready_mode = READY_HIGH;
    for (int round = 0; round < 3; round++) begin
      set_bc8(round != 1);
      for (int i = 0; i < 4; i++) begin
        flit = new_flit();
        flit.partial(distinct_line(), new_tag(), MASK_LOW, random_line());
        flit.partial(distinct_line(), new_tag(), MASK_HIGH, random_line());
        flit.read(distinct_line(), new_tag());
        send(flit);
        flit = new_flit();
        flit.write(distinct_line(), new_tag(), random_line());
        flit.partial(distinct_line(), new_tag(), enables_of(EN_HIGH_BUT_ONE), random_line());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
        send(flit);
        flit = new_flit();
        flit.partial(distinct_line(), new_tag(), enables_of(EN_LOW_BUT_ONE), random_line());
        flit.partial(distinct_line(), new_tag(), enables_of(EN_LOW_AND_ONE), random_line());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
        flit.read(distinct_line(), new_tag());
        send(flit);
      end
      drain($sformatf("BC8_EN %0d", round != 1));
      expect_read(REG_CTRL, {31'd0, round != 1}, "CTRL");
    end
    check_counters("after BC8_EN both ways");

    note("snapshot holds until the next one");
    reg_read(REG_FLITS, flits_before, error);
    make_pool(4);
    ready_mode = READY_DROPS;
    for (int i = 0; i < 8; i++)
      send(random_flit(3, 2, 2, 1, 10));
    drain("traffic after the snapshot");
    expect_read(REG_FLITS, flits_before, "FLITS before a new snapshot");

    // A second SNAP write while BUSY, right behind the first or after STATUS reads
    for (int gap = 0; gap < 3; gap++) begin
      if (gap > 0) begin
        for (int i = 0; i < 4; i++)
          send(random_flit(3, 2, 2, 1, 10));
        drain($sformatf("traffic before a second SNAP write %0d transfers behind the first", gap));
      end
      snap_first = ahb_push(1, REG_SNAP, 32'h0);
      for (int i = 0; i < gap; i++)
        snap_status = ahb_push(0, REG_STATUS, '0);
      snap_second = ahb_push(1, REG_SNAP, 32'h1);
      ahb_wait(snap_second);
      if (gap > 0 && (snap_status.error || snap_status.rdata[2] != 1'b1))
        fail($sformatf("STATUS reads %08h right after SNAP was written, expected SNAP_BUSY", snap_status.rdata));
      if (snap_first.error || snap_second.error)
        fail("SNAP write got ERROR");
      for (int i = 0; i < 20; i++) begin
        transfer = ahb_push(0, REG_SNAP, '0);
        ahb_wait(transfer);
        if (!transfer.rdata[0])
          break;
      end
      if (transfer.rdata[0] || transfer.done_cycle - snap_first.done_cycle > 17)
        fail($sformatf("snapshot with a second SNAP write %0d transfers behind took %0d hclk cycles from the first",
                       gap, transfer.done_cycle - snap_first.done_cycle - 1));
      check_counters($sformatf("from a snapshot with a second SNAP write %0d transfers behind", gap), 0);
    end
    note("second SNAP write in the last cycle of BUSY");
    snapshot_second_write();
    check_counters("after the second snapshot");
    expect_read(REG_STATUS, 32'h0, "STATUS when idle");
  endtask

  // Backlogs released at successive positions of the drain crossing
  // Its pointers wrap every 32 line writes. Each backlog holds 33, so each release comes one
  // line write later in the wrap than the one before.
  task automatic backlogs_across_drain_wrap();
    tb_flit flit;
    int lines;
    int per_mille;
    note("backlogs of 33 line writes released at successive drain positions");
    ready_mode = READY_HIGH;
    lines = model.commands[CMD_WR] + model.commands[CMD_WRC_LO] + model.commands[CMD_WRC_HI]
            + model.commands[CMD_WRM] + model.commands[CMD_RMW];

    // Bring the line writes sent to 19 modulo 32
    for (int i = 0; i < (19 - lines % 32 + 32) % 32; i++) begin
      flit = new_flit();
      flit.write(distinct_line(), new_tag(), random_line());
      send(flit);
    end
    drain("line writes ahead of the backlogs");

    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_LOW;
      for (int i = 0; i < 11; i++)
        send(three_writes());
      while (link_queue.size() > 0 || link_active)
        @(posedge lclk);
      lclk_cycles(100);
      @(posedge mclk);
      rate_done = 0;
      rate_cycles = 0;
      rate_commands = 0;
      rate_armed = 1;
      ready_mode = READY_HIGH;
      while (!rate_done)
        @(posedge mclk);
      per_mille = rate_cycles == 0 ? 0 : rate_commands * 1000 / rate_cycles;
      note($sformatf("backlog %0d: %0d commands in %0d mclk cycles", round, rate_commands, rate_cycles));
      if (per_mille < 1000 || rate_commands < 16)
        fail($sformatf("backlog %0d: %0d commands in %0d mclk cycles after mc_cmd_ready rose, expected one per cycle for at least 16",
                       round, rate_commands, rate_cycles));
      drain($sformatf("backlog %0d", round));
    end
  endtask

  task automatic run_workload();
    tb_flit flit;
    tb_flit sustained[$];
    int worst;
    int worst_port;
    int figure;
    int port_cycles;
    longint cycles;
    int per_mille;
    ready_mode = READY_HIGH;

    note("spaced flits and header-dense shapes for the first-line latency");
    measure_first_line(THREE_WRITES, 8, worst, worst_port);
    for (int shape = 0; shape < DENSE_SHAPES; shape++) begin
      measure_first_line(shape, 3, figure, port_cycles);
      if (figure > worst)
        worst = figure;
      if (port_cycles > worst_port)
        worst_port = port_cycles;
    end
    print_figure("first_line_lclk_cycles", worst);
    print_figure("first_command_port_mclk_cycles", worst_port);

    note("backlog with mc_cmd_ready low, then one line per mclk cycle");
    ready_mode = READY_LOW;
    for (int i = 0; i < 60; i++)
      send(three_writes());
    wait_stall("backlog", 200);
    link_hold = 1;
    @(posedge mclk);
    rate_done = 0;
    rate_cycles = 0;
    rate_commands = 0;
    rate_armed = 1;
    ready_mode = READY_HIGH;
    while (!rate_done)
      @(posedge mclk);
    per_mille = rate_cycles == 0 ? 0 : rate_commands * 1000 / rate_cycles;
    print_figure("mclk_lines_per_mille", per_mille);
    print_figure("mclk_window_commands", rate_commands);
    if (per_mille < 1000 || rate_commands < 16)
      fail($sformatf("%0d commands in %0d mclk cycles after mc_cmd_ready rose, expected one per cycle for at least 16",
                     rate_commands, rate_cycles));
    link_hold = 0;
    drain("backlog", 20.0);

    note("sustained full-line writes");
    print_figure("workload_start_ns", int'($realtime));
    for (int i = 0; i < 300; i++) begin
      flit = three_writes();
      sustained.push_back(flit);
      send(flit);
    end
    drain("sustained writes", 20.0);
    print_figure("workload_end_ns", int'($realtime));
    cycles = sustained[$].last_beat_cycle - sustained[0].first_beat_cycle + 1;
    per_mille = int'(longint'(4 * sustained.size()) * 1000 / cycles);
    print_figure("lclk_beats_per_mille", per_mille);
    if (per_mille < 1000)
      fail($sformatf("%0d beats took %0d lclk cycles, expected one beat per cycle", 4 * sustained.size(), cycles));
    backlogs_across_drain_wrap();
    check_counters("after the workload");
  endtask

  // RMW_EN runs

  // Enables that leave a line write masked, whatever BC8_EN is
  function automatic line_mask_t masked_enables();
    line_mask_t mask;
    do
      mask = enables_of($urandom_range(EN_STYLES - 1));
    while (mask == MASK_ALL || mask == MASK_LOW || mask == MASK_HIGH);
    return mask;
  endfunction

  task automatic set_ctrl(bit [1:0] value);
    expect_write(REG_CTRL, {30'd0, value}, "CTRL");
    model.bc8_mode = BC8_EITHER;
    mclk_cycles(12);
    model.bc8_mode = value[0] ? BC8_ON : BC8_OFF;
  endtask

  // Send flits that give every command kind
  task automatic send_every_kind();
    tb_flit flit;
    bit [45:0] line;
    flit = new_flit();
    flit.read(distinct_line(), new_tag());
    flit.write(distinct_line(), new_tag(), random_line());
    flit.partial(distinct_line(), new_tag(), MASK_LOW, random_line());
    flit.read(distinct_line(), new_tag());
    flit.read(distinct_line(), new_tag());
    flit.read(distinct_line(), new_tag());
    send(flit);

    flit = new_flit();
    flit.partial(distinct_line(), new_tag(), MASK_HIGH, random_line());
    flit.partial(distinct_line(), new_tag(), masked_enables(), random_line());
    flit.read(distinct_line(), new_tag());
    send(flit);

    // Merge a masked write into one with no enables
    line = distinct_line();
    flit = new_flit();
    flit.partial(line, new_tag(), '0, random_line());
    flit.partial(line, new_tag(), masked_enables(), random_line());
    send(flit);

    // Merge a half-line write into a full-line one
    line = distinct_line();
    flit = new_flit();
    flit.write(line, new_tag(), random_line());
    flit.partial(line, new_tag(), MASK_HIGH, random_line());
    flit.read(line, new_tag());
    send(flit);

    flit = new_flit();
    flit.partial(distinct_line(), new_tag(), MASK_ALL, random_line());
    flit.partial(distinct_line(), new_tag(), '0, random_line());
    send(flit);
  endtask

  task automatic every_kind(bit [1:0] ctrl);
    int taken_before[8];
    int seen[8];
    string what;
    what = $sformatf("every kind with BC8_EN %0d RMW_EN %0d", ctrl[0], ctrl[1]);
    note(what);
    set_ctrl(ctrl);
    expect_read(REG_CTRL, {30'd0, ctrl}, "CTRL");
    taken_before = kinds_taken;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    repeat (3)
      send_every_kind();
    drain(what);
    foreach (seen[k])
      seen[k] = kinds_taken[k] - taken_before[k];
    note($sformatf("RD %0d WR %0d WRC_LO %0d WRC_HI %0d WRM %0d CMP %0d RMW %0d", seen[CMD_RD], seen[CMD_WR],
                   seen[CMD_WRC_LO], seen[CMD_WRC_HI], seen[CMD_WRM], seen[CMD_CMP], seen[CMD_RMW]));
    if (seen[CMD_RD] == 0 || seen[CMD_WR] == 0 || seen[CMD_CMP] == 0)
      fail($sformatf("%s: no RD, WR or CMP sent", what));
    if ((seen[CMD_WRC_LO] > 0) != ctrl[0] || (seen[CMD_WRC_HI] > 0) != ctrl[0])
      fail($sformatf("%s: %0d WRC_LO and %0d WRC_HI sent", what, seen[CMD_WRC_LO], seen[CMD_WRC_HI]));
    if ((seen[CMD_WRM] > 0) == ctrl[1] || (seen[CMD_RMW] > 0) != ctrl[1])
      fail($sformatf("%s: %0d WRM and %0d RMW sent", what, seen[CMD_WRM], seen[CMD_RMW]));
  endtask

  // Write CTRL while masked line writes wait at mc_ with mc_cmd_ready low
  // Only the line write held at mc_ is known to be classified before the write, so only it must
  // keep the old kind. The model judges the two behind it by their arrival and the window.
  task automatic held_across_ctrl(bit [1:0] from_ctrl, bit [1:0] to_ctrl);
    tb_flit flit;
    bit [15:0] tags[$];
    bit [15:0] later[$];
    bit [15:0] held_tag;
    bit [2:0] held_kind;
    string what;
    what = $sformatf("CTRL %0d to %0d with a masked line write held at mc_", from_ctrl, to_ctrl);
    note(what);
    set_ctrl(from_ctrl);
    ready_mode = READY_LOW;
    for (int i = 0; i < 3; i++)
      tags.push_back(new_tag());
    flit = new_flit();
    flit.partial(distinct_line(), tags[0], masked_enables(), random_line());
    flit.partial(distinct_line(), tags[1], masked_enables(), random_line());
    send(flit);
    flit = new_flit();
    flit.partial(distinct_line(), tags[2], masked_enables(), random_line());
    send(flit);
    while (link_active || link_queue.size() > 0)
      @(posedge lclk);

    // Wait for the first line write at mc_
    for (int waited = 0; waited < 40 && mc_cmd_valid !== 1'b1; waited++)
      @(posedge mclk);
    if (mc_cmd_valid !== 1'b1 || mc_cmd_ready !== 1'b0) begin
      fail($sformatf("%s: no command waits at mc_", what));
      return;
    end
    held_tag = mc_cmd_tag;
    held_kind = mc_cmd_kind;
    if (held_kind != (from_ctrl[1] ? CMD_RMW : CMD_WRM))
      fail($sformatf("%s: %s held before the write", what, command_name(held_kind)));
    model.classified_before(held_tag, $realtime);

    // Lines that arrive after the window take the new kind
    expect_write(REG_CTRL, {30'd0, to_ctrl}, "CTRL");
    mclk_cycles(RMW_SETTLE_CYCLES + 4);
    flit = new_flit();
    for (int i = 0; i < 2; i++) begin
      later.push_back(new_tag());
      flit.partial(distinct_line(), later[i], masked_enables(), random_line());
    end
    send(flit);
    while (link_active || link_queue.size() > 0)
      @(posedge lclk);
    mclk_cycles(20);
    if (mc_cmd_valid !== 1'b1 || mc_cmd_tag != held_tag || mc_cmd_kind != held_kind)
      fail($sformatf("%s: mc_ shows %s tag %04h (valid %b), held %s tag %04h", what, command_name(mc_cmd_kind),
                     mc_cmd_tag, mc_cmd_valid, command_name(held_kind), held_tag));
    ready_mode = READY_ALTERNATE;
    drain(what);
    if (!kind_of_tag.exists(held_tag) || kind_of_tag[held_tag] != held_kind)
      fail($sformatf("%s: line write tag %04h held at mc_ across the write not sent as %s", what, held_tag,
                     command_name(held_kind)));
    foreach (tags[i])
      if (!kind_of_tag.exists(tags[i]))
        fail($sformatf("%s: line write tag %04h not sent", what, tags[i]));
    foreach (later[i])
      if (!kind_of_tag.exists(later[i]) || kind_of_tag[later[i]] != (to_ctrl[1] ? CMD_RMW : CMD_WRM))
        fail($sformatf("%s: line write tag %04h sent after the window not as %s", what, later[i],
                       to_ctrl[1] ? "RMW" : "WRM"));
  endtask

  // Pulse a request-path reset with RMW_EN set, the next flit waiting at the link
  // The flit starts with a masked write and goes out as soon as lk_flit_ready rises.
  task automatic first_after_reset(bit link, int k);
    tb_flit flit;
    bit [15:0] tag;
    string what;
    int waited;
    tag = new_tag();
    flit = new_flit();
    flit.partial(distinct_line(), tag, masked_enables(), random_line());
    flit.read(distinct_line(), new_tag());
    flit.partial(distinct_line(), new_tag(), masked_enables(), random_line());
    ready_mode = k % 3 == 2 ? READY_RANDOM : READY_HIGH;
    pulse_random(link, k % 2 == 0, pulse_width(k, link ? lclk_period : mclk_period), what);
    waited = 0;
    while (lpath != PATH_LOW && waited < 100) begin
      @(posedge lclk);
      waited++;
    end
    send(flit);
    wait_path_up(what);
    after_reset(what);
    drain(what);
    if (!kind_of_tag.exists(tag))
      fail($sformatf("%s: first masked line write (tag %04h) not sent", what, tag));
    else if (kind_of_tag[tag] != CMD_RMW)
      fail($sformatf("%s: first masked line write (tag %04h) sent as %s, expected RMW", what, tag,
                     command_name(kind_of_tag[tag])));
  endtask

  // Assert ahb_hresetn for one hclk edge while masked lines flow with RMW_EN set
  task automatic hresetn_with_traffic();
    int rmw_before;
    int wrm_before;
    int started_before;
    note("ahb_hresetn with masked line writes flowing and RMW_EN set");
    set_ctrl(2'b11);
    make_pool(16);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    rmw_before = kinds_taken[CMD_RMW];
    started_before = flits_started;
    for (int i = 0; i < 40; i++)
      send(random_flit(2, 1, 4, 1, 5));

    // Reset halfway through the flits, so that lines still arrive after it at any mclk period
    for (int waited = 0; waited < 4000 && flits_started - started_before < 20; waited++)
      @(posedge lclk);
    if (kinds_taken[CMD_RMW] == rmw_before)
      fail("no RMW sent before ahb_hresetn");
    wrm_before = kinds_taken[CMD_WRM];
    ahb_reset_left = 1;
    hclk_cycles(3);
    while (!ahb_hresetn)
      @(posedge hclk);
    expect_read(REG_CTRL, 32'h1, "CTRL after ahb_hresetn");
    drain("traffic across ahb_hresetn");
    if (kinds_taken[CMD_WRM] == wrm_before)
      fail("no WRM sent after ahb_hresetn");
    note($sformatf("%0d WRM after ahb_hresetn", kinds_taken[CMD_WRM] - wrm_before));
  endtask

  task automatic run_rmw();
    ahb_transfer list[$];
    bit [31:0] expected[$];
    note("ID and CTRL bit 1");
    expect_read(REG_ID, id_value, "ID");
    if (id_value[7:0] < 8'h02)
      fail($sformatf("ID revision %02h is below 2, so RMW_EN does not exist", id_value[7:0]));
    expect_read(REG_CTRL, 32'h1, "CTRL");

    // Each read right behind a write takes the value forwarded from its data phase
    list.push_back(ahb_push(1, REG_CTRL, 32'h2));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    expected.push_back(32'h2);
    list.push_back(ahb_push(0, REG_ID, '0));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    expected.push_back(32'h2);
    list.push_back(ahb_push(1, REG_CTRL, 32'hFFFF_FFFD));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    expected.push_back(32'h1);
    list.push_back(ahb_push(1, REG_CTRL, 32'h3));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    expected.push_back(32'h3);
    list.push_back(ahb_push(0, REG_CTRL, '0));
    expected.push_back(32'h3);
    list.push_back(ahb_push(1, REG_CTRL, 32'h1));
    list.push_back(ahb_push(0, REG_CTRL, '0));
    expected.push_back(32'h1);
    foreach (list[i])
      ahb_wait(list[i]);
    foreach (list[i])
      if (list[i].error)
        fail($sformatf("CTRL transfer %0d got ERROR", i));
    for (int i = 0, e = 0; i < list.size(); i++)
      if (!list[i].write && list[i].addr == REG_CTRL) begin
        if (list[i].rdata != expected[e])
          fail($sformatf("CTRL read %0d reads %08h, expected %08h", e, list[i].rdata, expected[e]));
        e++;
      end
    if (list[2].rdata != id_value)
      fail($sformatf("ID reads %08h", list[2].rdata));

    for (int ctrl = 0; ctrl < 4; ctrl++)
      every_kind(ctrl[1:0]);
    check_counters("after every kind");
    if (model.commands[CMD_WRM] == 0 || model.commands[CMD_RMW] == 0)
      fail("CMD_WRM was not checked with both WRM and RMW sent");

    held_across_ctrl(2'b01, 2'b11);
    held_across_ctrl(2'b11, 2'b01);
    held_across_ctrl(2'b00, 2'b10);
    held_across_ctrl(2'b10, 2'b00);
    check_counters("after CTRL writes with commands held");

    note("first masked line write after request-path resets with RMW_EN set");
    set_ctrl(2'b11);
    for (int k = 0; k < 6; k++)
      first_after_reset(1, k);
    for (int k = 0; k < 6; k++)
      first_after_reset(0, k);
    registers_after_reset("request-path resets", 32'h3);
    check_counters("after request-path resets");

    hresetn_with_traffic();
    check_counters("after ahb_hresetn");
  endtask

  // Snapshots while merged writes are looked up

  // Request kinds in request order, as the snapmerge run builds them
  localparam int ORDER_READ = 0;
  localparam int ORDER_LINE_WRITE = 1;
  localparam int ORDER_MERGED_WRITE = 2;
  int order_kinds[$];

  // Two or three writes to one new line, the two-write flits with reads of other lines around them
  function automatic tb_flit merging_flit();
    tb_flit flit;
    bit [45:0] line;
    int writes;
    flit = new_flit();
    line = distinct_line();
    writes = $urandom_range(3) == 0 ? 2 : 3;
    for (int w = 0; w < writes; w++) begin
      if (writes == 2 && flit.room() >= 1 + 6 * (writes - w) && $urandom_range(1) == 0) begin
        flit.read(distinct_line(), new_tag());
        order_kinds.push_back(ORDER_READ);
      end
      if (writes == 2 && $urandom_range(1) == 0)
        flit.partial(line, new_tag(), enables_of($urandom_range(EN_STYLES - 1)), random_line());
      else
        flit.write(line, new_tag(), random_line());
      order_kinds.push_back(w == 0 ? ORDER_LINE_WRITE : ORDER_MERGED_WRITE);
    end
    while (writes == 2 && flit.room() > 0 && $urandom_range(2) != 0) begin
      flit.read(distinct_line(), new_tag());
      order_kinds.push_back(ORDER_READ);
    end
    return flit;
  endfunction

  task automatic read_lookup_counters(output bit [31:0] reads, output bit [31:0] writes, output bit [31:0] merges);
    ahb_transfer transfers[3];
    transfers[0] = ahb_push(0, REG_READS, '0);
    transfers[1] = ahb_push(0, REG_WRITES, '0);
    transfers[2] = ahb_push(0, REG_MERGES, '0);
    foreach (transfers[i]) begin
      ahb_wait(transfers[i]);
      if (transfers[i].error)
        fail($sformatf("read of counter %03h got ERROR", transfers[i].addr));
    end
    reads = transfers[0].rdata;
    writes = transfers[1].rdata;
    merges = transfers[2].rdata;
  endtask

  // Hold one snapshot against the request order
  // The lookup takes requests in request order and the lclk counters are copied in one cycle, so
  // the first WRITES writes must hold exactly MERGES merged writes. READS must cover the reads
  // ahead of write WRITES and none past write WRITES + 1.
  task automatic check_snapshot_order(int number, bit [31:0] base_reads, bit [31:0] base_writes,
                                      bit [31:0] base_merges, output bit before_merge);
    bit [31:0] reads;
    bit [31:0] writes;
    bit [31:0] merges;
    int wanted;
    int writes_seen;
    int merged;
    int reads_seen;
    int reads_low;
    int reads_high;
    take_snapshot();
    read_lookup_counters(reads, writes, merges);
    reads -= base_reads;
    writes -= base_writes;
    merges -= base_merges;

    // Walk the first WRITES writes
    wanted = int'(writes);
    writes_seen = 0;
    merged = 0;
    reads_seen = 0;
    reads_low = 0;
    reads_high = -1;
    before_merge = 0;
    foreach (order_kinds[i]) begin
      if (order_kinds[i] == ORDER_READ) begin
        reads_seen++;
      end else if (writes_seen == wanted) begin
        reads_high = reads_seen;
        before_merge = order_kinds[i] == ORDER_MERGED_WRITE;
        break;
      end else begin
        writes_seen++;
        merged += order_kinds[i] == ORDER_MERGED_WRITE;
        if (writes_seen == wanted)
          reads_low = reads_seen;
      end
    end
    if (reads_high < 0)
      reads_high = reads_seen;

    if (writes_seen < wanted) begin
      fail($sformatf("snapshot %0d: WRITES %0d, but only %0d writes were sent", number, writes, writes_seen));
      return;
    end
    if (merges > merged)
      fail($sformatf("snapshot %0d: MERGES ahead of WRITES, MERGES %0d with WRITES %0d, whose writes hold %0d merged",
                     number, merges, writes, merged));
    else if (merges < merged)
      fail($sformatf("snapshot %0d: MERGES behind WRITES, MERGES %0d with WRITES %0d, whose writes hold %0d merged",
                     number, merges, writes, merged));
    if (reads < reads_low || reads > reads_high)
      fail($sformatf("snapshot %0d: READS %0d with WRITES %0d, expected %0d to %0d reads", number, reads, writes,
                     reads_low, reads_high));
  endtask

  task automatic run_snapmerge();
    bit [31:0] base_reads;
    bit [31:0] base_writes;
    bit [31:0] base_merges;
    bit before_merge;
    int snapshots;
    int before_merges;
    note("snapshots while merged writes are looked up");
    ready_mode = READY_HIGH;
    order_kinds.delete();
    take_snapshot();
    read_lookup_counters(base_reads, base_writes, base_merges);
    snapshots = 0;
    before_merges = 0;

    // Sweep the SNAP write over the flits
    // Each round starts the flits from an idle block a fraction of an lclk cycle after an hclk
    // edge, and writes SNAP a whole number of hclk cycles later. The two clocks drift against each
    // other, so the rounds also fall at every phase of lclk within one hclk cycle.
    for (int eighth = 0; eighth < 8; eighth++) begin
      for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
        link_hold = 1;
        for (int i = 0; i < 28; i++)
          send(merging_flit());
        @(posedge hclk);
        #(eighth * lclk_period / 8.0);
        link_hold = 0;
        hclk_cycles(wait_cycles);
        check_snapshot_order(snapshots, base_reads, base_writes, base_merges, before_merge);
        snapshots++;
        before_merges += before_merge;
        drain($sformatf("snapshot %0d hclk cycles into the flits, start %0d/8 lclk cycle after hclk", wait_cycles,
                        eighth), 20.0);
      end
      note($sformatf("%0d snapshots so far, %0d of them between the writes of one merge", snapshots, before_merges));
    end

    // Make sure the sweep reached the merges
    if (before_merges < snapshots / 4)
      fail($sformatf("only %0d of %0d snapshots fell between the writes of one merge, expected a quarter at least",
                     before_merges, snapshots));
    check_snapshot_order(snapshots, base_reads, base_writes, base_merges, before_merge);
    check_counters("after the snapshot sweep");
  endtask

  // Pending-line table filled with line writes held at mc_
  // Each write is to a new line and mc_cmd_ready stays low, so the lookup must take writes until
  // PENDING_LINES lines are pending before it holds one back.
  task automatic run_tablefill();
    bit [31:0] value[17];
    bit [31:0] base_writes;
    bit [31:0] writes;
    bit [31:0] last_writes;
    longint still_since;
    longint start;
    int pending_lines;
    int flits;
    int base_flits;

    // Take the table size, 40 as built unless +pending_lines names another
    // The bench also runs on the netlist, where the block has no parameters to read.
    pending_lines = 40;
    void'($value$plusargs("pending_lines=%d", pending_lines));

    // Offer three writes more than the table holds, in 15 flits at least
    flits = (pending_lines + 3 + 2) / 3;
    if (flits < 15)
      flits = 15;
    note($sformatf("%0d line writes in %0d flits with mc_cmd_ready low, table of %0d lines", 3 * flits, flits,
                   pending_lines));
    take_snapshot();
    read_counters(value);
    base_writes = value[8];
    base_flits = flits_started;

    // Hold mc_cmd_ready low, then queue the flits back to back
    // The link sends a queued flit only when it holds a credit, and the test goes on at once, so
    // WRITES is watched even when the block keeps flits waiting at the link.
    ready_mode = READY_LOW;
    mclk_cycles(4);
    for (int i = 0; i < flits; i++)
      send(three_writes());

    // Wait until WRITES stops moving
    start = lclk_cycle;
    still_since = lclk_cycle;
    last_writes = base_writes;
    while (lclk_cycle - still_since < 1000) begin
      lclk_cycles(50);
      take_snapshot();
      read_counters(value);
      if (value[8] != last_writes) begin
        last_writes = value[8];
        still_since = lclk_cycle;
      end
      if (lclk_cycle - start > 20000) begin
        fail($sformatf("WRITES still moving 20000 lclk cycles after the flits were sent (%0d)", value[8] - base_writes));
        break;
      end
    end
    writes = last_writes - base_writes;
    note($sformatf("lookup stopped at WRITES %0d, %0d of %0d flits sent, %0d credits at the link", writes,
                   flits_started - base_flits, flits, credits));

    // Require a full table before the hold
    take_snapshot();
    read_counters(value);
    if (value[8] - base_writes != writes)
      fail($sformatf("WRITES moved from %0d to %0d after it had stood still for 1000 lclk cycles", writes,
                     value[8] - base_writes));
    if (writes < pending_lines)
      fail($sformatf("lookup held requests back at WRITES %0d with mc_cmd_ready low, expected the table to fill to %0d lines first",
                     writes, pending_lines));

    // Release mc_cmd_ready and check every command
    ready_mode = READY_HIGH;
    drain("table fill", 20.0);
    check_counters("after the table fill");
  endtask

  // Run selection, reset and verdict
  initial begin : watchdog
    real limit;

    // Default to 100,000 cycles of the slower request clock, once the clocks know their periods
    @(posedge lclk);
    if (!$value$plusargs("watchdog_us=%f", watchdog_us))
      watchdog_us = 100.0 * slow_period();
    limit = watchdog_us * 1000.0;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
    finishing = 1;
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int seed;
    string runs;
    string names[$];
    int start;
    seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", runs))
      runs = "slots";
    test_name = runs;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("id=%h", id_value)) begin
      $display("ERROR: no expected ID given (+id=HEX)");
      $display("BENCH FAIL");
      $finish;
    end

    // Take the crossing depth, which differs between builds of the block
    if (!$value$plusargs("crossing_edges=%d", crossing_edges)) begin
      $display("ERROR: no crossing depth given (+crossing_edges=N, mclk edges from the write pointer capture to the mc_ output load)");
      $display("BENCH FAIL");
      $finish;
    end else if (crossing_edges < 1 || crossing_edges + 1 > MC_LATENCY_CYCLES) begin
      $display("ERROR: +crossing_edges=%0d is outside 1 to %0d, the depths that meet the bound of %0d mclk cycles at mc_",
               crossing_edges, MC_LATENCY_CYCLES - 1, MC_LATENCY_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    $display("[0.000 ns] %s: lclk %0.3f ns, mclk %0.3f ns, hclk %0.3f ns, ID %08h", test_name, lclk_period, mclk_period,
             hclk_period, id_value);

    // Assert the resets with an edge, release them apart, the AHB one on its own
    #0.2;
    lrst_n = 0;
    mrst_n = 0;
    #(12.0 * lclk_period);
    mrst_n = 1;
    #(3.5 * lclk_period);
    lrst_n = 1;
    wait_path_up("first reset");
    while (!ahb_hresetn)
      @(posedge hclk);
    note("out of reset");

    // Split a list such as ready,malformed into runs that follow each other in one simulation
    start = 0;
    for (int i = 0; i <= runs.len(); i++)
      if (i == runs.len() || runs[i] == ",") begin
        names.push_back(runs.substr(start, i - 1));
        start = i + 1;
      end
    foreach (names[i]) begin
      test_name = names[i];
      case (test_name)
        "slots": run_slots();
        "malformed": run_malformed();
        "merge": run_merge();
        "cases": run_cases();
        "full": run_full();
        "ready": run_ready();
        "dense": run_dense();
        "lrst": run_lrst();
        "linkreset": run_linkreset();
        "mrst": run_mrst();
        "hrst": run_hrst();
        "regs": run_regs();
        "workload": run_workload();
        "rmw": run_rmw();
        "snapmerge": run_snapmerge();
        "tablefill": run_tablefill();
        default: fail($sformatf("no run named %s", test_name));
      endcase
      if (i + 1 < names.size()) begin
        ready_mode = READY_HIGH;
        drain($sformatf("end of %s", test_name));
      end
    end

    ready_mode = READY_HIGH;
    drain("end of run");
    if (!finishing) begin
      note($sformatf("%0d commands checked, %0d flits sent", commands_taken, flit_serial));
      finishing = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
