// Keystream buffer with reserved entries

module esf_keystream #(
    parameter DEPTH = 24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         reserve,
    output wire         can_reserve,
    input  wire         push,
    input  wire [127:0] push_data,
    input  wire         pop,
    output wire [127:0] head_data,
    output wire         head_valid,
    output wire         empty
);

    reg [127:0] entry [0:DEPTH-1];
    reg [4:0]   write_pointer;
    reg [4:0]   read_pointer;
    reg [5:0]   filled;
    reg [5:0]   reserved;
    reg         nonempty;
    reg         room;

    wire [4:0] write_next = (write_pointer == DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
    wire [4:0] read_next = (read_pointer == DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
    wire [5:0] filled_next = filled + push - pop;
    wire [5:0] reserved_next = reserved + reserve - pop;

    // Prepare both outcomes of pop, which arrives late in the cycle
    wire [5:0] filled_kept = filled + push;
    wire [5:0] reserved_kept = reserved + reserve;
    wire       nonempty_if_pop = filled_kept > 6'd1;
    wire       nonempty_if_kept = filled_kept != 6'd0;
    wire       room_if_pop = reserved_kept < DEPTH + 1;
    wire       room_if_kept = reserved_kept < DEPTH;

    assign head_data = entry[read_pointer];
    assign head_valid = nonempty;
    assign can_reserve = room;
    assign empty = (reserved == 6'd0);

    // Store a response
    always @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= push_data;
        end
    end

    // Move the pointers
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
        end else begin
            if (push) begin
                write_pointer <= write_next;
            end
            if (pop) begin
                read_pointer <= read_next;
            end
        end
    end

    // Count filled and reserved entries
    always @(posedge clk) begin
        if (rst) begin
            filled <= 6'd0;
            reserved <= 6'd0;
            nonempty <= 1'b0;
            room <= 1'b0;
        end else begin
            filled <= filled_next;
            reserved <= reserved_next;
            nonempty <= pop ? nonempty_if_pop : nonempty_if_kept;
            room <= pop ? room_if_pop : room_if_kept;
        end
    end

endmodule
