module clock_switch (
    input  clk_wb,
    input  clk_nb,
    input  clk_cfg,
    input  scan_clk,
    input  scan_mode,
    input  rst_core_n,
    input  rst_cfg_n,
    input  rate_request,
    output clk_datapath,
    output clk_egress,
    output rate_narrow,
    output core_hold
);

// A new owner keeps the clock for eight of its cycles. The core may still
// hold a stale request for the first few edges of the new clock, and this
// keeps such a request from sending the clock straight back.
localparam [2:0] OWN_LAST = 3'd7;
localparam [4:0] HOLD_LAST = 5'd31;
localparam [2:0] STRETCH_LAST = 3'd7;

// controller clocks
wire clk_wb_control;
wire clk_nb_control;

scan_clock_mux u_scan_wb (
    .clk(clk_wb),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_wb_control)
);

scan_clock_mux u_scan_nb (
    .clk(clk_nb),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_nb_control)
);

// controller reset, one event for both halves
// Both pins low is seen on clk_cfg, which runs whenever a pin is low, and
// held for eight of its cycles after it was last seen. Each half then
// samples the same long pulse, so a short overlap of the pins can no longer
// reset one half alone.
wire both_pins_low;
reg  [2:0] stretch_count;
reg  controller_reset_q;

reset_sync u_reset_pins (
    .clk(clk_cfg),
    .rst_n_in(rst_core_n | rst_cfg_n),
    .rst(both_pins_low)
);

always @(posedge clk_cfg) begin
    if (both_pins_low) begin
        stretch_count <= STRETCH_LAST;
        controller_reset_q <= 1'b1;
    end else if (stretch_count != 3'd0) begin
        stretch_count <= stretch_count - 3'd1;
    end else begin
        controller_reset_q <= 1'b0;
    end
end

wire rst_wb;
wire rst_nb;

reset_sync u_reset_wb (
    .clk(clk_wb_control),
    .rst_n_in(~controller_reset_q),
    .rst(rst_wb)
);

reset_sync u_reset_nb (
    .clk(clk_nb_control),
    .rst_n_in(~controller_reset_q),
    .rst(rst_nb)
);

// crossings into the controller domains
reg  en_wb_q;
reg  en_nb_q;
wire narrow_at_wb;
wire narrow_at_nb;
wire nb_seen;
wire wb_seen;

bit_sync u_sync_request_wb (
    .clk(clk_wb_control),
    .d(rate_request),
    .q(narrow_at_wb)
);

bit_sync u_sync_enable_nb (
    .clk(clk_wb_control),
    .d(en_nb_q),
    .q(nb_seen)
);

bit_sync u_sync_request_nb (
    .clk(clk_nb_control),
    .d(rate_request),
    .q(narrow_at_nb)
);

bit_sync u_sync_enable_wb (
    .clk(clk_nb_control),
    .d(en_wb_q),
    .q(wb_seen)
);

// The two sides pass the clock like a token. A side that has given it up
// waits to see the other enable rise and fall again before it takes the
// clock back, and takes it whatever the request says then. Both enables
// can therefore never be high together, even if the request changes during
// a switch.
reg       wb_wait_rise;
reg [2:0] wb_own_count;
reg       core_hold_q;
reg [4:0] hold_count;

// In its reset the wide half takes the clock once it has seen the narrow
// enable low for 16 cycles, so that both trees run and the core and egress
// resets act while the pins are low. The narrow half holds its enable low in
// reset, and 16 cycles outlast any rise of it from before its own reset.
always @(posedge clk_wb_control) begin
    if (rst_wb) begin
        if (nb_seen)
            en_wb_q <= 1'b0;
        else if (hold_count[4])
            en_wb_q <= 1'b1;
        wb_wait_rise <= 1'b0;
        wb_own_count <= 3'd0;
    end else if (en_wb_q) begin
        if (wb_own_count != OWN_LAST)
            wb_own_count <= wb_own_count + 3'd1;
        if (narrow_at_wb & ~core_hold_q & (wb_own_count == OWN_LAST)) begin
            en_wb_q <= 1'b0;
            wb_wait_rise <= 1'b1;
        end
    end else if (wb_wait_rise) begin
        if (nb_seen)
            wb_wait_rise <= 1'b0;
    end else if (~nb_seen) begin
        en_wb_q <= 1'b1;
        wb_own_count <= 3'd0;
    end
end

// core hold for the first wide cycles
// In reset the hold count times the narrow enable's low phase, and it is
// cleared once the wide half owns the clock, so the hold after the reset
// still lasts 32 cycles.
always @(posedge clk_wb_control) begin
    if (rst_wb) begin
        core_hold_q <= 1'b1;
        if (~nb_seen & ~en_wb_q & ~hold_count[4])
            hold_count <= hold_count + 5'd1;
        else
            hold_count <= 5'd0;
    end else if (core_hold_q & en_wb_q) begin
        hold_count <= hold_count + 5'd1;
        if (hold_count == HOLD_LAST)
            core_hold_q <= 1'b0;
    end
end

reg       nb_wait_rise;
reg [2:0] nb_own_count;

always @(posedge clk_nb_control) begin
    if (rst_nb) begin
        en_nb_q <= 1'b0;
        nb_wait_rise <= 1'b1;
        nb_own_count <= 3'd0;
    end else if (en_nb_q) begin
        if (nb_own_count != OWN_LAST)
            nb_own_count <= nb_own_count + 3'd1;
        if (~narrow_at_nb & (nb_own_count == OWN_LAST)) begin
            en_nb_q <= 1'b0;
            nb_wait_rise <= 1'b1;
        end
    end else if (nb_wait_rise) begin
        if (wb_seen)
            nb_wait_rise <= 1'b0;
    end else if (~wb_seen) begin
        en_nb_q <= 1'b1;
        nb_own_count <= 3'd0;
    end
end

assign rate_narrow = en_nb_q;
assign core_hold = core_hold_q;

// glitch-free muxes, then scan muxes
wire datapath_selected;
wire egress_selected;

clock_mux u_mux_datapath (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .en_wb(en_wb_q),
    .en_nb(en_nb_q),
    .clk_out(datapath_selected)
);

scan_clock_mux u_scan_datapath (
    .clk(datapath_selected),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_datapath)
);

clock_mux u_mux_egress (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .en_wb(en_wb_q),
    .en_nb(en_nb_q),
    .clk_out(egress_selected)
);

scan_clock_mux u_scan_egress (
    .clk(egress_selected),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_egress)
);

endmodule
