--- a/rtl/colfax_dpd.v
+++ b/rtl/colfax_dpd.v
@@ -392,11 +392,12 @@
     generate
         for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap_a
             wire tap_on = tap_enable[tap] & band_enable[0];
+            wire tap_gate_on = tap_on | rst_core;
             wire clk_tap;
 
             clock_gate u_gate (
                 .clk         (clk_datapath),
-                .enable      (tap_on | rst_core),
+                .enable      (tap_gate_on),
                 .test_enable (scan_en),
                 .gated_clk   (clk_tap)
             );
@@ -407,6 +408,7 @@
                 .gate_clk      (clk_datapath),
                 .test_enable   (scan_en),
                 .enable        (tap_on),
+                .gate_enable   (tap_gate_on),
                 .level_bits    (tap_level[3*tap +: 3]),
                 .address_bits  (tap_address_a[6*tap +: 6]),
                 .fraction      (tap_fraction_a[10*tap +: 10]),
@@ -424,11 +426,12 @@
 
         for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap_b
             wire tap_on = tap_enable[TAPS + tap] & band_enable[1];
+            wire tap_gate_on = tap_on | rst_core;
             wire clk_tap;
 
             clock_gate u_gate (
                 .clk         (clk_datapath),
-                .enable      (tap_on | rst_core),
+                .enable      (tap_gate_on),
                 .test_enable (scan_en),
                 .gated_clk   (clk_tap)
             );
@@ -439,6 +442,7 @@
                 .gate_clk      (clk_datapath),
                 .test_enable   (scan_en),
                 .enable        (tap_on),
+                .gate_enable   (tap_gate_on),
                 .level_bits    (tap_level[3*tap +: 3]),
                 .address_bits  (tap_address_b[6*tap +: 6]),
                 .fraction      (tap_fraction_b[10*tap +: 10]),
--- a/rtl/gain_tap.v
+++ b/rtl/gain_tap.v
@@ -4,6 +4,7 @@
     input                    gate_clk,
     input                    test_enable,
     input                    enable,
+    input                    gate_enable,
     input             [2:0]  level_bits,
     input             [5:0]  address_bits,
     input             [9:0]  fraction,
@@ -31,7 +32,8 @@
 
     // bank read clocks
     // A bank is clocked only when address_bank names it, so the other three hold words that the
-    // mux does not select. These gates are not held open in reset, because the macros have no reset.
+    // mux does not select. The gates take the tap gate's enable, which is also open in a core reset,
+    // so every edge of the tap clock reaches the one bank whose word it selects.
     wire clk_read0;
     wire clk_read1;
     wire clk_read2;
@@ -39,28 +41,28 @@
 
     clock_gate u_read_gate0 (
         .clk         (gate_clk),
-        .enable      (enable & (address_bank == 2'd0)),
+        .enable      (gate_enable & (address_bank == 2'd0)),
         .test_enable (test_enable),
         .gated_clk   (clk_read0)
     );
 
     clock_gate u_read_gate1 (
         .clk         (gate_clk),
-        .enable      (enable & (address_bank == 2'd1)),
+        .enable      (gate_enable & (address_bank == 2'd1)),
         .test_enable (test_enable),
         .gated_clk   (clk_read1)
     );
 
     clock_gate u_read_gate2 (
         .clk         (gate_clk),
-        .enable      (enable & (address_bank == 2'd2)),
+        .enable      (gate_enable & (address_bank == 2'd2)),
         .test_enable (test_enable),
         .gated_clk   (clk_read2)
     );
 
     clock_gate u_read_gate3 (
         .clk         (gate_clk),
-        .enable      (enable & (address_bank == 2'd3)),
+        .enable      (gate_enable & (address_bank == 2'd3)),
         .test_enable (test_enable),
         .gated_clk   (clk_read3)
     );
