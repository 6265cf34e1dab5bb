// Carry mask proof

module carry_mask (
  input          lclk,
  input          rst,
  input          beat_valid,
  input  [6:0]   beat_addr,
  input  [511:0] beat_data,
  input  [7:0]   wr_ptr,
  input  [511:0] store_rdata,
  input  [1:0]   take
);

  wire [1:0] req_valid;

  fup_extractor u_extractor (
    .lclk           (lclk),
    .rst            (rst),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_data      (beat_data),
    .wr_ptr         (wr_ptr),
    .flit_done      (),
    .store_ren      (),
    .store_raddr    (),
    .store_rdata    (store_rdata),
    .req_valid      (req_valid),
    .req_write      (),
    .req_last_write (),
    .req_addr       (),
    .req_tag        (),
    .take           (take),
    .win_data       (),
    .win_head       (),
    .win_head_write (),
    .win_carried    (),
    .win_first      (),
    .win_data_slot  (),
    .win_data_index (),
    .win_be_slot    (),
    .win_rwd_slot   (),
    .cnt_malformed  (),
    .cnt_reads      (),
    .cnt_writes     (),
    .cnt_stalls     ()
  );

  // Constrain take as the hazard unit drives it
  always @* begin
    // Take the second request only with the first, as the hazard unit does
    assume (take != 2'b10);
    // Split a pair only when a second request is present, as the hazard unit does
    if (take == 2'b01) assume (req_valid[1]);
  end

endmodule

module carry_mask_check (
  input          lclk,
  input          rst,
  input  [1:0]   take,

  input          fresh_ok,
  input          first_beat,
  input          well_formed,
  input  [15:0]  kind_req,
  input  [15:0]  kind_rwd,
  input  [15:0]  kind_rwdp,
  input  [15:0]  kind_be,
  input  [15:0]  kind_data,
  input  [7:0]   rd_ptr,

  input  [15:4]  flit_header,
  input  [15:4]  flit_write,
  input  [15:4]  flit_be,
  input  [15:4]  flit_data,

  input          window_live,
  input          window_bad,
  input  [1:0]   window_index,
  input  [3:0]   window_carried,
  input  [3:0]   window_first,
  input  [3:0]   window_span,
  input          window_more,
  input  [3:0]   part_from,
  input  [3:0]   next_from,
  input  [1:0]   request_valid,
  input  [1:0]   request_write,
  input  [3:0]   slot_header,
  input  [3:0]   slot_write,
  input  [3:0]   slot_be,
  input  [3:0]   slot_data,

  input  [1:0]   win_head,
  input  [1:0]   win_head_write,
  input  [3:0]   win_carried,
  input  [3:0]   win_data_slot,
  input  [3:0]   win_be_slot,
  input  [7:0]   win_data_index
);

  function automatic [3:0] lowest(input [3:0] bits);
    lowest = bits & ~(bits - 4'd1);
  endfunction

  function automatic [3:0] from_bit(input [3:0] bits);
    from_bit = ~(lowest(bits) - 4'd1) & {4{|bits}};
  endfunction

  // Check the slot rules on one flit
  function automatic flit_formed(input [15:0] req, input [15:0] rwd, input [15:0] rwdp,
                                 input [15:0] be, input [15:0] data);
    reg [25:0] rwd_wide;
    reg [25:0] rwdp_wide;
    reg [25:0] be_wide;
    reg [25:0] data_wide;
    reg [4:0]  kinds;
    integer s;
    integer k;
    begin
      rwd_wide = {5'd0, rwd, 5'd0};
      rwdp_wide = {5'd0, rwdp, 5'd0};
      be_wide = {5'd0, be, 5'd0};
      data_wide = {5'd0, data, 5'd0};
      flit_formed = ~|{req[0], rwd[0], rwdp[0], be[0], data[0]};
      for (s = 5; s < 21; s = s + 1) begin
        kinds = {req[s-5], rwd[s-5], rwdp[s-5], be[s-5], data[s-5]};
        flit_formed &= (kinds & (kinds - 5'd1)) == 5'd0;
        for (k = 1; k <= 4; k = k + 1) begin
          if (rwd_wide[s]) flit_formed &= data_wide[s+k];
          if (rwdp_wide[s]) flit_formed &= data_wide[s+k+1];
        end
        if (rwdp_wide[s]) flit_formed &= be_wide[s+1];
        if (be_wide[s]) flit_formed &= rwdp_wide[s-1];
        if (data_wide[s]) flit_formed &= |{rwd_wide[s-1], rwd_wide[s-2], rwd_wide[s-3], rwd_wide[s-4],
                                           rwdp_wide[s-2], rwdp_wide[s-3], rwdp_wide[s-4], rwdp_wide[s-5]};
      end
    end
  endfunction

  // Find data ahead of the first header
  function automatic lead_data(input [3:0] header, input [3:0] data);
    lead_data = |(data & ~from_bit(lowest(header)));
  endfunction

  // Start in reset
  reg started = 1'b0;

  always @(posedge lclk) begin
    started <= started | rst;
  end

  always @* begin
    if (!started) assume (rst);
  end

  // Mirror the carry multiplexer of the staging writer
  // The flag marks a carry mask that a stuck bit 46 on a partial take could differ in.
  reg dirty;

  wire be_carried = |(win_be_slot & win_carried);
  wire mask_read = |(win_carried & win_data_slot) & ~be_carried;
  wire head_second_write = win_head[1] & win_head_write[1];
  wire head_first_write = win_head[0] & win_head_write[0];
  wire dirty_none = ~be_carried & dirty;
  wire dirty_part = ~head_first_write & dirty_none;
  wire dirty_full = ~head_second_write & dirty_part;
  wire dirty_hold = win_head[0] ? dirty : dirty_full;

  always @(posedge lclk) begin
    dirty <= take[0] ? (take[1] ? dirty_full : 1'b1) : dirty_hold;
  end

  // Find data slots of index 3, which the staging writer's pair 3 takes
  wire [3:0] last_data = {win_data_index[7:6] == 2'd3, win_data_index[5:4] == 2'd3,
                          win_data_index[3:2] == 2'd3, win_data_index[1:0] == 2'd3} & win_data_slot;

  // Keep the roles of the whole flit
  reg        roles_loaded = 1'b0;
  reg [15:0] roles_req = 16'd0;
  reg [15:0] roles_rwd = 16'd0;
  reg [15:0] roles_rwdp = 16'd0;
  reg [15:0] roles_be = 16'd0;
  reg [15:0] roles_data = 16'd0;

  always @(posedge lclk) begin
    if (fresh_ok & first_beat) begin
      roles_loaded <= 1'b1;
      roles_req <= kind_req & {16{well_formed}};
      roles_rwd <= kind_rwd & {16{well_formed}};
      roles_rwdp <= kind_rwdp & {16{well_formed}};
      roles_be <= kind_be & {16{well_formed}};
      roles_data <= kind_data & {16{well_formed}};
    end
  end

  wire [15:0] roles_write = roles_rwd | roles_rwdp;
  wire [15:0] roles_header = roles_req | roles_write;
  wire [3:0] beat_header = roles_header[4*window_index +: 4];
  wire [3:0] beat_write = roles_write[4*window_index +: 4];
  wire [3:0] beat_be = roles_be[4*window_index +: 4];
  wire [3:0] beat_data = roles_data[4*window_index +: 4];

  // Track the slots not yet passed in the beat
  reg [3:0] window_from;

  wire [3:0] from_full = window_more ? next_from : 4'b1111;
  wire [3:0] from_part = request_valid[1] ? part_from : from_full;
  wire [3:0] from_hold = request_valid[0] ? window_from : from_full;

  always @(posedge lclk) begin
    window_from <= take[0] ? (take[1] ? from_full : from_part) : from_hold;
  end

  // Rebuild the window from the slots not yet passed
  wire [3:0] headers = slot_header & window_from;
  wire [3:0] head_first = lowest(headers);
  wire [3:0] head_second = lowest(headers & ~head_first);
  wire [3:0] head_third = lowest(headers & ~head_first & ~head_second);
  wire [3:0] expect_span = window_from & ~from_bit(head_third);
  wire [3:0] expect_carried = expect_span & ~from_bit(head_first);
  wire [3:0] expect_first = expect_span & from_bit(head_first) & ~from_bit(head_second);
  wire [1:0] expect_valid = {|head_second, |head_first};
  wire [1:0] expect_write = {|(head_second & slot_write), |(head_first & slot_write)};

  // Find a write header still ahead in the beat
  wire write_ahead = |(slot_header & slot_write & window_from);

  // Find data leading the next beat
  wire [1:0] next_index = rd_ptr[1:0];
  wire lead_next = (next_index != 2'd0)
                 & lead_data(roles_header[4*next_index +: 4], roles_data[4*next_index +: 4]);

  wire window_good = window_live & ~window_bad;
  wire slot_order = ~|(slot_write & ~slot_header)
                  & ~(slot_write[0] & |slot_header[3:1])
                  & ~(slot_write[1] & |slot_header[3:2])
                  & ~(slot_write[2] & slot_header[3]);

  // Check the flit roles
  always @* begin
    roles_formed: assert (flit_formed(roles_req, roles_rwd, roles_rwdp, roles_be, roles_data));
    flit_roles: assert (!roles_loaded || (flit_header == roles_header[15:4] && flit_write == roles_write[15:4]
                        && flit_be == roles_be[15:4] && flit_data == roles_data[15:4]));
  end

  always @* begin
    if (started) begin
      // Check the carry mask
      mask_clean: assert (!(dirty && mask_read));
      no_pair_after_write: assert (!(win_head[1] && win_head_write[0]));

      // Check that the last data slot of a write always follows its header's beat
      last_data_carried: assert (!(|(last_data & ~win_carried)));

      // Check the window registers
      roles_first: assert (roles_loaded || (!window_live && rd_ptr[1:0] == 2'd0));
      window_empty: assert (window_good || (window_span == 4'd0 && window_carried == 4'd0
                            && window_first == 4'd0 && !window_more && request_valid == 2'd0));
      bad_live: assert (!window_bad || window_live);
      beat_source: assert (!window_live || rd_ptr[1:0] == window_index + 2'd1);
      beat_roles: assert (!window_good || window_index == 2'd3
                          || (slot_header == beat_header && slot_write == beat_write
                              && slot_be == beat_be && slot_data == beat_data));
      beat_order: assert (!window_good || slot_order);
      from_shape: assert (!window_good || window_from == 4'b1111
                          || (window_from == from_bit(window_from) && |(lowest(window_from) & slot_header)));
      window_shape: assert (!window_good
                            || (window_span == expect_span && window_carried == expect_carried
                                && window_first == expect_first && window_more == |head_third
                                && request_valid == expect_valid && request_write == expect_write
                                && part_from == from_bit(head_second) && next_from == from_bit(head_third)));

      // Check that a write header reloads the mask before data leads a beat
      write_before_lead: assert (!(dirty && lead_next) || (window_good && write_ahead));
    end
  end

  // Reach a partial take and a later mask read
  reg partial_seen = 1'b0;

  always @(posedge lclk) begin
    partial_seen <= partial_seen | (started & ~rst & take == 2'b01);
  end

  always @* begin
    if (started && !rst) begin
      partial_take: cover (take == 2'b01);
      last_data_read: cover (|last_data);
      read_after_partial: cover (partial_seen && mask_read);
      dirty_to_next_beat: cover (partial_seen && dirty && take == 2'b11 && dirty_full && !window_more && window_good);
    end
  end

endmodule

bind fup_extractor carry_mask_check u_check (.*);
