# ============================================================================
# 0006-parser-power.patch : revision D clock gates in the parser
# ============================================================================

diff --git a/rtl/tsu_parse.v b/rtl/tsu_parse.v
--- a/rtl/tsu_parse.v
+++ b/rtl/tsu_parse.v
@@ -312,7 +312,10 @@
     reg  [15:0]  seen_word_4;
     reg  [47:0]  seen_word_6;
     reg  [63:0]  seen_word_7;
-    reg  [191:0] seen_lanes;
+    reg  [63:0]  seen_lanes_0;
+    reg  [63:0]  seen_lanes_1;
+    reg  [63:0]  seen_lanes_2;
+    wire [191:0] seen_lanes = {seen_lanes_2, seen_lanes_1, seen_lanes_0};
     reg  [6:0]   seen_end;
     reg  [9:0]   seen_bytes;
     reg          seen_eop_end;
@@ -386,38 +389,81 @@
         seen_untagged_eth          <= untagged_eth;
         seen_untagged_ip4_header   <= untagged_ip4_header;
         seen_untagged_ip6_version  <= untagged_ip6_version;
-        seen_ptp_2                 <= ptp_2;
-        seen_ip4_2                 <= ip4_2;
-        seen_ip6_2                 <= ip6_2;
-        seen_untagged_ip4_protocol <= untagged_ip4_protocol;
-        seen_untagged_ip6_next     <= untagged_ip6_next;
-        seen_tagged_eth            <= tagged_eth;
-        seen_tagged_ip4_header     <= tagged_ip4_header;
-        seen_tagged_ip6_version    <= tagged_ip6_version;
-        seen_word_2                <= merge_word_2;
-        seen_tagged_ip4_protocol   <= tagged_ip4_protocol;
-        seen_tagged_ip6_next       <= tagged_ip6_next;
-        seen_word_3                <= merge_word_3;
         seen_untagged_ip4_port     <= untagged_ip4_port;
         seen_word_4                <= merge_word_4;
         seen_untagged_ip4_type     <= untagged_ip4_type;
         seen_tagged_ip4_port       <= tagged_ip4_port;
-        seen_word_6                <= merge_word_6;
-        seen_untagged_ip6_port     <= untagged_ip6_port;
-        seen_tagged_ip6_port       <= tagged_ip6_port;
-        seen_word_7                <= merge_word_7;
-        seen_lane_type             <= lane_type;
-        seen_trailer_u             <= trailer_u;
-        seen_trailer_t             <= trailer_t;
-        seen_room_u                <= room_u;
-        seen_room_t                <= room_t;
-        seen_lanes                 <= {merge_lane_2, merge_lane_1, merge_lane_0};
         seen_end                   <= merge_end;
         seen_bytes                 <= merge_bytes;
         seen_eop_end               <= merge_eop_end;
-        seen_time                  <= merge_time;
     end
 
