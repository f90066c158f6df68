`timescale 1ns/1ps

// four-state start: every register and macro word starts unknown
module reset_xcheck_tb;

  reg clk_wb = 1'b0;
  reg clk_nb = 1'b0;
  reg clk_cfg = 1'b0;
  reg scan_clk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_cfg_n = 1'b0;

  wire [31:0] east_a_data;
  wire east_a_valid;
  wire [31:0] east_b_data;
  wire east_b_valid;
  wire [11:0] east_supply;
  wire east_supply_valid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [11:0] scan_out;

  integer unknown = 0;
  integer samples = 0;

  colfax_dpd dut (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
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
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_out(scan_out)
  );

  always #0.339 clk_wb = ~clk_wb;
  always #0.5086 clk_nb = ~clk_nb;
  always #5.0 clk_cfg = ~clk_cfg;
  always #5.0 scan_clk = ~scan_clk;

  // outputs sampled on the clock that drives them, after the reset sequence
  reg checking = 1'b0;

  always @(posedge clk_wb) begin
    if (checking) begin
      samples = samples + 1;
      if (^{east_a_data, east_a_valid, east_b_data, east_b_valid, east_supply, east_supply_valid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown < 10) $display("unknown east output at %0.3f ns: a_valid=%b b_valid=%b supply_valid=%b supply=%h", $realtime, east_a_valid, east_b_valid, east_supply_valid, east_supply);
      end
    end
  end

  always @(posedge clk_cfg) begin
    if (checking && ^{cfg_ack, cfg_rdata, scan_out} === 1'bx) begin
      unknown = unknown + 1;
      if (unknown < 10) $display("unknown register-port or scan output at %0.3f ns", $realtime);
    end
  end

  // registers against their reset values
  // An if on an unknown reset takes its else branch, which can leave a register
  // at a plausible value, so the values are compared and not only tested for X.
  localparam real RESET_SETTLE = 0.01;
  localparam real PINS_RELEASED = 80.0;

  integer reset_misses = 0;
  integer reset_edges_checked = 0;
  integer controller_registers_checked = 0;
  integer cfg_registers_checked = 0;
  integer core_registers_checked = 0;

  function automatic void reset_miss(input string name, input string value, input logic [63:0] seen, input string when);
    reset_misses = reset_misses + 1;
    if (reset_misses < 13) $display("register %s is %0h at %0.3f ns %s, reset value %s", name, seen, $realtime, when, value);
  endfunction

`include "reset_registers.svh"

  // both pins low: the register port and the switch controller
  always @(negedge clk_cfg) begin
    if ($realtime > 30.0 && $realtime < PINS_RELEASED) check_cfg_registers();
    if ($realtime > 40.0 && $realtime < PINS_RELEASED) check_controller_registers();
  end

  // the core hold: from the third edge of the restarted clock, past the reset synchronizer
  integer restart_edges = 0;
  reg hold_ended = 1'b0;

  always @(posedge dut.clk_datapath) begin
    if ($realtime > PINS_RELEASED) restart_edges = restart_edges + 1;
  end

  always @(negedge dut.clk_datapath) begin
    if (restart_edges >= 3 && dut.core_hold === 1'b1) check_core_registers();
  end

  initial begin
    // both resets held for the minimum length of 8 clk_cfg cycles
    #(PINS_RELEASED);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    // clock start, core hold of 32 cycles and the synchronizers
    fork
      wait (restart_edges > 3 && dut.core_hold === 1'b0);
      #400.0;
    join_any
    disable fork;
    hold_ended = dut.core_hold === 1'b0;
    if (!hold_ended) $display("core hold still set at %0.3f ns", $realtime);
    #50.0;
    checking = 1'b1;
    #500.0;
    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknown %0d", unknown);
    $display("FIGURE xcheck_reset_registers %0d", RESET_REGISTERS);
    $display("FIGURE xcheck_reset_edge_checks %0d", reset_edges_checked);
    $display("FIGURE xcheck_in_reset_checks %0d controller, %0d cfg, %0d core", controller_registers_checked, cfg_registers_checked, core_registers_checked);
    $display("FIGURE xcheck_register_misses %0d", reset_misses);
    if (hold_ended && unknown == 0 && samples > 500 && reset_misses == 0 && reset_edges_checked > 0
        && controller_registers_checked > 0 && cfg_registers_checked > 0 && core_registers_checked > 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
