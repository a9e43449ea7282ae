# ============================================================================
# 0007-end-code.patch : event test to versionPTP, bus reset off hold load
# ============================================================================

diff --git a/rtl/tsu_parse.v b/rtl/tsu_parse.v
--- a/rtl/tsu_parse.v
+++ b/rtl/tsu_parse.v
@@ -537,6 +537,14 @@
     wire        first_trailer_in = first_applies & (first_trailer <= 17'd255) &
                                    (first_trailer < {7'd0, merge_bytes});
 
+    // A packet that ends before its versionPTP byte is no event message,
+    // whatever the word holds past the end code. The field lies past that
+    // byte, so only the count of a cut message needs the test.
+    wire [6:0] first_version_pos = is_eth ? (vlan_tagged ? 7'd19 : 7'd15) :
+                                   is_ip4 ? (vlan_tagged ? 7'd47 : 7'd43) :
+                                            (vlan_tagged ? 7'd67 : 7'd63);
+    wire       first_version_in  = merge_bytes > {3'd0, first_version_pos};
+
     // The end of the burst is known only from its closing control word,
     // because until then the last data word may hold a single byte.
     wire first_finished = merge_ended;
@@ -546,7 +554,7 @@
                           (~first_field_in | (first_applies & ~first_trailer_in));
     wire first_done     = ~cfg_edit | not_event | first_ready | first_finished;
     wire first_edit     = cfg_edit & is_event & first_field_in & ~first_hold;
-    wire first_cut      = cfg_edit & is_event & ~first_field_in & first_finished & ~first_hold;
+    wire first_cut      = cfg_edit & is_event & first_version_in & ~first_field_in & first_finished & ~first_hold;
 
     wire [DECISION_BITS-1:0] first_decision = {
         first_done,                                              // 87     done
@@ -824,6 +832,10 @@
         end
     end
 
+    // A tagged message's versionPTP is byte 3 of this burst where the held
+    // burst did not bring it
+    wire pair_version_in = pair_type_held | (pair_bytes > 10'd3);
+
     wire pair_pass  = pair_type_seen & pair_type_pass;
     wire pair_ready = pair_pass & pair_field_in & pair_len_seen & (~pair_applies | pair_trailer_in);
     wire pair_edit  = cfg_edit & pair_pass & pair_field_in & pair_len_seen;
@@ -857,7 +869,7 @@
 
     always @(posedge gclk_pair) begin
         pair_q_edit        <= pair_edit;
-        pair_q_cut         <= cfg_edit & pair_pass & ~pair_field_in & pair_finished;
+        pair_q_cut         <= cfg_edit & pair_pass & pair_version_in & ~pair_field_in & pair_finished;
         pair_q_fix         <= pair_edit & pair_trailer_in;
         pair_q_miss        <= pair_edit & pair_applies & ~pair_trailer_in;
         pair_q_field       <= pair_field;
diff --git a/rtl/tsu_regs.v b/rtl/tsu_regs.v
--- a/rtl/tsu_regs.v
+++ b/rtl/tsu_regs.v
@@ -89,7 +89,7 @@
 wire waiting   = ~bus_ready & ~bus_error;
 wire abort     = waiting & core_reset_seen;
 wire complete  = waiting & request & acknowledge_seen & ~core_reset_seen;
-wire launch    = waiting & ~request & ~acknowledge_seen & ~core_reset_seen & ~bus_rst;
+wire launch    = waiting & ~request & ~acknowledge_seen & ~core_reset_seen;
 
 // {bus_ready, bus_error} is the response state: 10 idle, 00 waiting for the
 // core, 01 first ERROR cycle, 11 second ERROR cycle.
@@ -146,7 +146,10 @@
 
 // The hold registers have no reset. They load only with request and
 // acknowledge both low, so a reset of either side never changes them under
-// an access that the core may still perform.
+// an access that the core may still perform. The bus reset stays out of
+// their load, because it reaches request by another wire and can arrive
+// there an edge later. The hold registers then take the access that a late
+// request announces, never the previous one.
 always @(posedge hclk) begin
     if (launch) begin
         hold_address <= access_address;
