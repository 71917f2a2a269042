--- a/rtl/pte_top.sv
+++ b/rtl/pte_top.sv
@@ -64,6 +64,7 @@
   logic        match_gate_en;
   logic [7:0]  lane_gclk;
   logic        match_gclk;
+  logic [7:0]  read_gclk;    // deskew memory read clocks
   logic [7:0]  lane_run;
 
   // LANE PARTITION SIGNALS
@@ -921,9 +922,18 @@
       .write_mask   (rf_write_mask[n])
     );
 
+    // The read clock runs while the lane's own gate is open, which covers the sleep hold
+    // after a disable and the wake hold before the lane runs again.
+    pte_clock_gate u_read_gate (
+      .clk       (match_gclk),
+      .enable    (lane_gate_en[n]),
+      .scan_en   (scan_en),
+      .gated_clk (read_gclk[n])
+    );
+
     pte_rf64x64 u_deskew_rf (
       .write_clk  (lane_gclk[n]),
-      .read_clk   (match_gclk),
+      .read_clk   (read_gclk[n]),
       .write_en   (rf_write_en[n]),
       .write_addr (rf_write_addr[n]),
       .write_data (rf_write_data[n]),
