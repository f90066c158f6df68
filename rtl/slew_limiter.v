module slew_limiter #(
    parameter TAPS = 4
) (
    input             clk,
    input             rst,
    input             flush,
    input             tx_on,
    input      [15:0] target_in,
    input             valid_in,
    input      [15:0] rise_step,
    input      [15:0] fall_step,
    output reg [15:0] level,
    output reg        supply_valid
);

    wire        [15:0] target = tx_on ? target_in : 16'd0;
    wire        [16:0] up = {1'b0, level} + {1'b0, rise_step};
    wire signed [17:0] down = {2'b00, level} - {2'b00, fall_step};
    wire signed [17:0] target_wide = {2'b00, target};

    // both comparisons in parallel
    wire above = {1'b0, target} > up;
    wire below = target_wide < down;

    always @(posedge clk) begin
        if (rst || flush) begin
            level <= 16'd0;
        end else if (above) begin
            level <= up[15:0];
        end else if (below) begin
            level <= down[15:0];
        end else begin
            level <= target;
        end
    end

    // supply valid over the tap window
    reg  [TAPS-2:0] valid_history;
    wire [TAPS-1:0] valid_window = {valid_history, valid_in};
    wire            ramping = flush ? |target : above | below;

    always @(posedge clk) begin
        if (rst) begin
            valid_history <= {(TAPS-1){1'b0}};
            supply_valid <= 1'b0;
        end else begin
            valid_history <= valid_window[TAPS-2:0];
            supply_valid <= (|valid_window) | ramping;
        end
    end

endmodule
