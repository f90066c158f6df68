// Two-flip-flop synchronizer whose first stage, in the instances named by +late_sync (path ends
// separated by commas), keeps its old value for one more edge after its input changes. It stands
// in for the design's synchronizer where a zero-delay simulation must show a late resolution.
module bit_sync (
    input  clk,
    input  d,
    output q
);

reg first_stage;
reg second_stage;
reg previous;
bit late;
string names;

function automatic bit named(string names, string path);
    int start;
    start = 0;
    for (int n = 0; n <= names.len(); n++)
        if (n == names.len() || names[n] == ",") begin
            string tail;
            tail = names.substr(start, n - 1);
            start = n + 1;
            if (tail.len() > 0 && tail.len() <= path.len() &&
                path.substr(path.len() - tail.len(), path.len() - 1) == tail)
                return 1;
        end
    return 0;
endfunction

// no declarations in this block, so that %m names the instance
initial begin
    late = 0;
    if ($value$plusargs("late_sync=%s", names)) late = named(names, $sformatf("%m"));
    if (late) $display("late synchronizer %m");
end

always @(posedge clk) begin
    if (!(late && d !== previous))
        first_stage <= d;
    previous <= d;
    second_stage <= first_stage;
end

assign q = second_stage;

endmodule
