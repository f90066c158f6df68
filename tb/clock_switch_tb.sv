`timescale 1ns/1fs

module clock_switch_tb;

  localparam real WIDE_PERIOD = 0.678168;
  localparam real NARROW_PERIOD = 1.017253;
  localparam real SCAN_PERIOD = 10.0;
  localparam real MIN_PULSE = WIDE_PERIOD / 2.0;
  localparam real SWITCH_LIMIT = 8.0 * NARROW_PERIOD;

  reg clk_wb = 1'b0;
  reg clk_nb = 1'b0;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b1;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;
  reg rate_request = 1'b0;

  wire clk_datapath;
  wire clk_egress;
  wire rate_narrow;
  wire core_hold;

  integer errors = 0;
  integer switches = 0;
  integer seed = 1;
  real nb_phase;
  real worst_pulse = 1.0e9;
  real worst_switch = 0.0;

  clock_switch dut (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rate_request(rate_request),
    .clk_datapath(clk_datapath),
    .clk_egress(clk_egress),
    .rate_narrow(rate_narrow),
    .core_hold(core_hold)
  );

  // source clocks
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    nb_phase = ($urandom(seed) % 1000) * NARROW_PERIOD / 1000.0;
    forever #(WIDE_PERIOD / 2.0) clk_wb = ~clk_wb;
  end

  initial begin
    #(nb_phase);
    forever #(NARROW_PERIOD / 2.0) clk_nb = ~clk_nb;
  end

  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // pulse widths on both outputs, outside scan mode
  real datapath_edge = 0.0;
  real egress_edge = 0.0;
  reg checking = 1'b0;

  always @(clk_datapath) begin
    if (checking && datapath_edge > 0.0) begin
      if ($realtime - datapath_edge < worst_pulse) worst_pulse = $realtime - datapath_edge;
      if ($realtime - datapath_edge < MIN_PULSE - 1.0e-6) begin
        errors = errors + 1;
        $display("ERROR: datapath clock pulse of %0.1f ps at %0.3f ns", ($realtime - datapath_edge) * 1000.0, $realtime);
      end
    end
    datapath_edge = $realtime;
  end

  always @(clk_egress) begin
    if (checking && egress_edge > 0.0 && $realtime - egress_edge < MIN_PULSE - 1.0e-6) begin
      errors = errors + 1;
      $display("ERROR: egress clock pulse of %0.1f ps at %0.3f ns", ($realtime - egress_edge) * 1000.0, $realtime);
    end
    egress_edge = $realtime;
  end

  // both muxes switch together
  always @(clk_datapath or clk_egress) begin
    #0.001;
    if (checking && clk_datapath !== clk_egress) begin
      errors = errors + 1;
      $display("ERROR: datapath and egress clocks differ at %0.3f ns", $realtime);
    end
  end

  // the output follows exactly one source once a switch is done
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
        if (narrow && nb_rise != edge_time || !narrow && wb_rise != edge_time) begin
          errors = errors + 1;
          $display("ERROR: datapath clock edge at %0.3f ns is not from the %s source", $realtime, narrow ? "narrow" : "wide");
        end
      end
    end
  endtask

  task automatic switch_to(input narrow);
    real start;
    begin
      #(($urandom % 2000) * 0.001);
      start = $realtime;
      rate_request = narrow;
      while (rate_narrow !== narrow && $realtime - start < 4.0 * SWITCH_LIMIT) #0.01;
      // the new source must also be driving the output by then
      if (narrow) @(posedge clk_nb); else @(posedge clk_wb);
      #0.001;
      if ($realtime - start > worst_switch) worst_switch = $realtime - start;
      if (rate_narrow !== narrow || $realtime - start > SWITCH_LIMIT) begin
        errors = errors + 1;
        $display("ERROR: switch to %s took %0.1f ps", narrow ? "narrow" : "wide", ($realtime - start) * 1000.0);
      end
      switches = switches + 1;
      expect_source(narrow);
    end
  endtask

  integer round;
  integer hold_cycles = 0;

  always @(posedge clk_datapath) begin
    if (core_hold === 1'b1) hold_cycles = hold_cycles + 1;
  end

  initial begin
    // start with both enables set, as the last scan pattern can leave them
    #0.1;
    force dut.en_wb_q = 1'b1;
    force dut.en_nb_q = 1'b1;
    #0.1;
    release dut.en_wb_q;
    release dut.en_nb_q;

    // both resets low while still in scan mode: the controller clears both enables
    repeat (4) @(posedge scan_clk);
    if (dut.en_wb_q !== 1'b0 || dut.en_nb_q !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR: both-reset in scan mode left en_wb_q=%b en_nb_q=%b", dut.en_wb_q, dut.en_nb_q);
    end

    // leave scan mode under reset: no output pulse at all
    checking = 1'b1;
    scan_mode = 1'b0;
    #20.0;
    if (datapath_edge > $realtime - 19.0) begin
      errors = errors + 1;
      $display("ERROR: datapath clock toggled while both resets were low");
    end

    // release both resets: clk_wb starts and the core is held for 32 cycles
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait (core_hold === 1'b1 || $realtime > 100.0);
    wait (core_hold === 1'b0 || $realtime > 200.0);
    if (hold_cycles < 30 || hold_cycles > 40) begin
      errors = errors + 1;
      $display("ERROR: core held in reset for %0d datapath cycles after start", hold_cycles);
    end
    expect_source(1'b0);

    // switches in each direction at random phase
    for (round = 0; round < 40; round = round + 1) begin
      switch_to(1'b1);
      repeat ($urandom % 20) @(posedge clk_datapath);
      switch_to(1'b0);
      repeat ($urandom % 20) @(posedge clk_datapath);
    end

    $display("FIGURE switches %0d", switches);
    $display("FIGURE shortest_pulse_ps %0.1f", worst_pulse * 1000.0);
    $display("FIGURE slowest_switch_ps %0.1f", worst_switch * 1000.0);
    if (errors == 0) $display("CLOCK SWITCH PASS");
    else $display("CLOCK SWITCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000.0;
    $display("CLOCK SWITCH FAIL: watchdog");
    $finish;
  end

endmodule
