# ============================================================================
# 0005-power.patch : revision D clock gates and hold write data
# ============================================================================

diff --git a/model/tsu_cases.py b/model/tsu_cases.py
--- a/model/tsu_cases.py
+++ b/model/tsu_cases.py
@@ -9,7 +9,7 @@
 import sys
 
 from tsu_model import (CHANNELS, COUNTERS, EOP_ERROR, EOP_NONE, ETHER_IPV4, ETHER_IPV6,
-                       ETHER_PTP, MARK_EITHER, MARK_TAKE, REVISION_ID, TAKEN_BIT,
+                       ETHER_PTP, MARK_EITHER, MARK_TAKE, REVISION_ID, TAKEN_BIT, TAKEN_REVISIONS,
                        THRESHOLD_MASK, THRESHOLD_RESET, UDP_EVENT, VLAN_TPID, TsuModel, control_word, crc24,
                        eop_bytes)
 
@@ -2731,7 +2731,7 @@
     "stacked":    lambda: run_pairs(1, run_pairs(0, run_context(1, run_context(0, Run("stacked", 404))))),
 }
 
-# runs that only revision C has
+# runs that only revisions C and D have
 RUNS_C = {
     "taken":      run_taken,
 }
@@ -2753,7 +2753,7 @@
     parser.add_argument("runs", nargs="*")
     args = parser.parse_args()
     select_revision(args.revision)
-    runs = dict(RUNS, **(RUNS_B if REVISION != "A" else {}), **(RUNS_C if REVISION == "C" else {}))
+    runs = dict(RUNS, **(RUNS_B if REVISION != "A" else {}), **(RUNS_C if REVISION in TAKEN_REVISIONS else {}))
     args.runs = args.runs or list(runs)
     unknown = [name for name in args.runs if name not in runs]
     if unknown:
@@ -2764,7 +2764,7 @@
         run = runs[name]()
 
         # every run ends with TAKEN against the model, after its last drain
-        if REVISION == "C":
+        if REVISION in TAKEN_REVISIONS:
             run.read_threshold()
         path = run.write_file(folder)
         edited = sum(1 for packet in run.model.packets if packet.edit)
diff --git a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -27,12 +27,14 @@
             "DROPPED", "TRAILER_MISSED", "TRUNCATED")
 
 # The threshold resets above every held count, so revision B starts as A
-REVISION_ID     = {"A": 0x54535541, "B": 0x54535542, "C": 0x54535543}
+REVISION_ID     = {"A": 0x54535541, "B": 0x54535542, "C": 0x54535543, "D": 0x54535544}
 THRESHOLD_RESET = 0x80
 THRESHOLD_MASK  = 0xFF
 
-# Revision C's sticky flag in HELD_THRESHOLD, write 1 to clear
+# Revision C's sticky flag in HELD_THRESHOLD, write 1 to clear. Revision D
+# has revision C's function and differs only in ID.
 TAKEN_BIT       = 0x100
+TAKEN_REVISIONS = ("C", "D")
 
 # Marks of release segments against the threshold
 MARK_FREE   = 0
@@ -310,7 +312,7 @@
     def set_threshold(self, value):
         if self.revision != "A":
             self.threshold = value & THRESHOLD_MASK
-        if self.revision == "C" and value & TAKEN_BIT:
+        if self.revision in TAKEN_REVISIONS and value & TAKEN_BIT:
             self.taken = 0
 
     # A write made while traffic flows lands at a cycle that the stream does
@@ -322,7 +324,7 @@
         if self.threshold_before is None:
             self.threshold_before = self.threshold
         self.threshold = value & THRESHOLD_MASK
-        if self.revision == "C" and value & TAKEN_BIT:
+        if self.revision in TAKEN_REVISIONS and value & TAKEN_BIT:
             self.taken = 0
             self.clear_open = True
 
@@ -342,14 +344,14 @@
                 self.taken = None
 
     def taken_known(self):
-        return self.revision != "C" or self.taken is not None
+        return self.revision not in TAKEN_REVISIONS or self.taken is not None
 
     def registers(self):
         values = dict(self.counters)
         values["HELD"] = self.held_count
         if self.revision != "A":
             values["HELD_THRESHOLD"] = self.threshold
-        if self.revision == "C" and self.taken:
+        if self.revision in TAKEN_REVISIONS and self.taken:
             values["HELD_THRESHOLD"] |= TAKEN_BIT
         return values
 
