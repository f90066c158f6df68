module register_port #(
    parameter TAPS = 4
) (
    input                 clk,
    input                 rst,
    input                 cfg_req,
    input                 cfg_write,
    input  [15:0]         cfg_addr,
    input  [31:0]         cfg_wdata,
    output                cfg_ack,
    output [31:0]         cfg_rdata,
    output                tx_enable,
    output                update_request,
    output                cfg_in_reset,
    output [1:0]          band_enable_shadow,
    output [2*TAPS-1:0]   tap_enable_shadow,
    output [15:0]         rise_shadow,
    output [15:0]         fall_shadow,
    output [4:0]          delay_a_shadow,
    output [4:0]          delay_b_shadow,
    output [4:0]          delay_s_shadow,
    output                rate_shadow,
    input                 update_ack,
    input                 tx_active,
    input                 configured,
    input                 core_in_reset,
    input                 core_hold,
    input                 rate_narrow,
    output                table_write_shape,
    output [8*TAPS-1:0]   table_write_gain,
    output [6:0]          table_address,
    output [63:0]         table_data
);

localparam [15:0] ADDR_ID = 16'h0000;
localparam [15:0] ADDR_CONTROL = 16'h0001;
localparam [15:0] ADDR_STATUS = 16'h0002;
localparam [15:0] ADDR_ENABLE = 16'h0003;
localparam [15:0] ADDR_SLEW = 16'h0004;
localparam [15:0] ADDR_DELAY = 16'h0005;
localparam [15:0] ADDR_RATE = 16'h0006;

localparam [31:0] IDENT = 32'hCFD0_0100 | TAPS;
localparam [3:0] TAP_COUNT = TAPS[3:0];
localparam [5:0] BAND_STRIDE = {TAP_COUNT, 2'b00};
localparam integer GAIN_TABLES = 8 * TAPS;

// status from the core and the switch controller
wire ack_seen;
wire tx_active_seen;
wire configured_seen;
wire core_reset_synced;
wire core_hold_seen;
wire rate_seen;

bit_sync u_sync_ack (
    .clk(clk),
    .d(update_ack),
    .q(ack_seen)
);

bit_sync u_sync_tx_active (
    .clk(clk),
    .d(tx_active),
    .q(tx_active_seen)
);

bit_sync u_sync_configured (
    .clk(clk),
    .d(configured),
    .q(configured_seen)
);

bit_sync u_sync_core_reset (
    .clk(clk),
    .d(core_in_reset),
    .q(core_reset_synced)
);

bit_sync u_sync_core_hold (
    .clk(clk),
    .d(core_hold),
    .q(core_hold_seen)
);

bit_sync u_sync_rate (
    .clk(clk),
    .d(rate_narrow),
    .q(rate_seen)
);

// The datapath clock is stopped while the switch controller is in reset, so
// the core's own reset synchronizer can show a stale value then. The core
// hold covers that time.
wire core_reset_seen = core_reset_synced | core_hold_seen;

// request decode
reg cfg_ack_q;
reg update_request_q;
reg restore;

// No request is taken while the shadows are restored after a port reset,
// so the acknowledge is held off rather than given for a dropped write.
wire take = cfg_req & ~cfg_ack_q & ~rst & ~restore;
wire write = take & cfg_write;
wire busy = update_request_q | ack_seen;
wire shadow_write = write & ~busy & ~restore;
wire control_write = write & (cfg_addr == ADDR_CONTROL);

wire       shape_hit = cfg_addr[15:8] == 8'h10;
wire       gain_band = cfg_addr[13];
wire [2:0] gain_tap = cfg_addr[12:10];
wire [1:0] gain_bank = cfg_addr[9:8];
wire       gain_hit = (cfg_addr[15:14] == 2'b01) & ({1'b0, gain_tap} < TAP_COUNT);
wire       high_half = cfg_addr[0];
wire       table_write = write & (shape_hit | gain_hit);
wire       commit = table_write & high_half;
wire [5:0] gain_index = {1'b0, gain_tap, gain_bank} + (gain_band ? BAND_STRIDE : 6'd0);

// acknowledge and read data
reg [31:0] cfg_rdata_q;
reg [31:0] read_word;

always @(posedge clk) begin
    if (rst) begin
        cfg_ack_q <= 1'b0;
        cfg_rdata_q <= 32'd0;
    end else begin
        cfg_ack_q <= take;
        cfg_rdata_q <= (take & ~cfg_write) ? read_word : 32'd0;
    end
end

// control
reg tx_enable_q;
reg enable_deferred;
reg cfg_in_reset_q;

// A write that sets both bits raises the enable one cycle after the request,
// so the core sees the request first whichever synchronizer resolves first.
// The next request is taken two cycles after the write, so reads see the
// new enable.
wire update_start = control_write & cfg_wdata[1] & ~busy & ~restore;
wire enable_after_request = update_start & cfg_wdata[0] & ~tx_enable_q;

always @(posedge clk) begin
    if (rst) begin
        tx_enable_q <= 1'b0;
        enable_deferred <= 1'b0;
        update_request_q <= 1'b0;
    end else begin
        enable_deferred <= enable_after_request;
        if (enable_deferred)
            tx_enable_q <= 1'b1;
        else if (control_write & ~enable_after_request)
            tx_enable_q <= cfg_wdata[0];
        if (update_request_q & ack_seen)
            update_request_q <= 1'b0;
        else if (update_start)
            update_request_q <= 1'b1;
    end
