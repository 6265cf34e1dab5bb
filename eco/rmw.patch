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
