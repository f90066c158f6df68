module east_port (
    input             clk,
    input             rst,
    input      [31:0] data_a,
    input             valid_a,
    input      [31:0] data_b,
    input             valid_b,
    input      [11:0] drive,
    input             drive_valid,
    output reg [31:0] east_a_data,
    output reg        east_a_valid,
    output reg [31:0] east_b_data,
    output reg        east_b_valid,
    output reg [11:0] east_supply,
    output reg        east_supply_valid
);

    always @(posedge clk) begin
        if (rst) begin
            east_a_valid <= 1'b0;
            east_b_valid <= 1'b0;
            east_supply_valid <= 1'b0;
        end else begin
            east_a_valid <= valid_a;
            east_b_valid <= valid_b;
            east_supply_valid <= drive_valid;
        end
    end

    // outside reset the drive is never cleared, even with its valid low
    always @(posedge clk) begin
        if (rst) begin
            east_a_data <= 32'd0;
            east_b_data <= 32'd0;
            east_supply <= 12'd0;
        end else begin
            east_a_data <= data_a;
            east_b_data <= data_b;
            east_supply <= drive;
        end
    end

endmodule
