module reset_sync (
    input  clk,
    input  rst_n_in,
    output rst
);

reg first_stage;
reg second_stage;

// assert and release both pass the two stages, so no flip-flop of the
// domain sees the raw pin
always @(posedge clk) begin
    first_stage <= ~rst_n_in;
    second_stage <= first_stage;
end

assign rst = second_stage;

endmodule
