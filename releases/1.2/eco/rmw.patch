diff --git a/design.json b/design.json
index bc9293d..fb4dc0d 100644
--- a/design.json
+++ b/design.json
@@ -65,17 +65,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=slots",
-      "+test=malformed",
+      "+test=ready,malformed",
       "+test=merge",
       "+test=cases",
       "+test=full",
-      "+test=ready",
       "+test=dense",
       "+test=lrst",
       "+test=mrst",
       "+test=hrst",
       "+test=regs",
-      "+test=workload"
+      "+test=workload",
+      "+test=rmw"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/fup_ref.sv b/model/fup_ref.sv
index 12e9632..75a4ac2 100644
--- a/model/fup_ref.sv
+++ b/model/fup_ref.sv
@@ -12,6 +12,7 @@ package fup_ref_pkg;
   localparam int CMD_WRC_HI = 4;
   localparam int CMD_WRM = 5;
   localparam int CMD_CMP = 6;
+  localparam int CMD_RMW = 7;
 
   // Slot kinds
   localparam int SLOT_EMPTY = 0;
@@ -26,6 +27,11 @@ package fup_ref_pkg;
   localparam int BC8_ON = 1;
   localparam int BC8_EITHER = 2;
 
+  // CTRL.RMW_EN as the memory side may apply it
+  localparam int RMW_OFF = 0;
+  localparam int RMW_ON = 1;
+  localparam int RMW_EITHER = 2;
+
   typedef bit [127:0] slot_t;
   typedef bit [511:0] beat_t;
   typedef bit [511:0] line_data_t;
@@ -43,6 +49,7 @@ package fup_ref_pkg;
       CMD_WRC_HI: return "WRC_HI";
       CMD_WRM: return "WRM";
       CMD_CMP: return "CMP";
+      CMD_RMW: return "RMW";
       default: return $sformatf("code %0d", kind);
     endcase
   endfunction
@@ -115,6 +122,8 @@ package fup_ref_pkg;
     int writes_before;
     bit seen;
     bit lost;
