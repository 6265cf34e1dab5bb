// Register block unit testbench

`timescale 1ns/1ps

module fup_regs_tb;

  localparam real HCLK_PERIOD = 4.0;
  localparam real LCLK_PERIOD = 0.941;
  localparam real MCLK_PERIOD = 1.25;
  localparam real DRIVE_DELAY = 0.2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SNAP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FLITS = 12'h010;
  localparam logic [11:0] ADDR_CMD_RD = 12'h02C;
  localparam logic [11:0] ADDR_READY_STALLS = 12'h040;

  // Expected ID, from the bench's design description
  logic [31:0] id_value;
  initial begin
    if (!$value$plusargs("id=%h", id_value)) begin
      $display("ERROR: no expected ID given (+id=HEX)");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // counter model: every counter moves each cycle, each with its own slope
  localparam logic [31:0] L_OFFSET = 32'd1000003;
  localparam logic [31:0] M_OFFSET = 32'd777767;

  typedef struct {
    logic [1:0] trans;
    logic sel;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [31:0] wdata;
    bit expect_error;
    bit check_data;
    logic [31:0] expect_data;
    int other_waits;
  } transfer_t;

  typedef struct {
    bit error;
    logic [31:0] rdata;
    logic [31:0] l_at;
    logic [31:0] m_at;
  } response_t;

  logic hclk = 1'b0;
  logic lclk = 1'b0;
  logic mclk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic l_dp_rst = 1'b1;
  logic m_dp_rst = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic m_bc8_enable;

  logic l_ahb_rst;
  logic m_ahb_rst;
  logic h_l_dp_rst;
  logic h_m_dp_rst;

  logic [31:0] l_cycle = '0;
  logic [31:0] m_cycle = '0;
  logic [31:0] l_count [7];
  logic [31:0] m_count [6];

  // another slave may hold the bus while this one is not in a data phase
  logic other_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~other_wait;

  // reset synchronizers of the reset block
  fup_sync u_sync_l_ahb (.clk(lclk), .d(~ahb_hresetn), .q(l_ahb_rst));
  fup_sync u_sync_m_ahb (.clk(mclk), .d(~ahb_hresetn), .q(m_ahb_rst));
  fup_sync u_sync_h_l (.clk(hclk), .d(l_dp_rst), .q(h_l_dp_rst));
  fup_sync u_sync_h_m (.clk(hclk), .d(m_dp_rst), .q(h_m_dp_rst));

  fup_regs dut (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .lclk(lclk),
    .mclk(mclk),
    .l_ahb_rst(l_ahb_rst),
    .m_ahb_rst(m_ahb_rst),
    .l_dp_rst(l_dp_rst),
    .m_dp_rst(m_dp_rst),
    .h_l_dp_rst(h_l_dp_rst),
    .h_m_dp_rst(h_m_dp_rst),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .l_cnt_flits(l_count[0]),
    .l_cnt_malformed(l_count[1]),
    .l_cnt_framing(l_count[2]),
    .l_cnt_reads(l_count[3]),
    .l_cnt_writes(l_count[4]),
    .l_cnt_merges(l_count[5]),
    .l_cnt_stalls(l_count[6]),
    .m_cnt_rd(m_count[0]),
    .m_cnt_wr(m_count[1]),
    .m_cnt_wrc(m_count[2]),
    .m_cnt_wrm(m_count[3]),
    .m_cnt_cmp(m_count[4]),
    .m_cnt_ready_stalls(m_count[5]),
    .m_bc8_enable(m_bc8_enable)
  );

  // three unrelated clocks at their real periods
  // start each clock at a random phase
  initial begin
    #(0.3 + $urandom_range(0, 999) * HCLK_PERIOD / 1000.0);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    #(0.1 + $urandom_range(0, 999) * LCLK_PERIOD / 1000.0);
    forever #(LCLK_PERIOD / 2) lclk = ~lclk;
  end

  initial begin
    #(0.1 + $urandom_range(0, 999) * MCLK_PERIOD / 1000.0);
    forever #(MCLK_PERIOD / 2) mclk = ~mclk;
  end

  // counters, cleared by their own domain reset
  always @(posedge lclk) begin
    if (l_dp_rst)
      l_cycle <= '0;
    else
      l_cycle <= l_cycle + 32'd1;
  end

  always @(posedge mclk) begin
    if (m_dp_rst)
      m_cycle <= '0;
    else
      m_cycle <= m_cycle + 32'd1;
  end

  always @(*) begin
    for (int k = 0; k < 7; k++)
      l_count[k] = l_cycle * 32'(k + 1) + L_OFFSET * 32'(k);
    for (int k = 0; k < 6; k++)
      m_count[k] = m_cycle * 32'(k + 2) + M_OFFSET * 32'(k);
  end

  int errors = 0;
  longint h_cycle = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ps (hclk cycle %0d): %s", $time, h_cycle, text);
  endfunction

  // slave outputs while ahb_hresetn is low
  bit reset_seen = 1'b0;
  always @(posedge hclk) begin
    h_cycle++;
    if (reset_seen && (!ahb_hreadyout || ahb_hresp))
      fail("hreadyout low or hresp high during reset");
    if (h_cycle > 1 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata}))
      fail("slave output unknown");
    reset_seen = !ahb_hresetn;
  end

  longint m_cycles_run = 0;
  always @(posedge mclk) begin
    m_cycles_run++;
    if (m_cycles_run > 4 && $isunknown(m_bc8_enable))
      fail("m_bc8_enable unknown");
  end

  // bus master
  transfer_t transfers[$];
  response_t responses[$];
  bit release_with_first = 1'b0;
  bit reset_on_error = 1'b0;

  task automatic drive_address(int index);
    if (index < transfers.size()) begin
      ahb_hsel = transfers[index].sel;
      ahb_htrans = transfers[index].trans;
      ahb_haddr = transfers[index].addr;
      ahb_hwrite = transfers[index].write;
      ahb_hsize = transfers[index].size;
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = IDLE;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'b010;
    end
  endtask

  // run the queued transfers back to back and collect their responses
  task automatic run_transfers();
    int address_index = 0;
    int data_index = -1;
    int waits_left = 0;
    bit error_first = 1'b0;
    responses.delete();
    @(posedge hclk);
    #(DRIVE_DELAY);
    if (release_with_first)
      ahb_hresetn = 1'b1;
    release_with_first = 1'b0;
    drive_address(0);
    ahb_hwdata = $urandom;
    while (responses.size() < transfers.size()) begin
      logic ready;
      logic resp;
      logic [31:0] rdata;
      @(posedge hclk);
      ready = ahb_hready;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      if (other_wait) begin
        if (!ahb_hreadyout || resp)
          fail("slave answers during another slave's data phase");
      end else if (data_index >= 0) begin
        if (!ready) begin
          if (!resp || error_first)
            fail($sformatf("transfer %0d: wait state that is not the first ERROR cycle", data_index));
          error_first = 1'b1;
          if (reset_on_error) begin
            #(DRIVE_DELAY);
            ahb_hresetn = 1'b0;
            ahb_hsel = 1'b0;
            ahb_htrans = IDLE;
            reset_on_error = 1'b0;
            transfers.delete();
            return;
          end
        end else begin
          response_t answer;
          answer.error = resp;
          answer.rdata = rdata;
          answer.l_at = l_cycle;
          answer.m_at = m_cycle;
          responses.push_back(answer);
          if (resp && !error_first)
            fail($sformatf("transfer %0d: one-cycle ERROR", data_index));
          if (transfers[data_index].expect_error != resp)
            fail($sformatf("transfer %0d at %h: hresp %0d, expected %0d", data_index, transfers[data_index].addr,
                           resp, transfers[data_index].expect_error));
          else if (transfers[data_index].check_data && rdata !== transfers[data_index].expect_data)
            fail($sformatf("transfer %0d at %h: read %h, expected %h", data_index, transfers[data_index].addr,
                           rdata, transfers[data_index].expect_data));
          error_first = 1'b0;
        end
      end else if (!ready || resp) begin
        fail("slave not ready before the first transfer");
      end
      #(DRIVE_DELAY);
      if (ready) begin
        data_index = address_index;
        address_index++;
        drive_address(address_index);
        if (data_index < transfers.size() && transfers[data_index].write)
          ahb_hwdata = transfers[data_index].wdata;
        else
          ahb_hwdata = $urandom;
        if (data_index < transfers.size())
          waits_left = transfers[data_index].other_waits;
      end
      other_wait = waits_left > 0;
      if (waits_left > 0) begin
        waits_left--;
        ahb_hwdata = $urandom;
      end
    end
    transfers.delete();
  endtask

  function automatic void add(logic [1:0] trans, logic [11:0] addr, logic write, logic [31:0] wdata,
                              bit expect_error, bit check_data, logic [31:0] expect_data);
    transfer_t item;
    item.trans = trans;
    item.sel = 1'b1;
    item.addr = addr;
    item.write = write;
    item.size = 3'b010;
    item.wdata = wdata;
    item.expect_error = expect_error;
    item.check_data = check_data;
    item.expect_data = expect_data;
    item.other_waits = 0;
    transfers.push_back(item);
  endfunction

  function automatic void add_read(logic [11:0] addr, bit expect_error, logic [31:0] expect_data);
    add(NONSEQ, addr, 1'b0, '0, expect_error, !expect_error, expect_data);
  endfunction

  function automatic void add_peek(logic [11:0] addr);
    add(NONSEQ, addr, 1'b0, '0, 1'b0, 1'b0, '0);
  endfunction

  function automatic void add_write(logic [11:0] addr, logic [31:0] wdata, bit expect_error);
    add(NONSEQ, addr, 1'b1, wdata, expect_error, 1'b0, '0);
  endfunction

  task automatic read_word(logic [11:0] addr, output logic [31:0] value);
    add_peek(addr);
    run_transfers();
    value = responses[0].rdata;
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic ahb_reset(int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    hclk_cycles(cycles);
    release_with_first = 1'b1;
  endtask

  // snapshot and check that each group was copied in one cycle of its clock
  logic [31:0] mark_l;
  logic [31:0] mark_m;
  longint mark_cycle;

  task automatic mark_snapshot();
    mark_l = l_cycle;
    mark_m = m_cycle;
    mark_cycle = h_cycle;
  endtask

  // writes is 0 for a snapshot that the caller started after mark_snapshot
  task automatic snapshot_check(string name, int writes);
    logic [31:0] l_before;
    logic [31:0] m_before;
    logic [31:0] l_after;
    logic [31:0] m_after;
    logic [31:0] value;
    logic [31:0] counters [13];
    int polls = 0;
    int busy_reads = 0;
    int first_read = 1;
    logic [31:0] second_l;
    logic [31:0] second_m;
    longint start_cycle;
    longint busy_cycles;
    if (writes == 0) begin
      l_before = mark_l;
      m_before = mark_m;
      start_cycle = mark_cycle;
    end else begin
      l_before = l_cycle;
      m_before = m_cycle;
      start_cycle = h_cycle;
      // a second write lands one cycle into BUSY and must start nothing
      add_write(ADDR_SNAP, $urandom, 1'b0);
      if (writes > 1) begin
        add_peek(ADDR_SNAP);
        add_write(ADDR_SNAP, $urandom, 1'b0);
        first_read = 3;
      end
      for (int i = 0; i < 20; i++)
        add_peek(ADDR_SNAP);
      run_transfers();
      second_l = responses[first_read - 1].l_at;
      second_m = responses[first_read - 1].m_at;
      while (busy_reads < 20 && responses[first_read + busy_reads].rdata[0])
        busy_reads++;
      if (busy_reads == 0)
        fail($sformatf("%s: BUSY not set by the write", name));
      for (int i = busy_reads; i < 20; i++)
        if (responses[first_read + i].rdata[0])
          fail($sformatf("%s: BUSY rose again", name));
    end
    value = 32'd1;
    while (value[0] && polls < 40) begin
      read_word(ADDR_SNAP, value);
      polls++;
    end
    l_after = l_cycle;
    m_after = m_cycle;
    if (writes > 1) begin
      l_after = second_l;
      m_after = second_m;
    end
    busy_cycles = (writes == 0) ? h_cycle - start_cycle : longint'(busy_reads);
    if (value[0])
      fail($sformatf("%s: BUSY still high after %0d polls", name, polls));
    if (busy_cycles > 16)
      fail($sformatf("%s: snapshot took %0d hclk cycles", name, busy_cycles));
    for (int k = 0; k < 13; k++)
      add_peek(ADDR_FLITS + 12'(4 * k));
    add_read(ADDR_SNAP, 1'b0, 32'd0);
    add_read(ADDR_STATUS, 1'b0, {29'd0, 1'b0, h_m_dp_rst, h_l_dp_rst});
    add_read(ADDR_SNAP, 1'b0, 32'd0);
    run_transfers();
    for (int k = 0; k < 13; k++)
      counters[k] = responses[k].rdata;
    for (int k = 1; k < 7; k++)
      if (counters[k] != counters[0] * 32'(k + 1) + L_OFFSET * 32'(k))
        fail($sformatf("%s: lclk counter %0d is not from the same cycle as FLITS", name, k));
    for (int k = 1; k < 6; k++)
      if (counters[7 + k] != (counters[7] / 2) * 32'(k + 2) + M_OFFSET * 32'(k))
        fail($sformatf("%s: mclk counter %0d is not from the same cycle as CMD_RD", name, k));
    if (counters[0] < l_before || counters[0] > l_after)
      fail($sformatf("%s: lclk snapshot of cycle %0d outside %0d..%0d", name, counters[0], l_before, l_after));
    if (counters[7] / 2 < m_before || counters[7] / 2 > m_after)
      fail($sformatf("%s: mclk snapshot of cycle %0d outside %0d..%0d", name, counters[7] / 2, m_before, m_after));
    $display("  %s: BUSY for %0d hclk cycles, lclk cycle %0d, mclk cycle %0d", name, busy_cycles,
             counters[0], counters[7] / 2);
  endtask

  // mclk cycles until m_bc8_enable shows a value
  task automatic wait_bc8(logic value, int limit, string name);
    int waited = 0;
    while (m_bc8_enable !== value && waited < limit) begin
      @(posedge mclk);
      waited++;
    end
    if (m_bc8_enable !== value)
      fail($sformatf("%s: m_bc8_enable not %0d after %0d mclk cycles", name, value, limit));
    else
      $display("  %s: m_bc8_enable %0d after %0d mclk cycles", name, value, waited);
  endtask

  task automatic domain_reset(bit lclk_side, bit value);
    if (lclk_side) begin
      @(posedge lclk);
      #(DRIVE_DELAY / 4);
      l_dp_rst = value;
    end else begin
      @(posedge mclk);
      #(DRIVE_DELAY / 4);
      m_dp_rst = value;
    end
  endtask

  // watchdog
  initial begin
    #(200000.0);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] value;

    $display("fup_regs_tb: reset");
    hclk_cycles(4);
    domain_reset(1'b1, 1'b0);
    domain_reset(1'b0, 1'b0);
    hclk_cycles(4);
    release_with_first = 1'b1;

    $display("fup_regs_tb: transfers in the first cycle after ahb_hresetn");
    add_write(ADDR_CTRL, 32'h0, 1'b0);
    add_read(ADDR_CTRL, 1'b0, 32'h0);
    add_read(ADDR_ID, 1'b0, id_value);
    run_transfers();
    wait_bc8(1'b0, 8, "CTRL write after reset");
    ahb_reset(2);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    add_read(ADDR_ID, 1'b0, id_value);
    run_transfers();

    $display("fup_regs_tb: back-to-back reads and writes");
    hclk_cycles(8);
    add_read(ADDR_ID, 1'b0, id_value);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    add_read(ADDR_SNAP, 1'b0, 32'h0);
    add_read(ADDR_STATUS, 1'b0, 32'h0);
    add_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
    add_read(ADDR_CTRL, 1'b0, 32'h2);
    add_write(ADDR_CTRL, 32'h0000_0003, 1'b0);
    add_write(ADDR_CTRL, 32'h0000_0000, 1'b0);
    add_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    add_write(ADDR_CTRL, 32'h0, 1'b0);
    add_read(ADDR_CTRL, 1'b0, 32'h0);
    add_read(ADDR_ID, 1'b0, id_value);
    run_transfers();
    wait_bc8(1'b0, 8, "CTRL after a write burst");
    add_write(ADDR_CTRL, 32'h1, 1'b0);
    run_transfers();
    wait_bc8(1'b1, 8, "CTRL set");
    add_write(ADDR_CTRL, 32'h0, 1'b0);
    run_transfers();
    wait_bc8(1'b0, 8, "CTRL cleared");

    $display("fup_regs_tb: IDLE, BUSY and unselected transfers");
    add(IDLE, ADDR_CTRL, 1'b1, 32'h1, 1'b0, 1'b0, '0);
    add(BUSY, ADDR_CTRL, 1'b1, 32'h1, 1'b0, 1'b0, '0);
    add(BUSY, ADDR_SNAP, 1'b1, 32'h1, 1'b0, 1'b0, '0);
    add(SEQ, ADDR_CTRL, 1'b0, '0, 1'b0, 1'b1, 32'h0);
    add(IDLE, 12'hFFF, 1'b0, '0, 1'b0, 1'b0, '0);
    add(BUSY, 12'h003, 1'b0, '0, 1'b0, 1'b0, '0);
    add(NONSEQ, ADDR_CTRL, 1'b1, 32'h1, 1'b0, 1'b0, '0);
    transfers[6].sel = 1'b0;
    add(SEQ, ADDR_SNAP, 1'b0, '0, 1'b0, 1'b1, 32'h0);
    add(SEQ, ADDR_CTRL, 1'b0, '0, 1'b0, 1'b1, 32'h0);
    run_transfers();

    $display("fup_regs_tb: address phase held by another slave");
    add_read(ADDR_CTRL, 1'b0, 32'h0);
    add(NONSEQ, ADDR_CTRL, 1'b0, '0, 1'b0, 1'b0, '0);
    transfers[1].sel = 1'b0;
    transfers[1].other_waits = 3;
    add_read(12'h044, 1'b1, '0);
    add(NONSEQ, ADDR_ID, 1'b1, '0, 1'b0, 1'b0, '0);
    transfers[3].sel = 1'b0;
    transfers[3].other_waits = 2;
    add_write(ADDR_CTRL, 32'h1, 1'b0);
    add(SEQ, ADDR_ID, 1'b1, '0, 1'b0, 1'b0, '0);
    transfers[5].sel = 1'b0;
    transfers[5].other_waits = 1;
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    run_transfers();

    $display("fup_regs_tb: ERROR responses");
    add_write(ADDR_CTRL, 32'h1, 1'b0);
    add(NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b1, 1'b0, '0);
    transfers[1].size = 3'b000;
    add(NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b1, 1'b0, '0);
    transfers[2].size = 3'b001;
    add(NONSEQ, ADDR_CTRL, 1'b1, 32'h0, 1'b1, 1'b0, '0);
    transfers[3].size = 3'b011;
    add(NONSEQ, 12'h006, 1'b1, 32'h0, 1'b1, 1'b0, '0);
    add(NONSEQ, 12'h005, 1'b0, '0, 1'b1, 1'b0, '0);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    add_read(12'h044, 1'b1, '0);
    add_write(12'h044, 32'h0, 1'b1);
    add_read(12'h080, 1'b1, '0);
    add_read(12'h400, 1'b1, '0);
    add_read(12'hFFC, 1'b1, '0);
    add_read(ADDR_READY_STALLS, 1'b0, 32'h0);
    add_write(ADDR_ID, 32'h0, 1'b0);
    add_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0);
    add_write(ADDR_FLITS, 32'h1234_5678, 1'b0);
    add_read(ADDR_ID, 1'b0, id_value);
    add_read(ADDR_STATUS, 1'b0, 32'h0);
    add_read(ADDR_FLITS, 1'b0, 32'h0);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    run_transfers();

    $display("fup_regs_tb: snapshot with all three clocks running");
    hclk_cycles(20);
    snapshot_check("first snapshot", 1);
    hclk_cycles(37);
    snapshot_check("second snapshot", 1);
    hclk_cycles(5);
    snapshot_check("SNAP written twice", 2);
    for (int i = 0; i < 10; i++) begin
      read_word(ADDR_SNAP, value);
      if (value != 32'd0)
        fail("a write while BUSY started a second snapshot");
    end
    for (int i = 0; i < 6; i++) begin
      hclk_cycles(1 + i);
      snapshot_check($sformatf("snapshot %0d", i), 1);
    end

    $display("fup_regs_tb: access while the mclk request path is in reset");
    add_write(ADDR_CTRL, 32'h0, 1'b0);
    run_transfers();
    wait_bc8(1'b0, 8, "CTRL cleared");
    domain_reset(1'b0, 1'b1);
    @(posedge mclk);
    @(posedge mclk);
    if (m_bc8_enable !== 1'b1)
      fail("m_bc8_enable not 1 during the mclk reset");
    hclk_cycles(4);
    add_read(ADDR_ID, 1'b0, id_value);
    add_read(ADDR_STATUS, 1'b0, 32'h2);
    add_read(ADDR_CTRL, 1'b1, '0);
    add_write(ADDR_CTRL, 32'h1, 1'b1);
    add_read(ADDR_SNAP, 1'b1, '0);
    add_write(ADDR_SNAP, 32'h1, 1'b1);
    add_read(ADDR_CMD_RD, 1'b1, '0);
    add_read(ADDR_READY_STALLS, 1'b1, '0);
    add_peek(ADDR_FLITS);
    add_peek(ADDR_FLITS + 12'h018);
    add_read(ADDR_SNAP, 1'b1, '0);
    run_transfers();
    if (m_bc8_enable !== 1'b1)
      fail("m_bc8_enable not 1 during the mclk reset");
    domain_reset(1'b0, 1'b0);
    wait_bc8(1'b0, 8, "CTRL back after the mclk reset");
    while (h_m_dp_rst)
      @(posedge hclk);
    add_read(ADDR_CTRL, 1'b0, 32'h0);
    add_read(ADDR_STATUS, 1'b0, 32'h0);
    run_transfers();
    snapshot_check("after the mclk reset", 1);

    $display("fup_regs_tb: access while the lclk request path is in reset");
    domain_reset(1'b1, 1'b1);
    hclk_cycles(4);
    add_read(ADDR_STATUS, 1'b0, 32'h1);
    add_read(ADDR_FLITS, 1'b1, '0);
    add_read(ADDR_FLITS + 12'h018, 1'b1, '0);
    add_write(ADDR_SNAP, 32'h1, 1'b1);
    add_read(ADDR_CTRL, 1'b0, 32'h0);
    add_write(ADDR_CTRL, 32'h1, 1'b0);
    add_peek(ADDR_CMD_RD);
    run_transfers();
    wait_bc8(1'b1, 8, "CTRL write during the lclk reset");
    domain_reset(1'b1, 1'b0);
    while (h_l_dp_rst)
      @(posedge hclk);
    add_read(ADDR_STATUS, 1'b0, 32'h0);
    run_transfers();
    snapshot_check("after the lclk reset", 1);

    $display("fup_regs_tb: both request paths in reset, in the first cycle after release");
    domain_reset(1'b1, 1'b1);
    domain_reset(1'b0, 1'b1);
    hclk_cycles(4);
    add_read(ADDR_STATUS, 1'b0, 32'h3);
    add_read(ADDR_SNAP, 1'b1, '0);
    run_transfers();
    domain_reset(1'b1, 1'b0);
    domain_reset(1'b0, 1'b0);
    while (h_l_dp_rst || h_m_dp_rst)
      @(posedge hclk);
    add_read(ADDR_STATUS, 1'b0, 32'h0);
    add_write(ADDR_CTRL, 32'h0, 1'b0);
    add_read(ADDR_CTRL, 1'b0, 32'h0);
    run_transfers();
    snapshot_check("after both resets", 1);

    $display("fup_regs_tb: domain reset during a snapshot");
    add_write(ADDR_SNAP, 32'h1, 1'b0);
    run_transfers();
    domain_reset(1'b0, 1'b1);
    hclk_cycles(3);
    domain_reset(1'b0, 1'b0);
    hclk_cycles(12);
    add_read(ADDR_SNAP, 1'b0, 32'h0);
    run_transfers();
    snapshot_check("after a reset during a snapshot", 1);

    $display("fup_regs_tb: ahb_hresetn during a snapshot and during an ERROR");
    wait_bc8(1'b0, 8, "CTRL before the bus reset");
    add_write(ADDR_SNAP, 32'h1, 1'b0);
    run_transfers();
    ahb_reset(1);
    add_read(ADDR_SNAP, 1'b0, 32'h0);
    add_read(ADDR_FLITS, 1'b0, 32'h0);
    add_read(ADDR_READY_STALLS, 1'b0, 32'h0);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    run_transfers();
    hclk_cycles(6);
    add_read(ADDR_SNAP, 1'b0, 32'h0);
    add_read(ADDR_FLITS, 1'b0, 32'h0);
    add_read(ADDR_FLITS + 12'h018, 1'b0, 32'h0);
    add_read(ADDR_CMD_RD, 1'b0, 32'h0);
    add_read(ADDR_READY_STALLS, 1'b0, 32'h0);
    run_transfers();
    wait_bc8(1'b1, 8, "CTRL after the bus reset");
    snapshot_check("right after the bus reset", 1);
    add_write(ADDR_CTRL, 32'h0, 1'b0);
    run_transfers();
    wait_bc8(1'b0, 8, "CTRL cleared");
    add_read(12'h100, 1'b1, '0);
    reset_on_error = 1'b1;
    run_transfers();
    hclk_cycles(3);
    release_with_first = 1'b1;
    mark_snapshot();
    add_write(ADDR_SNAP, 32'h1, 1'b0);
    add_read(ADDR_CTRL, 1'b0, 32'h1);
    run_transfers();
    snapshot_check("snapshot started at the bus reset release", 0);
    wait_bc8(1'b1, 8, "CTRL after the second bus reset");

    if (errors == 0) begin
      $display("fup_regs_tb: all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("fup_regs_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
