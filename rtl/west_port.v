module west_port (
    input             clk,
    input             rst,
    input             tx_on,
    input      [31:0] west_a_data,
    input             west_a_valid,
    input      [31:0] west_b_data,
    input             west_b_valid,
    output reg [31:0] sample_a,
    output reg        valid_a,
    output reg [31:0] sample_b,
    output reg        valid_b,
    output reg        transmit
);

    wire take_a = west_a_valid & tx_on & ~rst;
    wire take_b = west_b_valid & tx_on & ~rst;

    always @(posedge clk) begin
        if (rst) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            transmit <= 1'b0;
        end else begin
            valid_a <= take_a;
            valid_b <= take_b;
            transmit <= tx_on;
        end
    end

    // zero samples
    always @(posedge clk) begin
        sample_a <= take_a ? west_a_data : 32'd0;
        sample_b <= take_b ? west_b_data : 32'd0;
    end

endmodule
