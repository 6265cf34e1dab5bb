// Line staging writer

module fup_stage_write (
  input          lclk,
  input          rst,
  input          mclk,

  input  [511:0] win_data,
  input  [1:0]   win_head,
  input  [1:0]   win_head_write,
  input  [3:0]   win_carried,
  input  [3:0]   win_first,
  input  [3:0]   win_data_slot,
  input  [7:0]   win_data_index,
  input  [3:0]   win_be_slot,
  input  [3:0]   win_rwd_slot,
  input  [1:0]   take,
  input  [11:0]  res_entry,
  input  [1:0]   res_alloc,

  output         staged_valid,
  output [5:0]   staged_entry,

  input          rd_en,
  input  [5:0]   rd_entry,
  output [511:0] rd_data,
  output [63:0]  rd_enables
);

  // Write context carried from earlier windows
  reg  [5:0]   carry_entry;
  reg          carry_alloc;
  reg  [63:0]  carry_mask;

  // Staging register
  reg  [3:0]   stage_wen;
  reg  [23:0]  stage_entry;
  reg  [511:0] stage_data;
  reg  [63:0]  stage_bytes;
  reg          stage_enable_wen;
  reg  [5:0]   stage_enable_entry;
  reg  [63:0]  stage_enable_value;
  reg          stage_enable_alloc;

  // Collect the byte enables seen in this window
  wire [63:0] be_value = (win_data[63:0] & {64{win_be_slot[0]}})
                       | (win_data[191:128] & {64{win_be_slot[1]}})
                       | (win_data[319:256] & {64{win_be_slot[2]}})
                       | (win_data[447:384] & {64{win_be_slot[3]}});
  wire be_carried = |(win_be_slot & win_carried);
  wire be_headed = |(win_be_slot & ~win_carried);
  wire [63:0] carried_enables = be_carried ? be_value : carry_mask;
  wire [63:0] headed_enables = be_headed ? be_value : {64{1'b1}};

  // Steer data slots to macro pairs
  // DATA slot j of a write goes to macros 2j and 2j+1 at the entry of the write that owns it.
  wire [3:0]   pair_wen;
  wire [3:0]   pair_wen_part;
  wire [23:0]  pair_entry;
  wire [511:0] pair_data;
  wire [63:0]  pair_bytes;
  wire [15:0]  pair_select;

  genvar j;
  generate
    for (j = 0; j < 4; j = j + 1) begin : pair
      wire [3:0] select;
      assign select[0] = win_data_slot[0] & (win_data_index[1:0] == j);
      assign select[1] = win_data_slot[1] & (win_data_index[3:2] == j);
      assign select[2] = win_data_slot[2] & (win_data_index[5:4] == j);
      assign select[3] = win_data_slot[3] & (win_data_index[7:6] == j);

      wire own_carried = |(select & win_carried);
      wire own_first = |(select & win_first);

      assign pair_select[4*j +: 4] = select;
      assign pair_wen[j] = |select;
      assign pair_wen_part[j] = |(select & (win_carried | win_first));
      assign pair_entry[6*j +: 6] = own_carried ? carry_entry : own_first ? res_entry[5:0] : res_entry[11:6];
      assign pair_bytes[16*j +: 16] = own_carried ? carried_enables[16*j +: 16] : headed_enables[16*j +: 16];
      assign pair_data[128*j +: 128] = (win_data[127:0] & {128{select[0]}})
                                     | (win_data[255:128] & {128{select[1]}})
                                     | (win_data[383:256] & {128{select[2]}})
                                     | (win_data[511:384] & {128{select[3]}});
    end
  endgenerate

  // Pick the enable-row write
  // An RWD header or an RWDP byte-enable slot writes its line's enable row once.
  wire [3:0] enable_select = win_rwd_slot | win_be_slot;
  wire enable_wen = |enable_select;
  wire enable_wen_part = |(enable_select & (win_carried | win_first));
  wire enable_carried = |(enable_select & win_carried);
  wire enable_first = |(enable_select & win_first);
  wire [5:0] enable_entry = enable_carried ? carry_entry : enable_first ? res_entry[5:0] : res_entry[11:6];
  wire enable_alloc = enable_carried ? carry_alloc : enable_first ? res_alloc[0] : res_alloc[1];
  wire [63:0] enable_value = (|win_be_slot) ? be_value : {64{1'b1}};

  // Line up the candidates for take
  // As in the extractor, take only selects among ready candidates: a partial take needs
  // both headers present and a stall needs the first, so the full candidate covers the rest.
  wire [4:0] wen_full = rst ? 5'd0 : {enable_wen, pair_wen};
  wire [4:0] wen_if_part = rst ? 5'd0 : win_head[1] ? {enable_wen_part, pair_wen_part} : {enable_wen, pair_wen};
  wire [4:0] wen_if_hold = (rst | win_head[0]) ? 5'd0 : {enable_wen, pair_wen};

  wire head_second_write = win_head[1] & win_head_write[1];
  wire head_first_write = win_head[0] & win_head_write[0];
  wire [70:0] carry_now = {carry_entry, carry_alloc, carry_mask};
  wire [70:0] carry_none = {carry_entry, carry_alloc, carried_enables};
  wire [70:0] carry_first = {res_entry[5:0], res_alloc[0], headed_enables};
  wire [70:0] carry_second = {res_entry[11:6], res_alloc[1], headed_enables};
  wire [70:0] carry_part = head_first_write ? carry_first : carry_none;
  wire [70:0] carry_full = head_second_write ? carry_second : carry_part;
  wire [70:0] carry_if_part = win_head[1] ? carry_part : carry_full;
  wire [70:0] carry_if_hold = win_head[0] ? carry_now : carry_full;

  // Load the staging register
  always @(posedge lclk) begin
    {stage_enable_wen, stage_wen} <= take[0] ? (take[1] ? wen_full : wen_if_part) : wen_if_hold;
    stage_entry <= pair_entry;
    stage_data <= pair_data;
    stage_bytes <= pair_bytes;
    stage_enable_entry <= enable_entry;
    stage_enable_value <= enable_value;
    stage_enable_alloc <= enable_alloc;
  end

  // Carry the last taken write into later windows
  always @(posedge lclk) begin
    {carry_entry, carry_alloc, carry_mask} <= take[0] ? (take[1] ? carry_full : carry_if_part) : carry_if_hold;
  end

  // Check the window shape
  always @(posedge lclk) begin
    if (!rst) begin
      assert ($onehot0(pair_select[3:0]) && $onehot0(pair_select[7:4]) && $onehot0(pair_select[11:8]) && $onehot0(pair_select[15:12]))
        else $error("fup_stage_write: two data slots of one window hit the same macro");
      assert ($onehot0(enable_select)) else $error("fup_stage_write: more than one enable write in one window");
    end
  end

  // Line data macros
  genvar m;
  genvar b;
  generate
    for (m = 0; m < 8; m = m + 1) begin : line
      wire [63:0] mask;
      for (b = 0; b < 8; b = b + 1) begin : lane
        assign mask[8*b +: 8] = {8{stage_bytes[8*m + b]}};
      end

      fup_ram_stage u_ram (
        .wclk  (lclk),
        .rclk  (mclk),
        .wen   (stage_wen[m/2]),
        .waddr (stage_entry[6*(m/2) +: 6]),
        .wdata (stage_data[64*m +: 64]),
        .wmask (mask),
        .ren   (rd_en),
        .raddr (rd_entry),
        .rdata (rd_data[64*m +: 64])
      );
    end
  endgenerate

  // Enable macro
  // An allocation writes the enables over the whole row, a merge sets the new enables only.
  fup_ram_stage u_enables (
    .wclk  (lclk),
    .rclk  (mclk),
    .wen   (stage_enable_wen),
    .waddr (stage_enable_entry),
    .wdata (stage_enable_value | {64{~stage_enable_alloc}}),
    .wmask (stage_enable_value | {64{stage_enable_alloc}}),
    .ren   (rd_en),
    .raddr (rd_entry),
    .rdata (rd_enables)
  );

  assign staged_valid = stage_wen[3];
  assign staged_entry = stage_entry[23:18];

endmodule
