module settings_sync #(
    parameter TAPS = 4
) (
    input                 clk,
    input                 rst,
    input                 tx_enable,
    input                 update_request,
    input                 cfg_in_reset,
    input  [1:0]          band_enable_shadow,
    input  [2*TAPS-1:0]   tap_enable_shadow,
    input  [15:0]         rise_shadow,
    input  [15:0]         fall_shadow,
    input  [4:0]          delay_a_shadow,
    input  [4:0]          delay_b_shadow,
    input  [4:0]          delay_s_shadow,
    input                 rate_shadow,
    output                update_ack,
    output                tx_active,
    output                configured,
    output                tx_on,
    output                flush,
    output [1:0]          band_enable,
    output [2*TAPS-1:0]   tap_enable,
    output [15:0]         rise_step,
    output [15:0]         fall_step,
    output [4:0]          delay_a,
    output [4:0]          delay_b,
    output [4:0]          delay_s,
    output                rate_request,
    input                 rate_narrow,
    input                 level_zero,
    input                 core_hold
);

// The limiter's zero flag shows the level two cycles late, so a nonzero
// level reloads the count two short. Off then comes 128 cycles after the
// last cycle with a nonzero level, as it does after the last transmit cycle.
localparam [7:0] DRAIN_CYCLES = 8'd128;
localparam [7:0] LEVEL_DRAIN = DRAIN_CYCLES - 8'd2;

// crossings into the core
wire enable_seen;
wire request_seen;
wire cfg_reset_seen;
wire rate_seen;
wire hold_seen;

bit_sync u_sync_enable (
    .clk(clk),
    .d(tx_enable),
    .q(enable_seen)
);

bit_sync u_sync_request (
    .clk(clk),
    .d(update_request),
    .q(request_seen)
);

bit_sync u_sync_cfg_reset (
    .clk(clk),
    .d(cfg_in_reset),
    .q(cfg_reset_seen)
);

bit_sync u_sync_rate (
    .clk(clk),
    .d(rate_narrow),
    .q(rate_seen)
);

bit_sync u_sync_hold (
    .clk(clk),
    .d(core_hold),
    .q(hold_seen)
);

// update handshake
reg       update_ack_q;
reg       update_repeat;
reg       switching;
reg       configured_q;
reg       request_was_low;
reg       rate_request_q;
reg       flush_q;
reg       tx_on_q;
reg       tx_active_q;
reg [7:0] drain_count;

wire pending = request_seen & ~cfg_reset_seen & ~update_ack_q & ~switching;
wire start = pending & ~tx_active_q & ~rst;
wire rate_change = request_was_low & (rate_shadow != rate_seen);
wire rate_reached = rate_seen == rate_request_q;

// A request that waits while the core is off keeps transmission off, so an
// update never starts in a cycle in which the core transmits. Once the core
// has stopped transmitting, an update in flight keeps it off until the
// acknowledge has fallen, so transmit enable set again during the drain
// cannot overtake the update.
wire update_in_flight = request_seen | update_ack_q;
wire tx_on_next = enable_seen & configured_q & ~switching & ~start & ~(update_in_flight & ~tx_on_q);

// A core reset while the acknowledge is high keeps it high and repeats the
// update in the first cycle after the reset, because the register port may
// already have taken the acknowledge and lowered its request. The shadows
// stay held until the acknowledge falls. Only the port's reset withdraws it.
always @(posedge clk) begin
    if (rst) begin
        update_ack_q <= update_ack_q & ~cfg_reset_seen;
        update_repeat <= update_ack_q & ~cfg_reset_seen;
        switching <= 1'b0;
        configured_q <= 1'b0;
        request_was_low <= ~request_seen;
        flush_q <= 1'b0;
    end else begin
        flush_q <= start | update_repeat;
        update_repeat <= 1'b0;
        if (~request_seen)
            request_was_low <= 1'b1;
        if (update_repeat)
            configured_q <= 1'b1;
        if (start) begin
            configured_q <= 1'b1;
            if (rate_change) begin
                switching <= 1'b1;
            end else begin
                update_ack_q <= 1'b1;
            end
        end
        if (switching & rate_reached) begin
            switching <= 1'b0;
            update_ack_q <= 1'b1;
        end
        if (update_ack_q & ~request_seen & ~update_repeat)
            update_ack_q <= 1'b0;
    end
end

// rate request
// A core reset leaves the request alone, so a started switch always ends at
// the requested rate. Only the switch controller's own reset, seen here as
// its core hold, returns it to wide.
always @(posedge clk) begin
    if (hold_seen)
        rate_request_q <= 1'b0;
    else if (start & rate_change)
        rate_request_q <= rate_shadow;
end

// transmit and drain
always @(posedge clk) begin
    if (rst) begin
        tx_on_q <= 1'b0;
        tx_active_q <= 1'b0;
        drain_count <= 8'd0;
    end else begin
        tx_on_q <= tx_on_next;
        tx_active_q <= tx_on_next | (drain_count != 8'd0);
        if (tx_on_next)
            drain_count <= DRAIN_CYCLES;
        else if (~level_zero & (drain_count <= LEVEL_DRAIN))
            drain_count <= LEVEL_DRAIN;
        else if (drain_count != 8'd0)
            drain_count <= drain_count - 8'd1;
    end
end

// settings
reg [1:0]        band_enable_q;
reg [2*TAPS-1:0] tap_enable_q;
reg [15:0]       rise_step_q;
reg [15:0]       fall_step_q;
reg [4:0]        delay_a_q;
reg [4:0]        delay_b_q;
reg [4:0]        delay_s_q;

always @(posedge clk) begin
    if (rst) begin
        band_enable_q <= 2'b11;
        tap_enable_q <= {2*TAPS{1'b1}};
        rise_step_q <= 16'hFFFF;
        fall_step_q <= 16'hFFFF;
        delay_a_q <= 5'd0;
        delay_b_q <= 5'd0;
        delay_s_q <= 5'd0;
    end else if (start | update_repeat) begin
        band_enable_q <= band_enable_shadow;
        tap_enable_q <= tap_enable_shadow;
        rise_step_q <= rise_shadow;
        fall_step_q <= fall_shadow;
        delay_a_q <= delay_a_shadow;
        delay_b_q <= delay_b_shadow;
        delay_s_q <= delay_s_shadow;
    end
end

assign update_ack = update_ack_q;
assign tx_active = tx_active_q;
assign configured = configured_q;
assign tx_on = tx_on_q;
assign flush = rst | flush_q;
assign rate_request = rate_request_q;
assign band_enable = band_enable_q;
assign tap_enable = tap_enable_q;
assign rise_step = rise_step_q;
assign fall_step = fall_step_q;
assign delay_a = delay_a_q;
assign delay_b = delay_b_q;
assign delay_s = delay_s_q;

endmodule