+    realtime arrived;
+    realtime classified_by;
 
     function string describe();
       return $sformatf("%s tag %04h line %012h (flit %0d slot %0d epoch %0d)",
@@ -157,6 +166,9 @@ package fup_ref_pkg;
 
   class fup_ref;
     int bc8_mode;
+    int rmw_target;
+    realtime rmw_from[$];
+    int rmw_mode[$];
     int epoch;
     bit reset_open;
     realtime lost_deadline[int];
@@ -177,6 +189,9 @@ package fup_ref_pkg;
 
     function new();
       bc8_mode = BC8_ON;
+      rmw_target = 0;
+      rmw_from = '{0.0};
+      rmw_mode = '{RMW_OFF};
       epoch = 0;
       reset_open = 0;
       flit_total = 0;
@@ -192,6 +207,44 @@ package fup_ref_pkg;
       foreach (commands[k]) commands[k] = 0;
     endfunction
 
+    // Record a change of RMW_EN in the register block at start, settled on the memory side at settled
+    // Both values are allowed from start on, so any segment that begins later is dropped.
+    function void rmw_change(bit value, realtime start, realtime settled);
+      if (value == rmw_target)
+        return;
+      rmw_target = value;
+      while (rmw_from.size() > 1 && rmw_from[$] >= start) begin
+        void'(rmw_from.pop_back());
+        void'(rmw_mode.pop_back());
+      end
+      rmw_from.push_back(start);
+      rmw_mode.push_back(RMW_EITHER);
+      rmw_from.push_back(settled);
+      rmw_mode.push_back(value ? RMW_ON : RMW_OFF);
+    endfunction
+
+    // RMW_EN values that a line classified between first and last may use, bit 0 for 0 and bit 1 for 1
+    function bit [1:0] rmw_values(realtime first, realtime last);
+      bit [1:0] values;
+      int mode;
+      values = '0;
+      foreach (rmw_from[i]) begin
+        if (i + 1 < rmw_from.size() && rmw_from[i + 1] <= first)
+          continue;
+        if (rmw_from[i] > last)
+          break;
+        mode = rmw_mode[i];
+        values |= mode == RMW_EITHER ? 2'b11 : mode == RMW_ON ? 2'b10 : 2'b01;
+      end
+      return values;
+    endfunction
+
+    // Mark a line that the burst builder has already classified
+    function void classified_before(bit [15:0] tag, realtime by);
+      if (by_tag.exists(tag))
+        by_tag[tag].classified_by = by;
+    endfunction
+
     function fup_line line_of(int line_epoch, bit [45:0] addr);
       bit [63:0] key;
       key = {line_epoch[17:0], addr};
@@ -261,6 +314,8 @@ package fup_ref_pkg;
         request.leader = 0;
         request.data = '0;
         request.enables = '0;
+        request.arrived = $realtime;
+        request.classified_by = 0;
         line = line_of(flit_epoch_in, request.addr);
 
         if (kind == SLOT_REQ) begin
@@ -320,9 +375,20 @@ package fup_ref_pkg;
           end
     endfunction
 
-    function bit kind_allowed(int kind, line_mask_t mask, output string expected);
+    // A masked line goes out as WRM or, with RMW_EN set, as RMW
+    function bit masked_allowed(int kind, bit [1:0] rmw, output string expected);
+      case (rmw)
+        2'b01: expected = "WRM";
+        2'b10: expected = "RMW";
+        default: expected = "WRM or RMW";
+      endcase
+      return (kind == CMD_WRM && rmw[0]) || (kind == CMD_RMW && rmw[1]);
+    endfunction
+
+    function bit kind_allowed(int kind, line_mask_t mask, bit [1:0] rmw, output string expected);
       bit half_low;
       bit half_high;
+      string masked;
       half_low = mask == MASK_LOW;
       half_high = mask == MASK_HIGH;
       if (mask == MASK_ALL) begin
@@ -330,19 +396,19 @@ package fup_ref_pkg;
         return kind == CMD_WR;
       end
       if (half_low || half_high) begin
+        void'(masked_allowed(kind, rmw, masked));
         case (bc8_mode)
           BC8_ON: expected = half_low ? "WRC_LO" : "WRC_HI";
-          BC8_OFF: expected = "WRM";
-          default: expected = half_low ? "WRC_LO or WRM" : "WRC_HI or WRM";
+          BC8_OFF: expected = masked;
+          default: expected = {half_low ? "WRC_LO or " : "WRC_HI or ", masked};
         endcase
-        if (kind == CMD_WRM)
-          return bc8_mode != BC8_ON;
+        if (kind == CMD_WRM || kind == CMD_RMW)
+          return bc8_mode != BC8_ON && masked_allowed(kind, rmw, masked);
         if (kind == (half_low ? CMD_WRC_LO : CMD_WRC_HI))
           return bc8_mode != BC8_OFF;
         return 0;
       end
-      expected = "WRM";
-      return kind == CMD_WRM;
+      return masked_allowed(kind, rmw, expected);
     endfunction
 
     // Judge one command taken at mc_
@@ -355,8 +421,9 @@ package fup_ref_pkg;
       line_mask_t expected_mask;
       string expected;
       string fault;
+      bit [1:0] rmw;
 
-      if (kind < CMD_RD || kind > CMD_CMP)
+      if (kind < CMD_RD || kind > CMD_RMW)
         return $sformatf("%s is never sent (tag %04h line %012h)", command_name(kind), tag, addr);
       if (!by_tag.exists(tag))
         return $sformatf("%s tag %04h line %012h matches no request that the link sent",
@@ -429,7 +496,8 @@ package fup_ref_pkg;
       if ((wdata & mask_bits(wmask)) != (group.data & mask_bits(group.mask)))
         return $sformatf("line write for %s carries wrong data in bytes %016h", request.describe(),
                          bytes_differ(wdata, group.data, group.mask));
-      if (!kind_allowed(kind, group.mask, expected))
+      rmw = rmw_values(request.arrived, request.classified_by > 0 ? request.classified_by : shown);
+      if (!kind_allowed(kind, group.mask, rmw, expected))
         return $sformatf("%s for %s with mask %016h, expected %s", command_name(kind),
                          request.describe(), group.mask, expected);
       return fault;
diff --git a/rtl/fup.v b/rtl/fup.v
index 25c1ec8..c6a726a 100644
--- a/rtl/fup.v
+++ b/rtl/fup.v
@@ -298,6 +298,7 @@ module fup #(
 
   // Burst builder
   wire        bc8_enable;
+  wire        rmw_enable;
   wire [31:0] cnt_rd;
   wire [31:0] cnt_wr;
   wire [31:0] cnt_wrc;
@@ -310,6 +311,7 @@ module fup #(
     .rst              (m_dp_rst),
     .rst_next         (m_dp_rst_next),
     .bc8_enable       (bc8_enable),
+    .rmw_enable       (rmw_enable),
     .cmd_valid        (m_cmd_valid),
     .cmd_kind         (m_cmd_kind),
     .cmd_addr         (m_cmd_addr),
@@ -380,7 +382,8 @@ module fup #(
     .m_cnt_wrm          (cnt_wrm),
     .m_cnt_cmp          (cnt_cmp),
     .m_cnt_ready_stalls (cnt_ready_stalls),
-    .m_bc8_enable       (bc8_enable)
+    .m_bc8_enable       (bc8_enable),
+    .m_rmw_enable       (rmw_enable)
   );
 
 endmodule
diff --git a/rtl/fup_burst.v b/rtl/fup_burst.v
index 900c245..e4e0c9f 100644
--- a/rtl/fup_burst.v
+++ b/rtl/fup_burst.v
@@ -5,6 +5,7 @@ module fup_burst (
   input rst,
   input rst_next,
   input bc8_enable,
+  input rmw_enable,
 
   input cmd_valid,
   input [1:0] cmd_kind,
@@ -49,6 +50,7 @@ module fup_burst (
   localparam [2:0] MC_WRC_HI = 3'd4;
   localparam [2:0] MC_WRM = 3'd5;
   localparam [2:0] MC_CMP = 3'd6;
+  localparam [2:0] MC_RMW = 3'd7;
 
   // word layout: kind, addr, tag, wmask, wdata
   localparam WORD_BITS = 3 + 46 + 16 + 64 + 512;
@@ -109,6 +111,8 @@ module fup_burst (
         read_code = MC_WRC_LO;
       else if (bc8_enable & enables_high)
         read_code = MC_WRC_HI;
+      else if (rmw_enable)
+        read_code = MC_RMW;
       else
         read_code = MC_WRM;
     end else if (read_cmp) begin
@@ -267,7 +271,7 @@ module fup_burst (
         count_wr <= count_wr + 32'd1;
       if (sent_last && (kind_last == MC_WRC_LO || kind_last == MC_WRC_HI))
         count_wrc <= count_wrc + 32'd1;
-      if (sent_last && kind_last == MC_WRM)
+      if (sent_last && (kind_last == MC_WRM || kind_last == MC_RMW))
         count_wrm <= count_wrm + 32'd1;
       if (sent_last && kind_last == MC_CMP)
         count_cmp <= count_cmp + 32'd1;
diff --git a/rtl/fup_regs.v b/rtl/fup_regs.v
index 09be47b..3aa536d 100644
--- a/rtl/fup_regs.v
+++ b/rtl/fup_regs.v
@@ -38,10 +38,11 @@ module fup_regs (
   input [31:0] m_cnt_cmp,
   input [31:0] m_cnt_ready_stalls,
 
-  output m_bc8_enable
+  output m_bc8_enable,
+  output m_rmw_enable
 );
 
-  localparam [31:0] ID_VALUE = 32'h46555001;
+  localparam [31:0] ID_VALUE = 32'h46555002;
 
   // word offsets
   localparam [9:0] WORD_ID = 10'd0;
@@ -62,6 +63,7 @@ module fup_regs (
   reg write_ctrl;
   reg write_snap;
   reg ctrl_bc8;
+  reg ctrl_rmw;
 
   reg snap_req;
   reg snap_wait_l;
@@ -84,12 +86,14 @@ module fup_regs (
   wire h_l_ack;
   wire h_m_ack;
   wire m_ctrl_bc8;
+  wire m_ctrl_rmw;
 
   fup_sync u_sync_snap_l (.clk(lclk), .d(snap_req), .q(l_snap_req));
   fup_sync u_sync_snap_m (.clk(mclk), .d(snap_req), .q(m_snap_req));
   fup_sync u_sync_ack_l (.clk(hclk), .d(l_snap_seen), .q(h_l_ack));
   fup_sync u_sync_ack_m (.clk(hclk), .d(m_snap_seen), .q(h_m_ack));
   fup_sync u_sync_ctrl (.clk(mclk), .d(ctrl_bc8), .q(m_ctrl_bc8));
+  fup_sync u_sync_rmw (.clk(mclk), .d(ctrl_rmw), .q(m_ctrl_rmw));
 
   // address phase decode
   wire [9:0] word = ahb_haddr[11:2];
@@ -117,13 +121,14 @@ module fup_regs (
   // Forward a write in its data phase to a read in the same cycle, because
   // the register itself changes only at the end of that cycle.
   wire ctrl_now = write_ctrl ? ahb_hwdata[0] : ctrl_bc8;
+  wire rmw_now = write_ctrl ? ahb_hwdata[1] : ctrl_rmw;
   wire busy_now = snap_busy | write_snap;
 
   reg [31:0] read_value;
   always @(*) begin
     case (word)
       WORD_ID: read_value = ID_VALUE;
-      WORD_CTRL: read_value = {31'd0, ctrl_now};
+      WORD_CTRL: read_value = {30'd0, rmw_now, ctrl_now};
       WORD_SNAP: read_value = {31'd0, busy_now};
       WORD_STATUS: read_value = {29'd0, busy_now, h_m_dp_rst, h_l_dp_rst};
       10'd4: read_value = snap_l[31:0];
@@ -184,6 +189,13 @@ module fup_regs (
       ctrl_bc8 <= ahb_hwdata[0];
   end
 
+  always @(posedge hclk) begin
+    if (h_rst)
+      ctrl_rmw <= 1'b0;
+    else if (write_ctrl)
+      ctrl_rmw <= ahb_hwdata[1];
+  end
+
   // Take an acknowledge only while waiting for it. After ahb_hresetn the
   // synchronizers can still carry a toggle of the abandoned snapshot for
   // two cycles, and it must not land in the cleared counter copies.
@@ -261,4 +273,8 @@ module fup_regs (
 
   assign m_bc8_enable = m_bc8;
 
+  // RMW_EN is not cleared by a request-path reset, so that the first partial
+  // line after one still goes out as RMW. Only ahb_hresetn clears it.
+  assign m_rmw_enable = m_ctrl_rmw;
+
 endmodule
diff --git a/tb/fup_tb.sv b/tb/fup_tb.sv
index 55e78fd..fae2cf1 100644
--- a/tb/fup_tb.sv
+++ b/tb/fup_tb.sv
@@ -239,7 +239,10 @@ module fup_tb;
   localparam bit [11:0] REG_CMD_WRM = 12'h038;
   localparam bit [11:0] REG_CMD_CMP = 12'h03C;
   localparam bit [11:0] REG_READY_STALLS = 12'h040;
-  localparam bit [31:0] ID_VALUE = 32'h4655_5001;
+  localparam bit [31:0] ID_VALUE = 32'h4655_5002;
+
+  // A change of CTRL.RMW_EN settles on the memory side within this many mclk cycles
+  localparam int RMW_SETTLE_CYCLES = 8;
 
   // Pattern of mc_cmd_ready
   localparam int READY_HIGH = 0;
@@ -478,6 +481,8 @@ module fup_tb;
   bit ready_level = 1;
   int ready_stalls = 0;
   int commands_taken = 0;
+  int kinds_taken[8] = '{default: 0};
+  int kind_of_tag[bit [15:0]];
   longint mclk_cycle = 0;
   realtime mclk_previous = 0;
   realtime shown_time = 0;
@@ -944,6 +949,8 @@ module fup_tb;
         $display("[%0.3f ns] %s tag %04h line %012h taken", $realtime, command_name(mc_cmd_kind), mc_cmd_tag,
                  mc_cmd_addr);
       commands_taken++;
+      kinds_taken[mc_cmd_kind]++;
+      kind_of_tag[mc_cmd_tag] = mc_cmd_kind;
       flit_number = model.by_tag.exists(mc_cmd_tag) ? model.by_tag[mc_cmd_tag].flit : -1;
       first = flit_number >= 0 && !model.first_command.exists(flit_number);
       fault = model.check_command(mc_cmd_kind, mc_cmd_addr, mc_cmd_tag, mc_wdata, mc_wmask, $realtime,
@@ -1009,6 +1016,10 @@ module fup_tb;
     transfer.error = error;
     transfer.rdata = ahb_hrdata;
     transfer.done_cycle = hclk_cycle;
+
+    // Follow RMW_EN through every CTRL write that took effect
+    if (transfer.select && transfer.trans[1] && transfer.write && transfer.addr == REG_CTRL && !error)
+      model.rmw_change(transfer.wdata[1], $realtime, $realtime + RMW_SETTLE_CYCLES * mclk_period);
   endfunction
 
   function automatic void ahb_abort(ahb_transfer transfer);
@@ -1107,6 +1118,8 @@ module fup_tb;
       fail($sformatf("ahb_hreadyout %b ahb_hresp %b after an hclk edge with ahb_hresetn low", ahb_hreadyout,
                      ahb_hresp));
     ahb_reset_sampled = !ahb_hresetn;
+    if (!ahb_hresetn)
+      model.rmw_change(0, $realtime, $realtime + RMW_SETTLE_CYCLES * mclk_period);
 
     if (!ahb_hresetn) begin
       if (ahb_reset_left > 0) begin
@@ -1271,7 +1284,8 @@ module fup_tb;
     compare_counter("CMD_WR", value[12], model.commands[CMD_WR], model.commands[CMD_WR]);
     compare_counter("CMD_WRC", value[13], model.commands[CMD_WRC_LO] + model.commands[CMD_WRC_HI],
                     model.commands[CMD_WRC_LO] + model.commands[CMD_WRC_HI]);
-    compare_counter("CMD_WRM", value[14], model.commands[CMD_WRM], model.commands[CMD_WRM]);
+    compare_counter("CMD_WRM", value[14], model.commands[CMD_WRM] + model.commands[CMD_RMW],
+                    model.commands[CMD_WRM] + model.commands[CMD_RMW]);
     compare_counter("CMD_CMP", value[15], model.commands[CMD_CMP], model.commands[CMD_CMP]);
     compare_counter("READY_STALLS", value[16], ready_stalls, ready_stalls);
     stalls_seen = value[10];
@@ -2527,7 +2541,9 @@ module fup_tb;
     make_pool(10);
     ready_mode = READY_RANDOM;
     ready_percent = 60;
-    set_bc8(0);
+
+    // Leave RMW_EN set for the first ahb_hresetn to clear under traffic
+    set_ctrl(2'b10);
     model.bc8_mode = BC8_EITHER;
     for (int i = 0; i < 40; i++)
       send(random_flit(3, 2, 2, 1, 10));
@@ -2613,9 +2629,9 @@ module fup_tb;
     foreach (list[i])
       if (list[i].error)
         fail($sformatf("back-to-back transfer %0d got ERROR", i));
-    if (list[1].rdata != 32'h0)
+    if (list[1].rdata != 32'h2)
       fail($sformatf("CTRL reads %08h right after a write of FFFFFFFE", list[1].rdata));
-    if (list[3].rdata != 32'h1)
+    if (list[3].rdata != 32'h3)
       fail($sformatf("CTRL reads %08h right after a write of 3", list[3].rdata));
     if (list[4].rdata != ID_VALUE || list[6].rdata != ID_VALUE)
       fail("ID changed by a write");
@@ -2641,8 +2657,8 @@ module fup_tb;
     list[6].trans = 2'b01;
     list.push_back(ahb_push(0, REG_CTRL, '0));
     foreach (list[i]) ahb_wait(list[i]);
-    if (list[3].error || list[3].rdata != 32'h1 || list[5].error || list[5].rdata != 32'h1
-        || list[7].error || list[7].rdata != 32'h1)
+    if (list[3].error || list[3].rdata != 32'h3 || list[5].error || list[5].rdata != 32'h3
+        || list[7].error || list[7].rdata != 32'h3)
       fail($sformatf("CTRL reads %08h, %08h, %08h after IDLE, BUSY and unselected writes of 0", list[3].rdata,
                      list[5].rdata, list[7].rdata));
 
@@ -2661,7 +2677,7 @@ module fup_tb;
     expect_error(0, 12'h080, 3'b010, "unmapped");
     expect_error(0, 12'h400, 3'b010, "unmapped");
     expect_error(1, 12'hFFC, 3'b010, "unmapped");
-    expect_read(REG_CTRL, 32'h1, "CTRL after refused writes");
+    expect_read(REG_CTRL, 32'h3, "CTRL after refused writes");
 
     note("ERROR followed at once by other transfers");
     list.delete();
@@ -2816,6 +2832,277 @@ module fup_tb;
     check_counters("after the workload");
   endtask
 
+  // RMW_EN runs
+
+  // Enables that leave a line write masked, whatever BC8_EN is
+  function automatic line_mask_t masked_enables();
+    line_mask_t mask;
+    do
+      mask = enables_of($urandom_range(EN_STYLES - 1));
+    while (mask == MASK_ALL || mask == MASK_LOW || mask == MASK_HIGH);
+    return mask;
+  endfunction
+
+  task automatic set_ctrl(bit [1:0] value);
+    expect_write(REG_CTRL, {30'd0, value}, "CTRL");
+    model.bc8_mode = BC8_EITHER;
+    mclk_cycles(12);
+    model.bc8_mode = value[0] ? BC8_ON : BC8_OFF;
+  endtask
+
+  // Send flits that give every command kind
+  task automatic send_every_kind();
+    tb_flit flit;
+    bit [45:0] line;
+    flit = new_flit();
+    flit.read(distinct_line(), new_tag());
+    flit.write(distinct_line(), new_tag(), random_line());
+    flit.partial(distinct_line(), new_tag(), MASK_LOW, random_line());
+    flit.read(distinct_line(), new_tag());
+    flit.read(distinct_line(), new_tag());
+    flit.read(distinct_line(), new_tag());
+    send(flit);
+
+    flit = new_flit();
+    flit.partial(distinct_line(), new_tag(), MASK_HIGH, random_line());
+    flit.partial(distinct_line(), new_tag(), masked_enables(), random_line());
+    flit.read(distinct_line(), new_tag());
+    send(flit);
+
+    // Merge a masked write into one with no enables
+    line = distinct_line();
+    flit = new_flit();
+    flit.partial(line, new_tag(), '0, random_line());
+    flit.partial(line, new_tag(), masked_enables(), random_line());
+    send(flit);
+
+    // Merge a half-line write into a full-line one
+    line = distinct_line();
+    flit = new_flit();
+    flit.write(line, new_tag(), random_line());
+    flit.partial(line, new_tag(), MASK_HIGH, random_line());
+    flit.read(line, new_tag());
+    send(flit);
+
+    flit = new_flit();
+    flit.partial(distinct_line(), new_tag(), MASK_ALL, random_line());
+    flit.partial(distinct_line(), new_tag(), '0, random_line());
+    send(flit);
+  endtask
+
+  task automatic every_kind(bit [1:0] ctrl);
+    int taken_before[8];
+    int seen[8];
+    string what;
+    what = $sformatf("every kind with BC8_EN %0d RMW_EN %0d", ctrl[0], ctrl[1]);
+    note(what);
+    set_ctrl(ctrl);
+    expect_read(REG_CTRL, {30'd0, ctrl}, "CTRL");
+    taken_before = kinds_taken;
+    ready_mode = READY_RANDOM;
+    ready_percent = 60;
+    repeat (3)
+      send_every_kind();
+    drain(what);
+    foreach (seen[k])
+      seen[k] = kinds_taken[k] - taken_before[k];
+    note($sformatf("RD %0d WR %0d WRC_LO %0d WRC_HI %0d WRM %0d CMP %0d RMW %0d", seen[CMD_RD], seen[CMD_WR],
+                   seen[CMD_WRC_LO], seen[CMD_WRC_HI], seen[CMD_WRM], seen[CMD_CMP], seen[CMD_RMW]));
+    if (seen[CMD_RD] == 0 || seen[CMD_WR] == 0 || seen[CMD_CMP] == 0)
+      fail($sformatf("%s: no RD, WR or CMP sent", what));
+    if ((seen[CMD_WRC_LO] > 0) != ctrl[0] || (seen[CMD_WRC_HI] > 0) != ctrl[0])
+      fail($sformatf("%s: %0d WRC_LO and %0d WRC_HI sent", what, seen[CMD_WRC_LO], seen[CMD_WRC_HI]));
+    if ((seen[CMD_WRM] > 0) == ctrl[1] || (seen[CMD_RMW] > 0) != ctrl[1])
+      fail($sformatf("%s: %0d WRM and %0d RMW sent", what, seen[CMD_WRM], seen[CMD_RMW]));
+  endtask
+
+  // Write CTRL while masked line writes wait at mc_ with mc_cmd_ready low
+  // Three line writes fill the mc_ registers and the two-command holding stage of the burst
+  // builder, so all three were classified before the write and keep the old kind.
+  task automatic held_across_ctrl(bit [1:0] from_ctrl, bit [1:0] to_ctrl);
+    tb_flit flit;
+    bit [15:0] tags[$];
+    bit [15:0] later[$];
+    bit [15:0] held_tag;
+    bit [2:0] held_kind;
+    string what;
+    what = $sformatf("CTRL %0d to %0d with a masked line write held at mc_", from_ctrl, to_ctrl);
+    note(what);
+    set_ctrl(from_ctrl);
+    ready_mode = READY_LOW;
+    for (int i = 0; i < 3; i++)
+      tags.push_back(new_tag());
+    flit = new_flit();
+    flit.partial(distinct_line(), tags[0], masked_enables(), random_line());
+    flit.partial(distinct_line(), tags[1], masked_enables(), random_line());
+    send(flit);
+    flit = new_flit();
+    flit.partial(distinct_line(), tags[2], masked_enables(), random_line());
+    send(flit);
+    while (link_active || link_queue.size() > 0)
+      @(posedge lclk);
+    mclk_cycles(40);
+    if (mc_cmd_valid !== 1'b1 || mc_cmd_ready !== 1'b0) begin
+      fail($sformatf("%s: no command waits at mc_", what));
+      return;
+    end
+    held_tag = mc_cmd_tag;
+    held_kind = mc_cmd_kind;
+    if (held_kind != (from_ctrl[1] ? CMD_RMW : CMD_WRM))
+      fail($sformatf("%s: %s held before the write", what, command_name(held_kind)));
+    foreach (tags[i])
+      model.classified_before(tags[i], $realtime);
+
+    // Lines that arrive after the window take the new kind
+    expect_write(REG_CTRL, {30'd0, to_ctrl}, "CTRL");
+    mclk_cycles(RMW_SETTLE_CYCLES + 4);
+    flit = new_flit();
+    for (int i = 0; i < 2; i++) begin
+      later.push_back(new_tag());
+      flit.partial(distinct_line(), later[i], masked_enables(), random_line());
+    end
+    send(flit);
+    while (link_active || link_queue.size() > 0)
+      @(posedge lclk);
+    mclk_cycles(20);
+    if (mc_cmd_valid !== 1'b1 || mc_cmd_tag != held_tag || mc_cmd_kind != held_kind)
+      fail($sformatf("%s: mc_ shows %s tag %04h (valid %b), held %s tag %04h", what, command_name(mc_cmd_kind),
+                     mc_cmd_tag, mc_cmd_valid, command_name(held_kind), held_tag));
+    ready_mode = READY_ALTERNATE;
+    drain(what);
+    foreach (tags[i])
+      if (!kind_of_tag.exists(tags[i]) || kind_of_tag[tags[i]] != held_kind)
+        fail($sformatf("%s: line write tag %04h classified before the write not sent as %s", what, tags[i],
+                       command_name(held_kind)));
+    foreach (later[i])
+      if (!kind_of_tag.exists(later[i]) || kind_of_tag[later[i]] != (to_ctrl[1] ? CMD_RMW : CMD_WRM))
+        fail($sformatf("%s: line write tag %04h sent after the window not as %s", what, later[i],
+                       to_ctrl[1] ? "RMW" : "WRM"));
+  endtask
+
+  // Pulse a request-path reset with RMW_EN set, the next flit waiting at the link
+  // The flit starts with a masked write and goes out as soon as lk_flit_ready rises.
+  task automatic first_after_reset(bit link, int k);
+    tb_flit flit;
+    bit [15:0] tag;
+    string what;
+    int waited;
+    tag = new_tag();
+    flit = new_flit();
+    flit.partial(distinct_line(), tag, masked_enables(), random_line());
+    flit.read(distinct_line(), new_tag());
+    flit.partial(distinct_line(), new_tag(), masked_enables(), random_line());
+    ready_mode = k % 3 == 2 ? READY_RANDOM : READY_HIGH;
+    pulse_random(link, k % 2 == 0, pulse_width(k, link ? lclk_period : mclk_period), what);
+    waited = 0;
+    while (lpath != PATH_LOW && waited < 100) begin
+      @(posedge lclk);
+      waited++;
+    end
+    send(flit);
+    wait_path_up(what);
+    after_reset(what);
+    drain(what);
+    if (!kind_of_tag.exists(tag))
+      fail($sformatf("%s: first masked line write (tag %04h) not sent", what, tag));
+    else if (kind_of_tag[tag] != CMD_RMW)
+      fail($sformatf("%s: first masked line write (tag %04h) sent as %s, expected RMW", what, tag,
+                     command_name(kind_of_tag[tag])));
+  endtask
+
+  // Assert ahb_hresetn for one hclk edge while masked lines flow with RMW_EN set
+  task automatic hresetn_with_traffic();
+    int rmw_before;
+    int wrm_before;
+    note("ahb_hresetn with masked line writes flowing and RMW_EN set");
+    set_ctrl(2'b11);
+    make_pool(16);
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+    rmw_before = kinds_taken[CMD_RMW];
+    for (int i = 0; i < 40; i++)
+      send(random_flit(2, 1, 4, 1, 5));
+    lclk_cycles(200);
+    if (kinds_taken[CMD_RMW] == rmw_before)
+      fail("no RMW sent before ahb_hresetn");
+    wrm_before = kinds_taken[CMD_WRM];
+    ahb_reset_left = 1;
+    hclk_cycles(3);
+    while (!ahb_hresetn)
+      @(posedge hclk);
+    expect_read(REG_CTRL, 32'h1, "CTRL after ahb_hresetn");
+    drain("traffic across ahb_hresetn");
+    if (kinds_taken[CMD_WRM] == wrm_before)
+      fail("no WRM sent after ahb_hresetn");
+    note($sformatf("%0d WRM after ahb_hresetn", kinds_taken[CMD_WRM] - wrm_before));
+  endtask
+
+  task automatic run_rmw();
+    ahb_transfer list[$];
+    bit [31:0] expected[$];
+    note("ID and CTRL bit 1");
+    expect_read(REG_ID, ID_VALUE, "ID");
+    if (ID_VALUE[7:0] != 8'h02)
+      fail("bench: ID revision is not 2");
+    expect_read(REG_CTRL, 32'h1, "CTRL");
+
+    // Each read right behind a write takes the value forwarded from its data phase
+    list.push_back(ahb_push(1, REG_CTRL, 32'h2));
+    list.push_back(ahb_push(0, REG_CTRL, '0));
+    expected.push_back(32'h2);
+    list.push_back(ahb_push(0, REG_ID, '0));
+    list.push_back(ahb_push(0, REG_CTRL, '0));
+    expected.push_back(32'h2);
+    list.push_back(ahb_push(1, REG_CTRL, 32'hFFFF_FFFD));
+    list.push_back(ahb_push(0, REG_CTRL, '0));
+    expected.push_back(32'h1);
+    list.push_back(ahb_push(1, REG_CTRL, 32'h3));
+    list.push_back(ahb_push(0, REG_CTRL, '0));
+    expected.push_back(32'h3);
+    list.push_back(ahb_push(0, REG_CTRL, '0));
+    expected.push_back(32'h3);
+    list.push_back(ahb_push(1, REG_CTRL, 32'h1));
+    list.push_back(ahb_push(0, REG_CTRL, '0));
+    expected.push_back(32'h1);
+    foreach (list[i])
+      ahb_wait(list[i]);
+    foreach (list[i])
+      if (list[i].error)
+        fail($sformatf("CTRL transfer %0d got ERROR", i));
+    for (int i = 0, e = 0; i < list.size(); i++)
+      if (!list[i].write && list[i].addr == REG_CTRL) begin
+        if (list[i].rdata != expected[e])
+          fail($sformatf("CTRL read %0d reads %08h, expected %08h", e, list[i].rdata, expected[e]));
+        e++;
+      end
+    if (list[2].rdata != ID_VALUE)
+      fail($sformatf("ID reads %08h", list[2].rdata));
+
+    for (int ctrl = 0; ctrl < 4; ctrl++)
+      every_kind(ctrl[1:0]);
+    check_counters("after every kind");
+    if (model.commands[CMD_WRM] == 0 || model.commands[CMD_RMW] == 0)
+      fail("CMD_WRM was not checked with both WRM and RMW sent");
+
+    held_across_ctrl(2'b01, 2'b11);
+    held_across_ctrl(2'b11, 2'b01);
+    held_across_ctrl(2'b00, 2'b10);
+    held_across_ctrl(2'b10, 2'b00);
+    check_counters("after CTRL writes with commands held");
+
+    note("first masked line write after request-path resets with RMW_EN set");
+    set_ctrl(2'b11);
+    for (int k = 0; k < 6; k++)
+      first_after_reset(1, k);
+    for (int k = 0; k < 6; k++)
+      first_after_reset(0, k);
+    registers_after_reset("request-path resets", 32'h3);
+    check_counters("after request-path resets");
+
+    hresetn_with_traffic();
+    check_counters("after ahb_hresetn");
+  endtask
+
   // Run selection, reset and verdict
   initial begin : watchdog
     real limit;
@@ -2830,10 +3117,14 @@ module fup_tb;
 
   initial begin : main
     int seed;
+    string runs;
+    string names[$];
+    int start;
     seed = 1;
     trace = $test$plusargs("trace");
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "slots";
+    if (!$value$plusargs("test=%s", runs))
+      runs = "slots";
+    test_name = runs;
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
     $display("[0.000 ns] %s: lclk %0.3f ns, mclk %0.3f ns, hclk %0.3f ns", test_name, lclk_period, mclk_period,
@@ -2852,21 +3143,36 @@ module fup_tb;
       @(posedge hclk);
     note("out of reset");
 
-    case (test_name)
-      "slots": run_slots();
-      "malformed": run_malformed();
-      "merge": run_merge();
-      "cases": run_cases();
-      "full": run_full();
-      "ready": run_ready();
-      "dense": run_dense();
-      "lrst": run_lrst();
-      "mrst": run_mrst();
-      "hrst": run_hrst();
-      "regs": run_regs();
-      "workload": run_workload();
-      default: fail($sformatf("no run named %s", test_name));
-    endcase
+    // Split a list such as ready,malformed into runs that follow each other in one simulation
+    start = 0;
+    for (int i = 0; i <= runs.len(); i++)
+      if (i == runs.len() || runs[i] == ",") begin
+        names.push_back(runs.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      test_name = names[i];
+      case (test_name)
+        "slots": run_slots();
+        "malformed": run_malformed();
+        "merge": run_merge();
+        "cases": run_cases();
+        "full": run_full();
+        "ready": run_ready();
+        "dense": run_dense();
+        "lrst": run_lrst();
+        "mrst": run_mrst();
+        "hrst": run_hrst();
+        "regs": run_regs();
+        "workload": run_workload();
+        "rmw": run_rmw();
+        default: fail($sformatf("no run named %s", test_name));
+      endcase
+      if (i + 1 < names.size()) begin
+        ready_mode = READY_HIGH;
+        drain($sformatf("end of %s", test_name));
+      end
+    end
 
     ready_mode = READY_HIGH;
     drain("end of run");
diff --git a/tests/unit/fup_burst_tb.sv b/tests/unit/fup_burst_tb.sv
index 198bf25..acc4243 100644
--- a/tests/unit/fup_burst_tb.sv
+++ b/tests/unit/fup_burst_tb.sv
@@ -70,6 +70,7 @@ module fup_burst_tb;
     .rst(rst),
     .rst_next(rst_next),
     .bc8_enable(bc8_enable),
+    .rmw_enable(1'b0),
     .cmd_valid(cmd_valid),
     .cmd_kind(cmd_kind),
     .cmd_addr(cmd_addr),
diff --git a/tests/unit/fup_regs_tb.sv b/tests/unit/fup_regs_tb.sv
index 3a5ae45..abc2b21 100644
--- a/tests/unit/fup_regs_tb.sv
+++ b/tests/unit/fup_regs_tb.sv
@@ -21,7 +21,7 @@ module fup_regs_tb;
   localparam logic [11:0] ADDR_FLITS = 12'h010;
   localparam logic [11:0] ADDR_CMD_RD = 12'h02C;
   localparam logic [11:0] ADDR_READY_STALLS = 12'h040;
-  localparam logic [31:0] ID_VALUE = 32'h46555001;
+  localparam logic [31:0] ID_VALUE = 32'h46555002;
 
   // counter model: every counter moves each cycle, each with its own slope
   localparam logic [31:0] L_OFFSET = 32'd1000003;
@@ -490,7 +490,7 @@ module fup_regs_tb;
     add_read(ADDR_SNAP, 1'b0, 32'h0);
     add_read(ADDR_STATUS, 1'b0, 32'h0);
     add_write(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0);
-    add_read(ADDR_CTRL, 1'b0, 32'h0);
+    add_read(ADDR_CTRL, 1'b0, 32'h2);
     add_write(ADDR_CTRL, 32'h0000_0003, 1'b0);
     add_write(ADDR_CTRL, 32'h0000_0000, 1'b0);
     add_write(ADDR_CTRL, 32'h0000_0001, 1'b0);
