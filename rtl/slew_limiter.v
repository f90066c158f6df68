module slew_limiter #(
    parameter TAPS = 4
) (
    input             clk,
    input             rst,
    input             flush,
    input      [15:0] target,
    input             valid_in,
    input             next_transmit,
    input      [15:0] rise_step,
    input      [15:0] fall_step,
    output reg [15:0] level,
    output reg        supply_valid,
    output reg        level_zero
);

    // A slot with a clear transmit flag falls by at least one, so a zero fall
    // step counts as one for it. Only bit 0 can differ from the programmed
    // step, and it is registered a stage ahead with the slot's flag to keep
    // the recurrence as it was.
    reg         fall_low;
    wire [15:0] fall = {fall_step[15:1], fall_low};

    always @(posedge clk) begin
        fall_low <= fall_step[0] | (~next_transmit & (fall_step[15:1] == 15'd0));
    end

    wire        [15:0] up = level + rise_step;
    wire        [15:0] down = level - fall;

    // both comparisons in parallel
    // each compares three operands in one sum, so neither waits for up or down
    wire        [17:0] room_up = {2'b00, target} - {2'b00, level} - {2'b00, rise_step} - 18'd1;
    wire        [17:0] room_down = {2'b00, level} - {2'b00, fall} - {2'b00, target} - 18'd1;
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

    // level seen at zero, one cycle late, for the drain count
    always @(posedge clk) begin
        level_zero <= level == 16'd0;
    end

endmodule
