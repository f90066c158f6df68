module sample_chain #(
    parameter TAPS = 4
) (
    input                    clk,
    input                    rst,
    input      [48:0]        word_in,
    output     [32*TAPS-1:0] tap_sample,
    output     [6*TAPS-1:0]  tap_address,
    output     [10*TAPS-1:0] tap_fraction,
    output                   any_valid
);

    // stage j of every chain holds the word of edge 17 + j. Tap m takes its address bits at
    // edge 21 + 2m, and its fraction at 23 + 2m and sample at 26 + 2m into registers of its own.
    localparam SAMPLE_SPAN = 8 + 2*TAPS;
    localparam ADDRESS_SPAN = 3 + 2*TAPS;
    localparam FRACTION_SPAN = 5 + 2*TAPS;
    localparam VALID_SPAN = 13 + 2*TAPS;

    reg [32*SAMPLE_SPAN-1:0]   sample_chain;
    reg [6*ADDRESS_SPAN-1:0]   address_chain;
    reg [10*FRACTION_SPAN-1:0] fraction_chain;
    reg [VALID_SPAN-1:0]       valid_chain;

    always @(posedge clk) begin
        sample_chain <= {sample_chain[32*(SAMPLE_SPAN-1)-1:0], word_in[31:0]};
        address_chain <= {address_chain[6*(ADDRESS_SPAN-1)-1:0], word_in[47:42]};
        fraction_chain <= {fraction_chain[10*(FRACTION_SPAN-1)-1:0], word_in[41:32]};
    end

    always @(posedge clk) begin
        if (rst) begin
            valid_chain <= {VALID_SPAN{1'b0}};
        end else begin
            valid_chain <= {valid_chain[VALID_SPAN-2:0], word_in[48]};
        end
    end

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            assign tap_sample[32*tap +: 32] = sample_chain[32*(9 + 2*tap) +: 32];
            assign tap_address[6*tap +: 6] = address_chain[6*(4 + 2*tap) +: 6];
            assign tap_fraction[10*tap +: 10] = fraction_chain[10*(6 + 2*tap) +: 10];
        end
    endgenerate

    // the output of edge 31 + TAPS sums the valids of the last TAPS samples
    assign any_valid = |valid_chain[VALID_SPAN-1 -: TAPS];

endmodule
