--- a/design.json
+++ b/design.json
@@ -38,9 +38,12 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=narrow", "+test=transmit,stop_in_flight,update_after_ramp", "+test=enables",
-                 "+test=gaps", "+test=delays", "+test=reset_core", "+test=reset_cfg", "+test=reset_both,pin_overlap",
-                 "+test=full_scale", "+test=registers", "+test=rates,rate_at_release,switch_interrupted"]
+    "plusargs": ["+test=workload", "+test=narrow,update_overtaken_narrow",
+                 "+test=transmit,stop_in_flight,update_after_ramp,update_overtaken,update_overtaken_slow",
+                 "+test=enables", "+test=gaps", "+test=delays", "+test=reset_core",
+                 "+test=reset_cfg,first_request,request_at_fall", "+test=reset_both,pin_overlap,both_low",
+                 "+test=full_scale", "+test=registers",
+                 "+test=rates,rate_at_release,switch_interrupted,switch_at_drain"]
   },
   "spec": "doc/plan.rst",
   "model": "tb/colfax_model.sv",
--- a/tb/colfax_dpd_tb.sv
+++ b/tb/colfax_dpd_tb.sv
@@ -9,7 +9,8 @@
   DO_DRAINED, DO_TICKS, DO_NS, DO_TRAFFIC, DO_PROBE, DO_WINDOW, DO_RESET_CORE, DO_RESET_CFG,
   DO_RESET_BOTH, DO_CONFIGURE, DO_LATE_ID, DO_RATE_IS, DO_STATUS_BIT, DO_FULL_SCALE,
   DO_GARBAGE, DO_REGIONS, DO_RESUME, DO_SWITCH, DO_RELOADED, DO_RESET_CORE_RATE, DO_TONE,
-  DO_RAMP_WATCH, DO_OVERLAP, DO_RATE_AT_RELEASE, DO_SWITCH_INTERRUPTED
+  DO_RAMP_WATCH, DO_OVERLAP, DO_RATE_AT_RELEASE, DO_SWITCH_INTERRUPTED, DO_OVERTAKEN,
+  DO_FIRST_REQUEST, DO_REQUEST_AT_FALL, DO_BOTH_LOW, DO_SWITCH_AT_DRAIN
 } operation_t;
 
 class colfax_script;
@@ -547,6 +548,103 @@
     drain();
   endfunction
 
