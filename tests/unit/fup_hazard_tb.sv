// Pending-line tracker unit testbench

`timescale 1ns/1ps

module fup_hazard_tb;

  parameter PENDING_LINES = 64;

  localparam MAX_REQUESTS = 8192;
  localparam MAX_WINDOWS = 8192;
  localparam MAX_LINES = 256;
  localparam FIFO_DEPTH = 16;
  localparam NONE = -1;

  localparam [1:0] KIND_RD = 2'd0;
  localparam [1:0] KIND_LINE = 2'd1;
  localparam [1:0] KIND_CMP = 2'd2;

  // Clock and design
  reg lclk = 1'b0;
  reg rst = 1'b1;
  reg [1:0] req_valid = 2'b00;
  reg [1:0] req_write = 2'b00;
  reg [1:0] req_last_write = 2'b00;
  reg [91:0] req_addr = 92'd0;
  reg [31:0] req_tag = 32'd0;
  reg staged_valid = 1'b0;
  reg [5:0] staged_entry = 6'd0;
  reg cmd_full = 1'b0;
  reg drain_valid = 1'b0;
  reg [5:0] drain_entry = 6'd0;

  wire [1:0] take;
  wire [11:0] res_entry;
  wire [1:0] res_alloc;
  wire cmd_push;
  wire [1:0] cmd_kind;
  wire [45:0] cmd_addr;
  wire [15:0] cmd_tag;
  wire [5:0] cmd_entry;
  wire drain_pop;
  wire [31:0] cnt_merges;

  always #0.4705 lclk = ~lclk;

  fup_hazard #(
    .PENDING_LINES(PENDING_LINES)
  ) dut (
    .lclk(lclk),
    .rst(rst),
    .scan_en(1'b0),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_last_write(req_last_write),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .take(take),
    .res_entry(res_entry),
    .res_alloc(res_alloc),
    .staged_valid(staged_valid),
    .staged_entry(staged_entry),
    .cmd_push(cmd_push),
    .cmd_kind(cmd_kind),
    .cmd_addr(cmd_addr),
    .cmd_tag(cmd_tag),
    .cmd_entry(cmd_entry),
    .cmd_full(cmd_full),
    .drain_valid(drain_valid),
    .drain_entry(drain_entry),
    .drain_pop(drain_pop),
    .cnt_merges(cnt_merges)
  );

  // Random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Error reporting
  int cycle = 0;
  int errors = 0;
  string test_name = "none";

  task automatic fail(string message);
    errors = errors + 1;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
  endtask

  // Line addresses
  logic [45:0] line_addr [MAX_LINES];

  task automatic make_lines();
    int unsigned high;
    int unsigned middle;
    for (int line = 0; line < MAX_LINES; line++) begin
      high = random_word();
      middle = random_word();
      line_addr[line] = {high[13:0], middle[23:0], line[7:0]};
    end
  endtask

  // Requests in request order
  int request_count;
  bit rq_write [MAX_REQUESTS];
  bit rq_last [MAX_REQUESTS];
  int rq_line [MAX_REQUESTS];
  int rq_group [MAX_REQUESTS];
  bit rq_expect_line [MAX_REQUESTS];
  int rq_entry [MAX_REQUESTS];
  int rq_lookup [MAX_REQUESTS];
  int rq_push [MAX_REQUESTS];
  int rq_staged [MAX_REQUESTS];

  // Windows as the extractor presents them
  int window_count;
  int window_head;
  int win_first [MAX_WINDOWS];
  int win_second [MAX_WINDOWS];
  int win_carry [MAX_WINDOWS];
  int win_pause [MAX_WINDOWS];

  // Knobs
  int pair_percent;
  int gap_max;
  int pause_percent;
  int pause_max;
  int pop_percent;
  int drain_delay_max;
  bit drain_hold;
  bit full_hold;

  task automatic set_knobs(int pair, int gap, int pause, int pause_length, int pop, int drain_delay);
    pair_percent = pair;
    gap_max = gap;
    pause_percent = pause;
    pause_max = pause_length;
    pop_percent = pop;
    drain_delay_max = drain_delay;
    drain_hold = 1'b0;
    full_hold = 1'b0;
  endtask

  // Flit builder
  int flit_items [16];
  int flit_size;
  int open_group [MAX_LINES];

  task automatic flit_begin();
    flit_size = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      open_group[line] = NONE;
    end
  endtask

  task automatic add_request(bit write, int line);
    int id;
    id = request_count;
    request_count = request_count + 1;
    rq_write[id] = write;
    rq_last[id] = 1'b0;
    rq_line[id] = line;
    rq_entry[id] = NONE;
    rq_lookup[id] = NONE;
    rq_push[id] = NONE;
    rq_staged[id] = NONE;
    flit_items[flit_size] = id;
    flit_size = flit_size + 1;

    // Expected grouping: a read ends the open group of its line
    if (!write) begin
      rq_group[id] = NONE;
      rq_expect_line[id] = 1'b0;
      open_group[line] = NONE;
    end else if (open_group[line] == NONE) begin
      rq_group[id] = id;
      rq_expect_line[id] = 1'b1;
      open_group[line] = id;
    end else begin
      rq_group[id] = open_group[line];
      rq_expect_line[id] = 1'b0;
    end
  endtask

  task automatic add_read(int line);
    add_request(1'b0, line);
  endtask

  task automatic add_write(int line);
    add_request(1'b1, line);
  endtask

  task automatic add_window(int first, int second, int carry);
    win_first[window_count] = first;
    win_second[window_count] = second;
    win_carry[window_count] = carry;
    win_pause[window_count] = chance(pause_percent) ? 1 + random_below(pause_max) : 0;
    window_count = window_count + 1;
  endtask

  // Cut the flit into windows: a write header ends its window, and its last
  // data slot is carried into a later window ahead of the next header.
  task automatic flit_mark_last();
    int last_write;
    last_write = NONE;
    for (int position = 0; position < flit_size; position++) begin
      if (rq_write[flit_items[position]]) begin
        last_write = flit_items[position];
      end
    end
    if (last_write != NONE) begin
      rq_last[last_write] = 1'b1;
    end
  endtask

  task automatic flit_end();
    int item;
    int carry;
    int first;
    int second;
    flit_mark_last();
    item = 0;
    carry = NONE;
    while (item < flit_size || carry != NONE) begin
      if (carry != NONE) begin
        for (int gap = random_below(gap_max + 1); gap > 0; gap--) begin
          add_window(NONE, NONE, NONE);
        end
      end
      first = NONE;
      second = NONE;
      if (item < flit_size) begin
        first = flit_items[item];
        item = item + 1;
        if (!rq_write[first] && item < flit_size && chance(pair_percent)) begin
          second = flit_items[item];
          item = item + 1;
        end
      end
      add_window(first, second, carry);
      carry = NONE;
      if (second != NONE && rq_write[second]) begin
        carry = second;
      end else if (second == NONE && first != NONE && rq_write[first]) begin
        carry = first;
      end
    end
  endtask

  // Random flit: up to 15 slots, at most three writes
  task automatic random_flit(int lines);
    int slots;
    int writes;
    int size;
    flit_begin();
    slots = 15;
    writes = 0;
    while (slots > 0) begin
      if (chance(10)) begin
        slots = slots - 1;
      end else if (writes < 3 && slots >= 5 && chance(45)) begin
        size = (slots >= 6 && chance(50)) ? 6 : 5;
        add_write(random_below(lines));
        writes = writes + 1;
        slots = slots - size;
      end else begin
        add_read(random_below(lines));
        slots = slots - 1;
      end
      if (chance(8)) begin
        slots = 0;
      end
    end
    flit_end();
  endtask

  // Command FIFO and drain model
  int fifo_kind [$];
  int fifo_entry [$];
  int drain_queue [$];
  int drain_ready [$];
  int entry_owner [64];
  int entry_outstanding [64];
  bit entry_busy [64];
  bit entry_released [64];
  int entry_free_at [64];
  int entry_drain_cycle [64];

  // Window presentation
  int pause_left;
  int staged_next;
  int lookups_in_drain_cycle;
  int stall_cycles;
  int peak_busy;
  int peak_queue;
  int peak_issue;

  task automatic reset_bench();
    request_count = 0;
    window_count = 0;
    window_head = 0;
    pause_left = NONE;
    staged_next = NONE;
    lookups_in_drain_cycle = 0;
    stall_cycles = 0;
    peak_busy = 0;
    peak_queue = 0;
    peak_issue = 0;
    fifo_kind.delete();
    fifo_entry.delete();
    drain_queue.delete();
    drain_ready.delete();
    for (int entry = 0; entry < 64; entry++) begin
      entry_owner[entry] = NONE;
      entry_outstanding[entry] = 0;
      entry_busy[entry] = 1'b0;
      entry_released[entry] = 1'b0;
      entry_free_at[entry] = NONE;
      entry_drain_cycle[entry] = NONE;
    end
  endtask

  // Drive inputs away from the rising edge
  always @(negedge lclk) begin
    req_valid <= 2'b00;
    req_write <= 2'b00;
    req_last_write <= 2'b00;
    staged_valid <= 1'b0;
    if (staged_next != NONE) begin
      staged_valid <= 1'b1;
      staged_entry <= rq_entry[staged_next][5:0];
    end
    if (window_head < window_count && pause_left == 0) begin
      if (win_first[window_head] != NONE) begin
        req_valid[0] <= 1'b1;
        req_write[0] <= rq_write[win_first[window_head]];
        req_last_write[0] <= rq_last[win_first[window_head]];
        req_addr[45:0] <= line_addr[rq_line[win_first[window_head]]];
        req_tag[15:0] <= win_first[window_head][15:0];
      end
      if (win_second[window_head] != NONE) begin
        req_valid[1] <= 1'b1;
        req_write[1] <= rq_write[win_second[window_head]];
        req_last_write[1] <= rq_last[win_second[window_head]];
        req_addr[91:46] <= line_addr[rq_line[win_second[window_head]]];
        req_tag[31:16] <= win_second[window_head][15:0];
      end
    end
    cmd_full <= full_hold || (fifo_kind.size() >= FIFO_DEPTH);
    drain_valid <= 1'b0;
    if (!drain_hold && drain_queue.size() != 0 && drain_ready[0] <= cycle) begin
      drain_valid <= 1'b1;
      drain_entry <= drain_queue[0][5:0];
    end
  end

  // Ordering rules of one line, checked at each command
  task automatic check_order(int id, int kind);
    for (int other = 0; other < request_count; other++) begin
      if (rq_line[other] == rq_line[id] && other != id) begin
        if (kind == KIND_RD && rq_write[other] && rq_expect_line[other] && other < id && rq_push[other] == NONE) begin
          fail($sformatf("RD %0d sent before the line write %0d ahead of it", id, other));
        end
        if (kind == KIND_LINE && !rq_write[other] && other < id && rq_push[other] == NONE) begin
          fail($sformatf("line write %0d sent before the earlier RD %0d", id, other));
        end
        if (kind == KIND_LINE && rq_write[other] && rq_expect_line[other] && other < id && rq_push[other] == NONE) begin
          fail($sformatf("line write %0d sent before the earlier line write %0d", id, other));
        end
      end
    end
  endtask

  // Observe the design at the rising edge
  always @(posedge lclk) begin
    int id;
    int entry;
    bit taken;
    cycle <= cycle + 1;
    if (!rst) begin

      // Commands into the FIFO
      if (cmd_push && !cmd_full) begin
        id = int'(cmd_tag);
        if (id >= request_count || rq_push[id] != NONE) begin
          fail($sformatf("unexpected command tag %0d", id));
        end else begin
          if (cmd_addr != line_addr[rq_line[id]]) begin
            fail($sformatf("command %0d has the wrong address", id));
          end
          if (!rq_write[id] && cmd_kind != KIND_RD) begin
            fail($sformatf("read %0d sent as kind %0d", id, cmd_kind));
          end
          if (rq_write[id] && rq_expect_line[id] && cmd_kind != KIND_LINE) begin
            fail($sformatf("write %0d sent as kind %0d, line write expected", id, cmd_kind));
          end
          if (rq_write[id] && !rq_expect_line[id] && cmd_kind != KIND_CMP) begin
            fail($sformatf("write %0d sent as kind %0d, CMP expected", id, cmd_kind));
          end
          if (rq_write[id] && int'(cmd_entry) != rq_entry[id]) begin
            fail($sformatf("write %0d sent with entry %0d, looked up as %0d", id, cmd_entry, rq_entry[id]));
          end
          if (rq_write[id] && !rq_expect_line[id] && rq_push[rq_group[id]] == NONE) begin
            fail($sformatf("CMP %0d sent before its line write %0d", id, rq_group[id]));
          end
          if (cmd_kind == KIND_LINE) begin
            entry = int'(cmd_entry);
            if (entry_outstanding[entry] != 0) begin
              fail($sformatf("line write %0d released with %0d writes not staged", id, entry_outstanding[entry]));
            end
            if (entry_released[entry]) begin
              fail($sformatf("entry %0d released twice", entry));
            end
            entry_released[entry] = 1'b1;
          end
          check_order(id, int'(cmd_kind));
          rq_push[id] = cycle;
          fifo_kind.push_back(int'(cmd_kind));
          fifo_entry.push_back(int'(cmd_entry));
        end
      end

      // Lookups
      if (window_head < window_count && pause_left == 0) begin
        taken = 1'b1;
        if (win_first[window_head] != NONE) begin
          taken = take[0];
        end
        if (take[1] && !take[0]) begin
          fail("take[1] without take[0]");
        end
        if (win_first[window_head] != NONE && !take[0]) begin
          stall_cycles = stall_cycles + 1;
        end
        for (int index = 0; index < 2; index++) begin
          id = (index == 0) ? win_first[window_head] : win_second[window_head];
          if (id != NONE && take[index]) begin
            rq_lookup[id] = cycle;
            for (int drained = 0; drained < 64; drained++) begin
              if (entry_drain_cycle[drained] == cycle - 1 && entry_owner[drained] != NONE && rq_line[entry_owner[drained]] == rq_line[id]) begin
                lookups_in_drain_cycle = lookups_in_drain_cycle + 1;
              end
            end
            if (rq_write[id]) begin
              entry = int'(res_entry[6*index +: 6]);
              rq_entry[id] = entry;
              if (res_alloc[index] != rq_expect_line[id]) begin
                fail($sformatf("write %0d allocation flag %0d, expected %0d", id, res_alloc[index], rq_expect_line[id]));
              end
              if (entry >= PENDING_LINES) begin
                fail($sformatf("write %0d given entry %0d", id, entry));
              end else if (res_alloc[index]) begin
                if (entry_busy[entry]) begin
                  fail($sformatf("write %0d allocated entry %0d, still in use", id, entry));
                end
                entry_busy[entry] = 1'b1;
                entry_owner[entry] = id;
                entry_released[entry] = 1'b0;
                entry_outstanding[entry] = 1;
              end else begin
                if (rq_group[id] != NONE && entry != rq_entry[rq_group[id]]) begin
                  fail($sformatf("write %0d merged into entry %0d, its line write has %0d", id, entry, rq_entry[rq_group[id]]));
                end
                if (entry_released[entry]) begin
                  fail($sformatf("write %0d merged into released entry %0d", id, entry));
                end
                entry_outstanding[entry] = entry_outstanding[entry] + 1;
              end
            end
          end
        end

        // Advance the window
        if (taken) begin
          staged_next <= win_carry[window_head];
          if (win_second[window_head] != NONE && !take[1]) begin
            win_first[window_head] = win_second[window_head];
            win_second[window_head] = NONE;
            win_carry[window_head] = NONE;
          end else begin
            window_head = window_head + 1;
            pause_left = NONE;
          end
        end else begin
          staged_next <= NONE;
        end
      end else begin
        staged_next <= NONE;
      end
      if (pause_left == NONE && window_head < window_count) begin
        pause_left = win_pause[window_head];
      end else if (pause_left > 0) begin
        pause_left = pause_left - 1;
      end

      // Last data slot staged
      if (staged_valid) begin
        entry = int'(staged_entry);
        if (entry_released[entry]) begin
          fail($sformatf("data staged into entry %0d after its line write left", entry));
        end
        entry_outstanding[entry] = entry_outstanding[entry] - 1;
        rq_staged[staged_next] = cycle;
      end

      // Memory side: take commands and return drained entries
      if (fifo_kind.size() != 0 && !full_hold && chance(pop_percent)) begin
        if (fifo_kind[0] == KIND_LINE) begin
          drain_queue.push_back(fifo_entry[0]);
          drain_ready.push_back(cycle + random_below(drain_delay_max + 1));
        end
        void'(fifo_kind.pop_front());
        void'(fifo_entry.pop_front());
      end
      if (drain_pop) begin
        if (!drain_valid) begin
          fail("drain_pop without drain_valid");
        end
        entry = int'(drain_entry);
        entry_free_at[entry] = cycle + 1;
        entry_drain_cycle[entry] = cycle;
        void'(drain_queue.pop_front());
        void'(drain_ready.pop_front());
      end
      for (int free_entry = 0; free_entry < 64; free_entry++) begin
        if (entry_free_at[free_entry] == cycle) begin
          entry_busy[free_entry] = 1'b0;
          entry_free_at[free_entry] = NONE;
        end
      end

      // Occupancy peaks
      if (PENDING_LINES - int'(dut.free_count) > peak_busy) begin
        peak_busy = PENDING_LINES - int'(dut.free_count);
      end
      if (int'(dut.queue_count) > peak_queue) begin
        peak_queue = int'(dut.queue_count);
      end
      if (int'(dut.issue_count) > peak_issue) begin
        peak_issue = int'(dut.issue_count);
      end
    end
  end

  // Run one test until every request has its command and the table is empty
  task automatic run_test(string name, int limit);
    int start;
    bit done;
    test_name = name;
    start = cycle;
    $display("TEST %s: %0d requests in %0d windows", name, request_count, window_count);
    done = 1'b0;
    while (!done && cycle - start < limit) begin
      @(posedge lclk);
      done = (window_head == window_count) && (fifo_kind.size() == 0) && (drain_queue.size() == 0);
      for (int id = 0; id < request_count; id++) begin
        if (rq_push[id] == NONE) begin
          done = 1'b0;
        end
      end
      done = done && (dut.entry_open == '0) && (dut.entry_issued == '0) && (staged_next == NONE);
    end
    repeat (3) @(posedge lclk);
    if (!done) begin
      fail($sformatf("not finished after %0d cycles", limit));
      for (int id = 0; id < request_count; id++) begin
        if (rq_push[id] == NONE) begin
          $display("  request %0d (%s, line %0d) lookup %0d has no command", id, rq_write[id] ? "write" : "read", rq_line[id], rq_lookup[id]);
        end
      end
    end
    if (dut.free_count != PENDING_LINES || dut.issue_count != 0 || dut.queue_count != 0) begin
      fail($sformatf("not idle: free %0d, issue list %0d, wait queue %0d", dut.free_count, dut.issue_count, dut.queue_count));
    end
    $display("TEST %s: done in %0d cycles, %0d stall cycles, peaks busy %0d queue %0d issue %0d", name, cycle - start, stall_cycles, peak_busy, peak_queue, peak_issue);
  endtask

  task automatic apply_reset();
    rst = 1'b1;
    reset_bench();
    repeat (3) @(posedge lclk);
    #0.2 rst = 1'b0;
  endtask

  function automatic int expected_merges();
    int count;
    count = 0;
    for (int id = 0; id < request_count; id++) begin
      if (rq_write[id] && !rq_expect_line[id]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  task automatic check_merges();
    if (int'(cnt_merges) != expected_merges()) begin
      fail($sformatf("MERGES %0d, expected %0d", cnt_merges, expected_merges()));
    end
  endtask

  // Directed tests
  task automatic test_allocate_merge();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 0);
    flit_begin();
    add_write(1);
    add_write(1);
    add_read(2);
    add_write(3);
    flit_end();
    run_test("allocate_merge", 200);
    check_merges();
    if (rq_entry[0] != rq_entry[1]) begin
      fail("merged write did not share its line write's entry");
    end
    if (rq_entry[3] == rq_entry[0]) begin
      fail("second line shares an entry with the first");
    end
  endtask

  task automatic test_read_pending();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 20);
    flit_begin();
    add_write(4);
    flit_end();
    flit_begin();
    add_read(4);
    add_read(5);
    flit_end();
    run_test("read_pending_line", 300);
    if (rq_push[1] <= entry_drain_cycle[rq_entry[0]]) begin
      fail("read to a pending line left before its line was drained");
    end
    if (rq_push[2] > rq_lookup[2] + 2) begin
      fail($sformatf("read to a free line took %0d cycles", rq_push[2] - rq_lookup[2]));
    end
  endtask

  task automatic test_read_closes();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 5);
    flit_begin();
    add_write(6);
    add_read(6);
    add_write(7);
    flit_end();
    win_pause[2] = 20;
    run_test("read_closes_open_line", 300);
    if (rq_push[0] > rq_lookup[2]) begin
      fail("line closed by a read waited for the flit's last write");
    end
  endtask

  task automatic test_write_read_write(int pair);
    apply_reset();
    set_knobs(pair, 0, 0, 1, 100, 10);
    flit_begin();
    add_write(8);
    add_read(8);
    add_write(8);
    flit_end();
    run_test(pair != 0 ? "w1_r1_w2_paired" : "w1_r1_w2", 300);
    if (rq_push[1] >= rq_push[2]) begin
      fail("W2's line write entered the FIFO ahead of R1");
    end
    if (rq_lookup[2] <= rq_push[1]) begin
      fail($sformatf("W2 looked up at %0d, R1 entered the FIFO at %0d", rq_lookup[2], rq_push[1]));
    end
  endtask

  task automatic test_drain_same_cycle();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 0);
    for (int offset = 0; offset < 12; offset++) begin
      flit_begin();
      add_write(10 + offset);
      flit_end();
      for (int pause = 0; pause < offset; pause++) begin
        add_window(NONE, NONE, NONE);
      end
      flit_begin();
      add_read(10 + offset);
      add_write(10 + offset);
      flit_end();
      for (int pause = 0; pause < 6; pause++) begin
        add_window(NONE, NONE, NONE);
      end
    end
    run_test("drain_same_cycle", 2000);
    if (lookups_in_drain_cycle == 0) begin
      fail("no lookup met a drain of its own line");
    end
    $display("TEST drain_same_cycle: %0d lookups in the cycle of their line's drain", lookups_in_drain_cycle);
  endtask

  task automatic test_full_table();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 0);
    drain_hold = 1'b1;
    for (int flit = 0; flit < 30; flit++) begin
      flit_begin();
      add_write(3 * flit);
      add_write(3 * flit + 1);
      add_write(3 * flit + 2);
      flit_end();
    end
    fork
      run_test("full_table", 4000);
      begin
        repeat (400) @(posedge lclk);
        if (peak_busy < PENDING_LINES) begin
          fail($sformatf("table reached only %0d entries", peak_busy));
        end
        drain_hold = 1'b0;
      end
    join
  endtask

  task automatic test_full_queue();
    apply_reset();
    set_knobs(100, 0, 0, 1, 100, 0);
    drain_hold = 1'b1;
    flit_begin();
    add_write(20);
    flit_end();
    for (int flit = 0; flit < 3; flit++) begin
      flit_begin();
      for (int read = (flit == 0) ? 1 : 0; read < 8; read++) begin
        add_read(20);
      end
      flit_end();
    end
    fork
      run_test("full_wait_queue", 2000);
      begin
        repeat (200) @(posedge lclk);
        if (peak_queue < 15) begin
          fail($sformatf("wait queue reached only %0d reads", peak_queue));
        end
        if (stall_cycles == 0) begin
          fail("full wait queue did not stall the lookup");
        end
        drain_hold = 1'b0;
      end
    join
  endtask

  task automatic test_full_fifo();
    apply_reset();
    set_knobs(100, 0, 0, 1, 100, 0);
    full_hold = 1'b1;
    for (int flit = 0; flit < 3; flit++) begin
      flit_begin();
      for (int read = 0; read < 10; read++) begin
        add_read(30 + read);
      end
      flit_end();
    end
    fork
      run_test("full_command_fifo", 2000);
      begin
        repeat (200) @(posedge lclk);
        if (peak_issue < 14) begin
          fail($sformatf("issue list reached only %0d commands", peak_issue));
        end
        if (stall_cycles == 0) begin
          fail("full command FIFO did not stall the lookup");
        end
        full_hold = 1'b0;
      end
    join
  endtask

  // A pair that starts with a write, which a well-formed flit never gives
  task automatic test_write_first_pair();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 0);
    flit_begin();
    add_write(50);
    add_read(50);
    add_read(51);
    flit_mark_last();
    add_window(0, 1, NONE);
    add_window(2, NONE, 0);
    run_test("write_first_pair", 200);
    if (rq_lookup[1] <= rq_lookup[0]) begin
      fail("read looked up together with the write ahead of it");
    end
  endtask

  // A merged write whose last data slot comes after a pause in the beats
  task automatic test_late_merged_data();
    apply_reset();
    set_knobs(0, 0, 0, 1, 100, 0);
    flit_begin();
    add_write(40);
    add_write(40);
    flit_end();
    win_pause[window_count - 1] = 30;
    flit_begin();
    add_write(41);
    add_read(42);
    add_write(41);
    flit_end();
    win_pause[window_count - 1] = 25;
    run_test("late_merged_data", 500);
    if (rq_push[0] <= rq_staged[1]) begin
      fail($sformatf("line write left at %0d, merged data staged at %0d", rq_push[0], rq_staged[1]));
    end
    if (rq_push[2] <= rq_staged[4]) begin
      fail($sformatf("line write left at %0d, merged data staged at %0d", rq_push[2], rq_staged[4]));
    end
    check_merges();
  endtask

  task automatic test_random(int seed, int flits, int lines);
    apply_reset();
    random_state = seed;
    set_knobs(random_below(100), random_below(3), random_below(40), 1 + random_below(8), 20 + random_below(81), random_below(12));
    for (int flit = 0; flit < flits; flit++) begin
      random_flit(lines);
    end
    fork
      run_test($sformatf("random_%0d", seed), 40 * flits + 2000);
      begin
        while (window_head < window_count) begin
          repeat (1 + random_below(60)) @(posedge lclk);
          full_hold = chance(15);
          drain_hold = chance(10);
        end
        full_hold = 1'b0;
        drain_hold = 1'b0;
      end
    join
    check_merges();
  endtask

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    make_lines();
    test_allocate_merge();
    test_read_pending();
    test_read_closes();
    test_write_read_write(0);
    test_write_read_write(100);
    test_drain_same_cycle();
    test_full_table();
    test_full_queue();
    test_full_fifo();
    test_late_merged_data();
    test_write_first_pair();
    for (int run = 0; run < 12; run++) begin
      test_random(seed * 1000 + run, 150, 4 + 6 * (run % 4));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
