module clock_mux (
    input  clk_wb,
    input  clk_nb,
    input  en_wb,
    input  en_nb,
    output clk_out
);

wire gated_wb;
wire gated_nb;

ICGx2_ASAP7_75t_L u_gate_wb (
    .CLK(clk_wb),
    .ENA(en_wb),
    .SE(1'b0),
    .GCLK(gated_wb)
);

ICGx2_ASAP7_75t_L u_gate_nb (
    .CLK(clk_nb),
    .ENA(en_nb),
    .SE(1'b0),
    .GCLK(gated_nb)
);

OR2x2_ASAP7_75t_L u_or (
    .A(gated_wb),
    .B(gated_nb),
    .Y(clk_out)
);

endmodule