+    // Findings of the wider words load only from the part that brings their
+    // word, so each group has a gate behind the S3 gate, opened by the take
+    // flag of that word.
+    wire gclk_take_0;
+    wire gclk_take_2;
+    wire gclk_take_3;
+    wire gclk_take_6;
+    wire gclk_take_7;
+    wire gclk_grab_0;
+    wire gclk_grab_1;
+    wire gclk_grab_2;
+
+    tsu_clock_gate u_gate_take_0 (.clk (s3_clock), .enable (take[0] | rst), .test_en (test_mode), .gclk (gclk_take_0));
+    tsu_clock_gate u_gate_take_2 (.clk (s3_clock), .enable (take[2] | rst), .test_en (test_mode), .gclk (gclk_take_2));
+    tsu_clock_gate u_gate_take_3 (.clk (s3_clock), .enable (take[3] | rst), .test_en (test_mode), .gclk (gclk_take_3));
+    tsu_clock_gate u_gate_take_6 (.clk (s3_clock), .enable (take[6] | rst), .test_en (test_mode), .gclk (gclk_take_6));
+    tsu_clock_gate u_gate_take_7 (.clk (s3_clock), .enable (take[7] | rst), .test_en (test_mode), .gclk (gclk_take_7));
+    tsu_clock_gate u_gate_grab_0 (.clk (s3_clock), .enable (grab[0] | rst), .test_en (test_mode), .gclk (gclk_grab_0));
+    tsu_clock_gate u_gate_grab_1 (.clk (s3_clock), .enable (grab[1] | rst), .test_en (test_mode), .gclk (gclk_grab_1));
+    tsu_clock_gate u_gate_grab_2 (.clk (s3_clock), .enable (grab[2] | rst), .test_en (test_mode), .gclk (gclk_grab_2));
+
+    always @(posedge gclk_take_0)
+        seen_time <= s2_time;
+
+    always @(posedge gclk_take_2) begin
+        seen_ptp_2                 <= p2_ptp_2;
+        seen_ip4_2                 <= p2_ip4_2;
+        seen_ip6_2                 <= p2_ip6_2;
+        seen_untagged_ip4_protocol <= p2_untagged_ip4_protocol;
+        seen_untagged_ip6_next     <= p2_untagged_ip6_next;
+        seen_tagged_eth            <= p2_tagged_eth;
+        seen_tagged_ip4_header     <= p2_tagged_ip4_header;
+        seen_tagged_ip6_version    <= p2_tagged_ip6_version;
+        seen_word_2                <= p2_word_2;
+    end
+
+    always @(posedge gclk_take_3) begin
+        seen_tagged_ip4_protocol   <= p2_tagged_ip4_protocol;
+        seen_tagged_ip6_next       <= p2_tagged_ip6_next;
+        seen_word_3                <= p2_word_3;
+    end
+
+    always @(posedge gclk_take_6)
+        seen_word_6 <= p2_word_6;
+
+    always @(posedge gclk_take_7) begin
+        seen_untagged_ip6_port     <= p2_untagged_ip6_port;
+        seen_tagged_ip6_port       <= p2_tagged_ip6_port;
+        seen_word_7                <= p2_word_7;
+    end
+
+    always @(posedge gclk_grab_0) begin
+        seen_lane_type             <= p2_lane_type;
+        seen_trailer_u             <= p2_trailer_u;
+        seen_trailer_t             <= p2_trailer_t;
+        seen_room_u                <= p2_room_u;
+        seen_room_t                <= p2_room_t;
+        seen_lanes_0               <= p2_lanes[63:0];
+    end
+
+    always @(posedge gclk_grab_1)
+        seen_lanes_1 <= p2_lanes[127:64];
+
+    always @(posedge gclk_grab_2)
+        seen_lanes_2 <= p2_lanes[191:128];
+
     // ------------------------------------------------------------------------
     // First burst decision
     // ------------------------------------------------------------------------
@@ -581,15 +627,27 @@
     // word while its first part waits at S7.
     reg  [DECISION_BITS-1:0] ahead_decision;
     reg                      ahead_live;
+    wire                     ahead_next = s2_valid & continues & s3_valid & seen_later;
 
     always @(posedge clk) begin
         if (rst)
             ahead_live <= 1'b0;
         else
-            ahead_live <= s2_valid & continues & s3_valid & seen_later;
+            ahead_live <= ahead_next;
     end
 
-    always @(posedge clk)
+    // The decision from S2 is read only in the cycle after the condition
+    // that sets ahead_live, so it loads only then
+    wire gclk_ahead;
+
+    tsu_clock_gate u_gate_ahead (
+        .clk     (clk),
+        .enable  (ahead_next | rst),
+        .test_en (test_mode),
+        .gclk    (gclk_ahead)
+    );
+
+    always @(posedge gclk_ahead)
         ahead_decision <= first_decision;
 
     wire                     same      = s3_valid & seen_later;
@@ -665,21 +723,29 @@
             late <= open_burst & from_other;
     end
 
