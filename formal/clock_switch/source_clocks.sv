module source_clocks #(
    parameter int CONFIG_MIN = 3
) (
    input      tick,
    input      wide_step,
    input      narrow_step,
    input      config_step,
    output reg clk_wb,
    output reg clk_nb,
    output reg clk_cfg
);

// A clock may toggle once it has held its level for the minimum number of
// ticks and must toggle at the maximum. clk_cfg has no maximum, so every
// ratio to the source clocks above its minimum is covered.
localparam int WIDE_MIN = 1;
localparam int WIDE_MAX = 2;
localparam int NARROW_MIN = 2;
localparam int NARROW_MAX = 2;

reg [1:0] wide_age;
reg [1:0] narrow_age;
reg [4:0] config_age;

wire wide_toggle = wide_age >= WIDE_MIN - 1 && (wide_step || wide_age == WIDE_MAX - 1);
wire narrow_toggle = narrow_age >= NARROW_MIN - 1 && (narrow_step || narrow_age == NARROW_MAX - 1);
wire config_toggle = config_age == CONFIG_MIN - 1 && config_step;

always @(posedge tick) begin
    clk_wb <= clk_wb ^ wide_toggle;
    clk_nb <= clk_nb ^ narrow_toggle;
    clk_cfg <= clk_cfg ^ config_toggle;
    wide_age <= wide_toggle ? 2'd0 : wide_age + 2'd1;
    narrow_age <= narrow_toggle ? 2'd0 : narrow_age + 2'd1;
    if (config_toggle)
        config_age <= 5'd0;
    else if (config_age < CONFIG_MIN - 1)
        config_age <= config_age + 5'd1;
end

always @* begin
    assume(wide_age < WIDE_MAX);
    assume(narrow_age < NARROW_MAX);
    assume(config_age < CONFIG_MIN);
end

endmodule
