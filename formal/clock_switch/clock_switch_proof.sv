module clock_switch_proof #(
    parameter string PROPERTY = "enables",
    parameter int CONFIG_MIN = 3,
    parameter int SWITCH_LIMIT = 8
) (
    input tick,
    input wide_step,
    input narrow_step,
    input config_step,
    input scan_clk,
    input scan_mode,
    input rst_core_n,
    input rst_cfg_n,
    input rate_request
);

localparam bit SCAN_EXIT = PROPERTY == "exit_overlap" || PROPERTY == "reset_end" || PROPERTY == "exit_wide_clock";

// source clocks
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

// block under proof
wire clk_cfg_tree;
wire clk_datapath;
wire clk_egress;
wire rate_narrow;
wire core_hold;

scan_clock_mux u_scan_cfg (
    .clk(clk_cfg),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(clk_cfg_tree)
);

clock_switch dut (
    .clk_wb(clk_wb),
    .clk_nb(clk_nb),
    .clk_cfg(clk_cfg_tree),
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

wire wide_clock = dut.clk_wb_control;
wire narrow_clock = dut.clk_nb_control;
wire both_pins_low = dut.both_pins_low;
wire controller_reset = dut.controller_reset_q;
wire rst_wb = dut.rst_wb;
wire rst_nb = dut.rst_nb;
wire reset_pending = controller_reset | rst_wb | rst_nb
                   | dut.u_reset_wb.first_stage | dut.u_reset_nb.first_stage;
wire en_wb = dut.en_wb_q;
wire en_nb = dut.en_nb_q;

wire datapath_latch_wb = dut.u_mux_datapath.u_gate_wb.enable_latch;
wire datapath_latch_nb = dut.u_mux_datapath.u_gate_nb.enable_latch;
wire egress_latch_wb = dut.u_mux_egress.u_gate_wb.enable_latch;
wire egress_latch_nb = dut.u_mux_egress.u_gate_nb.enable_latch;
wire datapath_gated_wb = clk_wb & datapath_latch_wb;
wire datapath_gated_nb = clk_nb & datapath_latch_nb;
wire egress_gated_wb = clk_wb & egress_latch_wb;
wire egress_gated_nb = clk_nb & egress_latch_nb;
wire datapath_out = dut.datapath_selected;
wire egress_out = dut.egress_selected;

// values one tick back
reg       started = 1'b0;
reg       past_clk_wb;
reg       past_clk_nb;
reg       past_clk_cfg_tree;
reg       past_wide_clock;
reg       past_narrow_clock;
reg       past_scan_mode;
reg       past_both_pins_low;
reg       past_controller_reset;
reg       past_rst_wb;
reg       past_rst_nb;
reg       past_en_wb;
reg       past_en_nb;
reg [3:0] past_latches;
reg [3:0] past_gated;
reg [1:0] past_out;

always @(posedge tick) begin
    started <= 1'b1;
    past_clk_wb <= clk_wb;
    past_clk_nb <= clk_nb;
    past_clk_cfg_tree <= clk_cfg_tree;
    past_wide_clock <= wide_clock;
    past_narrow_clock <= narrow_clock;
    past_scan_mode <= scan_mode;
    past_both_pins_low <= both_pins_low;
    past_controller_reset <= controller_reset;
    past_rst_wb <= rst_wb;
    past_rst_nb <= rst_nb;
    past_en_wb <= en_wb;
    past_en_nb <= en_nb;
    past_latches <= {datapath_latch_wb, datapath_latch_nb, egress_latch_wb, egress_latch_nb};
    past_gated <= {datapath_gated_wb, datapath_gated_nb, egress_gated_wb, egress_gated_nb};
    past_out <= {datapath_out, egress_out};
end

wire config_edge = started && clk_cfg_tree && !past_clk_cfg_tree;
wire wide_edge = started && wide_clock && !past_wide_clock;
wire narrow_edge = started && narrow_clock && !past_narrow_clock;
wire wb_rise = started && clk_wb && !past_clk_wb;
wire nb_rise = started && clk_nb && !past_clk_nb;

// scan mode
// Scan exit is the first step, with both pins low, since the chains can
// leave any state that scan mode would reach. The pins stay low until eight
// clk_cfg edges after the exit have sampled them. They are free after that,
// because the stretch makes every controller reset that the pins start at
// least eight clk_cfg cycles long.
reg [3:0] exit_samples = 4'd0;

wire [3:0] exit_count = exit_samples + {3'd0, config_edge};

always @(posedge tick)
    exit_samples <= exit_count > 4'd8 ? 4'd8 : exit_count;

generate
    if (SCAN_EXIT) begin : exit_environment
        always @* begin
            assume(scan_mode == !started);
            if (exit_count < 4'd8)
                assume(!rst_core_n && !rst_cfg_n);
        end
    end else begin : functional_environment
        always @* assume(!scan_mode);
    end
endgenerate

// controller resets
// A reset counts from a clk_cfg edge that samples the pins low outside scan
// mode. It has completed once both halves have been reset and every reset
// synchronizer is clear again.
wire reset_loaded = config_edge && past_both_pins_low && !past_scan_mode;

reg reset_started = 1'b0;
reg wide_was_reset = 1'b0;
reg narrow_was_reset = 1'b0;
reg reset_done = 1'b0;
reg past_reset_done = 1'b0;

always @(posedge tick) begin
    if (reset_loaded) begin
        reset_started <= 1'b1;
        wide_was_reset <= 1'b0;
        narrow_was_reset <= 1'b0;
    end else begin
        if (reset_started && rst_wb)
            wide_was_reset <= 1'b1;
        if (reset_started && rst_nb)
            narrow_was_reset <= 1'b1;
    end
    if (reset_started && wide_was_reset && narrow_was_reset && !reset_pending)
        reset_done <= 1'b1;
    past_reset_done <= reset_done;
end

// enables never both set
generate
    if (PROPERTY == "enables") begin : enables
        always @* begin
            if (reset_done) begin
                assert(!(en_wb && en_nb));
                assert(!(datapath_latch_wb && datapath_latch_nb));
                assert(!(egress_latch_wb && egress_latch_nb));
            end
        end
    end
endgenerate

// latches move only while their clock is low, and output pulses are whole
generate
    if (PROPERTY == "pulses") begin : pulses
        always @* begin
            if (past_reset_done) begin
                if (datapath_latch_wb != past_latches[3]) assert(!clk_wb);
                if (datapath_latch_nb != past_latches[2]) assert(!clk_nb);
                if (egress_latch_wb != past_latches[1]) assert(!clk_wb);
                if (egress_latch_nb != past_latches[0]) assert(!clk_nb);

                assert(!(datapath_gated_wb && datapath_gated_nb));
                if (datapath_out && !past_out[1])
                    assert((datapath_gated_wb && !past_clk_wb) || (datapath_gated_nb && !past_clk_nb));
                if (datapath_out && past_out[1])
                    assert(datapath_gated_wb == past_gated[3] && datapath_gated_nb == past_gated[2]);
                if (!datapath_out && past_out[1])
                    assert((past_gated[3] && !clk_wb) || (past_gated[2] && !clk_nb));

                assert(!(egress_gated_wb && egress_gated_nb));
                if (egress_out && !past_out[0])
                    assert((egress_gated_wb && !past_clk_wb) || (egress_gated_nb && !past_clk_nb));
                if (egress_out && past_out[0])
                    assert(egress_gated_wb == past_gated[1] && egress_gated_nb == past_gated[0]);
                if (!egress_out && past_out[0])
                    assert((past_gated[1] && !clk_wb) || (past_gated[0] && !clk_nb));

                assert(clk_datapath == datapath_out && clk_egress == egress_out);
            end
        end
    end
endgenerate

// switch time
// A switch starts when the old source's enable falls outside reset, and it
// completes at the first rising edge of the new source that passes both
// muxes. Its length is counted in clk_nb rising edges, and a controller reset
// ends the count.
generate
    if (PROPERTY == "switch_time") begin : switch_time
        wire narrow_start = wide_edge && past_en_wb && !en_wb && !past_rst_wb;
        wire wide_start = narrow_edge && past_en_nb && !en_nb && !past_rst_nb;
        wire narrow_arrived = nb_rise && datapath_gated_nb && egress_gated_nb;
        wire wide_arrived = wb_rise && datapath_gated_wb && egress_gated_wb;

        reg       to_narrow = 1'b0;
        reg       to_wide = 1'b0;
        reg [3:0] narrow_edges;
        reg [3:0] wide_edges;

        always @(posedge tick) begin
            if (reset_pending || !reset_done) begin
                to_narrow <= 1'b0;
                to_wide <= 1'b0;
            end else begin
                if (narrow_start) begin
                    to_narrow <= 1'b1;
                    narrow_edges <= 4'd0;
                end else if (to_narrow) begin
                    if (narrow_arrived)
                        to_narrow <= 1'b0;
                    else if (nb_rise && narrow_edges != 4'd15)
                        narrow_edges <= narrow_edges + 4'd1;
                end
                if (wide_start) begin
                    to_wide <= 1'b1;
                    wide_edges <= 4'd0;
                end else if (to_wide) begin
                    if (wide_arrived)
                        to_wide <= 1'b0;
                    else if (nb_rise && wide_edges != 4'd15)
                        wide_edges <= wide_edges + 4'd1;
                end
            end
        end

        always @* begin
            if (to_narrow)
                assert(narrow_edges < SWITCH_LIMIT);
            if (to_wide)
                assert(wide_edges < SWITCH_LIMIT);
        end
    end
endgenerate

// scan exit
// The narrow half is in the controller's reset from the second clk_nb edge
// after its reset synchronizer sampled a reset that the pins started. A value
// that the chains left in that synchronizer can pulse rst_nb earlier, and
// the enables may still overlap after such a pulse. The enables property
// covers the time after the first reset, because its start states include
// every state that scan exit leaves.
generate
    if (SCAN_EXIT) begin : scan_exit
        reg narrow_first_loaded = 1'b0;
        reg narrow_second_loaded = 1'b0;
        reg narrow_reset_seen = 1'b0;
        reg latches_settled = 1'b0;
        reg wide_running_checked = 1'b0;

        wire narrow_reset_edge = narrow_edge && narrow_second_loaded && past_rst_nb;

        always @(posedge tick) begin
            if (narrow_edge) begin
                narrow_first_loaded <= reset_started && past_controller_reset;
                narrow_second_loaded <= narrow_first_loaded;
            end
            if (narrow_reset_edge)
                narrow_reset_seen <= 1'b1;
            if (narrow_reset_seen && !clk_nb)
                latches_settled <= 1'b1;
            if (exit_count >= 4'd8)
                wide_running_checked <= 1'b1;
        end

        wire wide_reset_end = past_rst_wb && !rst_wb && reset_started && !controller_reset
                            && !dut.u_reset_wb.first_stage;
        wire narrow_reset_end = past_rst_nb && !rst_nb && reset_started && !controller_reset
                              && !dut.u_reset_nb.first_stage;

        always @* begin
            if (PROPERTY == "exit_overlap") begin
                if (!reset_done && (narrow_reset_seen || narrow_reset_edge))
                    assert(!(en_wb && en_nb));
                if (!reset_done && latches_settled) begin
                    assert(!(datapath_latch_wb && datapath_latch_nb));
                    assert(!(egress_latch_wb && egress_latch_nb));
                end
            end
            // every reset ends with the wide half owning the clock and the hold set
            if (PROPERTY == "reset_end") begin
                if (wide_reset_end) begin
                    assert(narrow_was_reset);
                    assert(en_wb && !dut.wb_wait_rise && dut.wb_own_count == 3'd0);
                    assert(dut.core_hold_q && dut.hold_count == 5'd0);
                end
                if (narrow_reset_end) begin
                    assert(wide_was_reset);
                    assert(!en_nb && dut.nb_wait_rise && dut.nb_own_count == 3'd0);
                end
            end
            // the wide clock passes both muxes before the pins may rise
            if (PROPERTY == "exit_wide_clock") begin
                if (exit_count >= 4'd8 && !wide_running_checked) begin
                    assert(en_wb && datapath_latch_wb && egress_latch_wb);
                    assert(!en_nb && !datapath_latch_nb && !egress_latch_nb);
                end
            end
        end
    end
endgenerate

endmodule
