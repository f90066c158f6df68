module delay_ram #(
    parameter WIDTH = 49
) (
    input              clk,
    input  [5:0]       waddr,
    input  [WIDTH-1:0] wdata,
    input  [5:0]       raddr,
    output [WIDTH-1:0] rdata
);

    // only the word's own columns are written, so the upper read bits are left open
    wire [63:0] read_word;

    fakeregfile_64x64 u_macro (
        .rdata_out (read_word),
        .raddr_in  (raddr),
        .ren_in    (1'b1),
        .rclk      (clk),
        .wdata_in  ({{(64-WIDTH){1'b0}}, wdata}),
        .waddr_in  (waddr),
        .wen_in    (1'b1),
        .wclk      (clk),
        .wmask_in  ({{(64-WIDTH){1'b0}}, {WIDTH{1'b1}}})
    );

    assign rdata = read_word[WIDTH-1:0];

endmodule