+  // a switch to narrow whose update waited for the drain, so that it starts at a phase of clk_cfg
+  // that the fall step sets, and a core reset sampled just after its start
+  function void build_switch_at_drain();
+    write_flat_tables(16'h2000, 16'h2000);
+    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
+    transmit(1);
+    traffic(100, 100);
+    add(DO_SWITCH_AT_DRAIN, 6);
+    add(DO_TICKS, 200);
+    traffic(0, 0);
+    add(DO_TICKS, 40);
+    drain();
+  endfunction
+
+  // one shaping point above the idle point, with gains for every region that a ramp to it passes
+  function void write_ramp_tables(bit [15:0] point);
+    regions.delete();
+    for (int r = 0; r <= point[15:13]; r++) regions.push_back(3'(r));
+    magnitude_words = 2;
+    write(16'h1000, {point, 16'h0000});
+    for (int w = 0; w < 4; w++) begin
+      if (w > 0) write(16'h1000 + 2 * w, {point, point});
+      write(16'h1000 + 2 * w + 1, {point, point});
+    end
+    write_gains(1);
+    add(DO_REGIONS, 1023);
+  endfunction
+
+  // CONTROL 0, SLEW, UPDATE and CONTROL 1 in consecutive accesses while the core drains; the
+  // slow fall step keeps the level falling long after transmit enable is set again
+  function void build_update_overtaken(bit narrow, bit slow_fall);
+    write_ramp_tables(16'hA000);
+    settings_update(enable_mask(), slow_fall ? 32'h0040_FFFF : 32'h0800_FFFF, 32'h0, narrow);
+    add(DO_RATE_IS, narrow);
+    transmit(1);
+    traffic(100, 100);
+    add(DO_TICKS, 300);
+    add(DO_OVERTAKEN, {16'hFFFF, 16'h0400});
+    add(DO_TICKS, 400);
+    traffic(0, 0);
+    add(DO_TICKS, 40);
+    drain();
+    add(DO_REGISTERS);
+  endfunction
+
+  // requests held from the release of rst_cfg_n, of both pins and of rst_core_n
+  function void build_first_request();
+    write_ramp_tables(16'h6000);
+    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
+    add(DO_FIRST_REQUEST);
+    add(DO_REGISTERS);
+    transmit(1);
+    traffic(100, 100);
+    add(DO_TICKS, 300);
+    traffic(0, 0);
+    add(DO_TICKS, 40);
+    drain();
+  endfunction
+
+  // requests sampled at the first and the second clk_cfg edge after rst_cfg_n falls
+  function void build_request_at_fall();
+    write_ramp_tables(16'h6000);
+    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
+    add(DO_REQUEST_AT_FALL);
+    add(DO_REGISTERS);
+    transmit(1);
+    traffic(100, 100);
+    add(DO_TICKS, 300);
+    traffic(0, 0);
+    add(DO_TICKS, 40);
+    drain();
+    settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'b0);
+  endfunction
+
+  // both pins low for the minimum time in traffic, at each rate
+  function void build_both_low();
+    write_flat_tables(16'h2000, 16'h0000);
+    for (int narrow = 1; narrow >= 0; narrow--) begin
+      settings_update(enable_mask(), 32'hFFFF_FFFF, 32'h0, 1'(narrow));
+      transmit(1);
+      traffic(100, 100);
+      add(DO_TICKS, random_range(150, 250));
+      add(DO_BOTH_LOW, 8);
+      add(DO_LATE_ID);
+      add(DO_NS, 200);
+      add(DO_RESUME);
+      add(DO_REGISTERS);
+      add(DO_STATUS);
+      add(DO_UPDATE);
+      transmit(1);
+      add(DO_TICKS, 200);
+      traffic(0, 0);
+      add(DO_TICKS, 40);
+      drain();
+    end
+  endfunction
+
   function void build_registers();
     regions = '{3'd0, 3'd1};
     magnitude_words = 2;
@@ -902,6 +1000,10 @@
     previous_supply = east_supply;
   endfunction
 
+  // the directed case in progress, named in its failures
+  string case_name = "";
+  bit case_mismatch = 0;
+
   function automatic void tick();
     colfax_core kept[$];
     ticks++;
@@ -912,9 +1014,15 @@
     if (compare_on && !finished) begin
       foreach (candidates[i]) if (agrees(candidates[i])) kept.push_back(candidates[i]);
       if (kept.size() == 0) begin
-        fail($sformatf("east outputs at model edge %0d (%0d candidates): %s", candidates[0].now,
+        fail($sformatf("%seast outputs at model edge %0d (%0d candidates): %s",
+                       case_name == "" ? "" : {case_name, ": "}, candidates[0].now,
                        candidates.size(), describe(candidates[0])));
-        finish_run();
+        // a directed case goes on to its own checks and ends the run after them
+        if (case_name == "") finish_run();
+        else begin
+          compare_on = 0;
+          case_mismatch = 1;
+        end
       end else candidates = kept;
     end
     // Once the chains are stitched, scan_out shows each chain's last flip-flop, so it is
@@ -978,8 +1086,48 @@
   always @(posedge clk_cfg) begin
     cfg_cycles++;
     request_sampled = cfg_req === 1'b1;
+    acknowledge_crossing();
   end
 
+  // The port lowers the update request once its synchronizer has seen the acknowledge, and
+  // the core lowers the acknowledge once it has seen the request low. Each candidate whose
+  // acknowledge is high counts the clk_cfg edges that find it, and branches on the edge at
+  // which the core then lowers it.
+  localparam int SEEN_FIRST = 3;
+  localparam int SEEN_LAST = 4;
+  localparam int FALL_FIRST = 3;
+  localparam int FALL_LAST = 5;
+
+  function automatic void acknowledge_crossing();
+    colfax_core next[$];
+    foreach (candidates[i]) begin
+      colfax_core model;
+      model = candidates[i];
+      if (!model.acknowledge || model.fall_scheduled || model.acknowledge_edge > dp_edges) begin
+        next.push_back(model);
+        continue;
+      end
+      model.acknowledge_seen++;
+      if (model.acknowledge_seen >= SEEN_FIRST)
+        for (int k = FALL_FIRST; k <= FALL_LAST; k++) begin
+          colfax_core other;
+          other = model.copy();
+          other.schedule(dp_edges + k, EVENT_ACKNOWLEDGE_FALL, 1'b0, other.settings);
+          other.fall_scheduled = 1;
+          next.push_back(other);
+        end
+      if (model.acknowledge_seen < SEEN_LAST) next.push_back(model);
+    end
+    if (next.size() > candidates.size()) begin
+      candidates = next;
+      merge();
+    end else candidates = next;
+    if (candidates.size() > MAXIMUM_CANDIDATES) begin
+      fail($sformatf("%0d candidate models, more than the bench can follow", candidates.size()));
+      finish_run();
+    end
+  endfunction
+
   always @(negedge clk_cfg) begin
     if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0 && rst_cfg_n === 1'b1)
       fail($sformatf("cfg_rdata %h without an acknowledge", cfg_rdata));
@@ -1411,7 +1559,8 @@
     wait_ns(60.0);
   endtask
 
-  // RATE written at one clk_cfg edge after both pins rise and read back at once. STATUS is read
+  // RATE written at one clk_cfg edge after both pins rise and read back at once, from the fourth
+  // edge, the first at which the port takes a request after restoring its shadows. STATUS is read
   // two edges before the write (once the port takes requests) and two after the read-back, and
   // CORE_RESET falls only once, so the two reads bound what the port saw at the write.
   task automatic rate_at_release();
@@ -1420,7 +1569,7 @@
     clear = 0;
     narrow = 0;
     models_held = 1;
-    for (int write_edge = 3; write_edge < 40 && clear < 2 && !finished; write_edge++) begin
+    for (int write_edge = 4; write_edge < 40 && clear < 2 && !finished; write_edge++) begin
       bit [31:0] earlier, following, rate, later, status, data;
       realtime released;
       int polls;
@@ -1432,7 +1581,7 @@
       released = $realtime;
       // a request queued just after a falling edge is taken at the second rising edge after it
       earlier = 32'hFFFF_FFFF;
-      if (write_edge >= 5) begin
+      if (write_edge >= 6) begin
         wait_ns(cfg_period * (write_edge - 4) - 0.5);
         cfg_access(1'b0, ADDRESS_STATUS, 32'h0, earlier, 3);
         cfg_access(1'b1, ADDRESS_RATE, 32'h1, data);
@@ -1538,6 +1687,391 @@
     settle_models(shadow_settings(), 1'b0);
   endtask
 
+  // A core reset that falls just after the edge at which a switch to narrow starts acts in the
+  // core at the third wide edge, before the new enable can rise, so the switch completes and the
+  // kept request is carried out after the reset. An acknowledge raised before the switch has
+  // completed would reach the port through a clk_cfg edge between the start and the reset, and
+  // the withdrawn request would leave the core unconfigured. The update waits for the drain, whose
+  // end the models give to the edge, and the ramp of the fall step moves that end until such a
+  // clk_cfg edge has been met twice.
+  localparam bit [15:0] DRAIN_POINT = 16'h2000;
+
+  task automatic switch_at_drain(int attempts);
+    int placed;
+    int ramp;
+    placed = 0;
+    ramp = 1;
+    for (int attempt = 0; attempt < attempts && placed < 2 && !finished; attempt++) begin
+      bit [31:0] data, status, rate;
+      realtime cleared, start, next_cfg, first_rise;
+      real period, phase, shift;
+      longint start_edge;
+      bit between;
+      int polls, best_ramp;
+      string what;
+      period = wide_rise_period;
+      wait_ticks(150);
+      cfg_access(1'b1, ADDRESS_RATE, 32'h1, data);
+      cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
+      cleared = access_taken;
+
+      // the start edge, once every candidate has stopped and the east outputs have left one
+      polls = 0;
+      forever begin
+        bit ready;
+        wait_ticks(1);
+        ready = 1;
+        start_edge = candidates[0].now + DRAIN_CYCLES + 1 - candidates[0].drain;
+        foreach (candidates[i])
+          if (candidates[i].transmitting || candidates[i].level != 0 ||
+              !candidates[i].update_pending ||
+              candidates[i].now + DRAIN_CYCLES + 1 - candidates[i].drain != start_edge)
+            ready = 0;
+        polls++;
+        if (ready) break;
+        if (polls > 300 || candidates[0].drain > DRAIN_CYCLES - 8) begin
+          fail("switch at drain: the models did not agree on the start edge in time");
+          return;
+        end
+      end
+      start = wide_rise + (start_edge - candidates[0].now) * period;
+      next_cfg = cfg_rise;
+      while (next_cfg <= start + period + 0.05) next_cfg += cfg_period;
+      between = next_cfg < start + 3 * period - 0.05;
+      if (between) placed++;
+      what = $sformatf("core reset just after a switch to narrow started at the drain end (ramp %0d, clk_cfg edge %0.3f ns after the start)",
+                       ramp, next_cfg - start);
+
+      models_held = 1;
+      compare_on = 0;
+      #(start + 0.25 * period - $realtime);
+      rst_core_n = 0;
+      wait_ns(8 * cfg_period);
+      rst_core_n = 1;
+      update_done(what);
+      read_status(status);
+      cfg_read_word(ADDRESS_RATE, rate);
+      $display("%s: STATUS %h, RATE %h", what, status, rate);
+      if (status[4:0] !== 5'b10100)
+        fail($sformatf("%s: STATUS %h, expected narrow, configured, out of reset and idle", what,
+                       status));
+      if (rate !== 32'h1) fail($sformatf("%s: RATE %h, expected 1", what, rate));
+
+      // The start lies a fixed time after the first wide edge that follows the clearing clk_cfg
+      // edge, plus one wide cycle for each step of the ramp. The next ramp puts the start
+      // two wide cycles before a clk_cfg edge, whatever that first edge.
+      first_rise = wide_rise;
+      while (first_rise - period > cleared) first_rise -= period;
+      phase = (start - first_rise) - (ramp - 1) * period;
+      phase -= cfg_period * $floor(phase / cfg_period);
+      best_ramp = 1;
+      shift = 1.0;
+      for (int wraps = 0; wraps < 6; wraps++) begin
+        real cycles, error;
+        cycles = (cfg_period * (wraps + 1) - 2.5 * period - phase) / period;
+        if (cycles < 0.0) continue;
+        error = cycles - $floor(cycles + 0.5);
+        if (error < 0.0) error = -error;
+        if (error < shift) begin
+          shift = error;
+          best_ramp = 1 + int'($floor(cycles + 0.5));
+        end
+      end
+      ramp = best_ramp;
+
+      // wide again, with the fall step of the next ramp
+      cfg_access(1'b1, ADDRESS_RATE, 32'h0, data);
+      cfg_access(1'b1, ADDRESS_SLEW, {16'((DRAIN_POINT + ramp - 1) / ramp), 16'hFFFF}, data);
+      cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
+      update_done(what);
+      read_status(status);
+      if (status[4:0] !== 5'b10000)
+        fail($sformatf("%s: STATUS %h after the update back to wide", what, status));
+      settle_models(shadow_settings(), 1'b0);
+      cfg_access(1'b1, ADDRESS_CONTROL, 32'h1, data);
+    end
+    if (placed == 0)
+      fail("switch at drain: no clk_cfg edge fell between a start and its core reset");
+    $display("switch at drain: %0d attempts with a clk_cfg edge between start and reset", placed);
+  endtask
+
+  // Case A: an update requested while the core drains, then transmit enable set again
+  realtime valid_rise = -1.0;
+  bit rise_watch = 0;
+
+  always @(posedge east_a_valid or posedge east_b_valid or posedge east_supply_valid)
+    if (rise_watch && valid_rise < 0.0) valid_rise = $realtime;
+
+  task automatic update_overtaken(bit [31:0] slew);
+    bit [31:0] control, data;
+    realtime busy_edge;
+    int polls;
+    string rate;
+    rate = step_narrow ? "narrow" : "wide";
+    case_name = $sformatf("Case A (update overtaken by transmit enable, %s, fall step %h)", rate,
+                          shadow_slew[31:16]);
+    case_mismatch = 0;
+    valid_rise = -1.0;
+    busy_edge = -1.0;
+    cfg_access(1'b1, ADDRESS_CONTROL, 32'h0, data);
+    rise_watch = 1;
+    cfg_access(1'b1, ADDRESS_SLEW, slew, data);
+    cfg_access(1'b1, ADDRESS_CONTROL, 32'h2, data);
+    cfg_access(1'b1, ADDRESS_CONTROL, 32'h1, data);
+    polls = 0;
+    do begin
+      cfg_read_word(ADDRESS_CONTROL, control);
+      polls++;
+      if (control[1]) busy_edge = access_taken;
+      if (control[0] !== 1'b1) fail($sformatf("%s: CONTROL reads %h", case_name, control));
+    end while (control[1] && polls < 200 && !finished);
+    if (control[1])
+      fail($sformatf("%s: UPDATE still reads 1 after %0d reads of CONTROL", case_name, polls));
+    if (valid_rise >= 0.0 && valid_rise <= busy_edge)
+      fail($sformatf("%s: an east valid rose at %0t, at or before the edge %0t that sampled a read of CONTROL with UPDATE = 1",
+                     case_name, valid_rise, busy_edge));
+    rise_watch = 0;
+    $display("%s: last read of UPDATE = 1 sampled at %0t, first east valid at %0t", case_name,
+             busy_edge, valid_rise);
+    if (case_mismatch) finish_run();
+    wait_update();
+    case_name = "";
+  endtask
+
+  // Case B: a request raised at the first clk_cfg falling edge after the pins rise, held until
+  // acknowledged; returns the rising edge that took it, counted from the pins' release
+  localparam int PIN_CFG = 1;
+  localparam int PIN_CORE = 2;
+
+  function automatic string pin_names(int pins);
+    return pins == PIN_CFG ? "rst_cfg_n" : (pins == PIN_CORE ? "rst_core_n" : "both pins");
+  endfunction
+
+  task automatic held_request(int pins, bit [15:0] address, bit [31:0] value, output int taken);
+    bit [31:0] data;
+    realtime released;
+    @(posedge clk_cfg);
+    wait_ns(1.0);
+    if (pins & PIN_CFG) begin
+      rst_cfg_n = 0;
+      control_transmit = 0;
+      update_busy = 0;
+      tables.staging = 0;
+    end
+    if (pins & PIN_CORE) rst_core_n = 0;
+    wait_ns(8 * cfg_period);
+    rst_cfg_n = 1;
+    rst_core_n = 1;
+    released = $realtime;
+    if (pins == PIN_CORE + PIN_CFG) begin
+      current_narrow = 0;
+      step_narrow = 0;
+    end
+    if (pins & PIN_CFG) shadows_to_reset();
+    cfg_access(1'b1, address, value, data, 8);
+    taken = int'($ceil((access_taken - released) / cfg_period));
+  endtask
+
+  task automatic first_request();
+    int order[3] = '{PIN_CFG, PIN_CORE + PIN_CFG, PIN_CORE};
+    settings_t loaded;
+    models_held = 1;
+    compare_on = 0;
+    foreach (order[n]) begin
+      bit [31:0] delay, data, status;
+      int taken, expected, polls;
+      string what;
+      what = $sformatf("Case B (first request after %s rose)", pin_names(order[n]));
+      expected = order[n] == PIN_CORE ? 1 : 4;
+      delay = script.random_delay() | 32'h0000_0001;
+      held_request(order[n], ADDRESS_DELAY, delay, taken);
+      if (taken != expected)
+        fail($sformatf("%s: DELAY write acknowledged at clk_cfg edge %0d after the release, expected %0d",
+                       what, taken, expected));
+      cfg_read_word(ADDRESS_DELAY, data);
+      if (data !== delay)
+        fail($sformatf("%s: DELAY reads %h after the write, expected %h", what, data, delay));
+      shadow_delay = delay;
+      $display("%s: DELAY write taken at clk_cfg edge %0d after the release, reads %h", what, taken,
+               data);
+
+      // the core unconfigured before the update
+      if (order[n] == PIN_CFG) begin
+        rst_core_n = 0;
+        wait_ns(8 * cfg_period);
+        rst_core_n = 1;
+        polls = 0;
+        do begin
+          read_status(status);
+          polls++;
+        end while (status[3] && polls < 20);
+        if (status[4:3] !== 2'b00)
+          fail($sformatf("%s: STATUS %h after a core reset, expected unconfigured", what, status));
+      end
+      held_request(order[n], ADDRESS_CONTROL, 32'h2, taken);
+      loaded = shadow_settings();
+      if (taken != expected)
+        fail($sformatf("%s: UPDATE write acknowledged at clk_cfg edge %0d after the release, expected %0d",
+                       what, taken, expected));
+      polls = 0;
+      do begin
+        cfg_read_word(ADDRESS_CONTROL, data);
+        if (polls == 0 && data[1] !== 1'b1)
+          fail($sformatf("%s: CONTROL reads %h at once after the UPDATE write, expected UPDATE 1",
+                         what, data));
+        polls++;
+      end while (data[1] && polls < 100);
+      if (data[1]) fail($sformatf("%s: UPDATE still reads 1 after %0d reads", what, polls));
+      wait_ns(60.0);
+      read_status(status);
+      $display("%s: UPDATE write taken at clk_cfg edge %0d after the release, read as 1 %0d times, STATUS %h",
+               what, taken, polls - 1, status);
+      if (status[4:0] !== {2'b10, current_narrow, 2'b00})
+        fail($sformatf("%s: STATUS %h after the update, expected configured, idle, rate %b", what,
+                       status, current_narrow));
+    end
+    shadow_rate = current_narrow;
+    settle_models(loaded, current_narrow);
+  endtask
+
+  // Case D: rst_cfg_n falls just after a clk_cfg edge, and a request is raised so that the
+  // first or the second edge after the fall samples it
+  task automatic request_at_fall_edge(int sample_edge, bit [15:0] address, bit [31:0] value,
+                                      string what);
+    bit [31:0] data;
+    realtime fall;
+    @(posedge clk_cfg);
+    wait_ns(1.0);
+    fall = $realtime;
+    rst_cfg_n = 0;
+    if (sample_edge == 2) begin
+      @(posedge clk_cfg);
+      wait_ns(1.0);
+    end
+    access_taken = 0.0;
+    cfg_access(1'b1, address, value, data);
+    if (access_taken < fall || int'($ceil((access_taken - fall) / cfg_period)) != sample_edge)
+      fail($sformatf("%s: the request was not acknowledged", what));
+    else $display("%s: acknowledged", what);
+    control_transmit = 0;
+    update_busy = 0;
+    tables.staging = 0;
+    wait_ns(fall + 8 * cfg_period - $realtime);
+    rst_cfg_n = 1;
+    shadows_to_reset();
+    wait_ns(60.0);
+  endtask
+
+  task automatic request_at_fall();
+    settings_t loaded;
+    models_held = 1;
+    compare_on = 0;
+    for (int sample_edge = 1; sample_edge <= 2; sample_edge++) begin
+      bit [31:0] values[7];
+      bit [15:0] address;
+      bit [31:0] value, data;
+      string what;
+      address = sample_edge == 1 ? ADDRESS_DELAY : ADDRESS_SLEW;
+      value = script.random_word() | 32'h0000_0101;
+      what = $sformatf("Case D (write of %h at clk_cfg edge %0d after rst_cfg_n fell)", address,
+                       sample_edge);
+      request_at_fall_edge(sample_edge, address, value, what);
+      values = '{ID_VALUE, 32'h0, 32'h0, shadow_enable, shadow_slew, shadow_delay,
+                 {31'h0, shadow_rate}};
+      for (int a = 0; a < 7; a++)
+        if (a != ADDRESS_STATUS) begin
+          cfg_read_word(16'(a), data);
+          if (data !== values[a])
+            fail($sformatf("%s: register %0d reads %h after the reset, expected %h", what, a, data,
+                           values[a]));
+        end
+    end
+    // an update taken at those edges with transmit off is carried out, a rate switch included
+    for (int sample_edge = 1; sample_edge <= 2; sample_edge++) begin
+      bit [31:0] status, data, control;
+      bit narrow;
+      int polls;
+      string what;
+      what = $sformatf("Case D (UPDATE at clk_cfg edge %0d after rst_cfg_n fell)", sample_edge);
+      rst_core_n = 0;
+      wait_ns(8 * cfg_period);
+      rst_core_n = 1;
+      polls = 0;
+      do begin
+        read_status(status);
+        polls++;
+      end while (status[3] && polls < 20);
+      if (status[4:3] !== 2'b00)
+        fail($sformatf("%s: STATUS %h after a core reset, expected unconfigured", what, status));
+      narrow = sample_edge == 1 ? !current_narrow : current_narrow;
+      cfg_access(1'b1, ADDRESS_DELAY, script.random_delay(), data);
+      cfg_access(1'b1, ADDRESS_SLEW, {16'(script.random_range(256, 4096)),
+                                      16'(script.random_range(256, 4096))}, data);
+      cfg_access(1'b1, ADDRESS_RATE, {31'h0, narrow}, data);
+      loaded = shadow_settings();
+      request_at_fall_edge(sample_edge, ADDRESS_CONTROL, 32'h2, what);
+      cfg_read_word(ADDRESS_CONTROL, control);
+      if (control !== 32'h0)
+        fail($sformatf("%s: CONTROL reads %h once the port is out of reset, expected 0", what,
+                       control));
+      polls = 0;
+      do begin
+        read_status(status);
+        polls++;
+      end while (!status[4] && polls < 20);
+      cfg_read_word(ADDRESS_RATE, data);
+      if (status[4:0] !== {2'b10, narrow, 2'b00} || data !== {31'h0, narrow})
+        fail($sformatf("%s: STATUS %h and RATE %h after the reset, expected configured at rate %b",
+                       what, status, data, narrow));
+      $display("%s: CONTROL %h, then STATUS %h and RATE %h", what, control, status, data);
+      current_narrow = narrow;
+      step_narrow = narrow;
+      shadows_to_reset();
+    end
+    settle_models(loaded, current_narrow);
+  endtask
+
+  // Case C: both pins low for the minimum time at a random phase; the east outputs must be
+  // quiet from 50 ns after the fall until the core hold has ended
+  realtime quiet_from = -1.0;
+  realtime quiet_until = -1.0;
+  string quiet_case = "";
+
+  realtime quiet_fall = 0.0;
+  realtime quiet_seen = -1.0;
+
+  always @(posedge clk_wb or negedge clk_wb or posedge clk_nb or negedge clk_nb) begin
+    if (quiet_from >= 0.0 && quiet_seen < 0.0 && east_a_valid === 1'b0 && east_b_valid === 1'b0 &&
+        east_supply_valid === 1'b0 && east_supply === 12'h0 && east_a_data === 32'h0 &&
+        east_b_data === 32'h0)
+      quiet_seen = $realtime;
+    if (quiet_from >= 0.0 && $realtime > quiet_until) begin
+      $display("%s: outputs quiet %0.1f ns after the later pin fell", quiet_case,
+               quiet_seen - quiet_fall);
+      quiet_from = -1.0;
+    end
+    if (quiet_from >= 0.0 && $realtime >= quiet_from && $realtime <= quiet_until && !finished &&
+        (east_a_valid !== 1'b0 || east_b_valid !== 1'b0 || east_supply_valid !== 1'b0 ||
+         east_supply !== 12'h0 || east_a_data !== 32'h0 || east_b_data !== 32'h0)) begin
+      fail($sformatf("%s: %0.1f ns after the later pin fell, east a %h/%b b %h/%b supply %h/%b, expected valids low and outputs zero",
+                     quiet_case, $realtime - quiet_from + 50.0, east_a_data, east_a_valid,
+                     east_b_data, east_b_valid, east_supply, east_supply_valid));
+      quiet_from = -1.0;
+    end
+  end
+
+  task automatic both_low(int cycles);
+    string rate;
+    wait_ns(0.001 * script.random_range(0, 9999));
+    rate = step_narrow ? "narrow" : "wide";
+    quiet_case = $sformatf("Case C (both pins low in traffic, %s)", rate);
+    quiet_fall = $realtime;
+    quiet_seen = -1.0;
+    quiet_from = $realtime + 50.0;
+    quiet_until = $realtime + cycles * cfg_period + 200.0;
+    reset_both(cycles);
+  endtask
+
   function automatic void finish_run();
     if (finished) return;
     finished = 1;
@@ -1662,6 +2196,11 @@
         DO_OVERLAP: reset_overlap(int'(first), int'(second));
         DO_RATE_AT_RELEASE: rate_at_release();
         DO_SWITCH_INTERRUPTED: switch_interrupted(int'(first), int'(second));
+        DO_OVERTAKEN: update_overtaken(first);
+        DO_FIRST_REQUEST: first_request();
+        DO_REQUEST_AT_FALL: request_at_fall();
+        DO_BOTH_LOW: both_low(int'(first));
+        DO_SWITCH_AT_DRAIN: switch_at_drain(int'(first));
         default: ;
       endcase
     end
@@ -1676,6 +2215,7 @@
     rst_cfg_n = 1;
     wait_ns(script.random_range(0, 30));
     rst_core_n = 1;
+    if (quiet_from >= 0.0) quiet_until = $realtime + 200.0;
     branch(EVENT_RELEASE, dp_edges + 1, dp_edges + 1, 1'b0, shadow_settings());
     // the clock starts and the core stays in reset for 32 clk_wb cycles after it
     wait_ns(200.0);
@@ -1730,6 +2270,14 @@
     start_models();
     current_narrow = 0;
     shadows_to_reset();
+    // both pins are low from the start
+    foreach (tests[n])
+      if (tests[n] == "both_low") begin
+        quiet_case = "Case C (both pins low from power-up)";
+        quiet_fall = 0.0;
+        quiet_from = 50.0;
+        quiet_until = 1.0e9;
+      end
     bring_up();
 
     foreach (tests[n])
@@ -1751,6 +2299,13 @@
         "update_after_ramp": script.build_update_after_ramp();
         "rate_at_release": script.build_rate_at_release();
         "switch_interrupted": script.build_switch_interrupted();
+        "update_overtaken": script.build_update_overtaken(1'b0, 1'b0);
+        "update_overtaken_slow": script.build_update_overtaken(1'b0, 1'b1);
+        "update_overtaken_narrow": script.build_update_overtaken(1'b1, 1'b0);
+        "first_request": script.build_first_request();
+        "request_at_fall": script.build_request_at_fall();
+        "both_low": script.build_both_low();
+        "switch_at_drain": script.build_switch_at_drain();
         default: fail($sformatf("unknown test %s", tests[n]));
       endcase
     carry_out();
--- a/tb/colfax_model.sv
+++ b/tb/colfax_model.sv
@@ -169,7 +169,8 @@
     EVENT_UPDATE,
     EVENT_RESET,
     EVENT_RELEASE,
-    EVENT_REQUEST
+    EVENT_REQUEST,
+    EVENT_ACKNOWLEDGE_FALL
   } event_kind_t;
 
   localparam int EVENTS = 8;
@@ -187,6 +188,12 @@
     bit update_pending;
     settings_t update_settings;
     int drain;
+
+    // update acknowledge: raised when the core acts, lowered after the port has seen it
+    bit acknowledge;
+    longint acknowledge_edge;
+    int acknowledge_seen;
+    bit fall_scheduled;
     bit [15:0] level;
     bit supply_valid;
 
@@ -241,6 +248,10 @@
       other.update_pending = update_pending;
       other.update_settings = update_settings;
       other.drain = drain;
+      other.acknowledge = acknowledge;
+      other.acknowledge_edge = acknowledge_edge;
+      other.acknowledge_seen = acknowledge_seen;
+      other.fall_scheduled = fall_scheduled;
       other.level = level;
       other.supply_valid = supply_valid;
       other.capture_sample = capture_sample;
@@ -273,7 +284,11 @@
           in_reset != other.in_reset || rate_armed != other.rate_armed ||
           update_pending != other.update_pending || drain != other.drain ||
           level != other.level || supply_valid != other.supply_valid ||
-          event_count != other.event_count || now != other.now)
+          event_count != other.event_count || now != other.now ||
+          acknowledge != other.acknowledge || fall_scheduled != other.fall_scheduled)
+        return 0;
+      if (acknowledge && !fall_scheduled && (acknowledge_seen != other.acknowledge_seen ||
+                                             acknowledge_edge != other.acknowledge_edge))
         return 0;
       if (update_pending && update_settings != other.update_settings) return 0;
       for (int n = 0; n < event_count; n++)
@@ -312,6 +327,9 @@
     function void clear_state();
       configured = 0;
       transmitting = 0;
+      acknowledge = 0;
+      acknowledge_seen = 0;
+      fall_scheduled = 0;
       rate_armed = 0;
       drain = DRAIN_CYCLES;
       level = 0;
@@ -359,6 +377,7 @@
             end
             EVENT_RESET: in_reset = 1;
             EVENT_RELEASE: in_reset = 0;
+            EVENT_ACKNOWLEDGE_FALL: acknowledge = 0;
             default: ;
           endcase
         end else begin
@@ -467,6 +486,10 @@
           next_supply_valid = any_valid;
           configured = 1;
           update_pending = 0;
+          acknowledge = 1;
+          acknowledge_edge = now;
+          acknowledge_seen = 0;
+          fall_scheduled = 0;
         end
       end
 
@@ -483,7 +506,8 @@
       supply_valid = next_supply_valid;
       if (!update_pending) rate_armed = 1;
 
-      transmitting = enable_sync && configured;
+      // once stopped, the core stays off while an update is in flight, until its acknowledge falls
+      transmitting = enable_sync && configured && (transmitting || !(update_pending || acknowledge));
       if (transmitting || level != 0) drain = 0;
       else if (drain < DRAIN_CYCLES) drain++;
       transmit_history[slot] = transmitting;
@@ -557,6 +581,7 @@
       in_reset = 0;
       rate_armed = 1;
       update_pending = 0;
+      acknowledge = 0;
       event_count = 0;
     endfunction
   endclass
