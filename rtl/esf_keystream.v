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

    // The head is a register of its own, read one ahead from DEPTH - 1 stored entries,
    // so that the read multiplexer ends in a flop and the consumer starts from one.
    localparam STORED = DEPTH - 1;

    reg [127:0] entry [0:STORED-1];
    reg [127:0] head;
    reg         head_full;
    reg [4:0]   write_pointer;
    reg [4:0]   read_pointer;
    reg [5:0]   stored;
    reg         stored_nonempty;
    reg [5:0]   reserved;
    reg         room;

    wire [4:0] write_next = (write_pointer == STORED - 1) ? 5'd0 : write_pointer + 5'd1;
    wire [4:0] read_next = (read_pointer == STORED - 1) ? 5'd0 : read_pointer + 5'd1;

    // Refill the head from the store, or straight from the response into an empty head
    // Where a response goes does not depend on pop, which arrives late in the cycle.
    wire load_head = ~head_full | pop;
    wire take_stored = load_head & stored_nonempty;
    wire pass = ~head_full & ~stored_nonempty & push;
    wire store = push & ~pass;

    // Prepare both outcomes of pop
    wire [5:0] stored_kept = stored + store;
    wire [5:0] reserved_kept = reserved + reserve;
    wire       take_if_kept = ~head_full & stored_nonempty;
    wire       stored_if_pop = stored_kept > {5'd0, stored_nonempty};
    wire       stored_if_kept = stored_kept > {5'd0, take_if_kept};
    wire       room_if_pop = reserved_kept < DEPTH + 1;
    wire       room_if_kept = reserved_kept < DEPTH;

    assign head_data = head;
    assign head_valid = head_full;
    assign can_reserve = room;
    assign empty = (reserved == 6'd0);

    // Store a response
    always @(posedge clk) begin
        if (store) begin
            entry[write_pointer] <= push_data;
        end
    end

    // Load the head
    always @(posedge clk) begin
        if (take_stored) begin
            head <= entry[read_pointer];
        end else if (pass) begin
            head <= push_data;
        end
    end

    // Move the pointers
    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
        end else begin
            if (store) begin
                write_pointer <= write_next;
            end
            if (take_stored) begin
                read_pointer <= read_next;
            end
        end
    end

    // Count stored and reserved entries
    always @(posedge clk) begin
        if (rst) begin
            head_full <= 1'b0;
            stored <= 6'd0;
            stored_nonempty <= 1'b0;
            reserved <= 6'd0;
            room <= 1'b0;
        end else begin
            if (load_head) begin
                head_full <= stored_nonempty | pass;
            end
            stored <= stored_kept - take_stored;
            stored_nonempty <= pop ? stored_if_pop : stored_if_kept;
            reserved <= reserved_kept - pop;
            room <= pop ? room_if_pop : room_if_kept;
        end
    end

endmodule
