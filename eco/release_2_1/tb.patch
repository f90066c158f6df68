--- a/design.json
+++ b/design.json
@@ -40,10 +40,11 @@
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=narrow,update_overtaken_narrow,ack_at_drain",
                  "+test=transmit,stop_in_flight,update_after_ramp,update_overtaken,update_overtaken_slow",
-                 "+test=enables", "+test=gaps", "+test=delays", "+test=reset_core",
+                 "+test=enables", "+test=gaps,delays", "+test=reset_core",
                  "+test=reset_cfg,first_request,request_at_fall", "+test=reset_both,pin_overlap,both_low",
                  "+test=full_scale", "+test=registers",
-                 "+test=rates,rate_at_release,switch_interrupted,switch_at_drain"]
+                 "+test=rates,rate_at_release,switch_interrupted,switch_at_drain",
+                 "+test=enables,reset_core +enables_off=100"]
   },
   "spec": "doc/plan.rst",
   "model": "tb/colfax_model.sv",
--- a/tb/colfax_dpd_tb.sv
+++ b/tb/colfax_dpd_tb.sv
@@ -32,6 +32,8 @@
 
   bit [2:0] regions[$];
   int magnitude_words = 2;
+  // ENABLE bits that the enables sequence clears in each of its updates (+enables_off=HEX)
+  bit [31:0] enables_off = 0;
 
   function bit [15:0] random_point();
     bit [15:0] point;
@@ -221,6 +223,7 @@
       enable[8 + TAPS - 1] = 0;
       enable[16 + TAPS - 1] = 0;
       enable[1:0] = phase == 0 ? 2'b11 : (phase == 1 ? 2'b10 : 2'b01);
+      enable &= ~enables_off;
       settings_update(enable, 32'hFFFF_FFFF, 32'h0, 1'b0);
       transmit(1);
       traffic(100, 100);
@@ -2422,6 +2425,7 @@
     void'($value$plusargs("period_ns=%f", wide_period));
     split_tests();
     script = new();
+    void'($value$plusargs("enables_off=%h", script.enables_off));
     script.random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0F0F);
     for (int n = 0; n < tests[0].len(); n++)
       script.random_state = script.random_state * 33 + tests[0][n];