end

always @(posedge clk) begin
    cfg_in_reset_q <= rst;
end

// The core can still act on a withdrawn request for a few of its cycles, so
// the shadows are restored only after the acknowledge has stayed low for
// three cycles after the request fell.
reg [2:0] idle_history;

wire quiet = &idle_history;

always @(posedge clk) begin
    idle_history <= {idle_history[1:0], ~(update_request_q | ack_seen)};
end

always @(posedge clk) begin
    if (rst)
        restore <= 1'b1;
    else if (quiet)
        restore <= 1'b0;
end

// shadows
reg [1:0]        band_enable_q;
reg [2*TAPS-1:0] tap_enable_q;
reg [15:0]       rise_q;
reg [15:0]       fall_q;
reg [4:0]        delay_a_q;
reg [4:0]        delay_b_q;
reg [4:0]        delay_s_q;
reg              rate_q;

always @(posedge clk) begin
    if (restore & quiet) begin
        band_enable_q <= 2'b11;
        tap_enable_q <= {2*TAPS{1'b1}};
        rise_q <= 16'hFFFF;
        fall_q <= 16'hFFFF;
        delay_a_q <= 5'd0;
        delay_b_q <= 5'd0;
        delay_s_q <= 5'd0;
    end else if (shadow_write) begin
        case (cfg_addr)
            ADDR_ENABLE: begin
                band_enable_q <= cfg_wdata[1:0];
                tap_enable_q <= {cfg_wdata[16 +: TAPS], cfg_wdata[8 +: TAPS]};
            end
            ADDR_SLEW: begin
                rise_q <= cfg_wdata[15:0];
                fall_q <= cfg_wdata[31:16];
            end
            ADDR_DELAY: begin
                delay_a_q <= cfg_wdata[4:0];
                delay_b_q <= cfg_wdata[12:8];
                delay_s_q <= cfg_wdata[20:16];
            end
            default: begin
            end
        endcase
    end
end

// rate select
// It follows the current rate through a port reset and its restore, and
// while the core is seen in reset, so a write in that time has no effect.
always @(posedge clk) begin
    if ((restore & quiet) | core_reset_seen)
        rate_q <= rate_seen;
    else if (shadow_write & (cfg_addr == ADDR_RATE))
        rate_q <= cfg_wdata[0];
end

// register read
wire [7:0] tap_field_a = {{(8-TAPS){1'b0}}, tap_enable_q[TAPS-1:0]};
wire [7:0] tap_field_b = {{(8-TAPS){1'b0}}, tap_enable_q[2*TAPS-1:TAPS]};

always @(*) begin
    case (cfg_addr)
        ADDR_ID: read_word = IDENT;
        ADDR_CONTROL: read_word = {30'd0, busy, tx_enable_q};
        ADDR_STATUS: read_word = {27'd0, configured_seen, core_reset_seen, rate_seen, busy, tx_active_seen};
        ADDR_ENABLE: read_word = {8'd0, tap_field_b, tap_field_a, 6'd0, band_enable_q};
        ADDR_SLEW: read_word = {fall_q, rise_q};
        ADDR_DELAY: read_word = {11'd0, delay_s_q, 3'd0, delay_b_q, 3'd0, delay_a_q};
        ADDR_RATE: read_word = {31'd0, rate_q};
        default: read_word = 32'd0;
    endcase
end

// table staging and commit
reg [31:0]            staging;
reg                   shape_strobe;
reg [GAIN_TABLES-1:0] gain_strobe;
reg [6:0]             table_address_q;
reg [63:0]            table_data_q;

always @(posedge clk) begin
    if (rst)
        staging <= 32'd0;
    else if (table_write & ~high_half)
        staging <= cfg_wdata;
end

always @(posedge clk) begin
    if (rst) begin
        shape_strobe <= 1'b0;
        gain_strobe <= {GAIN_TABLES{1'b0}};
    end else begin
        shape_strobe <= commit & shape_hit;
        gain_strobe <= (commit & gain_hit) ? ({{(GAIN_TABLES-1){1'b0}}, 1'b1} << gain_index) : {GAIN_TABLES{1'b0}};
    end
end

always @(posedge clk) begin
    if (commit) begin
        table_address_q <= cfg_addr[7:1];
        table_data_q <= {cfg_wdata, staging};
    end
end

assign cfg_ack = cfg_ack_q;
assign cfg_rdata = cfg_rdata_q;
assign tx_enable = tx_enable_q;
assign update_request = update_request_q;
assign cfg_in_reset = cfg_in_reset_q;
assign band_enable_shadow = band_enable_q;
assign tap_enable_shadow = tap_enable_q;
assign rise_shadow = rise_q;
assign fall_shadow = fall_q;
assign delay_a_shadow = delay_a_q;
assign delay_b_shadow = delay_b_q;
assign delay_s_shadow = delay_s_q;
assign rate_shadow = rate_q;
assign table_write_shape = shape_strobe;
assign table_write_gain = gain_strobe;
assign table_address = table_address_q;
assign table_data = table_data_q;

endmodule