@@ -503,7 +505,7 @@
         state.held = None
         held.release_count = self.held_count
         held.marks = [self._mark(self.held_count)] * release_segments(held)
-        if self.revision == "C":
+        if self.revision in TAKEN_REVISIONS:
             self._note_taken(held.marks)
         self.held_count -= 1
         return held
diff --git a/rtl/tsu.v b/rtl/tsu.v
--- a/rtl/tsu.v
+++ b/rtl/tsu.v
@@ -233,6 +233,7 @@
     .bus_rst           (bus_rst),
     .clk               (clk),
     .core_rst          (core_rst),
+    .test_mode         (test_mode),
     .hsel              (hsel),
     .haddr             (haddr),
     .htrans            (htrans),
diff --git a/rtl/tsu_back.v b/rtl/tsu_back.v
--- a/rtl/tsu_back.v
+++ b/rtl/tsu_back.v
@@ -95,6 +95,7 @@
 ) u_launch (
     .clk                   (clk),
     .rst                   (rst),
+    .test_mode             (test_mode),
     .cfg_cal               (cfg_cal),
     .cfg_threshold         (cfg_threshold),
     .time_q1               (time_q1),
@@ -205,6 +206,7 @@
 ) u_edit (
     .clk                   (clk),
     .rst                   (rst),
+    .test_mode             (test_mode),
     .launch_valid          (launch_valid),
     .launch_data           (launch_data),
     .launch_role           (launch_role),
@@ -240,6 +242,7 @@
 ) u_tx (
     .clk          (clk),
     .rst          (rst),
+    .test_mode    (test_mode),
     .edit_valid   (edit_valid),
     .edit_data    (edit_data),
     .edit_role    (edit_role),
diff --git a/rtl/tsu_edit.v b/rtl/tsu_edit.v
--- a/rtl/tsu_edit.v
+++ b/rtl/tsu_edit.v
@@ -7,6 +7,7 @@
 ) (
     input                  clk,
     input                  rst,
+    input                  test_mode,
 
     input                  launch_valid,
     input  [511:0]         launch_data,
@@ -109,6 +110,7 @@
 reg  [SLOTS*8-1:0]   s9_trailer_word;
 reg  [SLOTS*3-1:0]   s9_trailer_offset;
 reg  [SLOTS-1:0]     s9_load;
+wire                 gclk_s9;
 
 always @(posedge clk) begin
     if (rst)
@@ -117,7 +119,17 @@
         s9_valid <= launch_valid;
 end
 
-always @(posedge clk) begin
+// S9 and S10 load only behind a valid part and keep it in other cycles. The
+// east port then differs from an ungated pipeline's only in tx_data while
+// tx_valid is low, where the interface gives it no value.
+tsu_clock_gate u_gate_s9 (
+    .clk     (clk),
+    .enable  (launch_valid | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_s9)
+);
+
+always @(posedge gclk_s9) begin
     s9_data           <= launch_data;
     s9_role           <= launch_role;
     s9_channel        <= launch_channel;
@@ -153,15 +165,24 @@
         reg  [15:0]  field_fold_old;
         reg  [15:0]  fold_old;
         reg  [15:0]  fold_new;
-
-        always @(posedge clk) begin
+        wire         gclk_values;
+
+        // Packet values clock, open for either load
+        tsu_clock_gate u_gate_values (
+            .clk     (clk),
+            .enable  (launch_load[slot] | (s9_valid & s9_load[slot]) | rst),
+            .test_en (test_mode),
+            .gclk    (gclk_values)
+        );
+
+        always @(posedge gclk_values) begin
             if (launch_load[slot]) begin
                 field_sum      <= launch_sum;
                 field_fold_old <= launch_fold_old;
             end
         end
 
-        always @(posedge clk) begin
+        always @(posedge gclk_values) begin
             if (s9_valid & s9_load[slot]) begin
                 fold_old <= field_fold_old;
                 fold_new <= ones_fold(field_sum);
@@ -246,6 +267,7 @@
 reg  [SLOTS-1:0]     s10_err;
 reg  [SLOTS*8-1:0]   s10_trailer_word;
 reg  [SLOTS*2-1:0]   s10_trailer_half;
+wire                 gclk_s10;
 
 integer              half_slot;
 
@@ -256,7 +278,14 @@
         s10_valid <= s9_valid;
 end
 
-always @(posedge clk) begin
+tsu_clock_gate u_gate_s10 (
+    .clk     (clk),
+    .enable  (s9_valid | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_s10)
+);
+
+always @(posedge gclk_s10) begin
     s10_data         <= field_data;
     s10_role         <= s9_role;
     s10_channel      <= s9_channel;
diff --git a/rtl/tsu_hold.v b/rtl/tsu_hold.v
--- a/rtl/tsu_hold.v
+++ b/rtl/tsu_hold.v
@@ -102,6 +102,7 @@
 reg         pending_clear;
 reg         pending_was;
 reg [6:0]   pending_channel;
+wire        gclk_flags;
 
 always @(posedge clk) begin
     if (rst) begin
@@ -119,7 +120,15 @@
     pending_channel <= flag_channel;
 end
 
-always @(posedge clk) begin
+// Flags and count clock, open while a change is pending
+tsu_clock_gate u_gate_flags (
+    .clk     (clk),
+    .enable  (pending_set | pending_clear | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_flags)
+);
+
+always @(posedge gclk_flags) begin
     if (rst)
         held_flag <= 128'd0;
     else if (pending_set)
@@ -136,7 +145,7 @@
 assign count_up   = pending_set & ~pending_was;
 assign count_down = pending_clear & pending_was;
 
-always @(posedge clk) begin
+always @(posedge gclk_flags) begin
     if (rst)
         held_total <= 8'd0;
     else if (count_up)
diff --git a/rtl/tsu_launch.v b/rtl/tsu_launch.v
--- a/rtl/tsu_launch.v
+++ b/rtl/tsu_launch.v
@@ -7,6 +7,7 @@
 ) (
     input                  clk,
     input                  rst,
+    input                  test_mode,
     input  [63:0]          cfg_cal,
     input  [7:0]           cfg_threshold,
     input  [63:0]          time_q1,
@@ -296,7 +297,18 @@
         s7_present <= s7_present & ~slot_leave;
 end
 
-always @(posedge clk) begin
+// The part registers load only from a valid part in S6, since S6 keeps the
+// part that last moved on while it is empty. The select stays on part_ready.
+wire gclk_s7;
+
+tsu_clock_gate u_gate_s7 (
+    .clk     (clk),
+    .enable  (part_valid | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_s7)
+);
+
+always @(posedge gclk_s7) begin
     if (part_ready) begin
         s7_data           <= part_data;
         s7_role           <= part_role;
@@ -323,7 +335,7 @@
         reg [2:0] first_open;
         reg [7:0] first_used;
 
-        always @(posedge clk) begin
+        always @(posedge gclk_s7) begin
             if (part_ready) begin
                 older      <= arrive_older;
                 first_slot <= arrive_first_slot;
@@ -411,6 +423,7 @@
         wire         head_done;
         wire [6:0]   head_rows;
         wire [6:0]   head_end;
+        wire         gclk_record;
 
         assign free      = ~loaded | (copy_leave[slot] & s7_last[slot]);
         assign pop       = rec_valid[slot] & free;
@@ -431,7 +444,15 @@
             end
         end
 
-        always @(posedge clk) begin
+        // Record copy clock, open whenever a pop can occur
+        tsu_clock_gate u_gate_record (
+            .clk     (clk),
+            .enable  ((rec_valid[slot] & (~loaded | s7_last[slot])) | rst),
+            .test_en (test_mode),
+            .gclk    (gclk_record)
+        );
+
+        always @(posedge gclk_record) begin
             if (rst) begin
                 hold <= 1'b0;
                 pair <= 1'b0;
@@ -442,7 +463,7 @@
             end
         end
 
-        always @(posedge clk) begin
+        always @(posedge gclk_record) begin
             if (pop) begin
                 held_words  <= rec_held_words[6*slot +: 6];
                 rows        <= head_rows[6:3];
@@ -797,11 +818,19 @@
 // Rows are read whenever a release is due, granted or not, which keeps the
 // grant and the flag lookup off the macro read enables. A row read again or
 // read without a launch is never used.
-assign hold_data    = s7_data;
 assign hold_read    = release_due[pair_slot] & release_row;
 assign hold_bank    = release_cycle[1:0];
 assign flag_clear   = release_wait & granted & release_last;
 assign flag_current = s7_flag;
+
+// The write data is held at zero unless S7 holds a part of a held burst,
+// so that the bus to all 32 RAMs stays still while unheld parts pass. The
+// enable is three gate levels from flip-flops and meets the data side of the
+// write rotation, because its select already carries the later slot choice.
+wire hold_data_enable;
+
+assign hold_data_enable = s7_valid & (|current_hold);
+assign hold_data        = s7_data & {512{hold_data_enable}};
 
 // ----------------------------------------------------------------------------
 // S8 part register
@@ -830,6 +859,7 @@
 
 reg          s8_valid;
 reg          s8_release;
+wire         gclk_s8;
 reg  [511:0] s8_data;
 reg  [63:0]  s8_early_sum;
 reg  [63:0]  s8_early_carry;
@@ -843,9 +873,19 @@
         s8_valid <= launch;
 end
 
+// S8 loads in every granted cycle in which S7 holds a part or a release is
+// due for a start from S6, which covers every launch. The enable leaves out
+// the launch decision itself, which is too late for a gate.
+tsu_clock_gate u_gate_s8 (
+    .clk     (clk),
+    .enable  ((granted & (s7_valid | (part_valid & (|release_due)))) | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_s8)
+);
+
 // The selects use release_select, which leaves out the grant and the flag
 // lookup. It differs from a launched release only in cycles with no launch.
-always @(posedge clk) begin
+always @(posedge gclk_s8) begin
     s8_release     <= release_select;
     s8_data        <= s7_data;
     s8_early_sum   <= early_sum;
@@ -876,7 +916,7 @@
         assign from_release = slot_from_release[slot];
         assign from_part    = slot_from_part[slot];
 
-        always @(posedge clk) begin
+        always @(posedge gclk_s8) begin
             role        <= from_release ? release_role        : from_part ? s7_role[16*slot +: 16] : 16'd0;
             channel     <= from_release ? read_channel        : s7_channel[7*slot +: 7];
             sop         <= from_release | s7_sop[slot];
@@ -941,8 +981,16 @@
 // Lane 7 kept for the next position 0
 reg  [63:0]  lane_seven;
 wire [511:0] release_data;
-
-always @(posedge clk) begin
+wire         gclk_lane_seven;
+
+tsu_clock_gate u_gate_lane_seven (
+    .clk     (clk),
+    .enable  ((s8_valid & s8_release) | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_lane_seven)
+);
+
+always @(posedge gclk_lane_seven) begin
     if (s8_valid & s8_release)
         lane_seven <= hold_row[511:448];
 end
@@ -959,7 +1007,7 @@
         reg  [7:0] s8_from_row;
         genvar     position;
 
-        always @(posedge clk) begin
+        always @(posedge gclk_s8) begin
             if (~release_select)
                 s8_from_row <= 8'd0;
             else if (release_merge)
diff --git a/rtl/tsu_regs.v b/rtl/tsu_regs.v
--- a/rtl/tsu_regs.v
+++ b/rtl/tsu_regs.v
@@ -9,6 +9,7 @@
     input          bus_rst,
     input          clk,
     input          core_rst,
+    input          test_mode,
 
     input          hsel,
     input  [11:0]  haddr,
@@ -60,7 +61,7 @@
 localparam [9:0]  ADDRESS_TRUNCATED      = 10'h00F;
 localparam [9:0]  ADDRESS_COUNTER_CLEAR  = 10'h010;
 
-localparam [31:0] ID_VALUE               = 32'h54535543;
+localparam [31:0] ID_VALUE               = 32'h54535544;
 
 // ----------------------------------------------------------------------------
 // Bus side: address and response
@@ -223,18 +224,28 @@
 // Configuration
 // ----------------------------------------------------------------------------
 
+// Configuration and read data clock, open while an access is performed
+wire gclk_access;
+
+tsu_clock_gate u_gate_access (
+    .clk     (clk),
+    .enable  (perform | core_rst),
+    .test_en (test_mode),
+    .gclk    (gclk_access)
+);
+
 reg        control_edit;
 reg [31:0] cal_staged;
 reg [63:0] cal;
 
-always @(posedge clk) begin
+always @(posedge gclk_access) begin
     if (core_rst)
         control_edit <= 1'b1;
     else if (write_control)
         control_edit <= hold_wdata[0];
 end
 
-always @(posedge clk) begin
+always @(posedge gclk_access) begin
     if (core_rst)
         cal_staged <= 32'b0;
     else if (write_cal_lo)
@@ -242,7 +253,7 @@
 end
 
 // CAL_HI write loads the pair
-always @(posedge clk) begin
+always @(posedge gclk_access) begin
     if (core_rst)
         cal <= 64'b0;
     else if (write_cal_hi)
@@ -253,7 +264,7 @@
 // rx_ready until software sets a threshold.
 reg [7:0]  held_threshold;
 
-always @(posedge clk) begin
+always @(posedge gclk_access) begin
     if (core_rst)
         held_threshold <= 8'h80;
     else if (write_limit)
@@ -383,7 +394,7 @@
 end
 
 // No reset, loaded only while the bus side waits for acknowledge
-always @(posedge clk) begin
+always @(posedge gclk_access) begin
     if (perform)
         read_data <= read_value;
 end
diff --git a/rtl/tsu_rx.v b/rtl/tsu_rx.v
--- a/rtl/tsu_rx.v
+++ b/rtl/tsu_rx.v
@@ -254,11 +254,32 @@
     skid_ctrl <= rx_ctrl;
 end
 
-always @(posedge clk) begin
+// Arrival time clocks, open in the cycles that can load a time
+wire gclk_head_time;
+wire gclk_skid_time;
+
+tsu_clock_gate u_gate_head_time (
+    .clk     (clk),
+    .enable  (head_fresh | skid_valid | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_head_time)
+);
+
+tsu_clock_gate u_gate_skid_time (
+    .clk     (clk),
+    .enable  (skid_fresh | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_skid_time)
+);
+
+always @(posedge gclk_head_time) begin
     if (head_load && skid_valid)
         head_time <= skid_arrival;
     else if (head_fresh)
         head_time <= time_q0;
+end
+
+always @(posedge gclk_skid_time) begin
     if (skid_fresh)
         skid_time <= time_q0;
 end
diff --git a/rtl/tsu_tx.v b/rtl/tsu_tx.v
--- a/rtl/tsu_tx.v
+++ b/rtl/tsu_tx.v
@@ -7,6 +7,7 @@
 ) (
     input                  clk,
     input                  rst,
+    input                  test_mode,
 
     input                  edit_valid,
     input  [511:0]         edit_data,
@@ -153,6 +154,7 @@
 reg  [SLOTS-1:0]     s11_sop;
 reg  [SLOTS*4-1:0]   s11_eop;
 reg  [SLOTS-1:0]     s11_err;
+wire                 gclk_s11;
 
 always @(posedge clk) begin
     if (rst)
@@ -161,7 +163,16 @@
         s11_valid <= edit_valid;
 end
 
-always @(posedge clk) begin
+// S11 and S12 load only behind a valid part. The east registers keep the
+// free clock, since their clock arrival sets the port skew.
+tsu_clock_gate u_gate_s11 (
+    .clk     (clk),
+    .enable  (edit_valid | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_s11)
+);
+
+always @(posedge gclk_s11) begin
     s11_data    <= edit_data;
     s11_role    <= edit_role;
     s11_channel <= edit_channel;
@@ -282,6 +293,7 @@
 reg  [63:0]  s12_gate_seed;
 reg  [7:0]   s12_from_running;
 reg  [7:0]   s12_complement;
+wire         gclk_s12;
 
 always @(posedge clk) begin
     if (rst)
@@ -290,7 +302,14 @@
         s12_valid <= s11_valid;
 end
 
-always @(posedge clk) begin
+tsu_clock_gate u_gate_s12 (
+    .clk     (clk),
+    .enable  (s11_valid | rst),
+    .test_en (test_mode),
+    .gclk    (gclk_s12)
+);
+
+always @(posedge gclk_s12) begin
     s12_word         <= built_word;
     s12_control      <= ~is_data;
     s12_term         <= word_term;
diff --git a/tb/tsu_tb_pkg.sv b/tb/tsu_tb_pkg.sv
--- a/tb/tsu_tb_pkg.sv
+++ b/tb/tsu_tb_pkg.sv
@@ -77,7 +77,7 @@
   localparam logic [11:0] REG_CAL_HI         = 12'h00C;
   localparam logic [11:0] REG_HELD           = 12'h010;
   localparam logic [11:0] REG_HELD_THRESHOLD = 12'h014;
-  localparam logic [31:0] ID_VALUE           = 32'h5453_5543;
+  localparam logic [31:0] ID_VALUE           = 32'h5453_5544;
   localparam int          THRESHOLD_RESET    = 128;
 
   // --------------------------------------------------------------------------
diff --git a/tests/cases/context.hex b/tests/cases/context.hex
--- a/tests/cases/context.hex
+++ b/tests/cases/context.hex
@@ -4970,7 +4970,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000006
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000007
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffff00000008
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffffffff000c
diff --git a/tests/cases/edge.hex b/tests/cases/edge.hex
--- a/tests/cases/edge.hex
+++ b/tests/cases/edge.hex
@@ -761,7 +761,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000007
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000008
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000010000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
@@ -782,7 +782,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000004
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000005
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200abcdef0008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/forms.hex b/tests/cases/forms.hex
--- a/tests/cases/forms.hex
+++ b/tests/cases/forms.hex
@@ -905,7 +905,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000021
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000022
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 2100000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000027ffff0000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/hold.hex b/tests/cases/hold.hex
--- a/tests/cases/hold.hex
+++ b/tests/cases/hold.hex
@@ -1506,7 +1506,7 @@
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001c
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001d
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000010000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
@@ -1599,7 +1599,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000013
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000014
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000007770008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/pairs.hex b/tests/cases/pairs.hex
--- a/tests/cases/pairs.hex
+++ b/tests/cases/pairs.hex
@@ -923,7 +923,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000005
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000006
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000000100008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/registers.hex b/tests/cases/registers.hex
--- a/tests/cases/registers.hex
+++ b/tests/cases/registers.hex
@@ -189,7 +189,7 @@
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000d
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000e
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001
 260000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000012
 260000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002
@@ -200,7 +200,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000003
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000020
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000024
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000028
@@ -229,7 +229,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000007
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000008
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000008
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff0000000200000000000c
@@ -272,7 +272,7 @@
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffffffff0400
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffffffff0800
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffffffff0ffc
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000020
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000024
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000028
@@ -334,7 +334,7 @@
 2100000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001020000a0000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000030200000000000c
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff000001020000a0000008
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000302545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000302545355440000
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff0000000200000000000c
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000402777777770008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000040277777777000c
diff --git a/tests/cases/resets.hex b/tests/cases/resets.hex
--- a/tests/cases/resets.hex
+++ b/tests/cases/resets.hex
@@ -1242,7 +1242,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002000000000008
 22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff0000000200000000000c
@@ -1386,7 +1386,7 @@
 28000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000019
 230000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000006
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 24000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001a
 250000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000010000000000040011
diff --git a/tests/cases/stacked.hex b/tests/cases/stacked.hex
--- a/tests/cases/stacked.hex
+++ b/tests/cases/stacked.hex
@@ -11807,7 +11807,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000023
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000024
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffff00000008
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffffffff000c
@@ -11853,7 +11853,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000009
 24000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000a
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffff00000008
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002ffffffff000c
@@ -11899,7 +11899,7 @@
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000013
 240000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000014
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000000100008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
@@ -11935,7 +11935,7 @@
 24000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001c
 24000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000001d
 23000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000c
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000000100008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/taken.hex b/tests/cases/taken.hex
--- a/tests/cases/taken.hex
+++ b/tests/cases/taken.hex
@@ -1791,7 +1791,7 @@
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000021c
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000021d
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000050000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/threshold.hex b/tests/cases/threshold.hex
--- a/tests/cases/threshold.hex
+++ b/tests/cases/threshold.hex
@@ -2068,7 +2068,7 @@
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000008d
 04000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000008e
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000030000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/throughput.hex b/tests/cases/throughput.hex
--- a/tests/cases/throughput.hex
+++ b/tests/cases/throughput.hex
@@ -1362,7 +1362,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000003
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 210000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000002000027100008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
diff --git a/tests/cases/workload.hex b/tests/cases/workload.hex
--- a/tests/cases/workload.hex
+++ b/tests/cases/workload.hex
@@ -9515,7 +9515,7 @@
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000003
 040000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000004
 0f0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000
-22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355430000
+22000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000ffffffff00000002545355440000
 220000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000100000002000000010004
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200c350000008
 21000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000200000000000c
