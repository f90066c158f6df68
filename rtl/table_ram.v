module table_ram (
    input         rclk,
    input  [6:0]  raddr,
    output [63:0] rdata,
    input         wclk,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         test_enable
);

    // write clock gate
    wire clk_write;

    clock_gate u_write_gate (
        .clk         (wclk),
        .enable      (wen),
        .test_enable (test_enable),
        .gated_clk   (clk_write)
    );

    fakeregfile_128x64 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (1'b1),
        .rclk      (rclk),
        .wdata_in  (wdata),
        .waddr_in  (waddr),
        .wen_in    (wen),
        .wclk      (clk_write),
        .wmask_in  ({64{1'b1}})
    );

endmodule
