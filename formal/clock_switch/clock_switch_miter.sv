module clock_switch_miter #(
    parameter string START = "reset_end",
    parameter bit WIDE_REQUEST_IN_HOLD = 0,
    parameter bit STRETCH_STATE = 0,
    parameter int CONFIG_MIN = 3
) (
    input tick,
    input wide_step,
    input narrow_step,
    input config_step,
    input scan_clk,
    input rst_core_n,
    input rst_cfg_n,
    input rate_request
);

wire clk_wb;
wire clk_nb;
wire clk_cfg;

source_clocks #(.CONFIG_MIN(CONFIG_MIN)) u_clocks (
    .tick(tick),
    .wide_step(wide_step),
    .narrow_step(narrow_step),
    .config_step(config_step),
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg)
);

// both controllers on the same pins and clocks
wire reference_datapath;
wire reference_egress;
wire reference_narrow;
wire reference_hold;
wire fault_datapath;
wire fault_egress;
wire fault_narrow;
wire fault_hold;

clock_switch reference (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rate_request(rate_request),
    .clk_datapath(reference_datapath),
    .clk_egress(reference_egress),
    .rate_narrow(reference_narrow),
    .core_hold(reference_hold)
);

clock_switch_fault fault (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(1'b0),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rate_request(rate_request),
    .clk_datapath(fault_datapath),
    .clk_egress(fault_egress),
    .rate_narrow(fault_narrow),
    .core_hold(fault_hold)
);

reg started = 1'b0;

always @(posedge tick)
    started <= 1'b1;

// start state
// Every register and clock-gate latch of the two controllers starts equal,
// apart from the stretch count where the start set says otherwise.
`define SAME(name) assume(reference.name == fault.name)

wire [2:0] reference_stretch = reference.stretch_count;

always @* begin
    if (!started) begin
        `SAME(u_reset_pins.first_stage);
        `SAME(u_reset_pins.second_stage);
        `SAME(controller_reset_q);
        `SAME(u_reset_wb.first_stage);
        `SAME(u_reset_wb.second_stage);
        `SAME(u_reset_nb.first_stage);
        `SAME(u_reset_nb.second_stage);
        `SAME(u_sync_request_wb.first_stage);
        `SAME(u_sync_request_wb.second_stage);
        `SAME(u_sync_enable_nb.first_stage);
        `SAME(u_sync_enable_nb.second_stage);
        `SAME(u_sync_request_nb.first_stage);
        `SAME(u_sync_request_nb.second_stage);
        `SAME(u_sync_enable_wb.first_stage);
        `SAME(u_sync_enable_wb.second_stage);
        `SAME(en_wb_q);
        `SAME(wb_wait_rise);
        `SAME(wb_own_count);
        `SAME(core_hold_q);
        `SAME(hold_count);
        `SAME(en_nb_q);
        `SAME(nb_wait_rise);
        `SAME(nb_own_count);
        `SAME(u_mux_datapath.u_gate_wb.enable_latch);
        `SAME(u_mux_datapath.u_gate_nb.enable_latch);
        `SAME(u_mux_egress.u_gate_wb.enable_latch);
        `SAME(u_mux_egress.u_gate_nb.enable_latch);

        // the end of a controller reset
        if (START == "reset_end") begin
            assume(!reference.u_reset_pins.first_stage && !reference.u_reset_pins.second_stage);
            assume(reference.stretch_count == 3'd0 && !reference.controller_reset_q);
            assume(!reference.u_reset_wb.first_stage && !reference.u_reset_wb.second_stage);
            assume(!reference.u_reset_nb.first_stage && !reference.u_reset_nb.second_stage);
            assume(reference.en_wb_q && !reference.wb_wait_rise && reference.wb_own_count == 3'd0);
            assume(reference.core_hold_q && reference.hold_count == 5'd0);
            assume(!reference.en_nb_q && reference.nb_wait_rise && reference.nb_own_count == 3'd0);
            assume(!reference.u_sync_enable_nb.first_stage && !reference.u_sync_enable_nb.second_stage);
            assume(reference.u_sync_enable_wb.first_stage && reference.u_sync_enable_wb.second_stage);
            assume(reference.u_mux_datapath.u_gate_wb.enable_latch && !reference.u_mux_datapath.u_gate_nb.enable_latch);
            assume(reference.u_mux_egress.u_gate_wb.enable_latch && !reference.u_mux_egress.u_gate_nb.enable_latch);
            if (WIDE_REQUEST_IN_HOLD)
                assume(!reference.u_sync_request_wb.first_stage && !reference.u_sync_request_wb.second_stage);
        end
    end
end

// stretch count
// The version that reads bit 2 inverted keeps its count in stretch_state.
// Its register then holds an even count with bit 2 flipped against the
// RTL's, so both counts have the same number of steps left. A load stores 7
// in both.
generate
    if (!STRETCH_STATE) begin : same_count
        always @* if (!started) `SAME(stretch_count);
    end else if (START == "steps_left") begin : matching_count
        always @* if (!started) assume(fault.stretch_state == (reference_stretch ^ {~reference_stretch[0], 2'b00}));
    end else begin : same_register
        always @* if (!started) assume(fault.stretch_state == reference_stretch);
    end
endgenerate

// core's rate request
// The core is held in reset while the hold is set, and its reset returns
// the request to wide inside the controller's reset.
always @* begin
    if (WIDE_REQUEST_IN_HOLD && reference.core_hold_q && !reference.rst_wb)
        assume(!rate_request);
end

always @* begin
    assert(reference_datapath == fault_datapath);
    assert(reference_egress == fault_egress);
    assert(reference_narrow == fault_narrow);
    assert(reference_hold == fault_hold);
end

endmodule
