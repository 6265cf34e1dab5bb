// Slot extractor

module fup_extractor (
  input          lclk,
  input          rst,

  input          beat_valid,
  input  [6:0]   beat_addr,
  input  [511:0] beat_data,
  input  [7:0]   wr_ptr,
  output         flit_done,

  output         store_ren,
  output [6:0]   store_raddr,
  input  [511:0] store_rdata,

  output [1:0]   req_valid,
  output [1:0]   req_write,
  output [1:0]   req_last_write,
  output [91:0]  req_addr,
  output [31:0]  req_tag,
  input  [1:0]   take,

  output [511:0] win_data,
  output [1:0]   win_head,
  output [1:0]   win_head_write,
  output [3:0]   win_carried,
  output [3:0]   win_first,
  output [3:0]   win_data_slot,
  output [7:0]   win_data_index,
  output [3:0]   win_be_slot,
  output [3:0]   win_rwd_slot,

  output [31:0]  cnt_malformed,
  output [31:0]  cnt_reads,
  output [31:0]  cnt_writes,
  output [31:0]  cnt_stalls
);

  localparam [3:0] KIND_REQ  = 4'd1;
  localparam [3:0] KIND_RWD  = 4'd2;
  localparam [3:0] KIND_RWDP = 4'd3;
  localparam [3:0] KIND_BE   = 4'd4;
  localparam [3:0] KIND_DATA = 4'd5;

  // Keep the lowest set bit
  function [3:0] lowest;
    input [3:0] bits;
    lowest = bits & ~{bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0], 1'b0};
  endfunction

  // Mark slots at and above the set bit
  function [3:0] from_bit;
    input [3:0] bits;
    from_bit = {bits[3] | bits[2] | bits[1] | bits[0], bits[2] | bits[1] | bits[0], bits[1] | bits[0], bits[0]};
  endfunction

  // Select tag and address of one header slot
  function [61:0] header_fields;
    input [3:0]   select;
    input [511:0] beat;
    header_fields = (beat[61:0] & {62{select[0]}})
                  | (beat[189:128] & {62{select[1]}})
                  | (beat[317:256] & {62{select[2]}})
                  | (beat[445:384] & {62{select[3]}});
  endfunction

  // Beat source state
  reg  [7:0]   rd_ptr;
  reg          out_valid;
  reg  [7:0]   out_ptr;

  // Flit roles of beats 1 to 3
  reg  [15:4]  flit_header;
  reg  [15:4]  flit_write;
  reg  [15:4]  flit_last;
  reg  [15:4]  flit_rwd;
  reg  [15:4]  flit_be;
  reg  [15:4]  flit_data;
  reg  [31:8]  flit_index;

  // Window under lookup
  reg          window_live;
  reg  [511:0] window_beat;
  reg  [1:0]   window_index;
  reg  [3:0]   slot_header;
  reg  [3:0]   slot_write;
  reg  [3:0]   slot_last;
  reg  [3:0]   slot_rwd;
  reg  [3:0]   slot_be;
  reg  [3:0]   slot_data;
  reg  [7:0]   slot_index;
  reg  [3:0]   window_carried;
  reg  [3:0]   window_first;
  reg  [3:0]   window_span;
  reg  [3:0]   part_from;
  reg  [3:0]   next_from;
  reg          window_more;
  reg          window_bad;
  reg  [1:0]   request_valid;
  reg  [1:0]   request_write;
  reg  [1:0]   request_last;
  reg  [91:0]  request_addr;
  reg  [31:0]  request_tag;

  // Counters
  reg  [1:0]   read_step;
  reg  [1:0]   write_step;
  reg          stall_step;
  reg          bad_step;
  reg          done_step;
  reg  [31:0]  malformed_count;
  reg  [31:0]  read_count;
  reg  [31:0]  write_count;
  reg  [31:0]  stall_count;

  // Pick the beat source
  wire from_store = out_valid & (out_ptr == rd_ptr);
  wire from_link = beat_valid & (beat_addr == rd_ptr[6:0]) & (wr_ptr == rd_ptr);
  wire fresh_ok = from_store | from_link;
  wire [511:0] fresh = from_store ? store_rdata : beat_data;
  wire first_beat = rd_ptr[1:0] == 2'd0;

  // Prefetch the store row
  // The fresh beat can only enter the window when the current window ends its beat, so
  // the row after it is read ahead on that condition alone. If the lookup then stalls,
  // the fresh row is read again next cycle.
  wire [7:0] rd_next = rd_ptr + 8'd1;
  wire current_stored = rd_ptr != wr_ptr;
  wire next_stored = current_stored & (rd_next != wr_ptr);
  wire read_ahead = from_store & ~window_more & next_stored;
  wire read_again = ~from_store & current_stored;

  assign store_ren = read_ahead | read_again;
  assign store_raddr = read_ahead ? rd_next[6:0] : rd_ptr[6:0];

  // Decode slot kinds
  reg  [15:0] kind_req;
  reg  [15:0] kind_rwd;
  reg  [15:0] kind_rwdp;
  reg  [15:0] kind_be;
  reg  [15:0] kind_data;
  reg  [15:0] kind_reserved;
  integer k;

  always @* begin
    kind_req = 16'd0;
    kind_rwd = 16'd0;
    kind_rwdp = 16'd0;
    kind_be = 16'd0;
    kind_data = 16'd0;
    kind_reserved = 16'd0;
    for (k = 1; k < 16; k = k + 1) begin
      kind_req[k] = fresh[4*k +: 4] == KIND_REQ;
      kind_rwd[k] = fresh[4*k +: 4] == KIND_RWD;
      kind_rwdp[k] = fresh[4*k +: 4] == KIND_RWDP;
      kind_be[k] = fresh[4*k +: 4] == KIND_BE;
      kind_data[k] = fresh[4*k +: 4] == KIND_DATA;
      kind_reserved[k] = fresh[4*k +: 4] > KIND_DATA;
    end
  end

  // Check the well-formedness rules
  // Slot s sits at bit s + 5 of the padded vectors, so neighbours outside 1..15 read 0.
  wire [15:0] kind_write = kind_rwd | kind_rwdp;
  wire [25:0] rwd_pad = {5'd0, kind_rwd, 5'd0};
  wire [25:0] rwdp_pad = {5'd0, kind_rwdp, 5'd0};
  wire [25:0] be_pad = {5'd0, kind_be, 5'd0};
  wire [25:0] data_pad = {5'd0, kind_data, 5'd0};
  reg  [15:1] rule_rwd;
  reg  [15:1] rule_rwdp;
  reg  [15:1] rule_be;
  reg  [15:1] rule_data;
  reg  [15:0] decode_last;
  reg  [31:0] decode_index;
  integer s;

  always @* begin
    decode_last = 16'd0;
    decode_index = 32'd0;
    for (s = 1; s < 16; s = s + 1) begin
      rule_rwd[s] = ~kind_rwd[s] | (data_pad[s+6] & data_pad[s+7] & data_pad[s+8] & data_pad[s+9]);
      rule_rwdp[s] = ~kind_rwdp[s] | (be_pad[s+6] & data_pad[s+7] & data_pad[s+8] & data_pad[s+9] & data_pad[s+10]);
      rule_be[s] = ~kind_be[s] | rwdp_pad[s+4];
      rule_data[s] = ~kind_data[s] | rwd_pad[s+4] | rwd_pad[s+3] | rwd_pad[s+2] | rwd_pad[s+1]
                   | rwdp_pad[s+3] | rwdp_pad[s+2] | rwdp_pad[s+1] | rwdp_pad[s];
      decode_index[2*s] = rwd_pad[s+3] | rwdp_pad[s+2] | rwd_pad[s+1] | rwdp_pad[s];
      decode_index[2*s+1] = rwd_pad[s+2] | rwdp_pad[s+1] | rwd_pad[s+1] | rwdp_pad[s];
      decode_last[s] = kind_write[s] & ((kind_write >> (s + 1)) == 16'd0);
    end
  end

  wire well_formed = (fresh[3:0] == 4'h1) & ~|kind_reserved & &rule_rwd & &rule_rwdp & &rule_be & &rule_data;
  wire [15:4] flit_ok = {12{well_formed}};

  // Keep the roles of beats 1 to 3
  // Loading whenever beat 0 is at the source is safe: the window then holds beat 3 of the
  // previous flit, whose roles are already in the slot registers.
  always @(posedge lclk) begin
    if (fresh_ok & first_beat) begin
      flit_header <= (kind_req[15:4] | kind_write[15:4]) & flit_ok[15:4];
      flit_write <= kind_write[15:4] & flit_ok[15:4];
      flit_last <= decode_last[15:4];
      flit_rwd <= kind_rwd[15:4] & flit_ok[15:4];
      flit_be <= kind_be[15:4] & flit_ok[15:4];
      flit_data <= kind_data[15:4] & flit_ok[15:4];
      flit_index <= decode_index[31:8];
    end
  end

  // Select the roles of the fresh beat
  reg  [3:0] new_header;
  reg  [3:0] new_write;
  reg  [3:0] new_last;
  reg  [3:0] new_rwd;
  reg  [3:0] new_be;
  reg  [3:0] new_data;
  reg  [7:0] new_index;

  always @* begin
    case (rd_ptr[1:0])
      2'd1: begin
        new_header = flit_header[7:4];
        new_write = flit_write[7:4];
        new_last = flit_last[7:4];
        new_rwd = flit_rwd[7:4];
        new_be = flit_be[7:4];
        new_data = flit_data[7:4];
        new_index = flit_index[15:8];
      end
      2'd2: begin
        new_header = flit_header[11:8];
        new_write = flit_write[11:8];
        new_last = flit_last[11:8];
        new_rwd = flit_rwd[11:8];
        new_be = flit_be[11:8];
        new_data = flit_data[11:8];
        new_index = flit_index[23:16];
      end
      2'd3: begin
        new_header = flit_header[15:12];
        new_write = flit_write[15:12];
        new_last = flit_last[15:12];
        new_rwd = flit_rwd[15:12];
        new_be = flit_be[15:12];
        new_data = flit_data[15:12];
        new_index = flit_index[31:24];
      end
      default: begin
        new_header = kind_req[3:0] | kind_write[3:0];
        new_write = kind_write[3:0];
        new_last = decode_last[3:0];
        new_rwd = kind_rwd[3:0];
        new_be = kind_be[3:0];
        new_data = kind_data[3:0];
        new_index = decode_index[7:0];
      end
    endcase
  end

  // Build the first window of the fresh beat
  // A malformed flit passes as empty windows, so it is still consumed beat by beat.
  wire new_ok = fresh_ok & (well_formed | ~first_beat);
  wire [3:0] new_first = lowest(new_header);
  wire [3:0] new_second = lowest(new_header & ~new_first);
  wire [3:0] new_third = lowest(new_header & ~new_first & ~new_second);
  wire [3:0] new_span = ~from_bit(new_third) & {4{new_ok}};
  wire [3:0] new_carried = new_span & ~from_bit(new_first);
  wire [3:0] new_own_first = new_span & from_bit(new_first) & ~from_bit(new_second);
  wire new_more = (|new_third) & new_ok;
  wire [1:0] new_valid = {|new_second, |new_first} & {2{new_ok}};
  wire [1:0] new_write_req = {|(new_second & new_write), |(new_first & new_write)} & {2{new_ok}};
  wire [1:0] new_last_req = {|(new_second & new_last), |(new_first & new_last)} & {2{new_ok}};
  wire [61:0] new_fields_first = header_fields(new_first, fresh);
  wire [61:0] new_fields_second = header_fields(new_second, fresh);
  wire new_bad = fresh_ok & first_beat & ~well_formed;

  // Build the window after the third header
  wire [3:0] next_headers = slot_header & next_from;
  wire [3:0] next_first = lowest(next_headers);
  wire [3:0] next_second = lowest(next_headers & ~next_first);
  wire [3:0] next_third = lowest(next_headers & ~next_first & ~next_second);
  wire [3:0] next_span = next_from & ~from_bit(next_third);
  wire [3:0] next_own_first = next_span & from_bit(next_first) & ~from_bit(next_second);
  wire next_more = |next_third;
  wire [1:0] next_valid = {|next_second, |next_first};
  wire [1:0] next_write_req = {|(next_second & slot_write), |(next_first & slot_write)};
  wire [1:0] next_last_req = {|(next_second & slot_last), |(next_first & slot_last)};
  wire [61:0] next_fields_first = header_fields(next_first, window_beat);
  wire [61:0] next_fields_second = header_fields(next_second, window_beat);

  // Build the window from the second header
  wire [3:0] part_headers = slot_header & part_from;
  wire [3:0] part_first = lowest(part_headers);
  wire [3:0] part_second = lowest(part_headers & ~part_first);
  wire [3:0] part_third = lowest(part_headers & ~part_first & ~part_second);
  wire [3:0] part_span = part_from & ~from_bit(part_third);
  wire [3:0] part_own_first = part_span & from_bit(part_first) & ~from_bit(part_second);
  wire part_more = |part_third;
  wire [1:0] part_valid = {|part_second, |part_first};
  wire [1:0] part_write_req = {|(part_second & slot_write), |(part_first & slot_write)};
  wire [1:0] part_last_req = {|(part_second & slot_last), |(part_first & slot_last)};
  wire [61:0] part_fields_first = header_fields(part_first, window_beat);
  wire [61:0] part_fields_second = header_fields(part_second, window_beat);

  // Line up the candidates for take
  // Take drives only the last two mux levels. A partial take can only follow when both
  // requests are present and a stall only when the first is, so the full candidate stands
  // in for the others otherwise. Reset is folded in ahead of the mux for the same reason.
  wire [20:0] control_now = {window_live, window_carried, window_first, window_span, window_more, window_bad,
                             request_valid, request_write, request_last};
  wire [20:0] control_next = {1'b1, 4'd0, next_own_first, next_span, next_more, 1'b0,
                              next_valid, next_write_req, next_last_req};
  wire [20:0] control_new = {fresh_ok, new_carried, new_own_first, new_span, new_more, new_bad,
                             new_valid, new_write_req, new_last_req};
  wire [20:0] control_part = {1'b1, 4'd0, part_own_first, part_span, part_more, 1'b0,
                              part_valid, part_write_req, part_last_req};
  wire [20:0] control_full = window_more ? control_next : control_new;
  wire [20:0] control_if_full = rst ? 21'd0 : control_full;
  wire [20:0] control_if_part = rst ? 21'd0 : request_valid[1] ? control_part : control_full;
  wire [20:0] control_if_hold = rst ? 21'd0 : request_valid[0] ? control_now : control_full;

  wire [131:0] fields_now = {part_from, next_from, request_addr, request_tag};
  wire [131:0] fields_next = {from_bit(next_second), from_bit(next_third),
                              next_fields_second[45:0], next_fields_first[45:0],
                              next_fields_second[61:46], next_fields_first[61:46]};
  wire [131:0] fields_new = {from_bit(new_second), from_bit(new_third),
                             new_fields_second[45:0], new_fields_first[45:0],
                             new_fields_second[61:46], new_fields_first[61:46]};
  wire [131:0] fields_part = {from_bit(part_second), from_bit(part_third),
                              part_fields_second[45:0], part_fields_first[45:0],
                              part_fields_second[61:46], part_fields_first[61:46]};
  wire [131:0] fields_full = window_more ? fields_next : fields_new;
  wire [131:0] fields_if_part = request_valid[1] ? fields_part : fields_full;
  wire [131:0] fields_if_hold = request_valid[0] ? fields_now : fields_full;

  wire [545:0] beat_now = {window_beat, window_index, slot_header, slot_write, slot_last, slot_rwd, slot_be,
                           slot_data, slot_index};
  wire [545:0] beat_new = {fresh, rd_ptr[1:0], new_header, new_write, new_last, new_rwd, new_be,
                           new_data, new_index};
  wire [545:0] beat_full = window_more ? beat_now : beat_new;
  wire [545:0] beat_if_part = request_valid[1] ? beat_now : beat_full;
  wire [545:0] beat_if_hold = request_valid[0] ? beat_now : beat_full;

  wire consume = ~window_more & fresh_ok;
  wire [8:0] source_now = {rd_ptr, store_ren | out_valid};
  wire [8:0] source_full = {consume ? rd_next : rd_ptr, store_ren | (out_valid & ~(~window_more & from_store))};
  wire [8:0] source_if_full = rst ? 9'd0 : source_full;
  wire [8:0] source_if_part = rst ? 9'd0 : request_valid[1] ? source_now : source_full;
  wire [8:0] source_if_hold = rst ? 9'd0 : request_valid[0] ? source_now : source_full;

  wire read_first = request_valid[0] & ~request_write[0];
  wire read_second = request_valid[1] & ~request_write[1];
  wire write_first = request_valid[0] & request_write[0];
  wire write_second = request_valid[1] & request_write[1];
  wire [6:0] steps_full = {{1'b0, read_first} + {1'b0, read_second}, {1'b0, write_first} + {1'b0, write_second},
                           1'b0, window_bad, ~window_more & window_live & (window_index == 2'd3)};
  wire [6:0] steps_part = {1'b0, read_first, 1'b0, write_first, 3'b100};
  wire [6:0] steps_hold = 7'b0000100;
  wire [6:0] steps_if_full = rst ? 7'd0 : steps_full;
  wire [6:0] steps_if_part = rst ? 7'd0 : request_valid[1] ? steps_part : steps_full;
  wire [6:0] steps_if_hold = rst ? 7'd0 : request_valid[0] ? steps_hold : steps_full;

  // Load the next window
  always @(posedge lclk) begin
    {window_live, window_carried, window_first, window_span, window_more, window_bad,
     request_valid, request_write, request_last} <= take[0] ? (take[1] ? control_if_full : control_if_part) : control_if_hold;
    {part_from, next_from, request_addr, request_tag} <= take[0] ? (take[1] ? fields_full : fields_if_part) : fields_if_hold;
    {window_beat, window_index, slot_header, slot_write, slot_last, slot_rwd, slot_be,
     slot_data, slot_index} <= take[0] ? (take[1] ? beat_full : beat_if_part) : beat_if_hold;
    {rd_ptr, out_valid} <= take[0] ? (take[1] ? source_if_full : source_if_part) : source_if_hold;
    {read_step, write_step, stall_step, bad_step, done_step} <= take[0] ? (take[1] ? steps_if_full : steps_if_part) : steps_if_hold;
  end

  always @(posedge lclk) begin
    if (store_ren) begin
      out_ptr <= read_ahead ? rd_next : rd_ptr;
    end
  end

  // Count requests, stalls and malformed flits
  always @(posedge lclk) begin
    if (rst) begin
      malformed_count <= 32'd0;
      read_count <= 32'd0;
      write_count <= 32'd0;
      stall_count <= 32'd0;
    end else begin
      malformed_count <= malformed_count + {31'd0, bad_step};
      read_count <= read_count + {30'd0, read_step};
      write_count <= write_count + {30'd0, write_step};
      stall_count <= stall_count + {31'd0, stall_step};
    end
  end

  // Check the take order
  always @(posedge lclk) begin
    if (!rst && request_valid[1]) begin
      assert (take[0] || !take[1]) else $error("fup_extractor: second request taken without the first");
    end
  end

  assign flit_done = done_step;

  assign req_valid = request_valid;
  assign req_write = request_write;
  assign req_last_write = request_last;
  assign req_addr = request_addr;
  assign req_tag = request_tag;

  assign win_data = window_beat;
  assign win_head = request_valid;
  assign win_head_write = request_write;
  assign win_carried = window_carried;
  assign win_first = window_first;
  assign win_data_slot = slot_data & window_span;
  assign win_data_index = slot_index;
  assign win_be_slot = slot_be & window_span;
  assign win_rwd_slot = slot_rwd & window_span;

  assign cnt_malformed = malformed_count;
  assign cnt_reads = read_count;
  assign cnt_writes = write_count;
  assign cnt_stalls = stall_count;

endmodule
