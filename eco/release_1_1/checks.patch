--- a/tb/clock_switch_tb.sv
+++ b/tb/clock_switch_tb.sv
@@ -12,10 +12,11 @@
   localparam real EXIT_WINDOW = 4.0 * CFG_PERIOD;
   localparam real STRETCH = 8.0 * CFG_PERIOD;
   localparam real RESTART_LIMIT = 12.0 * CFG_PERIOD + 9.0 * WIDE_PERIOD;
-  localparam real GAP = 2.5 * NARROW_PERIOD;
+  localparam real EAST_CLEAR_LIMIT = 50.0;
   localparam integer HOLD_CYCLES = 32;
   localparam integer SCAN_EXITS = 12;
   localparam integer OVERLAPS = 24;
+  localparam integer RUNNING_RESETS = 8;
 
   localparam [15:0] ADDR_CONTROL = 16'h0001;
   localparam [15:0] ADDR_STATUS = 16'h0002;
@@ -80,6 +81,8 @@
   wire core_reset = dut.rst_core;
   wire en_wb = dut.u_clock_switch.en_wb_q;
   wire en_nb = dut.u_clock_switch.en_nb_q;
+  wire controller_wb_reset = dut.u_clock_switch.rst_wb;
+  wire controller_nb_reset = dut.u_clock_switch.rst_nb;
 
 `include "controller_registers.svh"
 
@@ -120,11 +123,15 @@
 
   // pulse widths on both outputs
   // Pulses are not judged in scan mode, nor before the controller's reset has
-  // arrived after scan exit, where the chains' enables may still be set.
+  // arrived after scan exit, where the chains' enables may still be set. The
+  // same holds after a random start or a deposit of random controller state.
   real checks_from = 1.0e12;
+  real trees_compared_from = 0.0;
   real datapath_edge = 0.0;
   real egress_edge = 0.0;
   integer exit_pulses = 0;
+  integer random_state_pulses = 0;
+  reg random_state = 1'b0;
 
   always @(clk_datapath) begin
     if (scan_mode === 1'b0 && datapath_edge >= checks_from) begin
@@ -132,8 +139,12 @@
       if ($realtime - datapath_edge < MIN_PULSE - 1.0e-6)
         fail($sformatf("datapath clock pulse of %0.1f ps", ($realtime - datapath_edge) * 1000.0));
     end else if (scan_mode === 1'b0 && $realtime - datapath_edge < MIN_PULSE - 1.0e-6) begin
-      exit_pulses = exit_pulses + 1;
-      if (core_reset !== 1'b1) fail("short datapath pulse after scan exit while the core is out of reset");
+      if (random_state) begin
+        random_state_pulses = random_state_pulses + 1;
+      end else begin
+        exit_pulses = exit_pulses + 1;
+        if (core_reset !== 1'b1) fail("short datapath pulse after scan exit while the core is out of reset");
+      end
     end
     datapath_edge = $realtime;
   end
@@ -147,7 +158,7 @@
   // both muxes switch together
   always @(clk_datapath or clk_egress) begin
     #0.001;
-    if (clk_datapath !== clk_egress) fail("datapath and egress clocks differ");
+    if ($realtime >= trees_compared_from && clk_datapath !== clk_egress) fail("datapath and egress clocks differ");
   end
 
   // never both enables once the controller's reset has arrived
@@ -176,26 +187,59 @@
     end
   endtask
 
-  // stops of the datapath clock, and the core hold counted from the restart
+  // the first datapath edge after the controller's reset, and the core hold counted from there
+  // The wide clock can run through the controller's reset, so the restart is
+  // the first edge that the wide half takes out of reset, and not the end of a
+  // stop of the clock. The flags are sampled before the edge updates them.
   real datapath_rise = 0.0;
-  real last_stop = -1.0;
   real last_restart = -1.0;
+  real reset_seen = -1.0;
+  real reset_end = -1.0;
   real longest_interval = 0.0;
   integer hold_edges = 0;
+  reg restart_due = 1'b0;
+
+  always @(posedge clk_wb) if (controller_wb_reset === 1'b1) reset_seen = $realtime;
+
+  always @(negedge controller_wb_reset) begin
+    reset_end = $realtime;
+    restart_due = 1'b1;
+  end
 
   always @(posedge clk_datapath) begin
     if (scan_mode === 1'b0) begin
       if ($realtime - datapath_rise > longest_interval) longest_interval = $realtime - datapath_rise;
-      if ($realtime - datapath_rise > GAP) begin
-        last_stop = datapath_rise;
-        last_restart = $realtime;
-        hold_edges = 0;
+      if (controller_wb_reset === 1'b0) begin
+        if (restart_due) begin
+          last_restart = $realtime;
+          hold_edges = 0;
+        end
+        restart_due = 1'b0;
+        if (core_hold === 1'b1) hold_edges = hold_edges + 1;
       end
-      if (core_hold === 1'b1) hold_edges = hold_edges + 1;
     end
     datapath_rise = $realtime;
   end
 
+  // A random controller state is judged once both pins are low, the reset has
+  // reached every stage of both halves and each half has had an edge in reset.
+  // Stages that start at one are steady only once the pins are low.
+  task automatic judge_after_controller_reset();
+    begin
+      wait (rst_core_n === 1'b0 && rst_cfg_n === 1'b0);
+      wait (dut.u_clock_switch.u_reset_pins.first_stage === 1'b1 && dut.u_clock_switch.u_reset_pins.second_stage === 1'b1);
+      wait (dut.u_clock_switch.controller_reset_q === 1'b1);
+      wait (dut.u_clock_switch.u_reset_wb.first_stage === 1'b1 && dut.u_clock_switch.u_reset_wb.second_stage === 1'b1
+            && dut.u_clock_switch.u_reset_nb.first_stage === 1'b1 && dut.u_clock_switch.u_reset_nb.second_stage === 1'b1);
+      repeat (2) @(posedge clk_nb);
+      @(posedge clk_wb);
+      checks_from = $realtime;
+      if (trees_compared_from > $realtime) trees_compared_from = $realtime;
+      random_state = 1'b0;
+      if (en_wb === 1'b1 && en_nb === 1'b1) fail("both enables set once the controller's reset has arrived");
+    end
+  endtask
+
   // the pins as the clk_cfg tree samples them
   integer both_low_edges = 0;
   real both_low_seen = -1.0;
@@ -297,9 +341,10 @@
     end
   endtask
 
-  // After the controller's reset the clock restarts wide, no earlier than the
-  // stretch after the pins were last seen low and within the stated limit after
-  // the pins leave both-low, and the core is held for 32 cycles of it.
+  // After the controller's reset the datapath clock runs wide, its first edge
+  // after the reset no earlier than the stretch after the pins were last seen
+  // low and within the stated limit after the pins leave both-low, and the core
+  // is held for 32 cycles of it.
   integer restarts = 0;
   integer fewest_hold = 1000;
   integer most_hold = 0;
@@ -307,15 +352,14 @@
 
   task automatic check_restart(input real after, input real released, input string label);
     begin
-      if (last_restart <= after && $realtime < released + RESTART_LIMIT + 2.0 * WIDE_PERIOD) begin
-        fork
-          wait (last_restart > after);
-          #(released + RESTART_LIMIT + 2.0 * WIDE_PERIOD - $realtime);
-        join_any
-        disable fork;
-      end
-      if (last_restart <= after) begin
-        fail($sformatf("%s: the datapath clock did not stop and restart after the controller's reset", label));
+      fork
+        wait (reset_seen > after && last_restart > reset_seen);
+        #(released + RESTART_LIMIT + 2.0 * WIDE_PERIOD - $realtime);
+      join_any
+      disable fork;
+      if (reset_seen <= after || last_restart <= reset_seen) begin
+        fail($sformatf("%s: no datapath clock edge after the controller's reset (reset last seen at %0.3f ns, ended at %0.3f ns)",
+                       label, reset_seen, reset_end));
       end else begin
         restarts = restarts + 1;
         if (last_restart - both_low_seen < earliest_restart) earliest_restart = last_restart - both_low_seen;
@@ -349,7 +393,6 @@
   task automatic scan_exit(input integer round);
     real exit_time;
     real released;
-    real stopped_edge;
     begin
       rst_core_n = 1'b0;
       rst_cfg_n = 1'b0;
@@ -372,15 +415,19 @@
       checks_from = exit_time + EXIT_WINDOW;
       scan_exits = scan_exits + 1;
 
-      // the controller's reset has arrived by the end of the window
+      // The controller's reset has arrived by the end of the window, and by the
+      // end of the minimum reset the wide half runs both trees and the core's
+      // reset has acted.
       #(EXIT_WINDOW);
-      if (en_wb !== 1'b0 || en_nb !== 1'b0)
+      if (en_nb !== 1'b0 || (en_wb !== 1'b0 && en_wb !== 1'b1))
         fail($sformatf("scan exit %0d: en_wb=%b en_nb=%b four clk_cfg cycles after scan exit", round, en_wb, en_nb));
       if (core_hold !== 1'b1) fail($sformatf("scan exit %0d: core hold not set after the controller's reset", round));
-      stopped_edge = datapath_rise;
       #(MIN_RESET - EXIT_WINDOW);
-      if (datapath_rise != stopped_edge)
-        fail($sformatf("scan exit %0d: datapath clock ran at %0.3f ns while both pins were low", round, datapath_rise));
+      if (en_wb !== 1'b1 || en_nb !== 1'b0 || wb_rise - datapath_rise > WIDE_PERIOD / 2.0
+          || $realtime - datapath_rise > WIDE_PERIOD + 1.0e-6)
+        fail($sformatf("scan exit %0d: the wide clock does not run the datapath while both pins are low (en_wb=%b en_nb=%b, last datapath edge at %0.3f ns)",
+                       round, en_wb, en_nb, datapath_rise));
+      if (core_reset !== 1'b1) fail($sformatf("scan exit %0d: core reset not asserted while both pins are low", round));
 
       released = $realtime;
       rst_core_n = 1'b1;
@@ -498,6 +545,196 @@
     end
   endtask
 
+  // east outputs while both pins are low
+  // They must be cleared within the stated time of the later pin falling and
+  // stay cleared until the core hold after the controller's reset has ended.
+  wire east_cleared = east_a_valid === 1'b0 && east_b_valid === 1'b0 && east_supply_valid === 1'b0
+                      && east_supply === 12'd0;
+  reg east_watch = 1'b0;
+  real east_cleared_at = 0.0;
+  real slowest_east_clear = 0.0;
+  integer east_windows = 0;
+  string east_label = "";
+
+  always @(east_cleared) if (east_cleared) east_cleared_at = $realtime;
+
+  always @(east_cleared or east_watch) begin
+    if (east_watch && !east_cleared)
+      fail($sformatf("%s: east outputs not cleared while the core is held (a_valid=%b b_valid=%b supply_valid=%b supply=%h)",
+                     east_label, east_a_valid, east_b_valid, east_supply_valid, east_supply));
+  end
+
+  task automatic watch_east(input string label);
+    begin
+      east_windows = east_windows + 1;
+      east_label = label;
+      east_watch = 1'b1;
+    end
+  endtask
+
+  // time from the later pin fall to the last clearing of the east outputs, once the window has closed
+  function automatic real east_clear_time(input real later_fall);
+    real taken;
+    begin
+      east_watch = 1'b0;
+      taken = east_cleared_at > later_fall ? east_cleared_at - later_fall : 0.0;
+      if (!east_cleared) taken = $realtime - later_fall;
+      if (taken > slowest_east_clear) slowest_east_clear = taken;
+      return taken;
+    end
+  endfunction
+
+  // east registers at random, or every valid set with east_supply at full scale
+  task automatic deposit_east(input stopped);
+    reg [31:0] word;
+    begin
+      word = $urandom;
+      dut.u_east_port.east_a_valid = stopped ? 1'b1 : word[0];
+      dut.u_east_port.east_b_valid = stopped ? 1'b1 : word[1];
+      dut.u_east_port.east_supply_valid = stopped ? 1'b1 : word[2];
+      dut.u_east_port.east_supply = stopped ? 12'hfff : word[31:20];
+      dut.u_east_port.east_a_data = $urandom;
+      dut.u_east_port.east_b_data = $urandom;
+    end
+  endtask
+
+  // Both enables low with each half waiting for the other, so both trees are
+  // stopped when the pins fall. Release 1.0 left the east registers of this
+  // state as they were until the pins rose.
+  task automatic deposit_stopped_controller();
+    begin
+      dut.u_clock_switch.en_wb_q = 1'b0;
+      dut.u_clock_switch.en_nb_q = 1'b0;
+      dut.u_clock_switch.wb_wait_rise = 1'b1;
+      dut.u_clock_switch.nb_wait_rise = 1'b1;
+      dut.u_clock_switch.u_sync_enable_nb.first_stage = 1'b0;
+      dut.u_clock_switch.u_sync_enable_nb.second_stage = 1'b0;
+      dut.u_clock_switch.u_sync_enable_wb.first_stage = 1'b0;
+      dut.u_clock_switch.u_sync_enable_wb.second_stage = 1'b0;
+      dut.u_clock_switch.u_reset_pins.first_stage = 1'b0;
+      dut.u_clock_switch.u_reset_pins.second_stage = 1'b0;
+      dut.u_clock_switch.u_reset_wb.first_stage = 1'b0;
+      dut.u_clock_switch.u_reset_wb.second_stage = 1'b0;
+      dut.u_clock_switch.u_reset_nb.first_stage = 1'b0;
+      dut.u_clock_switch.u_reset_nb.second_stage = 1'b0;
+      dut.u_clock_switch.controller_reset_q = 1'b0;
+    end
+  endtask
+
+  // both pins low for the minimum length while running, from a deposited controller and east state
+  integer running_resets = 0;
+
+  task automatic running_reset(input integer round, input narrow, input stopped);
+    real deposited;
+    real judged_from;
+    real later_fall;
+    real cleared;
+    real released;
+    integer core_first;
+    string label;
+    begin
+      if (rate_narrow !== narrow) set_rate(narrow);
+      repeat ($urandom % 20) @(posedge clk_datapath);
+      #(($urandom % 1000) * 0.001);
+      core_first = $urandom % 2;
+      label = $sformatf("running reset %0d (%s, %s, %s first)", round, narrow ? "narrow" : "wide",
+                        stopped ? "trees stopped, east valids set, east_supply fff" : "random controller and east state",
+                        core_first ? "rst_core_n" : "rst_cfg_n");
+
+      deposited = $realtime;
+      judged_from = checks_from;
+      checks_from = 1.0e12;
+      random_state = 1'b1;
+      scramble_registers();
+      if (stopped) begin
+        deposit_stopped_controller();
+        checks_from = judged_from;
+        random_state = 1'b0;
+      end else begin
+        fork
+          judge_after_controller_reset();
+        join_none
+      end
+      deposit_east(stopped);
+
+      if (core_first) rst_core_n = 1'b0; else rst_cfg_n = 1'b0;
+      #(($urandom % 5000) * 0.001);
+      if (core_first) rst_cfg_n = 1'b0; else rst_core_n = 1'b0;
+      later_fall = $realtime;
+      #(EAST_CLEAR_LIMIT);
+      watch_east(label);
+      #(MIN_RESET - EAST_CLEAR_LIMIT);
+      released = $realtime;
+      rst_core_n = 1'b1;
+      rst_cfg_n = 1'b1;
+      check_restart(deposited, released, label);
+      cleared = east_clear_time(later_fall);
+      if (checks_from > $realtime) begin
+        fail($sformatf("%s: the controller's reset was never seen at both halves", label));
+        checks_from = $realtime;
+        random_state = 1'b0;
+      end
+
+      wait_core_out(4.0 * MIN_RESET);
+      if (core_reset !== 1'b0 || core_hold !== 1'b0) begin
+        hangs = hangs + 1;
+        fail($sformatf("%s: core still in reset (core hold %b, en_wb %b, en_nb %b)", label, core_hold, en_wb, en_nb));
+        leave_with_one_pin(label);
+      end else begin
+        $display("%s: east cleared %0.3f ns after the later pin fell, core out of reset, %s", label, cleared,
+                 rate_narrow ? "narrow" : "wide");
+      end
+      running_resets = running_resets + 1;
+      #(3.0 * CFG_PERIOD);
+    end
+  endtask
+
+  // both pins low for the minimum length from power-up, in a random two-state start of the whole block
+  // The stated time counts from one clk_cfg period before its first edge, as
+  // if the pins had fallen while it ran.
+  real first_cfg_rise = -1.0;
+
+  always @(posedge clk_cfg) if (first_cfg_rise < 0.0) first_cfg_rise = $realtime;
+
+  task automatic power_up_reset();
+    real reference;
+    real released;
+    real cleared;
+    reg [18:0] start_state;
+    begin
+      scan_mode = 1'b0;
+      checks_from = 1.0e12;
+      trees_compared_from = 1.0e12;
+      random_state = 1'b1;
+      fork
+        judge_after_controller_reset();
+      join_none
+      #0.001;
+      start_state = {east_supply, east_supply_valid, east_b_valid, east_a_valid, dut.u_clock_switch.nb_wait_rise,
+                     dut.u_clock_switch.wb_wait_rise, en_nb, en_wb};
+      wait (first_cfg_rise >= 0.0);
+      reference = first_cfg_rise - CFG_PERIOD;
+      if (reference < 0.0) reference = 0.0;
+      #(reference + EAST_CLEAR_LIMIT - $realtime);
+      watch_east("power-up");
+      #(MIN_RESET - $realtime);
+      released = $realtime;
+      rst_core_n = 1'b1;
+      rst_cfg_n = 1'b1;
+      check_restart(0.0, released, "power-up");
+      cleared = east_clear_time(reference);
+      if (checks_from > $realtime) fail("power-up: the controller's reset was never seen at both halves");
+      wait_core_out(4.0 * MIN_RESET);
+      if (core_reset !== 1'b0 || core_hold !== 1'b0) fail("power-up: core still in reset");
+      $display("power-up: started with en_wb=%b en_nb=%b wb_wait_rise=%b nb_wait_rise=%b, east valids %b%b%b, east_supply %h",
+               start_state[0], start_state[1], start_state[2], start_state[3], start_state[4], start_state[5], start_state[6],
+               start_state[18:7]);
+      $display("power-up: stated time counted from %0.3f ns, east cleared %0.3f ns after it, core out of reset at %0.3f ns",
+               reference, cleared, $realtime);
+      #(3.0 * CFG_PERIOD);
+    end
+  endtask
+
   integer round;
 
   initial begin
@@ -505,6 +742,19 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed + 1000));
 
+    if ($test$plusargs("power_up")) begin
+      power_up_reset();
+      $display("FIGURE power_up_east_clear_ns %0.3f", slowest_east_clear);
+      $display("FIGURE hold_cycles %0d to %0d", fewest_hold, most_hold);
+      $display("FIGURE random_state_short_pulses %0d", random_state_pulses);
+      $display("FIGURE shortest_pulse_ps %0.1f", worst_pulse * 1000.0);
+      if (errors == 0 && east_windows == 1 && restarts == 1)
+        $display("CLOCK SWITCH PASS");
+      else
+        $display("CLOCK SWITCH FAIL: %0d errors", errors);
+      $finish;
+    end
+
     // scan exits, the first with both enables set
     for (round = 0; round < SCAN_EXITS; round = round + 1) scan_exit(round);
 
@@ -521,6 +771,9 @@
     // reset-pin overlaps from narrow and from wide
     for (round = 0; round < OVERLAPS; round = round + 1) pin_overlap(round, round % 2 == 0);
 
+    // both pins low while running, from stopped trees in two of every four
+    for (round = 0; round < RUNNING_RESETS; round = round + 1) running_reset(round, round % 2 == 0, round % 4 < 2);
+
     $display("FIGURE scan_exits %0d", scan_exits);
     $display("FIGURE scan_exit_short_pulses %0d", exit_pulses);
     $display("FIGURE switches %0d", switches);
@@ -530,8 +783,12 @@
     $display("FIGURE hold_cycles %0d to %0d", fewest_hold, most_hold);
     $display("FIGURE shortest_pulse_ps %0.1f", worst_pulse * 1000.0);
     $display("FIGURE slowest_switch_ps %0.1f", worst_switch * 1000.0);
+    $display("FIGURE running_resets %0d", running_resets);
+    $display("FIGURE slowest_east_clear_ns %0.3f", slowest_east_clear);
+    $display("FIGURE random_state_short_pulses %0d", random_state_pulses);
     if (errors == 0 && scan_exits == SCAN_EXITS && switches == 80 && overlaps_sampled + overlaps_unsampled == OVERLAPS
-        && overlaps_sampled > 0 && overlaps_unsampled > 0 && SCRAMBLED_REGISTERS > 0)
+        && overlaps_sampled > 0 && overlaps_unsampled > 0 && SCRAMBLED_REGISTERS > 0
+        && running_resets == RUNNING_RESETS && east_windows == RUNNING_RESETS)
       $display("CLOCK SWITCH PASS");
     else
       $display("CLOCK SWITCH FAIL: %0d errors", errors);
--- a/tb/reset_registers.txt
+++ b/tb/reset_registers.txt
@@ -2,11 +2,9 @@
 u_band_output_b.valid	core	clk	rst	1'b0	1'b0
 u_clock_switch.stretch_count	controller	clk_cfg	both_pins_low	STRETCH_LAST	3'd7
 u_clock_switch.controller_reset_q	controller	clk_cfg	both_pins_low	1'b1	1'b1
-u_clock_switch.en_wb_q	controller	clk_wb_control	rst_wb	1'b0	1'b0
 u_clock_switch.wb_wait_rise	controller	clk_wb_control	rst_wb	1'b0	1'b0
 u_clock_switch.wb_own_count	controller	clk_wb_control	rst_wb	3'd0	3'd0
 u_clock_switch.core_hold_q	controller	clk_wb_control	rst_wb	1'b1	1'b1
-u_clock_switch.hold_count	controller	clk_wb_control	rst_wb	5'd0	5'd0
 u_clock_switch.en_nb_q	controller	clk_nb_control	rst_nb	1'b0	1'b0
 u_clock_switch.nb_wait_rise	controller	clk_nb_control	rst_nb	1'b1	1'b1
 u_clock_switch.nb_own_count	controller	clk_nb_control	rst_nb	3'd0	3'd0
