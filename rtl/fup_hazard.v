// Pending-line tracker

module fup_hazard #(
  parameter PENDING_LINES = 64
) (
  input lclk,
  input rst,
  input scan_en,
  input [1:0] req_valid,
  input [1:0] req_write,
  input [1:0] req_last_write,
  input [91:0] req_addr,
  input [31:0] req_tag,
  output [1:0] take,
  output [11:0] res_entry,
  output [1:0] res_alloc,
  input staged_valid,
  input [5:0] staged_entry,
  output cmd_push,
  output [1:0] cmd_kind,
  output [45:0] cmd_addr,
  output [15:0] cmd_tag,
  output [5:0] cmd_entry,
  input cmd_full,
  input drain_valid,
  input [5:0] drain_entry,
  output drain_pop,
  output [31:0] cnt_merges
);

  localparam ENTRIES = PENDING_LINES;
  localparam SLOTS = 16;
  localparam REQUEST = 62;

  // Issue list
  // A record holds a kind, an entry and a tag. A line write takes its address from its table
  // entry, which holds the line until the record leaves. A read or a CMP also takes a place in
  // the address list, which holds its address in the same order. The records have room for
  // every line write of a full table that the 16-command FIFO does not hold, and one place more
  // for the second request of a pair.
  localparam CMD_FIFO = 16;
  localparam RECORDS = ENTRIES - CMD_FIFO + 1;
  localparam RECORD = 24;
  localparam ADDRESSES = 16;
  localparam RECORD_BITS = $clog2(RECORDS);
  localparam ADDRESS_BITS = $clog2(ADDRESSES);

  localparam [1:0] KIND_RD = 2'd0;
  localparam [1:0] KIND_LINE = 2'd1;
  localparam [1:0] KIND_CMP = 2'd2;

  genvar index;
  genvar level;
  genvar slot;
  integer position;

  // Encode a one-hot entry vector
  function [5:0] encode;
    input [ENTRIES-1:0] onehot;
    integer bit_index;
    begin
      encode = 6'd0;
      for (bit_index = 0; bit_index < ENTRIES; bit_index = bit_index + 1)
        encode = encode | ({6{onehot[bit_index]}} & bit_index[5:0]);
    end
  endfunction

  // Unpack the requests
  wire [45:0] addr0 = req_addr[45:0];
  wire [45:0] addr1 = req_addr[91:46];
  wire [15:0] tag0 = req_tag[15:0];
  wire [15:0] tag1 = req_tag[31:16];
  wire write0 = req_valid[0] & req_write[0];
  wire read0 = req_valid[0] & ~req_write[0];
  wire write1 = req_valid[1] & req_write[1];
  wire read1 = req_valid[1] & ~req_write[1];
  wire same_line = (addr0 == addr1);

  // Table state
  reg [ENTRIES-1:0] entry_open;
  reg [ENTRIES-1:0] entry_closed;
  reg [ENTRIES-1:0] entry_issued;
  reg [ENTRIES-1:0] entry_newest;
  reg [ENTRIES-1:0] drain_hot;
  reg [5:0] drain_index;
  reg drain_any;
  reg [6:0] free_count;
  reg lookup_room;

  wire [ENTRIES-1:0] entry_free = ~(entry_open | entry_issued);
  wire [ENTRIES-1:0] entry_active = (entry_open | entry_issued) & ~drain_hot;
  wire [ENTRIES-1:0] entry_mergeable = entry_open & ~entry_closed;

  // Pick the first free entry
  // The pick reads only registered state, through a log-depth prefix OR, so
  // it settles while the compares run.
  wire [ENTRIES-1:0] free_prefix [0:6];

  assign free_prefix[0] = entry_free;

  for (level = 0; level < 6; level = level + 1) begin : prefix
    assign free_prefix[level+1] = free_prefix[level] | (free_prefix[level] << (1 << level));
  end

  wire [ENTRIES-1:0] first_free = entry_free & ~(free_prefix[6] << 1);

  // Compare both requests with every entry
  wire [ENTRIES-1:0] hit0;
  wire [ENTRIES-1:0] hit1;
  wire [ENTRIES-1:0] allocate;
  wire [ENTRIES-1:0] line_load;
  wire [ENTRIES-1:0] increment;
  wire [ENTRIES-1:0] staged_hot;
  wire [ENTRIES-1:0] line_ready;
  wire [ENTRIES-1:0] pending_wrap;
  wire [ENTRIES-1:0] release_hot;
  wire [46*ENTRIES-1:0] entry_lines;

  wire [ENTRIES-1:0] merge_hit0 = hit0 & entry_mergeable;
  wire [ENTRIES-1:0] merge_hit1 = hit1 & entry_mergeable;
  wire pending0 = |hit0;
  wire pending1 = |hit1;
  wire merge_any0 = |merge_hit0;
  wire merge_any1 = |merge_hit1;

  // Match reads in the wait queue
  wire [SLOTS-1:0] queue_hit0;
  wire [SLOTS-1:0] queue_hit1;
  wire queue_blocks0 = |queue_hit0;
  wire queue_blocks1 = |queue_hit1;

  // Accept the pair
  // A write header ends its beat, so no request follows a write in a pair.
  // The second request is held behind a write anyway, which keeps the table
  // at one allocation per cycle whatever the inputs.
  // A write behind a read of its own line in the same pair is held for one
  // cycle even when the read does not wait. This keeps take clear of the
  // table compares, and the write sees the read in the wait queue next cycle.
  wire stall0 = write0 & queue_blocks0;
  wire stall1 = write0 | (write1 & (queue_blocks1 | (same_line & read0)));
  wire accept0 = req_valid[0] & lookup_room & ~stall0;
  wire accept1 = req_valid[1] & take[0] & lookup_room & ~stall1;

  assign take[0] = ~req_valid[0] | (lookup_room & ~stall0);
  assign take[1] = take[0] & (~req_valid[1] | (lookup_room & ~stall1));

  // Merge or allocate
  // The free entry loads the address of every accepted write, merged or not,
  // because the address of a free entry is never compared.
  wire accept_write0 = accept0 & write0;
  wire accept_write1 = accept1 & write1;
  wire accept_write = accept_write0 | accept_write1;
  wire accept_read0 = accept0 & read0;
  wire accept_read1 = accept1 & read1;
  wire alloc0 = accept_write0 & ~merge_any0;
  wire alloc1 = accept_write1 & ~merge_any1;
  wire alloc = alloc0 | alloc1;
  wire merge = (accept_write0 & merge_any0) | (accept_write1 & merge_any1);
  wire last_write = (accept_write0 & req_last_write[0]) | (accept_write1 & req_last_write[1]);
  wire [45:0] alloc_addr = write0 ? addr0 : addr1;

  assign allocate = {ENTRIES{alloc}} & first_free;
  assign line_load = {ENTRIES{accept_write}} & first_free;
  assign increment = ({ENTRIES{accept_write0}} & merge_hit0) | ({ENTRIES{accept_write1}} & merge_hit1) | allocate;

  // Close entries
  wire [ENTRIES-1:0] close_hot = {ENTRIES{last_write}} | ({ENTRIES{accept_read0}} & hit0) | ({ENTRIES{accept_read1}} & hit1);

  // Send reads to a pending line to the wait queue
  wire wait0 = accept_read0 & pending0;
  wire wait1 = accept_read1 & pending1;

  // Build the issue-list records
  wire command0 = accept0 & ~wait0;
  wire command1 = accept1 & ~wait1;
  wire [5:0] free_entry = encode(first_free);
  wire [5:0] entry0 = merge_any0 ? encode(merge_hit0) : free_entry;
  wire [5:0] entry1 = merge_any1 ? encode(merge_hit1) : free_entry;
  wire [1:0] kind0 = read0 ? KIND_RD : (merge_any0 ? KIND_CMP : KIND_LINE);
  wire [1:0] kind1 = read1 ? KIND_RD : (merge_any1 ? KIND_CMP : KIND_LINE);
  wire [RECORD-1:0] record0 = {kind0, entry0, tag0};
  wire [RECORD-1:0] record1 = {kind1, entry1, tag1};

  // Reads and CMPs that give a command carry their address in the address list
  wire address0 = command0 & (read0 | merge_any0);
  wire address1 = command1 & (read1 | merge_any1);

  // Mark the newest entry of each line
  // Line writes of one line leave in request order, and the burst builder returns their
  // entries in the order it takes them, so the newest entry of a line drains last. A read of
  // a pending line waits for that one entry.
  wire [ENTRIES-1:0] newest_hit0 = hit0 & entry_newest;
  wire [ENTRIES-1:0] newest_hit1 = hit1 & entry_newest;
  wire [ENTRIES-1:0] newest_next = allocate | (entry_newest & ~({ENTRIES{alloc0}} & hit0) & ~({ENTRIES{alloc1}} & hit1));
  wire [5:0] wait_entry0 = encode(newest_hit0);
  wire [5:0] wait_entry1 = encode(newest_hit1);

  assign res_entry = {entry1, entry0};
  assign res_alloc = {~merge_any1, ~merge_any0};

  // Table entries
  for (index = 0; index < ENTRIES; index = index + 1) begin : entry
    wire line_clock;
    reg [45:0] line;
    reg [1:0] pending;

    // Load the line address on a write only
    fup_clock_gate u_line_gate (
      .clk(lclk),
      .enable(line_load[index]),
      .test_enable(scan_en),
      .gclk(line_clock)
    );

    always @(posedge line_clock) begin
      line <= alloc_addr;
    end

    assign entry_lines[46*index +: 46] = line;
    assign hit0[index] = entry_active[index] & (line == addr0);
    assign hit1[index] = entry_active[index] & (line == addr1);

    // Count writes whose last data slot is not staged
    // The staged decrement is prepared ahead and the lookup only selects
    // the increment.
    assign staged_hot[index] = staged_valid & (staged_entry == index);

    wire [1:0] pending_base = pending - {1'b0, staged_hot[index]};
    wire [1:0] pending_one = pending_base + 2'd1;

    assign pending_wrap[index] = (staged_hot[index] & (pending == 2'd0)) | (increment[index] & (pending_base == 2'd3));
    assign line_ready[index] = entry_closed[index] & (pending == 2'd0);

    always @(posedge lclk) begin
      if (rst) begin
        pending <= 2'd0;
      end else if (increment[index]) begin
        pending <= pending_one;
      end else begin
        pending <= pending_base;
      end
    end
  end

  // Issue list
  // The records at the tail are loaded for every accepted pair, also for a
  // request that gave no command. Such a record lies past the new tail and is
  // overwritten before the tail reaches it. The address list is loaded the same way.
  reg [RECORD_BITS-1:0] issue_head;
  reg [RECORD_BITS-1:0] issue_tail;
  reg [RECORD_BITS:0] issue_count;
  wire [RECORD*RECORDS-1:0] issue_records;

  wire [RECORD_BITS-1:0] tail_plus_one = (issue_tail == RECORDS - 1) ? {RECORD_BITS{1'b0}} : issue_tail + 1'b1;
  wire [RECORD-1:0] first_record = command0 ? record0 : record1;

  for (slot = 0; slot < RECORDS; slot = slot + 1) begin : issue
    wire record_clock;
    reg [RECORD-1:0] record;
    wire at_tail = (issue_tail == slot);
    wire after_tail = (tail_plus_one == slot);
    wire load = (at_tail & (accept0 | accept1)) | (after_tail & accept0 & accept1);

    fup_clock_gate u_record_gate (
      .clk(lclk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(record_clock)
    );

    always @(posedge record_clock) begin
      record <= at_tail ? first_record : record1;
    end

    assign issue_records[RECORD*slot +: RECORD] = record;
  end

  // Address list
  reg [ADDRESS_BITS-1:0] address_head;
  reg [ADDRESS_BITS-1:0] address_tail;
  reg [ADDRESS_BITS:0] address_count;
  wire [46*ADDRESSES-1:0] address_words;

  wire [ADDRESS_BITS-1:0] address_tail_plus_one = address_tail + 1'b1;
  wire [45:0] first_address = address0 ? addr0 : addr1;

  for (slot = 0; slot < ADDRESSES; slot = slot + 1) begin : address
    wire address_clock;
    reg [45:0] word;
    wire at_tail = (address_tail == slot);
    wire after_tail = (address_tail_plus_one == slot);
    wire load = (at_tail & (accept0 | accept1)) | (after_tail & accept0 & accept1);

    fup_clock_gate u_address_gate (
      .clk(lclk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(address_clock)
    );

    always @(posedge address_clock) begin
      word <= at_tail ? first_address : addr1;
    end

    assign address_words[46*slot +: 46] = word;
  end

  // Release the head when complete
  wire [RECORD-1:0] head_record = issue_records[RECORD*issue_head +: RECORD];
  wire [1:0] head_kind = head_record[23:22];
  wire [5:0] head_entry = head_record[21:16];
  wire [15:0] head_tag = head_record[15:0];
  wire head_is_line = (head_kind == KIND_LINE);

  // Decode the head entry
  // A read's entry field means nothing and may pass the last entry, so the ready bit is
  // selected through the decode rather than by indexing line_ready.
  wire [ENTRIES-1:0] head_hot;

  for (index = 0; index < ENTRIES; index = index + 1) begin : head_decode
    assign head_hot[index] = (head_entry == index);
  end

  wire head_line_ready = |(line_ready & head_hot);
  wire head_ready = (issue_count != {(RECORD_BITS+1){1'b0}}) & (~head_is_line | head_line_ready);

  // Select the head's address: a line write's from its entry, any other from the address list
  wire [45:0] head_line = entry_lines[46*head_entry +: 46];

  wire [45:0] head_address = address_words[46*address_head +: 46];
  wire [45:0] head_addr = head_is_line ? head_line : head_address;

  // Read wait queue
  // A read of a pending line keeps the index of the newest entry of its line and waits until
  // that entry drains.
  reg [SLOTS-1:0] queue_valid;
  wire [SLOTS-1:0] queue_ready;
  reg [4:0] queue_count;
  wire [REQUEST*SLOTS-1:0] queue_requests;

  wire [SLOTS-1:0] queue_free = ~queue_valid;
  wire [SLOTS-1:0] queue_first = queue_free & (~queue_free + 1'b1);
  wire [SLOTS-1:0] queue_rest = queue_free & ~queue_first;
  wire [SLOTS-1:0] queue_second = queue_rest & (~queue_rest + 1'b1);

  wire [SLOTS-1:0] leave_candidates = queue_valid & queue_ready;
  wire [SLOTS-1:0] leave_hot = leave_candidates & (~leave_candidates + 1'b1);
  wire leave_any = |leave_candidates;

  for (slot = 0; slot < SLOTS; slot = slot + 1) begin : queue
    wire request_clock;
    reg [REQUEST-1:0] request;
    reg [5:0] wait_entry;
    reg waiting;
    reg ready;
    wire join_here = (wait0 & queue_first[slot]) | (wait1 & queue_second[slot]);
    wire load = (read0 & queue_first[slot]) | (read1 & queue_second[slot]);

    // Load the picked slot for every read, whether it waits or not
    fup_clock_gate u_request_gate (
      .clk(lclk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(request_clock)
    );

    always @(posedge request_clock) begin
      request <= queue_first[slot] ? {addr0, tag0} : {addr1, tag1};
      wait_entry <= queue_first[slot] ? wait_entry0 : wait_entry1;
    end

    // Stop waiting when the entry drains
    wire waiting_kept = waiting & ~(drain_any & (drain_index == wait_entry));

    always @(posedge lclk) begin
      if (load) begin
        waiting <= queue_first[slot] ? pending0 : pending1;
      end else begin
        waiting <= waiting_kept;
      end
    end

    always @(posedge lclk) begin
      if (rst) begin
        ready <= 1'b0;
      end else begin
        ready <= ~join_here & ~waiting_kept;
      end
    end

    assign queue_ready[slot] = ready;

    assign queue_requests[REQUEST*slot +: REQUEST] = request;
    assign queue_hit0[slot] = queue_valid[slot] & (request[61:16] == addr0);
    assign queue_hit1[slot] = queue_valid[slot] & (request[61:16] == addr1);
  end

  // Select the leaving read
  reg [REQUEST-1:0] leave_request;

  always @* begin
    leave_request = {REQUEST{1'b0}};
    for (position = 0; position < SLOTS; position = position + 1)
      leave_request = leave_request | ({REQUEST{leave_hot[position]}} & queue_requests[REQUEST*position +: REQUEST]);
  end

  // Write the command FIFO
  // A read leaving the wait queue goes first, because a write to its line may
  // already sit behind it in the issue list.
  wire queue_leave = ~cmd_full & leave_any;
  wire issue_pop = ~cmd_full & ~leave_any & head_ready;
  wire issue_release = issue_pop & head_is_line;
  wire address_pop = issue_pop & ~head_is_line;

  assign cmd_push = ~cmd_full & (leave_any | head_ready);
  assign cmd_kind = leave_any ? KIND_RD : head_kind;
  assign cmd_entry = leave_any ? 6'd0 : head_entry;
  assign cmd_addr = leave_any ? leave_request[61:16] : head_addr;
  assign cmd_tag = leave_any ? leave_request[15:0] : head_tag;

  assign release_hot = {ENTRIES{issue_release}} & head_hot;

  // Update the table
  wire [ENTRIES-1:0] open_next = (entry_open & ~release_hot) | allocate;
  wire [ENTRIES-1:0] closed_next = open_next & (entry_closed | close_hot);
  wire [ENTRIES-1:0] issued_next = (entry_issued & ~drain_hot) | release_hot;

  always @(posedge lclk) begin
    if (rst) begin
      entry_open <= {ENTRIES{1'b0}};
      entry_closed <= {ENTRIES{1'b0}};
      entry_issued <= {ENTRIES{1'b0}};
      entry_newest <= {ENTRIES{1'b0}};
    end else begin
      entry_open <= open_next;
      entry_closed <= closed_next;
      entry_issued <= issued_next;
      entry_newest <= newest_next;
    end
  end

  // Take one drained entry per cycle
  // The popped index is decoded into a register, and the entry is freed at
  // the end of the following cycle. A lookup in that cycle already treats it
  // as free.
  assign drain_pop = drain_valid;

  always @(posedge lclk) begin
    if (rst) begin
      drain_hot <= {ENTRIES{1'b0}};
      drain_any <= 1'b0;
    end else begin
      for (position = 0; position < ENTRIES; position = position + 1)
        drain_hot[position] <= drain_valid & (drain_entry == position[5:0]);
      drain_any <= drain_valid;
    end
  end

  always @(posedge lclk) begin
    drain_index <= drain_entry;
  end

  // Move the issue-list pointers
  // Each room test keeps two places for the next pair.
  wire issue_append_one = command0 ^ command1;
  wire issue_append_two = command0 & command1;
  wire [RECORD_BITS:0] issue_base = issue_count - {{RECORD_BITS{1'b0}}, issue_pop};
  wire [RECORD_BITS-1:0] head_plus_one = (issue_head == RECORDS - 1) ? {RECORD_BITS{1'b0}} : issue_head + 1'b1;
  wire [RECORD_BITS-1:0] tail_plus_two = (tail_plus_one == RECORDS - 1) ? {RECORD_BITS{1'b0}} : tail_plus_one + 1'b1;
  reg [RECORD_BITS:0] issue_count_next;
  reg issue_room_next;

  always @* begin
    if (issue_append_two) begin
      issue_count_next = issue_base + 2'd2;
      issue_room_next = (issue_base <= RECORDS - 4);
    end else if (issue_append_one) begin
      issue_count_next = issue_base + 2'd1;
      issue_room_next = (issue_base <= RECORDS - 3);
    end else begin
      issue_count_next = issue_base;
      issue_room_next = (issue_base <= RECORDS - 2);
    end
  end

  always @(posedge lclk) begin
    if (rst) begin
      issue_head <= {RECORD_BITS{1'b0}};
      issue_tail <= {RECORD_BITS{1'b0}};
      issue_count <= {(RECORD_BITS+1){1'b0}};
    end else begin
      if (issue_pop) begin
        issue_head <= head_plus_one;
      end
      if (issue_append_two) begin
        issue_tail <= tail_plus_two;
      end else if (issue_append_one) begin
        issue_tail <= tail_plus_one;
      end
      issue_count <= issue_count_next;
    end
  end

  // Move the address-list pointers
  wire address_append_one = address0 ^ address1;
  wire address_append_two = address0 & address1;
  wire [ADDRESS_BITS:0] address_base = address_count - {{ADDRESS_BITS{1'b0}}, address_pop};
  reg [ADDRESS_BITS:0] address_count_next;
  reg address_room_next;

  always @* begin
    if (address_append_two) begin
      address_count_next = address_base + 2'd2;
      address_room_next = (address_base <= ADDRESSES - 4);
    end else if (address_append_one) begin
      address_count_next = address_base + 2'd1;
      address_room_next = (address_base <= ADDRESSES - 3);
    end else begin
      address_count_next = address_base;
      address_room_next = (address_base <= ADDRESSES - 2);
    end
  end

  always @(posedge lclk) begin
    if (rst) begin
      address_head <= {ADDRESS_BITS{1'b0}};
      address_tail <= {ADDRESS_BITS{1'b0}};
      address_count <= {(ADDRESS_BITS+1){1'b0}};
    end else begin
      address_head <= address_head + {{(ADDRESS_BITS-1){1'b0}}, address_pop};
      address_tail <= address_tail + {{(ADDRESS_BITS-2){1'b0}}, address_append_two, address_append_one};
      address_count <= address_count_next;
    end
  end

  // Count wait-queue places
  wire queue_join_one = wait0 ^ wait1;
  wire queue_join_two = wait0 & wait1;
  wire [4:0] queue_base = queue_count - {4'd0, queue_leave};
  wire [SLOTS-1:0] queue_valid_next = (queue_valid & ~({SLOTS{queue_leave}} & leave_hot)) | ({SLOTS{wait0}} & queue_first) | ({SLOTS{wait1}} & queue_second);
  reg [4:0] queue_count_next;
  reg queue_room_next;

  always @* begin
    if (queue_join_two) begin
      queue_count_next = queue_base + 5'd2;
      queue_room_next = (queue_base <= 5'd12);
    end else if (queue_join_one) begin
      queue_count_next = queue_base + 5'd1;
      queue_room_next = (queue_base <= 5'd13);
    end else begin
      queue_count_next = queue_base;
      queue_room_next = (queue_base <= 5'd14);
    end
  end

  always @(posedge lclk) begin
    if (rst) begin
      queue_valid <= {SLOTS{1'b0}};
      queue_count <= 5'd0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_count <= queue_count_next;
    end
  end

  // Count free entries
  // Every room test is prepared for each possible lookup outcome, which only
  // selects the result. The pair needs one free entry and two places in the
  // issue list, in the address list and in the wait queue.
  wire [6:0] free_base = free_count + {6'd0, drain_any};
  wire [6:0] free_count_next = alloc ? (free_base - 7'd1) : free_base;
  wire free_room_next = alloc ? (free_base >= 7'd2) : (free_base != 7'd0);

  always @(posedge lclk) begin
    if (rst) begin
      free_count <= ENTRIES[6:0];
      lookup_room <= 1'b1;
    end else begin
      free_count <= free_count_next;
      lookup_room <= free_room_next & issue_room_next & address_room_next & queue_room_next;
    end
  end

  // Count merges
  // The count follows the lookup by one cycle, as READS and WRITES do, so that a snapshot
  // never holds a merged write that WRITES has not counted yet.
  reg merge_step;
  reg [31:0] merges;
  wire [31:0] merges_one = merges + 32'd1;

  always @(posedge lclk) begin
    if (rst) begin
      merge_step <= 1'b0;
      merges <= 32'd0;
    end else begin
      merge_step <= merge;
      if (merge_step) begin
        merges <= merges_one;
      end
    end
  end

  assign cnt_merges = merges;

  // Check invariants in simulation
  reg last_write_seen;
  wire [7:0] issue_total = issue_count + command0 + command1;
  wire [5:0] address_total = address_count + address0 + address1;
  wire [5:0] queue_total = {1'b0, queue_count} + {4'd0, wait0} + {4'd0, wait1};

  always @(posedge lclk) begin
    if (rst) begin
      last_write_seen <= 1'b0;
    end else begin
      last_write_seen <= last_write;
    end
  end

  always @(posedge lclk) begin
    if (!rst) begin
      open_outlives_flit: assert (!last_write_seen || (entry_mergeable == {ENTRIES{1'b0}}));
      pending_wraps: assert (pending_wrap == {ENTRIES{1'b0}});
      issue_overflow: assert (issue_total <= RECORDS);
      address_overflow: assert (address_total <= ADDRESSES);
      address_missing: assert (!address_pop || address_count != 0);
      queue_overflow: assert (queue_total <= 6'd16);
      queue_slot_missing: assert ((!wait0 || queue_first != {SLOTS{1'b0}}) && (!wait1 || queue_second != {SLOTS{1'b0}}));
      drain_not_issued: assert ((drain_hot & ~entry_issued) == {ENTRIES{1'b0}});
      allocate_not_free: assert (!alloc || first_free != {ENTRIES{1'b0}});
      merge_not_unique: assert ((merge_hit0 & (merge_hit0 - 1'b1)) == {ENTRIES{1'b0}} && (merge_hit1 & (merge_hit1 - 1'b1)) == {ENTRIES{1'b0}});
    end
  end

endmodule
