// Extractor and staging writer unit testbench

`timescale 1ns/1ps

module fup_extractor_tb;

  typedef struct packed {
    int unsigned  flit;
    logic [3:0]   slot;
    logic         first;
    logic         write;
    logic         last;
    logic [45:0]  addr;
    logic [15:0]  tag;
    logic [63:0]  enables;
    logic [511:0] line;
  } request_t;

  typedef struct packed {
    logic [5:0]  entry;
    logic [63:0] data;
    logic [63:0] mask;
  } row_write_t;

  // Clocks
  logic lclk = 1'b0;
  logic mclk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.4705 lclk = ~lclk;
  always #0.625 mclk = ~mclk;

  // Link side and store
  logic         beat_valid;
  logic [6:0]   beat_addr;
  logic [511:0] beat_data;
  logic [7:0]   wr_ptr;
  logic         flit_done;
  logic         store_ren;
  logic [6:0]   store_raddr;
  logic [511:0] store_rdata;
  logic [511:0] store_mem [0:127];

  // Lookup side
  logic [1:0]   req_valid;
  logic [1:0]   req_write;
  logic [1:0]   req_last_write;
  logic [91:0]  req_addr;
  logic [31:0]  req_tag;
  logic [1:0]   take;
  logic [11:0]  res_entry;
  logic [1:0]   res_alloc;
  logic         staged_valid;
  logic [5:0]   staged_entry;

  // Window between the two units
  logic [511:0] win_data;
  logic [1:0]   win_head;
  logic [1:0]   win_head_write;
  logic [3:0]   win_carried;
  logic [3:0]   win_first;
  logic [3:0]   win_data_slot;
  logic [7:0]   win_data_index;
  logic [3:0]   win_be_slot;
  logic [3:0]   win_rwd_slot;

  // Memory side
  logic         rd_en;
  logic [5:0]   rd_entry;
  logic [511:0] rd_data;
  logic [63:0]  rd_enables;

  logic [31:0]  cnt_malformed;
  logic [31:0]  cnt_reads;
  logic [31:0]  cnt_writes;
  logic [31:0]  cnt_stalls;

  fup_extractor u_extract (
    .lclk           (lclk),
    .rst            (rst),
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

  fup_stage_write u_stage (
    .lclk           (lclk),
    .rst            (rst),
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

  // Scoreboard
  request_t     expect_requests[$];
  row_write_t   expect_line[8][$];
  row_write_t   expect_enable[$];
  logic [5:0]   expect_staged[$];
  logic [511:0] model_line [0:63];
  logic [511:0] model_line_known [0:63];
  logic [63:0]  model_enables [0:63];
  logic [63:0]  model_enables_known [0:63];

  int errors = 0;
  int flits_built = 0;
  int flits_started = 0;
  int flits_done = 0;
  int malformed_sent = 0;
  int reads_taken = 0;
  int writes_taken = 0;
  int merges_taken = 0;
  int stalls_seen = 0;
  int line_writes_seen = 0;

  // Stimulus controls
  logic [511:0] send_beats[$];
  bit           send_first[$];
  int           gap_percent = 0;
  int           stall_percent = 0;
  int           one_percent = 0;
  bit           stall_all = 0;
  bit           merge_on = 1;
  bit           hold_on = 0;
  logic [15:0]  hold_tag;
  int unsigned  load_ptr = 0;
  logic [15:0]  next_tag = 16'h0100;

  // Latency probe
  int           probe_flit = -1;
  int           probe_beat = -1;
  int           probe_request = -1;
  int           probe_stage = -1;

  // Responder model
  int unsigned  open_flit = 32'hFFFF_FFFF;
  logic [5:0]   open_entry [logic [45:0]];
  int           next_entry = 0;

  task automatic fail(input string text);
    errors++;
    $display("[tb] ERROR at cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Build flits
  logic [3:0]   build_kind [0:15];
  logic [127:0] build_slot [0:15];
  logic [3:0]   build_format;
  int           build_pos;

  function automatic logic [127:0] random_slot();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic start_flit();
    build_pos = 1;
    build_format = 4'h1;
    for (int s = 0; s < 16; s++) begin
      build_kind[s] = 4'd0;
      build_slot[s] = random_slot();
    end
  endtask

  task automatic put_empty();
    build_kind[build_pos] = 4'd0;
    build_pos++;
  endtask

  task automatic put_read(input logic [45:0] addr);
    build_kind[build_pos] = 4'd1;
    build_slot[build_pos][61:0] = {next_tag, addr};
    next_tag++;
    build_pos++;
  endtask

  task automatic put_write(input bit partial, input logic [45:0] addr);
    build_kind[build_pos] = partial ? 4'd3 : 4'd2;
    build_slot[build_pos][61:0] = {next_tag, addr};
    next_tag++;
    build_pos++;
    if (partial) begin
      build_kind[build_pos] = 4'd4;
      build_pos++;
    end
    for (int j = 0; j < 4; j++) begin
      build_kind[build_pos] = 4'd5;
      build_pos++;
    end
  endtask

  // Parse slot 0 the way the interface specification states the rules
  function automatic bit well_formed();
    int s;
    if (build_format != 4'h1) return 0;
    s = 1;
    while (s <= 15) begin
      case (build_kind[s])
        4'd0, 4'd1: s = s + 1;
        4'd2: begin
          for (int i = 1; i <= 4; i++) begin
            if (s + i > 15 || build_kind[s+i] != 4'd5) return 0;
          end
          s = s + 5;
        end
        4'd3: begin
          if (s + 1 > 15 || build_kind[s+1] != 4'd4) return 0;
          for (int i = 2; i <= 5; i++) begin
            if (s + i > 15 || build_kind[s+i] != 4'd5) return 0;
          end
          s = s + 6;
        end
        default: return 0;
      endcase
    end
    return 1;
  endfunction

  task automatic finish_flit();
    logic [511:0] beat;
    request_t     request;
    int           last_write;
    bit           first;

    build_slot[0][3:0] = build_format;
    for (int s = 1; s < 16; s++) begin
      build_slot[0][4*s +: 4] = build_kind[s];
    end
    for (int b = 0; b < 4; b++) begin
      beat = {build_slot[4*b+3], build_slot[4*b+2], build_slot[4*b+1], build_slot[4*b]};
      send_beats.push_back(beat);
      send_first.push_back(b == 0);
    end

    if (!well_formed()) begin
      malformed_sent++;
    end else begin
      last_write = 0;
      for (int s = 1; s < 16; s++) begin
        if (build_kind[s] == 4'd2 || build_kind[s] == 4'd3) last_write = s;
      end
      first = 1;
      for (int s = 1; s < 16; s++) begin
        if (build_kind[s] >= 4'd1 && build_kind[s] <= 4'd3) begin
          request = '0;
          request.flit = flits_built;
          request.slot = s[3:0];
          request.first = first;
          request.addr = build_slot[s][45:0];
          request.tag = build_slot[s][61:46];
          request.write = build_kind[s] != 4'd1;
          request.last = s == last_write;
          if (build_kind[s] == 4'd2) begin
            request.enables = '1;
            request.line = {build_slot[s+4], build_slot[s+3], build_slot[s+2], build_slot[s+1]};
          end
          if (build_kind[s] == 4'd3) begin
            request.enables = build_slot[s+1][63:0];
            request.line = {build_slot[s+5], build_slot[s+4], build_slot[s+3], build_slot[s+2]};
          end
          expect_requests.push_back(request);
          first = 0;
        end
      end
    end
    flits_built++;
  endtask

  // Build a random flit, sometimes with a corrupted header
  logic [45:0] line_pool [0:7];

  function automatic logic [45:0] random_line();
    if ($urandom_range(99) < 50) return line_pool[$urandom_range(7)];
    return {$urandom, $urandom};
  endfunction

  task automatic random_flit(input int read_weight, input int write_weight, input int bad_percent);
    int choice;
    start_flit();
    while (build_pos <= 15) begin
      choice = $urandom_range(99);
      if (choice < write_weight && build_pos <= 10 && $urandom_range(1) == 1) begin
        put_write(1, random_line());
      end else if (choice < write_weight && build_pos <= 11) begin
        put_write(0, random_line());
      end else if (choice < write_weight + read_weight) begin
        put_read(random_line());
      end else begin
        put_empty();
      end
    end
    if ($urandom_range(99) < bad_percent) begin
      if ($urandom_range(3) == 0) begin
        build_format = 4'($urandom_range(15));
      end else begin
        build_kind[$urandom_range(15, 1)] = 4'($urandom_range(15));
      end
    end
    finish_flit();
  endtask

  // Emulate the beat register and the store writes
  always @(posedge lclk) begin
    cycle = cycle + 1;
    if (rst) begin
      beat_valid <= 1'b0;
      wr_ptr <= 8'd0;
      load_ptr = 0;
    end else begin
      if (beat_valid) begin
        store_mem[beat_addr] <= beat_data;
        wr_ptr <= wr_ptr + 8'd1;
      end
      if (send_beats.size() > 0 && $urandom_range(99) >= gap_percent && (!send_first[0] || flits_started - flits_done < 32)) begin
        if (send_first[0]) begin
          if (flits_started == probe_flit) probe_beat = cycle;
          flits_started++;
        end
        beat_valid <= 1'b1;
        beat_addr <= load_ptr[6:0];
        beat_data <= send_beats.pop_front();
        void'(send_first.pop_front());
        load_ptr++;
      end else begin
        beat_valid <= 1'b0;
      end
    end
  end

  // Read the store with one cycle of latency
  always @(posedge lclk) begin
    if (!rst && store_ren) begin
      if (beat_valid && store_raddr == beat_addr) fail("store row read in the cycle it is written");
      store_rdata <= store_mem[store_raddr];
    end
  end

  // Check one presented request
  task automatic check_request(input int index, input request_t expected);
    if (req_write[index] !== expected.write) fail($sformatf("request %0d write flag %b, expected %b (flit %0d slot %0d)", index, req_write[index], expected.write, expected.flit, expected.slot));
    if (req_last_write[index] !== expected.last) fail($sformatf("request %0d last-write flag %b, expected %b (flit %0d slot %0d)", index, req_last_write[index], expected.last, expected.flit, expected.slot));
    if (req_addr[46*index +: 46] !== expected.addr) fail($sformatf("request %0d address %h, expected %h (flit %0d slot %0d)", index, req_addr[46*index +: 46], expected.addr, expected.flit, expected.slot));
    if (req_tag[16*index +: 16] !== expected.tag) fail($sformatf("request %0d tag %h, expected %h (flit %0d slot %0d)", index, req_tag[16*index +: 16], expected.tag, expected.flit, expected.slot));
  endtask

  function automatic bit decide(input request_t request);
    if (stall_all) return 0;
    if (hold_on && request.tag == hold_tag) return 0;
    if ($urandom_range(99) < stall_percent) return 0;
    return 1;
  endfunction

  function automatic logic [63:0] expand(input logic [7:0] bytes);
    logic [63:0] bits;
    for (int i = 0; i < 8; i++) bits[8*i +: 8] = {8{bytes[i]}};
    return bits;
  endfunction

  // Assign an entry and queue the staging writes of a taken request
  task automatic commit(input request_t request, output logic [5:0] entry, output logic alloc);
    row_write_t row;
    if (request.flit != open_flit) begin
      open_entry.delete();
      open_flit = request.flit;
    end
    entry = 6'($urandom);
    alloc = 1'($urandom);
    if (request.write) begin
      if (merge_on && open_entry.exists(request.addr)) begin
        entry = open_entry[request.addr];
        alloc = 1'b0;
        merges_taken++;
      end else begin
        entry = next_entry[5:0];
        next_entry++;
        alloc = 1'b1;
        open_entry[request.addr] = entry;
      end
      for (int k = 0; k < 8; k++) begin
        row.entry = entry;
        row.data = request.line[64*k +: 64];
        row.mask = expand(request.enables[8*k +: 8]);
        expect_line[k].push_back(row);
      end
      row.entry = entry;
      row.data = alloc ? request.enables : '1;
      row.mask = alloc ? '1 : request.enables;
      expect_enable.push_back(row);
      expect_staged.push_back(entry);
      writes_taken++;
      if (request.last) open_entry.delete();
    end else begin
      if (open_entry.exists(request.addr)) open_entry.delete(request.addr);
      reads_taken++;
    end
  endtask

  // Answer the lookup
  task automatic respond();
    request_t   first;
    request_t   second;
    bit         accept_first;
    bit         accept_second;
    bit         go_first;
    bit         go_second;
    logic [5:0] entry_first;
    logic [5:0] entry_second;
    logic       alloc_first;
    logic       alloc_second;

    accept_first = 1;
    accept_second = 1;
    entry_first = 6'($urandom);
    entry_second = 6'($urandom);
    alloc_first = 1'($urandom);
    alloc_second = 1'($urandom);
    if (req_valid === 2'b10) fail("second request presented without a first");
    if ($isunknown(req_valid)) fail("request valid unknown");

    if (req_valid[0]) begin
      if (expect_requests.size() == 0) begin
        fail("request presented where none is expected");
      end else begin
        first = expect_requests[0];
        check_request(0, first);
        if (first.first && first.flit == probe_flit && probe_request < 0) probe_request = cycle;
        if (req_valid[1]) begin
          if (expect_requests.size() < 2) begin
            fail("second request presented where none is expected");
          end else begin
            second = expect_requests[1];
            check_request(1, second);
            if (second.flit != first.flit || second.slot[3:2] != first.slot[3:2]) fail("window spans two beats");
          end
        end else if (expect_requests.size() > 1 && expect_requests[1].flit == first.flit && expect_requests[1].slot[3:2] == first.slot[3:2]) begin
          fail($sformatf("window holds one header where two are ready (flit %0d slot %0d)", first.flit, first.slot));
        end
        accept_first = decide(first);
        if (req_valid[1]) accept_second = accept_first && decide(second) && $urandom_range(99) >= one_percent;
      end
    end

    // Drive take, with free values for absent requests
    take[0] = req_valid[0] ? accept_first : 1'($urandom);
    if (req_valid[1]) take[1] = accept_second;
    else if (req_valid[0]) take[1] = $urandom_range(1) == 1 ? 1'b1 : accept_first;
    else take[1] = 1'($urandom);

    go_first = take[0] || !req_valid[0];
    go_second = go_first && (take[1] || !req_valid[1]);
    if (req_valid != 2'b00 && !go_second) stalls_seen++;
    if (req_valid[0] && go_first && expect_requests.size() > 0) begin
      commit(expect_requests.pop_front(), entry_first, alloc_first);
    end
    if (req_valid[1] && go_second && expect_requests.size() > 0) begin
      commit(expect_requests.pop_front(), entry_second, alloc_second);
    end
    res_entry = {entry_second, entry_first};
    res_alloc = {alloc_second, alloc_first};
  endtask

  always @(negedge lclk) begin
    if (rst) begin
      take = 2'b11;
      res_entry = 12'd0;
      res_alloc = 2'd0;
    end else begin
      respond();
    end
  end

  // Check staging writes
  task automatic check_line(input int macro, input logic [5:0] addr, input logic [63:0] data, input logic [63:0] mask);
    row_write_t expected;
    line_writes_seen++;
    if (macro == 0 && probe_request >= 0 && probe_stage < 0) probe_stage = cycle;
    if (expect_line[macro].size() == 0) begin
      fail($sformatf("unexpected write to line macro %0d row %0d", macro, addr));
      return;
    end
    expected = expect_line[macro].pop_front();
    if (addr !== expected.entry || data !== expected.data || mask !== expected.mask)
      fail($sformatf("line macro %0d: row %0d data %h mask %h, expected row %0d data %h mask %h", macro, addr, data, mask, expected.entry, expected.data, expected.mask));
    model_line[addr][64*macro +: 64] = (model_line[addr][64*macro +: 64] & ~mask) | (data & mask);
    model_line_known[addr][64*macro +: 64] = model_line_known[addr][64*macro +: 64] | mask;
  endtask

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : watch
      always @(negedge lclk) begin
        if (!rst && u_stage.line[g].u_ram.wen === 1'b1) begin
          check_line(g, u_stage.line[g].u_ram.waddr, u_stage.line[g].u_ram.wdata, u_stage.line[g].u_ram.wmask);
        end
      end
    end
  endgenerate

  always @(negedge lclk) begin
    row_write_t expected;
    if (!rst && u_stage.u_enables.wen === 1'b1) begin
      if (expect_enable.size() == 0) begin
        fail("unexpected enable-row write");
      end else begin
        expected = expect_enable.pop_front();
        if (u_stage.u_enables.waddr !== expected.entry || u_stage.u_enables.wdata !== expected.data || u_stage.u_enables.wmask !== expected.mask)
          fail($sformatf("enable row %0d data %h mask %h, expected row %0d data %h mask %h", u_stage.u_enables.waddr, u_stage.u_enables.wdata, u_stage.u_enables.wmask, expected.entry, expected.data, expected.mask));
      end
      model_enables[u_stage.u_enables.waddr] = (model_enables[u_stage.u_enables.waddr] & ~u_stage.u_enables.wmask) | (u_stage.u_enables.wdata & u_stage.u_enables.wmask);
      model_enables_known[u_stage.u_enables.waddr] = model_enables_known[u_stage.u_enables.waddr] | u_stage.u_enables.wmask;
    end
    if (!rst && staged_valid === 1'b1) begin
      if (expect_staged.size() == 0) fail("unexpected staged_valid");
      else if (staged_entry !== expect_staged.pop_front()) fail($sformatf("staged_entry %0d out of order", staged_entry));
    end
    if (!rst && flit_done === 1'b1) begin
      if (expect_requests.size() > 0 && expect_requests[0].flit <= flits_done) fail($sformatf("flit %0d done before its requests were taken", flits_done));
      flits_done++;
      if (flits_done > flits_started) fail("more flit_done pulses than flits");
    end
  end

  // Wait until every queued flit is done and staged
  task automatic drain(input string name);
    int limit;
    limit = cycle + 20000;
    while ((flits_done < flits_built || expect_staged.size() > 0) && cycle < limit) @(negedge lclk);
    repeat (4) @(negedge lclk);
    if (flits_done != flits_built) fail($sformatf("%s: %0d of %0d flits done", name, flits_done, flits_built));
    for (int k = 0; k < 8; k++) begin
      if (expect_line[k].size() != 0) fail($sformatf("%s: %0d writes to line macro %0d missing", name, expect_line[k].size(), k));
    end
    if (expect_enable.size() != 0) fail($sformatf("%s: %0d enable-row writes missing", name, expect_enable.size()));
    if (expect_staged.size() != 0) fail($sformatf("%s: %0d staged_valid pulses missing", name, expect_staged.size()));
    if (expect_requests.size() != 0) fail($sformatf("%s: %0d requests never presented", name, expect_requests.size()));
    $display("[tb] %-34s done at cycle %0d: flits %0d, reads %0d, writes %0d, merges %0d, malformed %0d, errors %0d",
             name, cycle, flits_done, reads_taken, writes_taken, merges_taken, malformed_sent, errors);
  endtask

  task automatic set_mode(input int gaps, input int stalls, input int ones);
    gap_percent = gaps;
    stall_percent = stalls;
    one_percent = ones;
  endtask

  // Three full-line writes in every flit
  task automatic three_writes_flit();
    start_flit();
    put_write(0, random_line());
    put_write(0, random_line());
    put_write(0, random_line());
    finish_flit();
  endtask

  task automatic test_full_lines();
    int start;
    int count;
    set_mode(0, 0, 0);
    count = 40;
    while (send_beats.size() > 0 || beat_valid) @(negedge lclk);
    for (int i = 0; i < count; i++) three_writes_flit();
    while (!beat_valid) @(negedge lclk);
    start = cycle;
    drain("three full-line writes");
    $display("[tb] FIGURE full_line_cycles_per_flit_x100 %0d", (cycle - 4 - start) * 100 / count);
    if (cycle - 4 - start > 4 * count + 6) fail($sformatf("three full-line writes: %0d cycles for %0d flits", cycle - 4 - start, count));
  endtask

  task automatic test_latency();
    set_mode(0, 0, 0);
    repeat (10) @(negedge lclk);
    probe_flit = flits_built;
    probe_beat = -1;
    probe_request = -1;
    probe_stage = -1;
    start_flit();
    put_write(0, random_line());
    put_read(random_line());
    put_write(1, random_line());
    finish_flit();
    drain("latency from idle");
    $display("[tb] FIGURE beat_to_request_cycles %0d", probe_request - probe_beat);
    $display("[tb] FIGURE beat_to_staging_cycles %0d", probe_stage - probe_beat);
    if (probe_request - probe_beat != 1) fail("first request not looked up in the cycle after its beat was registered");
    if (probe_stage - probe_beat != 2) fail("first data slot not staged two cycles after its beat was registered");
    probe_flit = -1;
  endtask

  task automatic test_store_rate();
    int start;
    int count;
    set_mode(0, 0, 0);
    count = 40;
    for (int i = 0; i < count; i++) three_writes_flit();
    while (!beat_valid) @(negedge lclk);
    start = cycle;
    repeat (20) @(negedge lclk);
    stall_all = 1;
    repeat (60) @(negedge lclk);
    stall_all = 0;
    drain("store rate after a 60-cycle stall");
    $display("[tb] FIGURE stalled_run_cycles %0d (bound %0d)", cycle - 4 - start, 4 * count + 60 + 6);
    if (cycle - 4 - start > 4 * count + 60 + 6) fail("the store does not deliver one beat per cycle after a stall");
  endtask

  task automatic test_partial_writes();
    set_mode(0, 0, 0);
    start_flit();
    put_write(1, random_line());
    put_write(1, random_line());
    put_read(random_line());
    put_read(random_line());
    put_read(random_line());
    finish_flit();
    start_flit();
    put_read(random_line());
    put_read(random_line());
    put_write(1, random_line());
    put_write(0, random_line());
    put_read(random_line());
    put_read(random_line());
    finish_flit();
    start_flit();
    put_empty();
    put_read(random_line());
    put_empty();
    put_write(0, random_line());
    put_empty();
    put_write(1, random_line());
    finish_flit();
    for (int i = 0; i < 30; i++) random_flit(10, 60, 0);
    drain("partial writes (RWDP)");
    set_mode(30, 20, 20);
    for (int i = 0; i < 30; i++) random_flit(10, 60, 0);
    drain("partial writes, stalls and gaps");
  endtask

  // A 15-read flit takes 8 windows and a ten-reads-then-write flit 7
  task automatic test_dense();
    int start;
    set_mode(0, 0, 0);
    for (int n = 0; n < 4; n++) begin
      start_flit();
      for (int i = 0; i < 15; i++) put_read(random_line());
      finish_flit();
      start_flit();
      for (int i = 0; i < 10; i++) put_read(random_line());
      put_write(0, random_line());
      finish_flit();
    end
    while (!beat_valid) @(negedge lclk);
    start = cycle;
    drain("header-dense (15 reads, ten reads then a write)");
    $display("[tb] FIGURE dense_run_cycles %0d (60 windows, bound 66)", cycle - 4 - start);
    if (cycle - 4 - start > 66) fail("header-dense flits do not get one window per cycle");
    set_mode(0, 30, 0);
    for (int n = 0; n < 4; n++) begin
      start_flit();
      for (int i = 0; i < 15; i++) put_read(random_line());
      finish_flit();
      start_flit();
      for (int i = 0; i < 10; i++) put_read(random_line());
      put_write(0, random_line());
      finish_flit();
    end
    drain("header-dense with stalls");
  endtask

  task automatic test_merges();
    logic [45:0] line;
    set_mode(0, 0, 0);
    line = random_line();
    start_flit();
    put_write(0, line);
    put_write(1, line);
    put_read(random_line());
    put_read(random_line());
    put_read(random_line());
    put_read(random_line());
    finish_flit();
    start_flit();
    put_write(1, line);
    put_read(line);
    put_write(0, line);
    put_empty();
    finish_flit();
    start_flit();
    put_write(1, line);
    put_write(1, line);
    put_empty();
    put_empty();
    put_empty();
    finish_flit();
    drain("merges into one line write");
    if (merges_taken < 2) fail("merge cases did not merge");
  endtask

  task automatic test_malformed();
    int bad_before;
    set_mode(0, 0, 0);
    bad_before = malformed_sent;
    // Wrong format
    start_flit();
    put_write(0, random_line());
    build_format = 4'h2;
    finish_flit();
    // Reserved kind
    start_flit();
    put_read(random_line());
    put_read(random_line());
    build_kind[3] = 4'd9;
    finish_flit();
    // RWD too late for its data
    start_flit();
    for (int i = 0; i < 11; i++) put_read(random_line());
    build_kind[12] = 4'd2;
    build_kind[13] = 4'd5;
    build_kind[14] = 4'd5;
    build_kind[15] = 4'd5;
    finish_flit();
    three_writes_flit();
    // Byte enables without an RWDP
    start_flit();
    put_read(random_line());
    build_kind[2] = 4'd4;
    finish_flit();
    // Data without a write
    start_flit();
    put_write(0, random_line());
    build_kind[7] = 4'd5;
    finish_flit();
    // RWDP missing its byte enables
    start_flit();
    put_write(1, random_line());
    build_kind[2] = 4'd5;
    finish_flit();
    // RWD with three data slots
    start_flit();
    put_write(0, random_line());
    build_kind[5] = 4'd1;
    finish_flit();
    three_writes_flit();
    drain("malformed flits");
    if (malformed_sent - bad_before != 7) fail("malformed test built the wrong number of bad flits");
  endtask

  task automatic test_partial_take();
    logic [45:0] line;
    int limit;
    set_mode(0, 0, 100);
    for (int i = 0; i < 20; i++) random_flit(40, 30, 0);
    drain("partial take, second header refused");

    // Hold a write that is the second header behind the last data of the write before it
    set_mode(0, 0, 0);
    line = random_line();
    hold_tag = next_tag + 16'd2;
    hold_on = 1;
    start_flit();
    put_write(0, random_line());
    put_read(random_line());
    put_write(0, line);
    put_read(random_line());
    put_read(random_line());
    put_read(random_line());
    put_read(random_line());
    finish_flit();
    limit = cycle + 200;
    while (!(expect_requests.size() > 0 && expect_requests[0].tag == hold_tag) && cycle < limit) @(negedge lclk);
    repeat (8) @(negedge lclk);
    if (expect_staged.size() != 0) fail("a held write kept back the data of the write before it");
    for (int k = 0; k < 8; k++) begin
      if (expect_line[k].size() != 0) fail("a held write kept back a data slot of the write before it");
    end
    $display("[tb] held write at cycle %0d: earlier write fully staged: %s", cycle, expect_staged.size() == 0 ? "yes" : "no");
    hold_on = 0;
    drain("partial take, held write");
  endtask

  // Reset in mid-traffic and start again from empty
  task automatic test_reset();
    set_mode(10, 10, 10);
    for (int i = 0; i < 30; i++) random_flit(35, 35, 5);
    repeat (70) @(negedge lclk);
    rst = 1'b1;
    send_beats.delete();
    send_first.delete();
    expect_requests.delete();
    for (int k = 0; k < 8; k++) expect_line[k].delete();
    expect_enable.delete();
    expect_staged.delete();
    for (int e = 0; e < 64; e++) begin
      model_line_known[e] = '0;
      model_enables_known[e] = '0;
    end
    repeat (8) @(negedge lclk);
    flits_built = 0;
    flits_started = 0;
    flits_done = 0;
    malformed_sent = 0;
    reads_taken = 0;
    writes_taken = 0;
    merges_taken = 0;
    stalls_seen = 0;
    open_flit = 32'hFFFF_FFFF;
    rst = 1'b0;
    $display("[tb] reset in mid-traffic at cycle %0d, released after 8 cycles", cycle);
    if (cnt_reads != 0 || cnt_writes != 0 || cnt_stalls != 0 || cnt_malformed != 0) fail("counters not cleared by reset");
    three_writes_flit();
    for (int i = 0; i < 20; i++) random_flit(35, 35, 5);
    drain("after a mid-traffic reset");
  endtask

  task automatic test_random(input int count);
    for (int i = 0; i < count; i++) begin
      if (i % 50 == 0) set_mode($urandom_range(40), $urandom_range(40), $urandom_range(50));
      random_flit(35, 35, 8);
    end
    drain("random flits and responses");
  endtask

  // Read the staging rows back on mclk
  task automatic read_back();
    int rows;
    rows = 0;
    for (int e = 0; e < 64; e++) begin
      if (model_line_known[e] == '0 && model_enables_known[e] == '0) continue;
      @(negedge mclk);
      rd_en = 1'b1;
      rd_entry = e[5:0];
      @(negedge mclk);
      rd_en = 1'b0;
      if ((rd_data & model_line_known[e]) !== (model_line[e] & model_line_known[e])) fail($sformatf("row %0d line data differs on read-back", e));
      if ((rd_enables & model_enables_known[e]) !== (model_enables[e] & model_enables_known[e])) fail($sformatf("row %0d enables differ on read-back", e));
      rows++;
    end
    $display("[tb] read back %0d staging rows on mclk", rows);
  endtask

  task automatic check_counters();
    repeat (4) @(negedge lclk);
    $display("[tb] counters: malformed %0d reads %0d writes %0d stalls %0d", cnt_malformed, cnt_reads, cnt_writes, cnt_stalls);
    if (cnt_malformed != malformed_sent) fail($sformatf("MALFORMED %0d, expected %0d", cnt_malformed, malformed_sent));
    if (cnt_reads != reads_taken) fail($sformatf("READS %0d, expected %0d", cnt_reads, reads_taken));
    if (cnt_writes != writes_taken) fail($sformatf("WRITES %0d, expected %0d", cnt_writes, writes_taken));
    if (cnt_stalls != stalls_seen) fail($sformatf("STALLS %0d, expected %0d", cnt_stalls, stalls_seen));
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int i = 0; i < 8; i++) line_pool[i] = {$urandom, $urandom};
    for (int e = 0; e < 64; e++) begin
      model_line[e] = '0;
      model_line_known[e] = '0;
      model_enables[e] = '0;
      model_enables_known[e] = '0;
    end
    rd_en = 1'b0;
    rd_entry = 6'd0;
    take = 2'b11;
    rst = 1'b1;
    repeat (6) @(negedge lclk);
    rst = 1'b0;
    $display("[tb] reset released at cycle %0d", cycle);

    test_full_lines();
    test_latency();
    test_store_rate();
    test_partial_writes();
    test_dense();
    test_merges();
    test_malformed();
    test_partial_take();
    test_reset();
    test_random(400);
    check_counters();
    read_back();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0);
    $display("[tb] watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