-    always @(posedge s4_clock) begin
-        if (first_s3) begin
-            burst_held_words   <= opened_context[6:1];
-            burst_held_err     <= opened_context[7];
-            burst_tagged       <= opened_context[8];
-            burst_type_seen    <= opened_context[9];
-            burst_length_seen  <= opened_context[10];
-            burst_applies      <= opened_context[11];
-            burst_field_need   <= opened_context[18:12];
-            burst_trailer_need <= opened_context[27:19];
-            burst_trailer_pos  <= opened_context[36:28];
-            burst_udp_length   <= opened_context[52:37];
-            burst_time         <= opened_context[127:64];
-            burst_field        <= opened_context[191:128];
-        end
+    // Burst context loads with the first part only
+    wire gclk_opened;
+
+    tsu_clock_gate u_gate_opened (
+        .clk     (s4_clock),
+        .enable  (first_s3 | rst),
+        .test_en (test_mode),
+        .gclk    (gclk_opened)
+    );
+
+    always @(posedge gclk_opened) begin
+        burst_held_words   <= opened_context[6:1];
+        burst_held_err     <= opened_context[7];
+        burst_tagged       <= opened_context[8];
+        burst_type_seen    <= opened_context[9];
+        burst_length_seen  <= opened_context[10];
+        burst_applies      <= opened_context[11];
+        burst_field_need   <= opened_context[18:12];
+        burst_trailer_need <= opened_context[27:19];
+        burst_trailer_pos  <= opened_context[36:28];
+        burst_udp_length   <= opened_context[52:37];
+        burst_time         <= opened_context[127:64];
+        burst_field        <= opened_context[191:128];
     end
 
     // ------------------------------------------------------------------------
@@ -777,7 +843,19 @@
             pair_q_done <= ~cfg_edit | (pair_type_seen & ~pair_type_pass) | pair_ready | pair_finished;
     end
 
-    always @(posedge clk) begin
+    // A record reads the pair results only when it fires, which needs an
+    // undecided burst. The cycle before, the burst was undecided too or
+    // opened as its first part left S3.
+    wire gclk_pair;
+
+    tsu_clock_gate u_gate_pair (
+        .clk     (clk),
+        .enable  (~decided | (s3_valid & first_s3) | rst),
+        .test_en (test_mode),
+        .gclk    (gclk_pair)
+    );
+
+    always @(posedge gclk_pair) begin
         pair_q_edit        <= pair_edit;
         pair_q_cut         <= cfg_edit & pair_pass & ~pair_field_in & pair_finished;
         pair_q_fix         <= pair_edit & pair_trailer_in;
@@ -824,9 +902,9 @@
         burst_sop ? decision[8:0] : pair_q_trailer_pos    // 8:0     trailer_pos
     };
 
-    // Record queue. The entry at the tail takes the record of every cycle, and
-    // a decision only moves the tail on, so the late decision reaches no entry
-    // enable. The tail entry is never the head, because at most four records
+    // Record queue. The entry at the tail takes the record in every cycle in
+    // which a burst is open and undecided, and a decision only moves the tail
+    // on, so the late decision reaches no entry enable. The tail entry is never the head, because at most four records
     // wait, one for each first part in S4 to S7, and with two slots at most
     // two of them are in one queue.
     wire [QUEUE_ENTRIES*RECORD_BITS-1:0] queue;
@@ -844,7 +922,7 @@
 
         tsu_clock_gate u_gate (
             .clk     (clk),
-            .enable  ((queue_tail == entry) | rst),
+            .enable  (((queue_tail == entry) & known & ~decided) | rst),
             .test_en (test_mode),
             .gclk    (gclk_entry)
         );
@@ -880,9 +958,20 @@
     wire                   tail_stay   = (queue_tail == queue_head);
     wire                   tail_move   = (queue_tail == head_after);
     wire                   take_record = fire & (pop ? tail_move : tail_stay);
+    // The head changes only on a pop or a fire, which need a waiting record
+    // or an undecided burst. With neither it would take the tail entry,
+    // which nothing reads while the queue is empty.
     reg  [RECORD_BITS-1:0] head;
+    wire                   gclk_head;
 
-    always @(posedge clk) begin
+    tsu_clock_gate u_gate_head (
+        .clk     (clk),
+        .enable  ((queue_count != 0) | (known & ~decided) | rst),
+        .test_en (test_mode),
+        .gclk    (gclk_head)
+    );
+
+    always @(posedge gclk_head) begin
         if (take_record)
             head <= record;
         else
