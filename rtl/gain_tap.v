module gain_tap (
    input                    clk,
    input                    sum_clk,
    input                    gate_clk,
    input                    test_enable,
    input                    enable,
    input                    gate_enable,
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

    // bank read clocks
    // A bank is clocked only when address_bank names it, so the other three hold words that the
    // mux does not select. The gates take the tap gate's enable, which is also open in a core reset,
    // so every edge of the tap clock reaches the one bank whose word it selects.
    wire clk_read0;
    wire clk_read1;
    wire clk_read2;
    wire clk_read3;

    clock_gate u_read_gate0 (
        .clk         (gate_clk),
        .enable      (gate_enable & (address_bank == 2'd0)),
        .test_enable (test_enable),
        .gated_clk   (clk_read0)
    );

    clock_gate u_read_gate1 (
        .clk         (gate_clk),
        .enable      (gate_enable & (address_bank == 2'd1)),
        .test_enable (test_enable),
        .gated_clk   (clk_read1)
    );

    clock_gate u_read_gate2 (
        .clk         (gate_clk),
        .enable      (gate_enable & (address_bank == 2'd2)),
        .test_enable (test_enable),
        .gated_clk   (clk_read2)
    );

    clock_gate u_read_gate3 (
        .clk         (gate_clk),
        .enable      (gate_enable & (address_bank == 2'd3)),
        .test_enable (test_enable),
        .gated_clk   (clk_read3)
    );

    // banks
    wire [63:0] bank_word0;
    wire [63:0] bank_word1;
    wire [63:0] bank_word2;
    wire [63:0] bank_word3;

    table_ram u_bank0 (
        .rclk        (clk_read0),
        .raddr       (read_address),
        .rdata       (bank_word0),
        .wclk        (table_clk),
        .wen         (table_write[0]),
        .waddr       (table_address),
        .wdata       (table_data),
        .test_enable (test_enable)
    );

    table_ram u_bank1 (
        .rclk        (clk_read1),
        .raddr       (read_address),
        .rdata       (bank_word1),
        .wclk        (table_clk),
        .wen         (table_write[1]),
        .waddr       (table_address),
        .wdata       (table_data),
        .test_enable (test_enable)
    );

    table_ram u_bank2 (
        .rclk        (clk_read2),
        .raddr       (read_address),
        .rdata       (bank_word2),
        .wclk        (table_clk),
        .wen         (table_write[2]),
        .waddr       (table_address),
        .wdata       (table_data),
        .test_enable (test_enable)
    );

    table_ram u_bank3 (
        .rclk        (clk_read3),
        .raddr       (read_address),
        .rdata       (bank_word3),
        .wclk        (table_clk),
        .wen         (table_write[3]),
        .waddr       (table_address),
        .wdata       (table_data),
        .test_enable (test_enable)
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
    reg         [9:0]  fraction_held;

    always @(posedge clk) begin
        fraction_held <= fraction;
    end

    wire signed [5:0]  fraction_low = {1'b0, fraction_held[4:0]};
    wire signed [5:0]  fraction_high = {1'b0, fraction_held[9:5]};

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
    // samples split into a signed upper and an unsigned lower byte, gains into a signed upper part
    // (16:9) and an unsigned lower part (8:0), so each product is four small ones
    reg [31:0] sample_held;

    always @(posedge clk) begin
        sample_held <= sample;
    end

    wire signed [7:0] sample_i_high = sample_held[31:24];
    wire signed [8:0] sample_i_low = {1'b0, sample_held[23:16]};
    wire signed [7:0] sample_q_high = sample_held[15:8];
    wire signed [8:0] sample_q_low = {1'b0, sample_held[7:0]};
    wire signed [7:0] gain_i_high = gain_i[16:9];
    wire signed [9:0] gain_i_low = {1'b0, gain_i[8:0]};
    wire signed [7:0] gain_q_high = gain_q[16:9];
    wire signed [9:0] gain_q_low = {1'b0, gain_q[8:0]};

    reg signed [15:0] ii_hh;
    reg signed [16:0] ii_hl;
    reg signed [15:0] ii_lh;
    reg signed [17:0] ii_ll;
    reg signed [15:0] qq_hh;
    reg signed [16:0] qq_hl;
    reg signed [15:0] qq_lh;
    reg signed [17:0] qq_ll;
    reg signed [15:0] iq_hh;
    reg signed [16:0] iq_hl;
    reg signed [15:0] iq_lh;
    reg signed [17:0] iq_ll;
    reg signed [15:0] qi_hh;
    reg signed [16:0] qi_hl;
    reg signed [15:0] qi_lh;
    reg signed [17:0] qi_ll;

    always @(posedge clk) begin
        ii_hh <= sample_i_high * gain_i_high;
        ii_hl <= sample_i_high * gain_i_low;
        ii_lh <= sample_i_low * gain_i_high;
        ii_ll <= sample_i_low * gain_i_low;
        qq_hh <= sample_q_high * gain_q_high;
        qq_hl <= sample_q_high * gain_q_low;
        qq_lh <= sample_q_low * gain_q_high;
        qq_ll <= sample_q_low * gain_q_low;
        iq_hh <= sample_i_high * gain_q_high;
        iq_hl <= sample_i_high * gain_q_low;
        iq_lh <= sample_i_low * gain_q_high;
        iq_ll <= sample_i_low * gain_q_low;
        qi_hh <= sample_q_high * gain_i_high;
        qi_hl <= sample_q_high * gain_i_low;
        qi_lh <= sample_q_low * gain_i_high;
        qi_ll <= sample_q_low * gain_i_low;
    end

    // complex multiply, whole products
    wire signed [32:0] ii_sum = {ii_hh, 17'd0} + {{8{ii_hl[16]}}, ii_hl, 8'd0} + {{8{ii_lh[15]}}, ii_lh, 9'd0} + {{15{ii_ll[17]}}, ii_ll};
    wire signed [32:0] qq_sum = {qq_hh, 17'd0} + {{8{qq_hl[16]}}, qq_hl, 8'd0} + {{8{qq_lh[15]}}, qq_lh, 9'd0} + {{15{qq_ll[17]}}, qq_ll};
    wire signed [32:0] iq_sum = {iq_hh, 17'd0} + {{8{iq_hl[16]}}, iq_hl, 8'd0} + {{8{iq_lh[15]}}, iq_lh, 9'd0} + {{15{iq_ll[17]}}, iq_ll};
    wire signed [32:0] qi_sum = {qi_hh, 17'd0} + {{8{qi_hl[16]}}, qi_hl, 8'd0} + {{8{qi_lh[15]}}, qi_lh, 9'd0} + {{15{qi_ll[17]}}, qi_ll};

    reg signed [32:0] ii;
    reg signed [32:0] qq;
    reg signed [32:0] iq;
    reg signed [32:0] qi;

    always @(posedge clk) begin
        ii <= ii_sum;
        qq <= qq_sum;
        iq <= iq_sum;
        qi <= qi_sum;
    end

    // complex multiply, rounded product
    wire signed [33:0] real_sum = {ii[32], ii} - {qq[32], qq} + 34'sd8192;
    wire signed [33:0] imag_sum = {iq[32], iq} + {qi[32], qi} + 34'sd8192;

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
