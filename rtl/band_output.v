module band_output (
    input                    clk,
    input                    rst,
    input  signed     [22:0] sum_i,
    input  signed     [22:0] sum_q,
    input                    any_valid,
    output reg        [31:0] data,
    output reg               valid
);

    wire        [15:0] saturated_i;
    wire        [15:0] saturated_q;
    wire               take = any_valid & ~rst;

    assign saturated_i = (sum_i > 23'sd32767) ? 16'h7FFF : (sum_i < -23'sd32768) ? 16'h8000 : sum_i[15:0];
    assign saturated_q = (sum_q > 23'sd32767) ? 16'h7FFF : (sum_q < -23'sd32768) ? 16'h8000 : sum_q[15:0];

    always @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
        end else begin
            valid <= any_valid;
        end
    end

    // data is zero whenever the valid is low
    always @(posedge clk) begin
        data <= take ? {saturated_i, saturated_q} : 32'd0;
    end

endmodule
