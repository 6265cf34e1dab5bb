// Request unpacker reference model

package fup_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Command kinds at mc_
  localparam int CMD_RD = 1;
  localparam int CMD_WR = 2;
  localparam int CMD_WRC_LO = 3;
  localparam int CMD_WRC_HI = 4;
  localparam int CMD_WRM = 5;
  localparam int CMD_CMP = 6;
  localparam int CMD_RMW = 7;

  // Slot kinds
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_REQ = 1;
  localparam int SLOT_RWD = 2;
  localparam int SLOT_RWDP = 3;
  localparam int SLOT_BE = 4;
  localparam int SLOT_DATA = 5;

  // CTRL.BC8_EN as the memory side may apply it
  localparam int BC8_OFF = 0;
  localparam int BC8_ON = 1;
  localparam int BC8_EITHER = 2;

  // CTRL.RMW_EN as the memory side may apply it
  localparam int RMW_OFF = 0;
  localparam int RMW_ON = 1;
  localparam int RMW_EITHER = 2;

  typedef bit [127:0] slot_t;
  typedef bit [511:0] beat_t;
  typedef bit [511:0] line_data_t;
  typedef bit [63:0] line_mask_t;

  localparam line_mask_t MASK_ALL = {64{1'b1}};
  localparam line_mask_t MASK_LOW = {{32{1'b0}}, {32{1'b1}}};
  localparam line_mask_t MASK_HIGH = {{32{1'b1}}, {32{1'b0}}};

  function automatic string command_name(int kind);
    case (kind)
      CMD_RD: return "RD";
      CMD_WR: return "WR";
      CMD_WRC_LO: return "WRC_LO";
      CMD_WRC_HI: return "WRC_HI";
      CMD_WRM: return "WRM";
      CMD_CMP: return "CMP";
      CMD_RMW: return "RMW";
      default: return $sformatf("code %0d", kind);
    endcase
  endfunction

  function automatic bit [3:0] slot_kind(slot_t header, int slot);
    return header[4 * slot +: 4];
  endfunction

  // Apply the well-formed rules to a flit header
  function automatic string header_fault(slot_t header);
    bit claimed [16];
    int kind;
    foreach (claimed[s]) claimed[s] = 0;

    if (header[3:0] != 4'h1)
      return $sformatf("format %0h", header[3:0]);

    for (int s = 1; s < 16; s++) begin
      kind = slot_kind(header, s);
      if (kind > SLOT_DATA)
        return $sformatf("reserved kind %0d in slot %0d", kind, s);
    end

    for (int s = 1; s < 16; s++) begin
      kind = slot_kind(header, s);
      if (kind == SLOT_RWD) begin
        if (s > 11)
          return $sformatf("RWD in slot %0d", s);
        for (int j = 1; j <= 4; j++) begin
          if (slot_kind(header, s + j) != SLOT_DATA)
            return $sformatf("RWD in slot %0d without DATA in slot %0d", s, s + j);
          claimed[s + j] = 1;
        end
      end
      if (kind == SLOT_RWDP) begin
        if (s > 10)
          return $sformatf("RWDP in slot %0d", s);
        if (slot_kind(header, s + 1) != SLOT_BE)
          return $sformatf("RWDP in slot %0d without BE", s);
        claimed[s + 1] = 1;
        for (int j = 2; j <= 5; j++) begin
          if (slot_kind(header, s + j) != SLOT_DATA)
            return $sformatf("RWDP in slot %0d without DATA in slot %0d", s, s + j);
          claimed[s + j] = 1;
        end
      end
    end

    for (int s = 1; s < 16; s++) begin
      kind = slot_kind(header, s);
      if ((kind == SLOT_BE || kind == SLOT_DATA) && !claimed[s])
        return $sformatf("stray %s in slot %0d", kind == SLOT_BE ? "BE" : "DATA", s);
    end
    return "";
  endfunction

  typedef class fup_group;

  class fup_request;
    int flit;
    int slot;
    int epoch;
    bit is_write;
    bit [45:0] addr;
    bit [15:0] tag;
    line_data_t data;
    line_mask_t enables;
    fup_group group;
    bit leader;
    int writes_before;
    bit seen;
    bit lost;
    realtime arrived;
    realtime classified_by;

    function string describe();
      return $sformatf("%s tag %04h line %012h (flit %0d slot %0d epoch %0d)",
                       !is_write ? "read" : leader ? "write" : "merged write",
                       tag, addr, flit, slot, epoch);
    endfunction
  endclass

  class fup_group;
    bit [45:0] addr;
    int index;
    fup_request leader;
    line_data_t data;
    line_mask_t mask;
    bit seen;
  endclass

  class fup_line;
    fup_group groups[$];
    int reads_total[int];
    int reads_seen[int];
    int groups_seen;
    line_data_t image;
    line_mask_t image_mask;

    function new();
      groups_seen = 0;
      image = '0;
      image_mask = '0;
    endfunction

    function int reads_at(int writes_before);
      return reads_total.exists(writes_before) ? reads_total[writes_before] : 0;
    endfunction

    function int seen_at(int writes_before);
      return reads_seen.exists(writes_before) ? reads_seen[writes_before] : 0;
    endfunction
  endclass

  class fup_ref;
    int bc8_mode;
    int rmw_target;
    realtime rmw_from[$];
    int rmw_mode[$];
    int epoch;
    bit reset_open;
    realtime lost_deadline[int];
    fup_request by_tag[bit [15:0]];
    fup_request order[$];
    fup_line lines[bit [63:0]];
    int flit_total;
    realtime first_command[int];
    int flit_epoch[int];

    // Counts since the last request-path reset, as the registers give them
    int flits;
    int malformed;
    int reads;
    int writes;
    int merges;
    int commands[8];

    function new();
      bc8_mode = BC8_ON;
      rmw_target = 0;
      rmw_from = '{0.0};
      rmw_mode = '{RMW_OFF};
      epoch = 0;
      reset_open = 0;
      flit_total = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      flits = 0;
      malformed = 0;
      reads = 0;
      writes = 0;
      merges = 0;
      foreach (commands[k]) commands[k] = 0;
    endfunction

    // Record a change of RMW_EN in the register block at start, settled on the memory side at settled
    // Both values are allowed from start on, so any segment that begins later is dropped.
    function void rmw_change(bit value, realtime start, realtime settled);
      if (value == rmw_target)
        return;
      rmw_target = value;
      while (rmw_from.size() > 1 && rmw_from[$] >= start) begin
        void'(rmw_from.pop_back());
        void'(rmw_mode.pop_back());
      end
      rmw_from.push_back(start);
      rmw_mode.push_back(RMW_EITHER);
      rmw_from.push_back(settled);
      rmw_mode.push_back(value ? RMW_ON : RMW_OFF);
    endfunction

    // RMW_EN values that a line classified between first and last may use, bit 0 for 0 and bit 1 for 1
    function bit [1:0] rmw_values(realtime first, realtime last);
      bit [1:0] values;
      int mode;
      values = '0;
      foreach (rmw_from[i]) begin
        if (i + 1 < rmw_from.size() && rmw_from[i + 1] <= first)
          continue;
        if (rmw_from[i] > last)
          break;
        mode = rmw_mode[i];
        values |= mode == RMW_EITHER ? 2'b11 : mode == RMW_ON ? 2'b10 : 2'b01;
      end
      return values;
    endfunction

    // Mark a line that the burst builder has already classified
    function void classified_before(bit [15:0] tag, realtime by);
      if (by_tag.exists(tag))
        by_tag[tag].classified_by = by;
    endfunction

    function fup_line line_of(int line_epoch, bit [45:0] addr);
      bit [63:0] key;
      key = {line_epoch[17:0], addr};
      if (!lines.exists(key))
        lines[key] = new();
      return lines[key];
    endfunction

    // Mark requests not yet served as lost, though still sendable until the deadline
    function void begin_reset(realtime deadline);
      if (!reset_open || !lost_deadline.exists(epoch) || deadline < lost_deadline[epoch])
        lost_deadline[epoch] = deadline;
      reset_open = 1;
      foreach (order[i])
        if (order[i].epoch == epoch && !order[i].seen)
          order[i].lost = 1;
    endfunction

    // Start a fresh epoch once the link is out of reset
    function void end_reset();
      reset_open = 0;
      epoch++;
      clear_counts();
    endfunction

    // Decode one flit into requests, or return -1 when it is malformed
    function int add_flit(beat_t beats[4], int flit_epoch_in, output string fault);
      slot_t slots[16];
      fup_group open_group[bit [45:0]];
      fup_request request;
      fup_group group;
      fup_line line;
      bit current;
      int flit;
      int kind;
      int first_data;

      for (int s = 0; s < 16; s++)
        slots[s] = beats[s / 4][128 * (s % 4) +: 128];
      current = flit_epoch_in == epoch && !reset_open;
      if (current)
        flits++;

      fault = header_fault(slots[0]);
      if (fault != "") begin
        if (current)
          malformed++;
        return -1;
      end

      flit = flit_total++;
      flit_epoch[flit] = flit_epoch_in;
      for (int s = 1; s < 16; s++) begin
        kind = slot_kind(slots[0], s);
        if (kind != SLOT_REQ && kind != SLOT_RWD && kind != SLOT_RWDP)
          continue;

        request = new();
        request.flit = flit;
        request.slot = s;
        request.epoch = flit_epoch_in;
        request.addr = slots[s][45:0];
        request.tag = slots[s][61:46];
        request.is_write = kind != SLOT_REQ;
        request.seen = 0;
        request.lost = !current;
        request.leader = 0;
        request.data = '0;
        request.enables = '0;
        request.arrived = $realtime;
        request.classified_by = 0;
        line = line_of(flit_epoch_in, request.addr);

        if (kind == SLOT_REQ) begin
          request.writes_before = line.groups.size();
          line.reads_total[request.writes_before] = line.reads_at(request.writes_before) + 1;
          if (open_group.exists(request.addr))
            open_group.delete(request.addr);
          if (current)
            reads++;
        end else begin
          first_data = kind == SLOT_RWD ? s + 1 : s + 2;
          request.enables = kind == SLOT_RWD ? MASK_ALL : slots[s + 1][63:0];
          for (int j = 0; j < 4; j++)
            request.data[128 * j +: 128] = slots[first_data + j];
          if (current)
            writes++;

          if (open_group.exists(request.addr)) begin
            group = open_group[request.addr];
            for (int b = 0; b < 64; b++)
              if (request.enables[b])
                group.data[8 * b +: 8] = request.data[8 * b +: 8];
            group.mask |= request.enables;
            if (current)
              merges++;
          end else begin
            group = new();
            group.addr = request.addr;
            group.index = line.groups.size();
            group.leader = request;
            group.data = request.data;
            group.mask = request.enables;
            group.seen = 0;
            line.groups.push_back(group);
            open_group[request.addr] = group;
            request.leader = 1;
          end
          request.group = group;
          request.writes_before = group.index;
        end

        order.push_back(request);
        by_tag[request.tag] = request;
      end
      return flit;
    endfunction

    // Build the memory image that a read must find
    function void image_before(fup_line line, int count, output line_data_t data, output line_mask_t mask);
      data = '0;
      mask = '0;
      for (int g = 0; g < count; g++)
        for (int b = 0; b < 64; b++)
          if (line.groups[g].mask[b]) begin
            data[8 * b +: 8] = line.groups[g].data[8 * b +: 8];
            mask[b] = 1;
          end
    endfunction

    // A masked line goes out as WRM or, with RMW_EN set, as RMW
    function bit masked_allowed(int kind, bit [1:0] rmw, output string expected);
      case (rmw)
        2'b01: expected = "WRM";
        2'b10: expected = "RMW";
        default: expected = "WRM or RMW";
      endcase
      return (kind == CMD_WRM && rmw[0]) || (kind == CMD_RMW && rmw[1]);
    endfunction

    function bit kind_allowed(int kind, line_mask_t mask, bit [1:0] rmw, output string expected);
      bit half_low;
      bit half_high;
      string masked;
      half_low = mask == MASK_LOW;
      half_high = mask == MASK_HIGH;
      if (mask == MASK_ALL) begin
        expected = "WR";
        return kind == CMD_WR;
      end
      if (half_low || half_high) begin
        void'(masked_allowed(kind, rmw, masked));
        case (bc8_mode)
          BC8_ON: expected = half_low ? "WRC_LO" : "WRC_HI";
          BC8_OFF: expected = masked;
          default: expected = {half_low ? "WRC_LO or " : "WRC_HI or ", masked};
        endcase
        if (kind == CMD_WRM || kind == CMD_RMW)
          return bc8_mode != BC8_ON && masked_allowed(kind, rmw, masked);
        if (kind == (half_low ? CMD_WRC_LO : CMD_WRC_HI))
          return bc8_mode != BC8_OFF;
        return 0;
      end
      return masked_allowed(kind, rmw, expected);
    endfunction

    // Judge one command taken at mc_
    function string check_command(int kind, bit [45:0] addr, bit [15:0] tag, line_data_t wdata,
                                  line_mask_t wmask, realtime now, realtime shown);
      fup_request request;
      fup_group group;
      fup_line line;
      line_data_t expected_data;
      line_mask_t expected_mask;
      string expected;
      string fault;
      bit [1:0] rmw;

      if (kind < CMD_RD || kind > CMD_RMW)
        return $sformatf("%s is never sent (tag %04h line %012h)", command_name(kind), tag, addr);
      if (!by_tag.exists(tag))
        return $sformatf("%s tag %04h line %012h matches no request that the link sent",
                         command_name(kind), tag, addr);
      request = by_tag[tag];
      if (request.seen)
        return $sformatf("second command %s for %s", command_name(kind), request.describe());
      if (request.lost && now > lost_deadline[request.epoch])
        return $sformatf("%s for %s, which a request-path reset dropped", command_name(kind),
                         request.describe());

      request.seen = 1;
      if (!request.lost)
        commands[kind]++;
      if (!first_command.exists(request.flit))
        first_command[request.flit] = shown;
      line = line_of(request.epoch, request.addr);
      fault = "";
      if (addr != request.addr)
        fault = $sformatf("%s for %s has line %012h", command_name(kind), request.describe(), addr);

      if (!request.is_write) begin
        if (kind != CMD_RD)
          return $sformatf("%s for %s, expected RD", command_name(kind), request.describe());
        line.reads_seen[request.writes_before] = line.seen_at(request.writes_before) + 1;
        if (line.groups_seen != request.writes_before)
          return $sformatf("RD for %s after %0d line writes of its line, expected exactly %0d",
                           request.describe(), line.groups_seen, request.writes_before);
        image_before(line, request.writes_before, expected_data, expected_mask);
        if (line.image_mask != expected_mask || (line.image & mask_bits(expected_mask)) != expected_data)
          return $sformatf("RD for %s finds a memory image that differs from the writes before it",
                           request.describe());
        if (wdata != '0 || wmask != '0)
          return $sformatf("RD for %s has nonzero data or mask", request.describe());
        return fault;
      end

      group = request.group;
      if (!request.leader) begin
        if (kind != CMD_CMP)
          return $sformatf("%s for %s, expected CMP", command_name(kind), request.describe());
        if (!group.seen)
          return $sformatf("CMP for %s before the line write of tag %04h", request.describe(),
                           group.leader.tag);
        if (wdata != '0 || wmask != '0)
          return $sformatf("CMP for %s has nonzero data or mask", request.describe());
        return fault;
      end

      if (kind == CMD_RD || kind == CMD_CMP)
        return $sformatf("%s for %s, expected a line write", command_name(kind), request.describe());
      group.seen = 1;
      if (line.groups_seen != group.index) begin
        line.groups_seen++;
        return $sformatf("line write for %s is number %0d of its line, sent after %0d",
                         request.describe(), group.index, line.groups_seen - 1);
      end
      line.groups_seen++;
      for (int b = 0; b < 64; b++)
        if (wmask[b]) begin
          line.image[8 * b +: 8] = wdata[8 * b +: 8];
          line.image_mask[b] = 1;
        end
      if (line.seen_at(group.index) != line.reads_at(group.index))
        return $sformatf("line write for %s before %0d earlier reads of its line",
                         request.describe(), line.reads_at(group.index) - line.seen_at(group.index));
      if (wmask != group.mask)
        return $sformatf("line write for %s has mask %016h, expected %016h", request.describe(), wmask,
                         group.mask);
      if ((wdata & mask_bits(wmask)) != (group.data & mask_bits(group.mask)))
        return $sformatf("line write for %s carries wrong data in bytes %016h", request.describe(),
                         bytes_differ(wdata, group.data, group.mask));
      rmw = rmw_values(request.arrived, request.classified_by > 0 ? request.classified_by : shown);
      if (!kind_allowed(kind, group.mask, rmw, expected))
        return $sformatf("%s for %s with mask %016h, expected %s", command_name(kind),
                         request.describe(), group.mask, expected);
      return fault;
    endfunction

    function line_data_t mask_bits(line_mask_t mask);
      line_data_t bits;
      for (int b = 0; b < 64; b++)
        bits[8 * b +: 8] = {8{mask[b]}};
      return bits;
    endfunction

    function line_mask_t bytes_differ(line_data_t seen, line_data_t wanted, line_mask_t mask);
      line_mask_t differ;
      for (int b = 0; b < 64; b++)
        differ[b] = mask[b] && seen[8 * b +: 8] != wanted[8 * b +: 8];
      return differ;
    endfunction

    // Requests still owed a command
    function int pending();
      int count;
      count = 0;
      foreach (order[i])
        if (!order[i].seen && !order[i].lost)
          count++;
      return count;
    endfunction

    function void show_pending(int limit);
      int shown;
      shown = 0;
      foreach (order[i])
        if (!order[i].seen && !order[i].lost && shown < limit) begin
          $display("  no command yet for %s", order[i].describe());
          shown++;
        end
    endfunction

    // Drop what is fully served, to keep long runs fast
    function void retire();
      fup_request keep[$];
      foreach (order[i])
        if (!order[i].seen && !(order[i].lost && order[i].epoch != epoch))
          keep.push_back(order[i]);
      order = keep;
    endfunction
  endclass

endpackage
