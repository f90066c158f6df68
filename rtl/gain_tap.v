module gain_tap (
    input                    clk,
    input                    sum_clk,
    input                    enable,
    input             [2:0]  level_bits,
    input             [5:0]  address_bits,
    input             [9:0]  fraction,
    input             [31:0] sample,
    input  signed     [22:0] sum_in_i,
    input  signed     [22:0] sum_in_q,
    input                    table_clk,
    input             [3:0]  table_write,
    input             [6:0]  table_address,
    input             [63:0] table_data,
    output reg signed [22:0] sum_out_i,
    output reg signed [22:0] sum_out_q
);

    // gain address
    reg [6:0] read_address;
    reg [1:0] address_bank;
    reg [1:0] read_bank;

    always @(posedge clk) begin
        read_address <= {level_bits[0], address_bits};
        address_bank <= level_bits[2:1];
        read_bank <= address_bank;
    end

    // banks
    wire [63:0] bank_word0;
    wire [63:0] bank_word1;
    wire [63:0] bank_word2;
    wire [63:0] bank_word3;

    table_ram u_bank0 (
        .rclk  (clk),
        .raddr (read_address),
        .rdata (bank_word0),
        .wclk  (table_clk),
        .wen   (table_write[0]),
        .waddr (table_address),
        .wdata (table_data)
    );

    table_ram u_bank1 (
        .rclk  (clk),
        .raddr (read_address),
        .rdata (bank_word1),
        .wclk  (table_clk),
        .wen   (table_write[1]),
        .waddr (table_address),
        .wdata (table_data)
    );

    table_ram u_bank2 (
        .rclk  (clk),
        .raddr (read_address),
        .rdata (bank_word2),
        .wclk  (table_clk),
        .wen   (table_write[2]),
        .waddr (table_address),
        .wdata (table_data)
    );

    table_ram u_bank3 (
        .rclk  (clk),
        .raddr (read_address),
        .rdata (bank_word3),
        .wclk  (table_clk),
        .wen   (table_write[3]),
        .waddr (table_address),
        .wdata (table_data)
    );

    // bank mux and read register
    reg [63:0] gain_word;

    always @(posedge clk) begin
        case (read_bank)
            2'd0: gain_word <= bank_word0;
            2'd1: gain_word <= bank_word1;
            2'd2: gain_word <= bank_word2;
            default: gain_word <= bank_word3;
        endcase
    end

    // interpolation, partial products
    wire signed [15:0] step_i = gain_word[31:16];
    wire signed [15:0] step_q = gain_word[15:0];
    wire signed [5:0]  fraction_low = {1'b0, fraction[4:0]};
    wire signed [5:0]  fraction_high = {1'b0, fraction[9:5]};

    reg signed [15:0] base_i1;
    reg signed [15:0] base_q1;
    reg signed [20:0] ramp_i_low;
    reg signed [20:0] ramp_i_high;
    reg signed [20:0] ramp_q_low;
    reg signed [20:0] ramp_q_high;

    always @(posedge clk) begin
        base_i1 <= gain_word[63:48];
        base_q1 <= gain_word[47:32];
        ramp_i_low <= step_i * fraction_low;
        ramp_i_high <= step_i * fraction_high;
        ramp_q_low <= step_q * fraction_low;
        ramp_q_high <= step_q * fraction_high;
    end

    // interpolation, rounded ramp
    wire signed [25:0] ramp_i_sum = {ramp_i_high, 5'd0} + {{5{ramp_i_low[20]}}, ramp_i_low} + 26'sd512;
    wire signed [25:0] ramp_q_sum = {ramp_q_high, 5'd0} + {{5{ramp_q_low[20]}}, ramp_q_low} + 26'sd512;

    reg signed [15:0] base_i2;
    reg signed [15:0] base_q2;
    reg signed [15:0] ramp_i;
    reg signed [15:0] ramp_q;

    always @(posedge clk) begin
        base_i2 <= base_i1;
        base_q2 <= base_q1;
        ramp_i <= ramp_i_sum[25:10];
        ramp_q <= ramp_q_sum[25:10];
    end

    // interpolation, gain
    reg signed [16:0] gain_i;
    reg signed [16:0] gain_q;

    always @(posedge clk) begin
        gain_i <= base_i2 + ramp_i;
        gain_q <= base_q2 + ramp_q;
    end

    // complex multiply, partial products
    // each gain is split into a signed upper part (16:9) and an unsigned lower part (8:0).
    wire signed [15:0] sample_i = sample[31:16];
    wire signed [15:0] sample_q = sample[15:0];
    wire signed [9:0]  gain_i_low = {1'b0, gain_i[8:0]};
    wire signed [7:0]  gain_i_high = gain_i[16:9];
    wire signed [9:0]  gain_q_low = {1'b0, gain_q[8:0]};
    wire signed [7:0]  gain_q_high = gain_q[16:9];

    reg signed [24:0] ii_low;
    reg signed [23:0] ii_high;
    reg signed [24:0] qq_low;
    reg signed [23:0] qq_high;
    reg signed [24:0] iq_low;
    reg signed [23:0] iq_high;
    reg signed [24:0] qi_low;
    reg signed [23:0] qi_high;

    always @(posedge clk) begin
        ii_low <= sample_i * gain_i_low;
        ii_high <= sample_i * gain_i_high;
        qq_low <= sample_q * gain_q_low;
        qq_high <= sample_q * gain_q_high;
        iq_low <= sample_i * gain_q_low;
        iq_high <= sample_i * gain_q_high;
        qi_low <= sample_q * gain_i_low;
        qi_high <= sample_q * gain_i_high;
    end

    // complex multiply, cross sums
    reg signed [25:0] real_low;
    reg signed [24:0] real_high;
    reg signed [25:0] imag_low;
    reg signed [24:0] imag_high;

    always @(posedge clk) begin
        real_low <= ii_low - qq_low;
        real_high <= ii_high - qq_high;
        imag_low <= iq_low + qi_low;
        imag_high <= iq_high + qi_high;
    end

    // complex multiply, rounded product
    wire signed [33:0] real_sum = {real_high, 9'd0} + {{8{real_low[25]}}, real_low} + 34'sd8192;
    wire signed [33:0] imag_sum = {imag_high, 9'd0} + {{8{imag_low[25]}}, imag_low} + 34'sd8192;

    reg signed [19:0] product_i;
    reg signed [19:0] product_q;

    always @(posedge clk) begin
        product_i <= real_sum[33:14];
        product_q <= imag_sum[33:14];
    end

    // accumulate on the ungated clock
    wire signed [22:0] addend_i = enable ? {{3{product_i[19]}}, product_i} : 23'sd0;
    wire signed [22:0] addend_q = enable ? {{3{product_q[19]}}, product_q} : 23'sd0;

    always @(posedge sum_clk) begin
        sum_out_i <= sum_in_i + addend_i;
        sum_out_q <= sum_in_q + addend_q;
    end

endmodule
