--- a/model/pte_model/lane.py
+++ b/model/pte_model/lane.py
@@ -51,6 +51,7 @@
     def __init__(self, config):
         self.config = config
         self.previous = 0  # bits 1..19 of the last word, earliest in bit 0
+        self.captured = False  # the last word was received after the reset
         self.locked = False
         self.offset = 0
         self.rd = codec.NEGATIVE
@@ -62,7 +63,9 @@
     def word(self, row, value):
         """Returns (rec_train, symbols written). Each symbol is a dict."""
         window = self.previous | (value << 19)
+        first = 0 if self.captured else 19  # a comma must lie in received bits
         self.previous = value >> 1
+        self.captured = True
 
         if value in TRAIN_WORDS:
             self.train_run = min(self.train_run + 1, TRAIN_DEPTH)
@@ -73,7 +76,7 @@
         # The word that holds the comma is the first word decoded, so the comma itself is delivered.
         written = []
         if not self.locked:
-            for offset in range(20):
+            for offset in range(first, 20):
                 if (window >> offset) & 0x7F in COMMA_VALUES:
                     self.locked = True
                     self.offset = offset
@@ -82,8 +85,8 @@
                     self.clean = 0
                     self.pending_skp = None
                     break
-            if not self.locked:
-                return train, written
+        if not self.locked:
+            return train, written
 
         aligned = (window >> self.offset) & 0xFFFFF
         drop = False
--- a/rtl/pte_lane.sv
+++ b/rtl/pte_lane.sv
@@ -42,6 +42,7 @@
   logic [7:0]  err_limit_lane;
   logic        proto_core;
   logic        descramble_core;
+  logic [7:0]  err_limit_core;
 
   logic [19:0] raw_word;
   logic [19:0] aligned_word;
@@ -131,20 +132,21 @@
     .pattern        (pattern)
   );
 
-  // LANE_CTRL applies from the next reset or enable. Each domain takes its copy while its
-  // datapath is in reset, and lane_clk takes it without a synchronizer because the register
-  // is written only while the lane is disabled.
-  always_ff @(posedge lane_gclk) begin
-    if (lane_reset) begin
-      proto_lane <= proto;
-      err_limit_lane <= err_limit;
-    end
-  end
-
+  // LANE_CTRL applies from the next reset or enable. The core side takes its copy while its
+  // datapath is in reset, and the lane side copies the core side's copy, which is steady from
+  // the core side's release. The lane side takes at least three copies of it after that.
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       proto_core <= proto;
       descramble_core <= descramble;
+      err_limit_core <= err_limit;
+    end
+  end
+
+  always_ff @(posedge lane_gclk) begin
+    if (lane_reset) begin
+      proto_lane <= proto_core;
+      err_limit_lane <= err_limit_core;
     end
   end
 
--- a/rtl/pte_lane_align.sv
+++ b/rtl/pte_lane_align.sv
@@ -29,15 +29,20 @@
   logic [6:0]  clean_run;
   logic [7:0]  count_next;
   logic [6:0]  run_next;
+  logic [1:0]  captured;
 
   // CAPTURE AND WINDOW
+  // The reset value below the first word captured must never complete a comma, so that
+  // word's window is searched only at offset 19, where the comma lies in the word itself.
   always_ff @(posedge clk) begin
     if (reset) begin
       raw_word <= '0;
       last_word <= '0;
+      captured <= '0;
     end else begin
       raw_word <= lane_word;
       last_word <= raw_word[19:1];
+      captured <= {captured[0], 1'b1};
     end
   end
 
@@ -51,7 +56,8 @@
     end else begin
       window_q <= window;
       for (int o = 0; o < 20; o++) begin
-        comma_hit[o] <= (window[o +: 7] == 7'b1111100) || (window[o +: 7] == 7'b0000011);
+        comma_hit[o] <= (captured[1] || (captured[0] && o == 19))
+                        && ((window[o +: 7] == 7'b1111100) || (window[o +: 7] == 7'b0000011));
       end
     end
   end
--- a/rtl/pte_top_ahb_bridge.sv
+++ b/rtl/pte_top_ahb_bridge.sv
@@ -50,14 +50,14 @@
   end
 
   // HANDSHAKE
+  // The reset leaves ack_rdata and ack_error alone. The hclk side can still see the
+  // acknowledge for two of its edges after the reset clears it, and then takes these.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
       wait_count <= '0;
       busy <= 1'b0;
       ack <= 1'b0;
-      ack_rdata <= '0;
-      ack_error <= 1'b0;
       access_valid <= 1'b0;
       access_write <= 1'b0;
       access_addr <= '0;
--- a/rtl/pte_top_deskew_ctrl.sv
+++ b/rtl/pte_top_deskew_ctrl.sv
@@ -1,6 +1,6 @@
 // Deskew read side: group membership, marker alignment and lockstep column reads.
 module pte_top_deskew_ctrl #(
-  parameter int HOLD_LIMIT = 57  // records a held marker may have behind it
+  parameter int HOLD_LIMIT = 50  // records a held marker may have behind it
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -55,6 +55,7 @@
   logic [7:0]  over_limit;
   logic [7:0]  trigger_held;
   logic [15:0] timeout_less;
+  logic        timeout_zero;
   logic [7:0]  full;
   logic [7:0]  head_marker;
   logic [7:0]  second_marker;
@@ -112,9 +113,11 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       timeout_less <= 16'd255;
+      timeout_zero <= 1'b0;
     end
     else begin
       timeout_less <= (deskew_timeout == 16'd0) ? 16'd0 : deskew_timeout - 16'd1;
+      timeout_zero <= deskew_timeout == 16'd0;
     end
   end
 
@@ -134,7 +137,10 @@
         end
         // A timed-out lane waits for its next record, so raising the timeout
         // cannot bring back a lane that has already left its group.
-        if (rec_valid[n]) begin
+        if (timeout_zero) begin
+          timed_out[n] <= 1'b1;
+        end
+        else if (rec_valid[n]) begin
           timed_out[n] <= 1'b0;
         end
         else if (idle_age[n] >= timeout_less) begin
--- a/rtl/pte_top_trigger.sv
+++ b/rtl/pte_top_trigger.sv
@@ -16,7 +16,7 @@
 
   // The age of a record read without waiting. It is used when no masked lane has
   // a record in the column, as for a condition met by absence.
-  localparam logic [9:0] NO_WAIT_AGE = 10'd7;
+  localparam logic [9:0] NO_WAIT_AGE = 10'd8;
 
   logic       fire_held;
   logic [7:0] state_held;
