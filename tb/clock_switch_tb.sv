`timescale 1ns/1fs

module clock_switch_tb;

  localparam real WIDE_PERIOD = 0.678168;
  localparam real NARROW_PERIOD = 1.017253;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real MIN_PULSE = WIDE_PERIOD / 2.0;
  localparam real SWITCH_LIMIT = 8.0 * NARROW_PERIOD;
  localparam real MIN_RESET = 80.0;
  localparam real EXIT_WINDOW = 4.0 * CFG_PERIOD;
  localparam real STRETCH = 8.0 * CFG_PERIOD;
  localparam real RESTART_LIMIT = 12.0 * CFG_PERIOD + 9.0 * WIDE_PERIOD;
  localparam real EAST_CLEAR_LIMIT = 50.0;
  localparam integer HOLD_CYCLES = 32;
  localparam integer SCAN_EXITS = 12;
  localparam integer OVERLAPS = 24;
  localparam integer RUNNING_RESETS = 8;

  localparam [15:0] ADDR_CONTROL = 16'h0001;
  localparam [15:0] ADDR_STATUS = 16'h0002;
  localparam [15:0] ADDR_RATE = 16'h0006;

  reg clk_wb = 1'b0;
  reg clk_nb = 1'b0;
  reg clk_cfg = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b1;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg cfg_req = 1'b0;
  reg cfg_write = 1'b0;
  reg [15:0] cfg_addr = 16'd0;
  reg [31:0] cfg_wdata = 32'd0;

  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [31:0] east_a_data;
  wire east_a_valid;
  wire [31:0] east_b_data;
  wire east_b_valid;
  wire [11:0] east_supply;
  wire east_supply_valid;
  wire [11:0] scan_out;

  colfax_dpd dut (
    .west_a_data(32'd0),
    .west_a_valid(1'b0),
    .west_b_data(32'd0),
    .west_b_valid(1'b0),
    .east_a_data(east_a_data),
    .east_a_valid(east_a_valid),
    .east_b_data(east_b_data),
    .east_b_valid(east_b_valid),
    .east_supply(east_supply),
    .east_supply_valid(east_supply_valid),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // controller signals under check
  wire clk_datapath = dut.clk_datapath;
  wire clk_egress = dut.clk_egress;
  wire rate_narrow = dut.rate_narrow;
  wire core_hold = dut.core_hold;
  wire core_reset = dut.rst_core;
  wire en_wb = dut.u_clock_switch.en_wb_q;
  wire en_nb = dut.u_clock_switch.en_nb_q;
  wire controller_wb_reset = dut.u_clock_switch.rst_wb;
  wire controller_nb_reset = dut.u_clock_switch.rst_nb;

`include "controller_registers.svh"

  integer errors = 0;
  integer switches = 0;
  real nb_phase;
  real cfg_phase;
  real worst_pulse = 1.0e9;
  real worst_switch = 0.0;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors < 60) $display("ERROR: %0.3f ns: %s", $realtime, text);
  endtask

  // source clocks
  initial begin
    integer seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    nb_phase = ($urandom(seed) % 1000) * NARROW_PERIOD / 1000.0;
    cfg_phase = ($urandom % 1000) * CFG_PERIOD / 1000.0;
    forever #(WIDE_PERIOD / 2.0) clk_wb = ~clk_wb;
  end

  initial begin
    #(nb_phase);
    forever #(NARROW_PERIOD / 2.0) clk_nb = ~clk_nb;
  end

  initial begin
    #(cfg_phase);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // pulse widths on both outputs
  // Pulses are not judged in scan mode, nor before the controller's reset has
  // arrived after scan exit, where the chains' enables may still be set. The
  // same holds after a random start or a deposit of random controller state.
  real checks_from = 1.0e12;
  real trees_compared_from = 0.0;
  real datapath_edge = 0.0;
  real egress_edge = 0.0;
  integer exit_pulses = 0;
  integer random_state_pulses = 0;
  reg random_state = 1'b0;

  always @(clk_datapath) begin
    if (scan_mode === 1'b0 && datapath_edge >= checks_from) begin
      if ($realtime - datapath_edge < worst_pulse) worst_pulse = $realtime - datapath_edge;
      if ($realtime - datapath_edge < MIN_PULSE - 1.0e-6)
        fail($sformatf("datapath clock pulse of %0.1f ps", ($realtime - datapath_edge) * 1000.0));
    end else if (scan_mode === 1'b0 && $realtime - datapath_edge < MIN_PULSE - 1.0e-6) begin
      if (random_state) begin
        random_state_pulses = random_state_pulses + 1;
      end else begin
        exit_pulses = exit_pulses + 1;
        if (core_reset !== 1'b1) fail("short datapath pulse after scan exit while the core is out of reset");
      end
    end
    datapath_edge = $realtime;
  end

  always @(clk_egress) begin
    if (scan_mode === 1'b0 && egress_edge >= checks_from && $realtime - egress_edge < MIN_PULSE - 1.0e-6)
      fail($sformatf("egress clock pulse of %0.1f ps", ($realtime - egress_edge) * 1000.0));
    egress_edge = $realtime;
  end

  // both muxes switch together
  always @(clk_datapath or clk_egress) begin
    #0.001;
    if ($realtime >= trees_compared_from && clk_datapath !== clk_egress) fail("datapath and egress clocks differ");
  end

  // never both enables once the controller's reset has arrived
  always @(en_wb or en_nb) begin
    if ($realtime >= checks_from && en_wb === 1'b1 && en_nb === 1'b1) fail("both enables set");
  end

  // the source of each datapath edge
  real wb_rise = -1.0;
  real nb_rise = -1.0;

  always @(posedge clk_wb) wb_rise = $realtime;
  always @(posedge clk_nb) nb_rise = $realtime;

  task automatic expect_source(input narrow);
    integer edges;
    real edge_time;
    begin
      for (edges = 0; edges < 6; edges = edges + 1) begin
        @(posedge clk_datapath);
        edge_time = $realtime;
        #0.0005;
        if (narrow && nb_rise != edge_time || !narrow && wb_rise != edge_time)
          fail($sformatf("datapath clock edge at %0.3f ns is not from the %s source", edge_time, narrow ? "narrow" : "wide"));
      end
    end
  endtask

  // the first datapath edge after the controller's reset, and the core hold counted from there
  // The wide clock can run through the controller's reset, so the restart is
  // the first edge that the wide half takes out of reset, and not the end of a
  // stop of the clock. The flags are sampled before the edge updates them.
  real datapath_rise = 0.0;
  real last_restart = -1.0;
  real reset_seen = -1.0;
  real reset_end = -1.0;
  real longest_interval = 0.0;
  integer hold_edges = 0;
  reg restart_due = 1'b0;

  always @(posedge clk_wb) if (controller_wb_reset === 1'b1) reset_seen = $realtime;

  always @(negedge controller_wb_reset) begin
    reset_end = $realtime;
    restart_due = 1'b1;
  end

  always @(posedge clk_datapath) begin
    if (scan_mode === 1'b0) begin
      if ($realtime - datapath_rise > longest_interval) longest_interval = $realtime - datapath_rise;
      if (controller_wb_reset === 1'b0) begin
        if (restart_due) begin
          last_restart = $realtime;
          hold_edges = 0;
        end
        restart_due = 1'b0;
        if (core_hold === 1'b1) hold_edges = hold_edges + 1;
      end
    end
    datapath_rise = $realtime;
  end

  // A random controller state is judged once both pins are low, the reset has
  // reached every stage of both halves and each half has had an edge in reset.
  // Stages that start at one are steady only once the pins are low.
  task automatic judge_after_controller_reset();
    begin
      wait (rst_core_n === 1'b0 && rst_cfg_n === 1'b0);
      wait (dut.u_clock_switch.u_reset_pins.first_stage === 1'b1 && dut.u_clock_switch.u_reset_pins.second_stage === 1'b1);
      wait (dut.u_clock_switch.controller_reset_q === 1'b1);
      wait (dut.u_clock_switch.u_reset_wb.first_stage === 1'b1 && dut.u_clock_switch.u_reset_wb.second_stage === 1'b1
            && dut.u_clock_switch.u_reset_nb.first_stage === 1'b1 && dut.u_clock_switch.u_reset_nb.second_stage === 1'b1);
      repeat (2) @(posedge clk_nb);
      @(posedge clk_wb);
      checks_from = $realtime;
      if (trees_compared_from > $realtime) trees_compared_from = $realtime;
      random_state = 1'b0;
      if (en_wb === 1'b1 && en_nb === 1'b1) fail("both enables set once the controller's reset has arrived");
    end
  endtask

  // the pins as the clk_cfg tree samples them
  integer both_low_edges = 0;
  real both_low_seen = -1.0;

  always @(posedge clk_cfg) begin
    if (rst_core_n === 1'b0 && rst_cfg_n === 1'b0) begin
      both_low_edges = both_low_edges + 1;
      both_low_seen = $realtime;
    end
  end

  integer overlap_wb_edges = 0;
  integer overlap_nb_edges = 0;

  always @(posedge clk_wb) if (rst_core_n === 1'b0 && rst_cfg_n === 1'b0) overlap_wb_edges = overlap_wb_edges + 1;
  always @(posedge clk_nb) if (rst_core_n === 1'b0 && rst_cfg_n === 1'b0) overlap_nb_edges = overlap_nb_edges + 1;

  task automatic wait_core_out(input real timeout);
    fork
      wait (core_reset === 1'b0 && core_hold === 1'b0);
      #(timeout);
    join_any
    disable fork;
  endtask

  // register port
  task automatic cfg_access(input write, input [15:0] address, input [31:0] data, output [31:0] rdata);
    integer waited;
    begin
      @(negedge clk_cfg);
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = data;
      waited = 0;
      do begin
        @(posedge clk_cfg);
        #0.1;
        waited = waited + 1;
      end while (cfg_ack !== 1'b1 && waited < 20);
      rdata = cfg_rdata;
      if (cfg_ack !== 1'b1) fail($sformatf("no acknowledge for address %h", address));
      @(negedge clk_cfg);
      cfg_req = 1'b0;
    end
  endtask

  task automatic read_status(output [31:0] status);
    cfg_access(1'b0, ADDR_STATUS, 32'd0, status);
  endtask

  // a rate set through an update, tried again where a reload after reset takes the written value
  task automatic set_rate(input narrow);
    reg [31:0] word;
    integer attempt;
    integer polls;
    begin
      for (attempt = 0; attempt < 4 && rate_narrow !== narrow; attempt = attempt + 1) begin
        polls = 0;
        do begin
          read_status(word);
          polls = polls + 1;
        end while ((word[3] || word[1]) && polls < 40);
        repeat (4) @(posedge clk_cfg);
        cfg_access(1'b1, ADDR_RATE, {31'd0, narrow}, word);
        repeat (4) @(posedge clk_cfg);
        cfg_access(1'b0, ADDR_RATE, 32'd0, word);
        if (word[0] !== narrow) continue;
        cfg_access(1'b1, ADDR_CONTROL, 32'h2, word);
        polls = 0;
        do begin
          read_status(word);
          polls = polls + 1;
        end while (word[1] && polls < 40);
      end
      if (rate_narrow !== narrow || !(dut.u_clock_switch.en_wb_q ^ dut.u_clock_switch.en_nb_q))
        fail($sformatf("the rate could not be set to %s", narrow ? "narrow" : "wide"));
    end
  endtask

  // forced rate requests at random phase
  reg requested_rate = 1'b0;

  task automatic switch_to(input narrow);
    real start;
    begin
      #(($urandom % 2000) * 0.001);
      start = $realtime;
      requested_rate = narrow;
      while (rate_narrow !== narrow && $realtime - start < 4.0 * SWITCH_LIMIT) #0.01;
      // the new source must also be driving the output by then
      if (narrow) @(posedge clk_nb); else @(posedge clk_wb);
      #0.001;
      if ($realtime - start > worst_switch) worst_switch = $realtime - start;
      if (rate_narrow !== narrow || $realtime - start > SWITCH_LIMIT)
        fail($sformatf("switch to %s took %0.1f ps", narrow ? "narrow" : "wide", ($realtime - start) * 1000.0));
      switches = switches + 1;
      expect_source(narrow);
    end
  endtask

  // After the controller's reset the datapath clock runs wide, its first edge
  // after the reset no earlier than the stretch after the pins were last seen
  // low and within the stated limit after the pins leave both-low, and the core
  // is held for 32 cycles of it.
  integer restarts = 0;
  integer fewest_hold = 1000;
  integer most_hold = 0;
  real earliest_restart = 1.0e9;

  task automatic check_restart(input real after, input real released, input string label);
    begin
      fork
        wait (reset_seen > after && last_restart > reset_seen);
        #(released + RESTART_LIMIT + 2.0 * WIDE_PERIOD - $realtime);
      join_any
      disable fork;
      if (reset_seen <= after || last_restart <= reset_seen) begin
        fail($sformatf("%s: no datapath clock edge after the controller's reset (reset last seen at %0.3f ns, ended at %0.3f ns)",
                       label, reset_seen, reset_end));
      end else begin
        restarts = restarts + 1;
        if (last_restart - both_low_seen < earliest_restart) earliest_restart = last_restart - both_low_seen;
        if (last_restart < both_low_seen + STRETCH - CFG_PERIOD)
          fail($sformatf("%s: the datapath clock restarted at %0.3f ns, %0.3f ns after the pins were last seen low at %0.3f ns, inside the controller's stretched reset",
                         label, last_restart, last_restart - both_low_seen, both_low_seen));
        if (last_restart > released + RESTART_LIMIT)
          fail($sformatf("%s: the datapath clock restarted %0.3f ns after both-low ended", label, last_restart - released));
        if (rate_narrow !== 1'b0) fail($sformatf("%s: the clock restarted narrow", label));
        fork
          wait (core_hold === 1'b0);
          #(3.0 * HOLD_CYCLES * WIDE_PERIOD);
        join_any
        disable fork;
        if (core_hold !== 1'b0) begin
          fail($sformatf("%s: core hold still set %0.1f ns after the restart", label, $realtime - last_restart));
        end else begin
          if (hold_edges < fewest_hold) fewest_hold = hold_edges;
          if (hold_edges > most_hold) most_hold = hold_edges;
          if (hold_edges < HOLD_CYCLES || hold_edges > HOLD_CYCLES + 2)
            fail($sformatf("%s: core held in reset for %0d datapath cycles after the restart", label, hold_edges));
        end
        expect_source(1'b0);
      end
    end
  endtask

  // scan exit from a random controller state, pins released at the minimum time
  integer scan_exits = 0;

  task automatic scan_exit(input integer round);
    real exit_time;
    real released;
    begin
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      #(2.0 + ($urandom % 8000) * 0.001);
      checks_from = 1.0e12;
      scan_mode = 1'b1;
      repeat (3 + $urandom % 3) @(posedge scan_clk);
      #(($urandom % 9900) * 0.001);

      scramble_registers();
      if (round == 0) begin
        force dut.u_clock_switch.en_wb_q = 1'b1;
        force dut.u_clock_switch.en_nb_q = 1'b1;
        #0;
        release dut.u_clock_switch.en_wb_q;
        release dut.u_clock_switch.en_nb_q;
      end
      scan_mode = 1'b0;
      exit_time = $realtime;
      checks_from = exit_time + EXIT_WINDOW;
      scan_exits = scan_exits + 1;

      // The controller's reset has arrived by the end of the window, and by the
      // end of the minimum reset the wide half runs both trees and the core's
      // reset has acted.
      #(EXIT_WINDOW);
      if (en_nb !== 1'b0 || (en_wb !== 1'b0 && en_wb !== 1'b1))
        fail($sformatf("scan exit %0d: en_wb=%b en_nb=%b four clk_cfg cycles after scan exit", round, en_wb, en_nb));
      if (core_hold !== 1'b1) fail($sformatf("scan exit %0d: core hold not set after the controller's reset", round));
      #(MIN_RESET - EXIT_WINDOW);
      if (en_wb !== 1'b1 || en_nb !== 1'b0 || wb_rise - datapath_rise > WIDE_PERIOD / 2.0
          || $realtime - datapath_rise > WIDE_PERIOD + 1.0e-6)
        fail($sformatf("scan exit %0d: the wide clock does not run the datapath while both pins are low (en_wb=%b en_nb=%b, last datapath edge at %0.3f ns)",
                       round, en_wb, en_nb, datapath_rise));
      if (core_reset !== 1'b1) fail($sformatf("scan exit %0d: core reset not asserted while both pins are low", round));

      released = $realtime;
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      check_restart(released, released, $sformatf("scan exit %0d", round));
    end
  endtask

  // two reset pins that overlap briefly
  integer overlaps_sampled = 0;
  integer overlaps_unsampled = 0;
  integer hangs = 0;

  task automatic pin_overlap(input integer round, input narrow);
    real overlap;
    real first_low;
    real second_low;
    real start;
    real released;
    integer core_first;
    integer sampled;
    integer out;
    reg [31:0] status;
    reg expected;
    string label;
    begin
      if (rate_narrow !== narrow) set_rate(narrow);
      overlap = ($urandom % 1001) * 2.0 * NARROW_PERIOD / 1000.0;
      first_low = MIN_RESET + ($urandom % 1000) * 0.01;
      second_low = MIN_RESET + ($urandom % 1000) * 0.01;
      core_first = $urandom % 2;

      // every third overlap straddles a clk_cfg edge, the others fall at random phase
      @(posedge clk_cfg);
      if (round % 3 == 2 && overlap > 0.0)
        #(10.0 * CFG_PERIOD + ($urandom % 999 + 1) * overlap / 1000.0 - first_low);
      else
        #(($urandom % 10000) * 0.001);

      both_low_edges = 0;
      overlap_wb_edges = 0;
      overlap_nb_edges = 0;
      longest_interval = 0.0;
      start = $realtime;
      if (core_first) rst_core_n = 1'b0; else rst_cfg_n = 1'b0;
      #(first_low - overlap);
      if (core_first) rst_cfg_n = 1'b0; else rst_core_n = 1'b0;
      #(overlap);
      if (core_first) rst_core_n = 1'b1; else rst_cfg_n = 1'b1;
      released = $realtime;
      #(second_low - overlap);
      if (core_first) rst_cfg_n = 1'b1; else rst_core_n = 1'b1;

      sampled = both_low_edges > 0;
      if (sampled) overlaps_sampled = overlaps_sampled + 1;
      else overlaps_unsampled = overlaps_unsampled + 1;
      expected = sampled ? 1'b0 : narrow;
      label = $sformatf("overlap %0d (%s, %s first, %0.3f ns, %0d clk_cfg, %0d clk_wb, %0d clk_nb edges)", round,
                        narrow ? "narrow" : "wide", core_first ? "rst_core_n" : "rst_cfg_n", overlap,
                        both_low_edges, overlap_wb_edges, overlap_nb_edges);

      if (sampled) begin
        check_restart(start, released, label);
      end else if (longest_interval > 1.5 * (narrow ? NARROW_PERIOD : WIDE_PERIOD)) begin
        fail($sformatf("%s: the datapath clock stopped for %0.3f ns although no clk_cfg edge saw both pins low",
                       label, longest_interval));
      end

      // the core leaves reset
      wait_core_out(4.0 * MIN_RESET);
      #(3.0 * CFG_PERIOD);
      out = core_reset === 1'b0 && core_hold === 1'b0;
      if (out) begin
        read_status(status);
        if (status[3] !== 1'b0) fail($sformatf("%s: STATUS.CORE_RESET still set", label));
        if (status[2] !== expected || rate_narrow !== expected)
          fail($sformatf("%s: rate ended %s, expected %s", label, rate_narrow ? "narrow" : "wide", expected ? "narrow" : "wide"));
        expect_source(rate_narrow);
        $display("%s: core out of reset, %s", label, rate_narrow ? "narrow" : "wide");
      end else begin
        hangs = hangs + 1;
        fail($sformatf("%s: core still in reset (core hold %b, en_wb %b, en_nb %b, rate request %b)",
                       label, core_hold, en_wb, en_nb, dut.rate_request));
        leave_with_one_pin(label);
      end
    end
  endtask

  // a core left in reset: does one pin alone free it
  task automatic leave_with_one_pin(input string label);
    begin
      rst_core_n = 1'b0;
      #(MIN_RESET);
      rst_core_n = 1'b1;
      wait_core_out(4.0 * MIN_RESET);
      if (core_hold === 1'b0) begin
        $display("%s: rst_core_n alone left it", label);
      end else begin
        rst_cfg_n = 1'b0;
        #(MIN_RESET);
        rst_cfg_n = 1'b1;
        wait_core_out(4.0 * MIN_RESET);
        if (core_hold === 1'b0) $display("%s: rst_cfg_n alone left it", label);
        else $display("%s: neither pin alone left it", label);
      end
      if (core_hold !== 1'b0) begin
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
        #(MIN_RESET + 20.0);
        rst_core_n = 1'b1;
        rst_cfg_n = 1'b1;
        wait_core_out(4.0 * MIN_RESET);
        #(3.0 * CFG_PERIOD);
      end
    end
  endtask

  // east outputs while both pins are low
  // They must be cleared within the stated time of the later pin falling and
  // stay cleared until the core hold after the controller's reset has ended.
  wire east_cleared = east_a_valid === 1'b0 && east_b_valid === 1'b0 && east_supply_valid === 1'b0
                      && east_supply === 12'd0;
  reg east_watch = 1'b0;
  real east_cleared_at = 0.0;
  real slowest_east_clear = 0.0;
  integer east_windows = 0;
  string east_label = "";

  always @(east_cleared) if (east_cleared) east_cleared_at = $realtime;

  always @(east_cleared or east_watch) begin
    if (east_watch && !east_cleared)
      fail($sformatf("%s: east outputs not cleared while the core is held (a_valid=%b b_valid=%b supply_valid=%b supply=%h)",
                     east_label, east_a_valid, east_b_valid, east_supply_valid, east_supply));
  end

  task automatic watch_east(input string label);
    begin
      east_windows = east_windows + 1;
      east_label = label;
      east_watch = 1'b1;
    end
  endtask

  // time from the later pin fall to the last clearing of the east outputs, once the window has closed
  function automatic real east_clear_time(input real later_fall);
    real taken;
    begin
      east_watch = 1'b0;
      taken = east_cleared_at > later_fall ? east_cleared_at - later_fall : 0.0;
      if (!east_cleared) taken = $realtime - later_fall;
      if (taken > slowest_east_clear) slowest_east_clear = taken;
      return taken;
    end
  endfunction

  // east registers at random, or every valid set with east_supply at full scale
  task automatic deposit_east(input stopped);
    reg [31:0] word;
    begin
      word = $urandom;
      dut.u_east_port.east_a_valid = stopped ? 1'b1 : word[0];
      dut.u_east_port.east_b_valid = stopped ? 1'b1 : word[1];
      dut.u_east_port.east_supply_valid = stopped ? 1'b1 : word[2];
      dut.u_east_port.east_supply = stopped ? 12'hfff : word[31:20];
      dut.u_east_port.east_a_data = $urandom;
      dut.u_east_port.east_b_data = $urandom;
    end
  endtask

  // Both enables low with each half waiting for the other, so both trees are
  // stopped when the pins fall. Release 1.0 left the east registers of this
  // state as they were until the pins rose.
  task automatic deposit_stopped_controller();
    begin
      dut.u_clock_switch.en_wb_q = 1'b0;
      dut.u_clock_switch.en_nb_q = 1'b0;
      dut.u_clock_switch.wb_wait_rise = 1'b1;
      dut.u_clock_switch.nb_wait_rise = 1'b1;
      dut.u_clock_switch.u_sync_enable_nb.first_stage = 1'b0;
      dut.u_clock_switch.u_sync_enable_nb.second_stage = 1'b0;
      dut.u_clock_switch.u_sync_enable_wb.first_stage = 1'b0;
      dut.u_clock_switch.u_sync_enable_wb.second_stage = 1'b0;
      dut.u_clock_switch.u_reset_pins.first_stage = 1'b0;
      dut.u_clock_switch.u_reset_pins.second_stage = 1'b0;
      dut.u_clock_switch.u_reset_wb.first_stage = 1'b0;
      dut.u_clock_switch.u_reset_wb.second_stage = 1'b0;
      dut.u_clock_switch.u_reset_nb.first_stage = 1'b0;
      dut.u_clock_switch.u_reset_nb.second_stage = 1'b0;
      dut.u_clock_switch.controller_reset_q = 1'b0;
    end
  endtask

  // both pins low for the minimum length while running, from a deposited controller and east state
  integer running_resets = 0;

  task automatic running_reset(input integer round, input narrow, input stopped);
    real deposited;
    real judged_from;
    real later_fall;
    real cleared;
    real released;
    integer core_first;
    string label;
    begin
      if (rate_narrow !== narrow) set_rate(narrow);
      repeat ($urandom % 20) @(posedge clk_datapath);
      #(($urandom % 1000) * 0.001);
      core_first = $urandom % 2;
      label = $sformatf("running reset %0d (%s, %s, %s first)", round, narrow ? "narrow" : "wide",
                        stopped ? "trees stopped, east valids set, east_supply fff" : "random controller and east state",
                        core_first ? "rst_core_n" : "rst_cfg_n");

      deposited = $realtime;
      judged_from = checks_from;
      checks_from = 1.0e12;
      random_state = 1'b1;
      scramble_registers();
      if (stopped) begin
        deposit_stopped_controller();
        checks_from = judged_from;
        random_state = 1'b0;
      end else begin
        fork
          judge_after_controller_reset();
        join_none
      end
      deposit_east(stopped);

      if (core_first) rst_core_n = 1'b0; else rst_cfg_n = 1'b0;
      #(($urandom % 5000) * 0.001);
      if (core_first) rst_cfg_n = 1'b0; else rst_core_n = 1'b0;
      later_fall = $realtime;
      #(EAST_CLEAR_LIMIT);
      watch_east(label);
      #(MIN_RESET - EAST_CLEAR_LIMIT);
      released = $realtime;
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      check_restart(deposited, released, label);
      cleared = east_clear_time(later_fall);
      if (checks_from > $realtime) begin
        fail($sformatf("%s: the controller's reset was never seen at both halves", label));
        checks_from = $realtime;
        random_state = 1'b0;
      end

      wait_core_out(4.0 * MIN_RESET);
      if (core_reset !== 1'b0 || core_hold !== 1'b0) begin
        hangs = hangs + 1;
        fail($sformatf("%s: core still in reset (core hold %b, en_wb %b, en_nb %b)", label, core_hold, en_wb, en_nb));
        leave_with_one_pin(label);
      end else begin
        $display("%s: east cleared %0.3f ns after the later pin fell, core out of reset, %s", label, cleared,
                 rate_narrow ? "narrow" : "wide");
      end
      running_resets = running_resets + 1;
      #(3.0 * CFG_PERIOD);
    end
  endtask

  // both pins low for the minimum length from power-up, in a random two-state start of the whole block
  // The stated time counts from one clk_cfg period before its first edge, as
  // if the pins had fallen while it ran.
  real first_cfg_rise = -1.0;

  always @(posedge clk_cfg) if (first_cfg_rise < 0.0) first_cfg_rise = $realtime;

  task automatic power_up_reset();
    real reference;
    real released;
    real cleared;
    reg [18:0] start_state;
    begin
      scan_mode = 1'b0;
      checks_from = 1.0e12;
      trees_compared_from = 1.0e12;
      random_state = 1'b1;
      fork
        judge_after_controller_reset();
      join_none
      #0.001;
      start_state = {east_supply, east_supply_valid, east_b_valid, east_a_valid, dut.u_clock_switch.nb_wait_rise,
                     dut.u_clock_switch.wb_wait_rise, en_nb, en_wb};
      wait (first_cfg_rise >= 0.0);
      reference = first_cfg_rise - CFG_PERIOD;
      if (reference < 0.0) reference = 0.0;
      #(reference + EAST_CLEAR_LIMIT - $realtime);
      watch_east("power-up");
      #(MIN_RESET - $realtime);
      released = $realtime;
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      check_restart(0.0, released, "power-up");
      cleared = east_clear_time(reference);
      if (checks_from > $realtime) fail("power-up: the controller's reset was never seen at both halves");
      wait_core_out(4.0 * MIN_RESET);
      if (core_reset !== 1'b0 || core_hold !== 1'b0) fail("power-up: core still in reset");
      $display("power-up: started with en_wb=%b en_nb=%b wb_wait_rise=%b nb_wait_rise=%b, east valids %b%b%b, east_supply %h",
               start_state[0], start_state[1], start_state[2], start_state[3], start_state[4], start_state[5], start_state[6],
               start_state[18:7]);
      $display("power-up: stated time counted from %0.3f ns, east cleared %0.3f ns after it, core out of reset at %0.3f ns",
               reference, cleared, $realtime);
      #(3.0 * CFG_PERIOD);
    end
  endtask

  integer round;

  initial begin
    integer seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed + 1000));

    if ($test$plusargs("power_up")) begin
      power_up_reset();
      $display("FIGURE power_up_east_clear_ns %0.3f", slowest_east_clear);
      $display("FIGURE hold_cycles %0d to %0d", fewest_hold, most_hold);
      $display("FIGURE random_state_short_pulses %0d", random_state_pulses);
      $display("FIGURE shortest_pulse_ps %0.1f", worst_pulse * 1000.0);
      if (errors == 0 && east_windows == 1 && restarts == 1)
        $display("CLOCK SWITCH PASS");
      else
        $display("CLOCK SWITCH FAIL: %0d errors", errors);
      $finish;
    end

    // scan exits, the first with both enables set
    for (round = 0; round < SCAN_EXITS; round = round + 1) scan_exit(round);

    // switches in each direction at random phase
    force dut.rate_request = requested_rate;
    for (round = 0; round < 40; round = round + 1) begin
      switch_to(1'b1);
      repeat ($urandom % 20) @(posedge clk_datapath);
      switch_to(1'b0);
      repeat ($urandom % 20) @(posedge clk_datapath);
    end
    release dut.rate_request;

    // reset-pin overlaps from narrow and from wide
    for (round = 0; round < OVERLAPS; round = round + 1) pin_overlap(round, round % 2 == 0);

    // both pins low while running, from stopped trees in two of every four
    for (round = 0; round < RUNNING_RESETS; round = round + 1) running_reset(round, round % 2 == 0, round % 4 < 2);

    $display("FIGURE scan_exits %0d", scan_exits);
    $display("FIGURE scan_exit_short_pulses %0d", exit_pulses);
    $display("FIGURE switches %0d", switches);
    $display("FIGURE overlaps %0d sampled, %0d unsampled, %0d hung", overlaps_sampled, overlaps_unsampled, hangs);
    $display("FIGURE restarts %0d", restarts);
    $display("FIGURE earliest_restart_ns %0.3f", earliest_restart);
    $display("FIGURE hold_cycles %0d to %0d", fewest_hold, most_hold);
    $display("FIGURE shortest_pulse_ps %0.1f", worst_pulse * 1000.0);
    $display("FIGURE slowest_switch_ps %0.1f", worst_switch * 1000.0);
    $display("FIGURE running_resets %0d", running_resets);
    $display("FIGURE slowest_east_clear_ns %0.3f", slowest_east_clear);
    $display("FIGURE random_state_short_pulses %0d", random_state_pulses);
    if (errors == 0 && scan_exits == SCAN_EXITS && switches == 80 && overlaps_sampled + overlaps_unsampled == OVERLAPS
        && overlaps_sampled > 0 && overlaps_unsampled > 0 && SCRAMBLED_REGISTERS > 0
        && running_resets == RUNNING_RESETS && east_windows == RUNNING_RESETS)
      $display("CLOCK SWITCH PASS");
    else
      $display("CLOCK SWITCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("CLOCK SWITCH FAIL: watchdog");
    $finish;
  end

endmodule
