`timescale 1ns / 1ps

module scan_shift_tb;

localparam int CHAINS = 12;
localparam real HALF_PERIOD = 5.0;

// beyond the longest chain, so every chain shows this many bits at its output
localparam int CHECKED_BITS = 256;

logic clk_wb = 1'b0;
logic clk_nb = 1'b0;
logic clk_cfg = 1'b0;
logic scan_clk = 1'b0;
logic rst_core_n = 1'b0;
logic rst_cfg_n = 1'b0;
logic scan_mode = 1'b1;
logic scan_en = 1'b1;
logic [CHAINS-1:0] scan_in = '0;
wire [CHAINS-1:0] scan_out;

colfax_dpd dut (
    .clk_wb     (clk_wb),
    .clk_nb     (clk_nb),
    .clk_cfg    (clk_cfg),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
);

int length [CHAINS];
int lockups [CHAINS];
int chain_count;
int seed;
int cycles;
bit pattern [CHAINS][$];
int checked [CHAINS];
int wrong [CHAINS];
int first_wrong [CHAINS];

// expected output after the clock edge of the given cycle
// Every SDFH stage delays a bit by one cycle and inverts it. A lockup latch passes it half a cycle
// later, within the same cycle and without inversion, so it adds nothing here.
function automatic logic expected_bit(int chain, int cycle);
    int entered = cycle - length[chain] + 1;
    if (entered < 0)
        return 1'bx;
    return pattern[chain][entered] ^ logic'(length[chain] % 2);
endfunction

initial begin
    if (!$value$plusargs("chains=%d", chain_count))
        $fatal(1, "no +chains given");
    if (chain_count != CHAINS)
        $fatal(1, "the chain report has %0d chains, the block %0d", chain_count, CHAINS);
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1)
            $fatal(1, "no length for chain %0d", chain);
        if (!$value$plusargs($sformatf("lockups%0d=%%d", chain), lockups[chain]))
            $fatal(1, "no lockup count for chain %0d", chain);
        if (length[chain] + CHECKED_BITS > cycles)
            cycles = length[chain] + CHECKED_BITS;
        checked[chain] = 0;
        wrong[chain] = 0;
        first_wrong[chain] = -1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
        for (int cycle = 0; cycle < cycles; cycle++)
            pattern[chain].push_back(1'($urandom));

    // scan_mode is set while both resets are low, and stays set
    #(4 * HALF_PERIOD);

    // shift
    // Inputs change while scan_clk is low, and outputs are read after the falling edge that follows
    // each rising edge, when every lockup latch has passed its bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++)
            scan_in[chain] = pattern[chain][cycle];
        #(HALF_PERIOD) scan_clk = 1'b1;
        #(HALF_PERIOD) scan_clk = 1'b0;
        #(HALF_PERIOD / 5);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            expected = expected_bit(chain, cycle);
            if (expected === 1'bx)
                continue;
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
                if (wrong[chain] == 0)
                    first_wrong[chain] = cycle;
                wrong[chain]++;
            end
        end
    end

    // results
    begin
        int failed;
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d length %0d lockups %0d: %0d bits checked, %0d wrong%s", chain,
                     length[chain], lockups[chain], checked[chain], wrong[chain],
                     wrong[chain] ? $sformatf(", first at cycle %0d", first_wrong[chain]) : "");
            if (wrong[chain] > 0 || checked[chain] < CHECKED_BITS) begin
                $error("chain %0d does not shift its pattern through %0d flip-flops", chain, length[chain]);
                failed++;
            end
        end
        if (failed > 0)
            $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        else
            $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
end

endmodule

module scan_shift_clock_gate (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

reg enable;

/* verilator lint_off LATCH */
always @(CLK or ENA or SE) begin
    if (!CLK)
        enable = ENA | SE;
end
/* verilator lint_on LATCH */

assign GCLK = CLK & enable;

endmodule
