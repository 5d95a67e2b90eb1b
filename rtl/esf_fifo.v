// Small synchronous FIFO

module esf_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH_LOG2 = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                push,
    input  wire [WIDTH-1:0]    push_data,
    input  wire                pop,
    output wire [WIDTH-1:0]    head_data,
    output wire                head_valid,
    output wire [DEPTH_LOG2:0] count
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      entry [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] write_pointer;
    reg [DEPTH_LOG2-1:0] read_pointer;
    reg [DEPTH_LOG2:0]   level;
    reg                  nonempty;

    assign head_data = entry[read_pointer];
    assign head_valid = nonempty;
    assign count = level;

    // Write an entry
    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    // Move the pointers
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {DEPTH_LOG2{1'b0}};
            read_pointer <= {DEPTH_LOG2{1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
        end
    end

    // Count the entries
    // Both outcomes of pop are prepared, because pop arrives late in the cycle.
    wire [DEPTH_LOG2:0] level_kept = level + push;
    wire                nonempty_if_pop = level_kept > 1;
    wire                nonempty_if_kept = level_kept != 0;

    always @(posedge clk) begin
        if (rst) begin
            level <= {(DEPTH_LOG2 + 1){1'b0}};
            nonempty <= 1'b0;
        end else begin
            level <= level_kept - pop;
            nonempty <= pop ? nonempty_if_pop : nonempty_if_kept;
        end
    end

endmodule
