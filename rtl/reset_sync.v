module reset_sync (
    input  clk,
    input  rst_n_in,
    output rst
);

reg first_stage;
reg second_stage;

// the raw reset also reaches the second stage, so reset asserts at the first
// edge that sees the pin low; release still passes through both stages
always @(posedge clk) begin
    first_stage <= ~rst_n_in;
    second_stage <= first_stage | ~rst_n_in;
end

assign rst = second_stage;

endmodule
