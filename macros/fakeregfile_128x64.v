module fakeregfile_128x64 (
    output     [63:0] rdata_out,
    input      [6:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [63:0] wdata_in,
    input      [6:0]  waddr_in,
    input             wen_in,
    input             wclk,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:127];
    reg [63:0] read_word;
    reg [31:0] read_count;
    reg [31:0] spoiled_count;

    // same-step detection
    // each port flips its own marker with a blocking assignment and copies it with a non-blocking one,
    // so the two differ only between that port's edge and the end of the time step.
    reg        write_marker;
    reg        write_settled;
    reg [6:0]  write_address;
    reg        read_marker;
    reg        read_settled;
    reg [6:0]  read_address;

    initial begin
        write_marker = 1'b0;
        write_settled = 1'b0;
        read_marker = 1'b0;
        read_settled = 1'b0;
        write_address = 7'd0;
        read_address = 7'd0;
        read_count = 32'd0;
        spoiled_count = 32'hFFFF_FFFF;
    end

    // a write that meets a read of the same word in its time step spoils that read
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            write_address = waddr_in;
            write_marker = ~write_marker;
            write_settled <= write_marker;
            if (read_marker != read_settled && read_address == waddr_in) begin
                spoiled_count <= read_count + 32'd1;
            end
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            read_address = raddr_in;
            read_marker = ~read_marker;
            read_settled <= read_marker;
            read_count <= read_count + 32'd1;
            if (write_marker != write_settled && write_address == raddr_in) begin
                read_word <= {64{1'bx}};
            end else begin
                read_word <= memory[raddr_in];
            end
        end
    end

    assign rdata_out = (spoiled_count == read_count) ? {64{1'bx}} : read_word;

endmodule
