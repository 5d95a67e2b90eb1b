// GHASH MAC engine

module esf_mac #(
    parameter DIGIT_W = 128
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   rst_group,
    input  wire         scan_en,

    input  wire         sp_valid,
    output wire         sp_ready,
    input  wire [127:0] sp_data,
    input  wire [1:0]   sp_ctx,
    input  wire [7:0]   sp_pow,
    input  wire         sp_first,
    input  wire         sp_last,

    input  wire         rf_valid,
    output wire         rf_ready,
    input  wire [127:0] rf_data,
    input  wire [1:0]   rf_ctx,
    input  wire [7:0]   rf_pow,
    input  wire         rf_first,
    input  wire         rf_last,

    output wire         res_valid,
    output wire [1:0]   res_ctx,
    output wire [127:0] res_s,

    input  wire         key_start,
    input  wire [127:0] key_h,
    output wire         key_busy,
    output wire         key_done
);

    localparam integer PASSES = 128 / DIGIT_W;
    localparam [7:0] ACCEPT_GAP = PASSES[7:0] - 8'd1;

    // Bus bit 8k+7-j holds coefficient 8k+j, so the same wiring converts in both directions
    function [127:0] swap_bit_order;
        input [127:0] value;
        integer p;
        begin
            for (p = 0; p < 128; p = p + 1)
                swap_bit_order[p] = value[8 * (p / 8) + 7 - (p % 8)];
        end
    endfunction

    reg         refill_turn_q;

    reg         spill_hold_valid_q;
    reg [127:0] spill_hold_data_q;
    reg [1:0]   spill_hold_ctx_q;
    reg [7:0]   spill_hold_pow_q;
    reg         spill_hold_first_q;
    reg         spill_hold_last_q;
    reg         refill_hold_valid_q;
    reg [127:0] refill_hold_data_q;
    reg         refill_hold_ctx_q;
    reg [7:0]   refill_hold_pow_q;
    reg         refill_hold_first_q;
    reg         refill_hold_last_q;

    reg         block_valid_q;
    reg [127:0] block_data_q;
    reg [1:0]   block_ctx_q;
    reg         block_first_q;
    reg         block_last_q;
    reg         block_square_q;

    reg [127:0] operand_q;
    reg [127:0] power_q;
    reg         operand_valid_q;
    reg         operand_key_q;
    reg [1:0]   operand_ctx_q;
    reg         operand_first_q;
    reg         operand_last_q;

    reg         partial_key_q;
    reg [1:0]   partial_ctx_q;
    reg         partial_first_q;
    reg         partial_last_q;

    reg         product_key_q;
    reg [1:0]   product_ctx_q;
    reg         product_last_q;

    reg [127:0] accumulator0_q;
    reg [127:0] accumulator1_q;
    reg [127:0] accumulator2_q;
    reg [127:0] accumulator3_q;
    reg [127:0] result_q;
    reg         result_valid_q;
    reg [1:0]   result_ctx_q;

    reg [127:0] hash_key_q;
    reg [127:0] hash_square_q;
    reg         key_busy_q;
    reg         key_first_q;
    reg [7:0]   key_power_q;
    reg         key_done_q;

    wire [127:0] product;
    wire         product_valid;
    wire         multiplier_busy;
    wire         multiplier_clock;

    wire [63:0]  power_low_rdata;
    wire [63:0]  power_high_rdata;

    // Arbitrate the ports, round robin per block. The grant and the hold registers are flops, so that every ready
    // and the block select come from flops. The granted port's block enters the block stage; the block of the other
    // port waits in its hold register.
    wire accept_open;
    wire slot_open;
    wire spill_granted;
    wire refill_granted;
    wire spill_drain;
    wire refill_drain;
    wire spill_direct;
    wire refill_direct;
    wire spill_accept;
    wire refill_accept;
    wire spill_take;
    wire refill_take;
    wire accept;
    wire spill_hold_next;
    wire refill_hold_next;
    wire grant_switch;
    wire grant_idle;

    assign accept_open = ~rst & ~key_busy_q & slot_open;
    assign spill_granted = accept_open & ~refill_turn_q;
    assign refill_granted = accept_open & refill_turn_q;
    assign spill_drain = spill_granted & spill_hold_valid_q;
    assign refill_drain = refill_granted & refill_hold_valid_q;
    assign sp_ready = ~rst & ~key_busy_q & (~spill_hold_valid_q | spill_drain);
    assign rf_ready = ~rst & ~key_busy_q & (~refill_hold_valid_q | refill_drain);
    assign spill_accept = sp_valid & sp_ready;
    assign refill_accept = rf_valid & rf_ready;
    assign spill_direct = spill_granted & ~spill_hold_valid_q & sp_valid;
    assign refill_direct = refill_granted & ~refill_hold_valid_q & rf_valid;
    assign spill_take = spill_drain | spill_direct;
    assign refill_take = refill_drain | refill_direct;
    assign accept = spill_take | refill_take;

    // Hold a block that does not enter the block stage
    assign spill_hold_next = (spill_accept & ~spill_direct) | (spill_hold_valid_q & ~spill_drain);
    assign refill_hold_next = (refill_accept & ~refill_direct) | (refill_hold_valid_q & ~refill_drain);

    // Keep the registers that have copies below apart from them, so that the control logic has its own flops
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            spill_hold_valid_q <= 1'b0;
            refill_hold_valid_q <= 1'b0;
        end else begin
            spill_hold_valid_q <= spill_hold_next;
            refill_hold_valid_q <= refill_hold_next;
        end
    end

    always @(posedge clk) begin
        if (sp_ready) begin
            spill_hold_data_q <= sp_data;
            spill_hold_ctx_q <= sp_ctx;
            spill_hold_pow_q <= sp_pow;
            spill_hold_first_q <= sp_first;
            spill_hold_last_q <= sp_last;
        end
        if (rf_ready) begin
            refill_hold_data_q <= rf_data;
            refill_hold_ctx_q <= rf_ctx[0];
            refill_hold_pow_q <= rf_pow;
            refill_hold_first_q <= rf_first;
            refill_hold_last_q <= rf_last;
        end
    end

    // Pass the grant after a block when the other port waits; give it to the refill port when all is idle
    assign grant_switch = refill_turn_q ? (spill_hold_next & (refill_take | ~refill_hold_next))
                                        : (refill_hold_next & (spill_take | ~spill_hold_next));
    assign grant_idle = ~spill_hold_next & ~refill_hold_next & ~accept;

    always @(posedge clk) begin
        if (rst)
            refill_turn_q <= 1'b1;
        else if (grant_switch)
            refill_turn_q <= ~refill_turn_q;
        else if (grant_idle)
            refill_turn_q <= 1'b1;
    end

    // Space the blocks by the passes of one product
    generate
        if (PASSES == 1) begin : every_cycle
            assign slot_open = 1'b1;
        end else begin : every_pass
            reg [7:0] accept_wait_q;

            always @(posedge clk) begin
                if (rst)
                    accept_wait_q <= 8'd0;
                else if (accept)
                    accept_wait_q <= ACCEPT_GAP;
                else if (accept_wait_q != 8'd0)
                    accept_wait_q <= accept_wait_q - 8'd1;
            end

            assign slot_open = accept_wait_q == 8'd0;
        end
    endgenerate

    // Select the block from the grant and the hold flags only
    wire [1:0]   accept_ctx;
    wire [7:0]   accept_pow;
    wire         accept_first;
    wire         accept_last;
    wire         accept_from_memory;

    assign accept_ctx = refill_turn_q ? (refill_hold_valid_q ? {1'b1, refill_hold_ctx_q} : rf_ctx)
                                      : (spill_hold_valid_q ? spill_hold_ctx_q : sp_ctx);
    assign accept_pow = refill_turn_q ? (refill_hold_valid_q ? refill_hold_pow_q : rf_pow)
                                      : (spill_hold_valid_q ? spill_hold_pow_q : sp_pow);
    assign accept_first = refill_turn_q ? (refill_hold_valid_q ? refill_hold_first_q : rf_first)
                                        : (spill_hold_valid_q ? spill_hold_first_q : sp_first);
    assign accept_last = refill_turn_q ? (refill_hold_valid_q ? refill_hold_last_q : rf_last)
                                       : (spill_hold_valid_q ? spill_hold_last_q : sp_last);
    assign accept_from_memory = accept_pow > 8'd2;

    // Register the block's tags
    always @(posedge clk) begin
        if (accept_open) begin
            block_ctx_q <= accept_ctx;
            block_first_q <= accept_first;
            block_last_q <= accept_last;
            block_square_q <= accept_pow == 8'd2;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        if (rst)
            block_valid_q <= 1'b0;
        else
            block_valid_q <= accept;
    end

    // Read H^pow at address pow-3 with the acceptance, write H^k during key load
    wire       key_product;
    wire       key_write;
    wire       power_enable;
    wire [6:0] power_address;

    assign key_product = product_valid & product_key_q & key_busy_q & ~key_first_q;
    assign key_write = key_product & (key_power_q != 8'd2);
    assign power_enable = (accept & accept_from_memory) | key_write;
    assign power_address = key_write ? key_power_q[6:0] - 7'd3 : accept_pow[6:0] - 7'd3;

    esf_sram_128x64 u_kpow_lo (
        .clk(clk),
        .ce(power_enable),
        .we(key_write),
        .addr(power_address),
        .wdata(product[63:0]),
        .rdata(power_low_rdata)
    );

    esf_sram_128x64 u_kpow_hi (
        .clk(clk),
        .ce(power_enable),
        .we(key_write),
        .addr(power_address),
        .wdata(product[127:64]),
        .rdata(power_high_rdata)
    );

    // Issue key-power products; only here the multiplier waits on its own result
    wire key_issue_first;
    wire key_issue_next;
    wire key_issue;
    wire operand_load;

    assign key_issue_first = key_busy_q & key_first_q & ~block_valid_q & ~operand_valid_q & ~multiplier_busy;
    assign key_issue_next = key_product & (key_power_q != 8'd130);
    assign key_issue = key_issue_first | key_issue_next;
    assign operand_load = block_valid_q | key_issue;

    // Load the operand tags
    always @(posedge clk) begin
        if (block_valid_q) begin
            operand_key_q <= 1'b0;
            operand_ctx_q <= block_ctx_q;
            operand_first_q <= block_first_q;
            operand_last_q <= block_last_q;
        end else if (key_issue) begin
            operand_key_q <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            operand_valid_q <= 1'b0;
        else
            operand_valid_q <= operand_load;
    end

    // Gate the multiplier while no product is in flight
    esf_icg u_multiplier_gate (
        .clk(clk),
        .en(rst | operand_valid_q | multiplier_busy),
        .scan_en(scan_en),
        .gclk(multiplier_clock)
    );

    esf_gfmul #(
        .DIGIT_W(DIGIT_W)
    ) u_gfmul (
        .clk(multiplier_clock),
        .rst(rst),
        .start(operand_valid_q),
        .a(operand_q),
        .b(power_q),
        .product(product),
        .product_valid(product_valid),
        .busy(multiplier_busy)
    );

    // Copy the selects of the slice stack for each group of 32 slices
    // Each copy drives only its own group's bits, so that no select runs the length of the stack. Flat synthesis
    // merges equal registers (opt_merge), so each copy has an always block of its own with the keep attribute,
    // which Yosys passes on to the flop.
    wire [127:0] accept_data;
    wire [127:0] accept_swapped = swap_bit_order(accept_data);
    wire [127:0] power_rdata = {power_high_rdata, power_low_rdata};
    wire [127:0] sum;
    wire [127:0] key_swapped = swap_bit_order(key_h);
    wire         square_write = key_product & (key_power_q == 8'd2);

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : slice_group
            localparam integer LOW = 32 * group;

            reg         refill_turn_copy_q;
            reg         spill_hold_valid_copy_q;
            reg         refill_hold_valid_copy_q;
            reg         block_valid_copy_q;
            reg         block_from_memory_copy_q;
            reg         key_first_copy_q;
            reg [1:0]   product_ctx_copy_q;
            reg         product_first_copy_q;
            wire [31:0] accumulator_select;

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    refill_turn_copy_q <= 1'b1;
                else if (grant_switch)
                    refill_turn_copy_q <= ~refill_turn_copy_q;
                else if (grant_idle)
                    refill_turn_copy_q <= 1'b1;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    spill_hold_valid_copy_q <= 1'b0;
                else
                    spill_hold_valid_copy_q <= spill_hold_next;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    refill_hold_valid_copy_q <= 1'b0;
                else
                    refill_hold_valid_copy_q <= refill_hold_next;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    block_valid_copy_q <= 1'b0;
                else
                    block_valid_copy_q <= accept;
            end

            (* keep *)
            always @(posedge clk) begin
                if (accept_open)
                    block_from_memory_copy_q <= accept_from_memory;
            end

            (* keep *)
            always @(posedge clk) begin
                if (rst)
                    key_first_copy_q <= 1'b0;
                else if (key_start)
                    key_first_copy_q <= 1'b1;
                else if (key_issue_first)
                    key_first_copy_q <= 1'b0;
            end

            (* keep *)
            always @(posedge clk) begin
                product_ctx_copy_q <= partial_ctx_q;
            end

            (* keep *)
            always @(posedge clk) begin
                product_first_copy_q <= partial_first_q;
            end

            // Select the block
            assign accept_data[LOW +: 32] = refill_turn_copy_q ? (refill_hold_valid_copy_q ? refill_hold_data_q[LOW +: 32] : rf_data[LOW +: 32])
                                                               : (spill_hold_valid_copy_q ? spill_hold_data_q[LOW +: 32] : sp_data[LOW +: 32]);

            // Register the block in GHASH bit order, which swaps bits within a byte only
            always @(posedge clk) begin
                if (accept_open)
                    block_data_q[LOW +: 32] <= accept_swapped[LOW +: 32];
            end

            // Load the operands
            always @(posedge clk) begin
                if (block_valid_copy_q) begin
                    operand_q[LOW +: 32] <= block_data_q[LOW +: 32];
                    if (block_from_memory_copy_q)
                        power_q[LOW +: 32] <= power_rdata[LOW +: 32];
                    else if (block_square_q)
                        power_q[LOW +: 32] <= hash_square_q[LOW +: 32];
                    else
                        power_q[LOW +: 32] <= hash_key_q[LOW +: 32];
                end else if (key_issue) begin
                    operand_q[LOW +: 32] <= key_first_copy_q ? hash_key_q[LOW +: 32] : product[LOW +: 32];
                    power_q[LOW +: 32] <= hash_key_q[LOW +: 32];
                end
            end

            // Add the product to its context
            assign accumulator_select = product_ctx_copy_q[1] ? (product_ctx_copy_q[0] ? accumulator3_q[LOW +: 32] : accumulator2_q[LOW +: 32])
                                                              : (product_ctx_copy_q[0] ? accumulator1_q[LOW +: 32] : accumulator0_q[LOW +: 32]);
            assign sum[LOW +: 32] = (product_first_copy_q ? 32'd0 : accumulator_select) ^ product[LOW +: 32];

            // Hold H and H^2; the reset comes from the group's own copy of the MAC reset
            always @(posedge clk) begin
                if (rst_group[group]) begin
                    hash_key_q[LOW +: 32] <= 32'd0;
                    hash_square_q[LOW +: 32] <= 32'd0;
                end else begin
                    if (key_start)
                        hash_key_q[LOW +: 32] <= key_swapped[LOW +: 32];
                    if (square_write)
                        hash_square_q[LOW +: 32] <= product[LOW +: 32];
                end
            end
        end
    endgenerate

    // Carry the block tags beside the multiplier
    (* keep *)
    always @(posedge clk) begin
        partial_key_q <= operand_key_q;
        partial_ctx_q <= operand_ctx_q;
        partial_first_q <= operand_first_q;
        partial_last_q <= operand_last_q;
        product_key_q <= partial_key_q;
        product_ctx_q <= partial_ctx_q;
        product_last_q <= partial_last_q;
    end

    // Accumulate by context; the last block goes to the result register instead
    wire         accumulate;

    assign accumulate = product_valid & ~product_key_q;

    always @(posedge clk) begin
        if (accumulate & ~product_last_q & (product_ctx_q == 2'd0))
            accumulator0_q <= sum;
        if (accumulate & ~product_last_q & (product_ctx_q == 2'd1))
            accumulator1_q <= sum;
        if (accumulate & ~product_last_q & (product_ctx_q == 2'd2))
            accumulator2_q <= sum;
        if (accumulate & ~product_last_q & (product_ctx_q == 2'd3))
            accumulator3_q <= sum;
        if (accumulate & product_last_q) begin
            result_q <= sum;
            result_ctx_q <= product_ctx_q;
        end
    end

    always @(posedge clk) begin
        if (rst)
            result_valid_q <= 1'b0;
        else
            result_valid_q <= accumulate & product_last_q;
    end

    assign res_valid = result_valid_q;
    assign res_ctx = result_ctx_q;
    assign res_s = swap_bit_order(result_q);

    // Sequence the key load
    (* keep *)
    always @(posedge clk) begin
        if (rst) begin
            key_busy_q <= 1'b0;
            key_first_q <= 1'b0;
            key_power_q <= 8'd0;
        end else if (key_start) begin
            key_busy_q <= 1'b1;
            key_first_q <= 1'b1;
            key_power_q <= 8'd2;
        end else begin
            if (key_issue_first)
                key_first_q <= 1'b0;
            if (key_product)
                key_power_q <= key_power_q + 8'd1;
            if (key_product & (key_power_q == 8'd130))
                key_busy_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            key_done_q <= 1'b0;
        else
            key_done_q <= key_product & (key_power_q == 8'd130) & ~key_start;
    end

    assign key_busy = key_busy_q;
    assign key_done = key_done_q;

endmodule
