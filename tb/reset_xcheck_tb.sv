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

  initial begin
    // both resets held for the minimum length of 8 clk_cfg cycles
    #80.0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;

    // clock start, core hold of 32 cycles and the synchronizers
    #150.0;
    checking = 1'b1;
    #500.0;
    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknown %0d", unknown);
    if (unknown == 0 && samples > 500) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
