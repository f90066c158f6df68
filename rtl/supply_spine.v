module supply_spine #(
    parameter TAPS = 4
) (
    input                   clk,
    input                   rst,
    input      [15:0]       level_in,
    input                   valid_in,
    output     [3*TAPS-1:0] tap_level,
    output     [11:0]       drive,
    output                  drive_valid
);

    localparam SPAN = 11 + TAPS;

    // level bits 3:0 stop here, because the drive is 15:4 and the taps read 15:13 alone.
    reg [12*SPAN-1:0] level_chain;
    reg [SPAN-1:0]    valid_chain;

    // the drive is zero in reset, like the level it follows
    always @(posedge clk) begin
        if (rst) begin
            level_chain <= {(12*SPAN){1'b0}};
            valid_chain <= {SPAN{1'b0}};
        end else begin
            level_chain <= {level_chain[12*(SPAN-1)-1:0], level_in[15:4]};
            valid_chain <= {valid_chain[SPAN-2:0], valid_in};
        end
    end

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
            assign tap_level[3*tap +: 3] = level_chain[12*tap + 9 +: 3];
        end
    endgenerate

    assign drive = level_chain[12*(SPAN-1) +: 12];
    assign drive_valid = valid_chain[SPAN-1];

endmodule
