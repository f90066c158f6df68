module envelope_path #(
    parameter MAGNITUDE_STAGES = 12
) (
    input             clk,
    input             rst,
    input      [1:0]  band_enable,
    input      [15:0] magnitude_a,
    input             valid_a,
    input      [15:0] magnitude_b,
    input             valid_b,
    input             transmit_in,
    input             table_clk,
    input             table_write,
    input      [6:0]  table_address,
    input      [63:0] table_data,
    input             test_enable,
    output reg [15:0] target,
    output reg        valid,
    output            next_transmit
);

    // envelope
    wire [16:0] share_a = band_enable[0] ? {1'b0, magnitude_a} : 17'd0;
    wire [16:0] share_b = band_enable[1] ? {1'b0, magnitude_b} : 17'd0;

    reg  [16:0] envelope;
    reg         envelope_valid;

    always @(posedge clk) begin
        envelope <= share_a + share_b;
    end

    // shaping table
    wire [63:0] point_word;
    reg  [1:0]  point_lane;
    reg         lane_valid;
    reg         lane_transmit;

    table_ram u_shaping (
        .rclk        (clk),
        .raddr       (envelope[16:10]),
        .rdata       (point_word),
        .wclk        (table_clk),
        .wen         (table_write),
        .waddr       (table_address),
        .wdata       (table_data),
        .test_enable (test_enable)
    );

    always @(posedge clk) begin
        point_lane <= envelope[9:8];
    end

    // a slot accepted while not transmitting aims the limiter at zero
    always @(posedge clk) begin
        target <= lane_transmit ? point_word[16*point_lane +: 16] : 16'd0;
    end

    // valid and transmit flag alongside
    // The flag waits in the ungated clock domain for as long as the magnitudes
    // take, because a disabled band's clock gate would stop it.
    reg [MAGNITUDE_STAGES-1:0] transmit_delay;
    reg                        envelope_transmit;

    always @(posedge clk) begin
        if (rst) begin
            envelope_valid <= 1'b0;
            lane_valid <= 1'b0;
            valid <= 1'b0;
            transmit_delay <= {MAGNITUDE_STAGES{1'b0}};
            envelope_transmit <= 1'b0;
            lane_transmit <= 1'b0;
        end else begin
            envelope_valid <= (valid_a & band_enable[0]) | (valid_b & band_enable[1]);
            lane_valid <= envelope_valid;
            valid <= lane_valid;
            transmit_delay <= {transmit_delay[MAGNITUDE_STAGES-2:0], transmit_in};
            envelope_transmit <= transmit_delay[MAGNITUDE_STAGES-1];
            lane_transmit <= envelope_transmit;
        end
    end

    assign next_transmit = lane_transmit;

endmodule
