module slew_limiter #(
    parameter TAPS = 4
) (
    input             clk,
    input             rst,
    input             flush,
    input      [15:0] target,
    input             valid_in,
    input      [15:0] rise_step,
    input      [15:0] fall_step,
    output reg [15:0] level,
    output reg        supply_valid
);

    wire        [15:0] up = level + rise_step;
    wire        [15:0] down = level - fall_step;

    // both comparisons in parallel
    // each compares three operands in one sum, so neither waits for up or down
    wire        [17:0] room_up = {2'b00, target} - {2'b00, level} - {2'b00, rise_step} - 18'd1;
    wire        [17:0] room_down = {2'b00, level} - {2'b00, fall_step} - {2'b00, target} - 18'd1;
    wire               above = ~room_up[17];
    wire               below = ~room_down[17];

    always @(posedge clk) begin
        if (rst || flush) begin
            level <= 16'd0;
        end else if (above) begin
            level <= up;
        end else if (below) begin
            level <= down;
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
