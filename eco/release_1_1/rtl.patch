--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -121,9 +121,16 @@
 reg       core_hold_q;
 reg [4:0] hold_count;
 
+// In its reset the wide half takes the clock once it has seen the narrow
+// enable low for 16 cycles, so that both trees run and the core and egress
+// resets act while the pins are low. The narrow half holds its enable low in
+// reset, and 16 cycles outlast any rise of it from before its own reset.
 always @(posedge clk_wb_control) begin
     if (rst_wb) begin
-        en_wb_q <= 1'b0;
+        if (nb_seen)
+            en_wb_q <= 1'b0;
+        else if (hold_count[4])
+            en_wb_q <= 1'b1;
         wb_wait_rise <= 1'b0;
         wb_own_count <= 3'd0;
     end else if (en_wb_q) begin
@@ -143,10 +150,16 @@
 end
 
 // core hold for the first wide cycles
+// In reset the hold count times the narrow enable's low phase, and it is
+// cleared once the wide half owns the clock, so the hold after the reset
+// still lasts 32 cycles.
 always @(posedge clk_wb_control) begin
     if (rst_wb) begin
         core_hold_q <= 1'b1;
-        hold_count <= 5'd0;
+        if (~nb_seen & ~en_wb_q & ~hold_count[4])
+            hold_count <= hold_count + 5'd1;
+        else
+            hold_count <= 5'd0;
     end else if (core_hold_q & en_wb_q) begin
         hold_count <= hold_count + 5'd1;
         if (hold_count == HOLD_LAST)
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -99,7 +99,9 @@
 reg update_request_q;
 reg restore;
 
-wire take = cfg_req & ~cfg_ack_q & ~rst;
+// No request is taken while the shadows are restored after a port reset,
+// so the acknowledge is held off rather than given for a dropped write.
+wire take = cfg_req & ~cfg_ack_q & ~rst & ~restore;
 wire write = take & cfg_write;
 wire busy = update_request_q | ack_seen;
 wire shadow_write = write & ~busy & ~restore;
--- a/rtl/settings_sync.v
+++ b/rtl/settings_sync.v
@@ -92,8 +92,12 @@
 wire rate_reached = rate_seen == rate_request_q;
 
 // A request that waits while the core is off keeps transmission off, so an
-// update never starts in a cycle in which the core transmits.
-wire tx_on_next = enable_seen & configured_q & ~switching & ~start;
+// update never starts in a cycle in which the core transmits. Once the core
+// has stopped transmitting, an update in flight keeps it off until the
+// acknowledge has fallen, so transmit enable set again during the drain
+// cannot overtake the update.
+wire update_in_flight = request_seen | update_ack_q;
+wire tx_on_next = enable_seen & configured_q & ~switching & ~start & ~(update_in_flight & ~tx_on_q);
 
 always @(posedge clk) begin
     if (rst) begin
