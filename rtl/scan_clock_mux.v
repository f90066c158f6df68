module scan_clock_mux (
    input  clk,
    input  scan_clk,
    input  scan_mode,
    output clk_out
);

wire scan_mode_n;

INVx2_ASAP7_75t_L u_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
);

AO22x2_ASAP7_75t_L u_mux (
    .A1(clk),
    .A2(scan_mode_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_out)
);

endmodule
