# ============================================================================
# 0003-taken-flag.patch : revision C TAKEN flag and identification
# ============================================================================

diff --git a/rtl/tsu.v b/rtl/tsu.v
--- a/rtl/tsu.v
+++ b/rtl/tsu.v
@@ -248,6 +248,7 @@ tsu_regs #(
     .cfg_edit          (cfg_edit),
     .cfg_cal           (cfg_cal),
     .cfg_threshold     (cfg_threshold),
+    .release_take      (release_take),
     .ev_segment        (ev_segment),
     .ev_burst          (ev_burst),
     .ev_crc_error      (ev_crc_error),
diff --git a/rtl/tsu_regs.v b/rtl/tsu_regs.v
--- a/rtl/tsu_regs.v
+++ b/rtl/tsu_regs.v
@@ -26,6 +26,7 @@ module tsu_regs #(
     output         cfg_edit,
     output [63:0]  cfg_cal,
     output [7:0]   cfg_threshold,
+    input          release_take,
 
     input          ev_segment,
     input          ev_burst,
@@ -59,7 +60,7 @@ localparam [9:0]  ADDRESS_TRAILER_MISSED = 10'h00E;
 localparam [9:0]  ADDRESS_TRUNCATED      = 10'h00F;
 localparam [9:0]  ADDRESS_COUNTER_CLEAR  = 10'h010;
 
-localparam [31:0] ID_VALUE               = 32'h54535542;
+localparam [31:0] ID_VALUE               = 32'h54535543;
 
 // ----------------------------------------------------------------------------
 // Bus side: address and response
@@ -215,6 +216,7 @@ wire write_control = write_access & (hold_address == ADDRESS_CONTROL);
 wire write_cal_lo  = write_access & (hold_address == ADDRESS_CAL_LO);
 wire write_cal_hi  = write_access & (hold_address == ADDRESS_CAL_HI);
 wire write_limit   = write_access & (hold_address == ADDRESS_HELD_THRESHOLD);
+wire taken_clear   = write_limit & hold_wdata[8];
 wire counter_clear = write_access & (hold_address == ADDRESS_COUNTER_CLEAR) & hold_wdata[0];
 
 // ----------------------------------------------------------------------------
@@ -258,6 +260,18 @@ always @(posedge clk) begin
         held_threshold <= hold_wdata[7:0];
 end
 
+// The flag loads at every edge, because release_take is high for one cycle a
+// segment, and must stay on an ungated clock leaf. A set wins over a clear in
+// the same cycle, so that no framer cycle taken goes unreported.
+reg        taken;
+
+always @(posedge clk) begin
+    if (core_rst)
+        taken <= 1'b0;
+    else
+        taken <= release_take | (taken & ~taken_clear);
+end
+
 assign cfg_edit      = control_edit;
 assign cfg_cal       = cal;
 assign cfg_threshold = held_threshold;
@@ -355,7 +369,7 @@ always @(*) begin
         ADDRESS_CAL_LO:         read_value = cal[31:0];
         ADDRESS_CAL_HI:         read_value = cal[63:32];
         ADDRESS_HELD:           read_value = {24'b0, held};
-        ADDRESS_HELD_THRESHOLD: read_value = {24'b0, held_threshold};
+        ADDRESS_HELD_THRESHOLD: read_value = {23'b0, taken, held_threshold};
         ADDRESS_SEGMENTS:       read_value = count_segments;
         ADDRESS_BURSTS:         read_value = count_bursts;
         ADDRESS_CRC_ERRORS:     read_value = count_crc_errors;
