module alignment_delay #(
    parameter WIDTH = 49
) (
    input                  clk,
    input                  flush,
    input      [4:0]       delay,
    input      [WIDTH-1:0] data_in,
    output reg [WIDTH-1:0] data_out
);

    reg  [5:0] write_pointer;
    reg  [5:0] written;
    reg        read_fresh;

    wire [5:0]       read_pointer = write_pointer - {1'b0, delay} - 6'd1;
    wire [WIDTH-1:0] read_word;

    delay_ram #(
        .WIDTH (WIDTH)
    ) u_ram (
        .clk   (clk),
        .waddr (write_pointer),
        .wdata (data_in),
        .raddr (read_pointer),
        .rdata (read_word)
    );

    // pointer and fill count
    // the count saturates at 32, which covers the longest delay, and marks a read as fresh
    // only once the word it returns was written after the last flush.
    always @(posedge clk) begin
        if (flush) begin
            write_pointer <= 6'd0;
            written <= 6'd0;
            read_fresh <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 6'd1;
            if (!written[5]) begin
                written <= written + 6'd1;
            end
            read_fresh <= written > {1'b0, delay};
        end
    end

    // read register
    always @(posedge clk) begin
        if (flush || !read_fresh) begin
            data_out <= {WIDTH{1'b0}};
        end else begin
            data_out <= read_word;
        end
    end

endmodule
