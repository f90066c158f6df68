module magnitude (
    input             clk,
    input             rst,
    input      [31:0] sample_in,
    input             valid_in,
    output     [31:0] sample,
    output reg [15:0] magnitude,
    output            valid
);

    localparam STEPS = 10;
    localparam SPAN = STEPS + 2;

    // quadrant fold
    wire signed [15:0] in_i = sample_in[31:16];
    wire signed [15:0] in_q = sample_in[15:0];
    wire        [16:0] abs_i = in_i[15] ? 17'd0 - {in_i[15], in_i} : {1'b0, in_i};

    reg  signed [19:0] x_fold;
    reg  signed [19:0] y_fold;

    always @(posedge clk) begin
        x_fold <= {1'b0, abs_i, 2'b00};
        y_fold <= {{2{in_q[15]}}, in_q, 2'b00};
    end

    // iterations
    // the last iteration has no use for Y, so it updates X alone.
    wire [20*(STEPS+1)-1:0] x_bus;
    wire [20*STEPS-1:0]     y_bus;

    assign x_bus[19:0] = x_fold;
    assign y_bus[19:0] = y_fold;

    genvar step;
    generate
        for (step = 0; step < STEPS; step = step + 1) begin : g_step
            wire signed [19:0] x = x_bus[20*step +: 20];
            wire signed [19:0] y = y_bus[20*step +: 20];
            wire signed [19:0] y_shifted = y >>> step;
            reg  signed [19:0] x_next;

            // the last iteration also adds the rounding constant, which keeps the rounding stage to a clamp
            wire signed [19:0] x_bias = (step == STEPS - 1) ? 20'sd2 : 20'sd0;

            always @(posedge clk) begin
                if (y[19]) begin
                    x_next <= x - y_shifted + x_bias;
                end else begin
                    x_next <= x + y_shifted + x_bias;
                end
            end

            assign x_bus[20*(step+1) +: 20] = x_next;

            if (step < STEPS - 1) begin : g_y
                wire signed [19:0] x_shifted = x >>> step;
                reg  signed [19:0] y_next;

                always @(posedge clk) begin
                    if (y[19]) begin
                        y_next <= y + x_shifted;
                    end else begin
                        y_next <= y - x_shifted;
                    end
                end

                assign y_bus[20*(step+1) +: 20] = y_next;
            end
        end
    endgenerate

    // rounding and saturation
    wire signed [19:0] x_biased = x_bus[20*STEPS +: 20];
    wire signed [17:0] x_rounded = x_biased[19:2];

    always @(posedge clk) begin
        if (x_rounded[17]) begin
            magnitude <= 16'd0;
        end else if (x_rounded[16]) begin
            magnitude <= 16'hFFFF;
        end else begin
            magnitude <= x_rounded[15:0];
        end
    end

    // sample and valid alongside
    reg [32*SPAN-1:0] sample_delay;
    reg [SPAN-1:0]    valid_delay;

    always @(posedge clk) begin
        sample_delay <= {sample_delay[32*(SPAN-1)-1:0], sample_in};
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_delay <= {SPAN{1'b0}};
        end else begin
            valid_delay <= {valid_delay[SPAN-2:0], valid_in};
        end
    end

    assign sample = sample_delay[32*SPAN-1 -: 32];
    assign valid = valid_delay[SPAN-1];

endmodule
