// In-flight tables and ordering waits

module esf_order (
    input  wire         clk,
    input  wire         rst,
    input  wire         enable,

    input  wire         spill_desc_valid,
    output wire         spill_desc_ready,
    input  wire [24:0]  spill_desc_seg,
    input  wire         refill_desc_valid,
    output wire         refill_desc_ready,
    input  wire [24:0]  refill_desc_seg,

    output wire         sp_prep_valid,
    output wire [2:0]   sp_prep_slot,
    output wire [24:0]  sp_prep_seg,
    input  wire         sp_prep_take,
    output wire         rf_prep_valid,
    output wire [2:0]   rf_prep_slot,
    output wire [24:0]  rf_prep_seg,
    input  wire         rf_prep_take,

    input  wire         sp_complete,
    input  wire         rf_complete,
    output wire [2:0]   sp_head_slot,
    output wire [2:0]   rf_head_slot,
    output wire [199:0] sp_seg_table,
    output wire [199:0] rf_seg_table,
    output wire         sp_empty,
    output wire         rf_empty
);

    // Port registers
    reg         sp_in_valid;
    reg  [24:0] sp_in_seg;
    reg         sp_ready;
    reg         rf_in_valid;
    reg  [24:0] rf_in_seg;
    reg         rf_ready;

    // Tables
    reg  [7:0]  sp_valid;
    reg  [24:0] sp_seg [0:7];
    reg  [7:0]  sp_wait_other [0:7];
    reg  [7:0]  sp_wait_same [0:7];
    reg  [3:0]  sp_head;
    reg  [3:0]  sp_tail;
    reg  [3:0]  sp_prep;
    reg  [7:0]  rf_valid;
    reg  [24:0] rf_seg [0:7];
    reg  [7:0]  rf_wait_other [0:7];
    reg  [3:0]  rf_head;
    reg  [3:0]  rf_tail;
    reg  [3:0]  rf_prep;

    wire [7:0] sp_done_onehot = sp_complete ? (8'd1 << sp_head[2:0]) : 8'd0;
    wire [7:0] rf_done_onehot = rf_complete ? (8'd1 << rf_head[2:0]) : 8'd0;
    wire [7:0] sp_tail_onehot = 8'd1 << sp_tail[2:0];
    wire [7:0] rf_tail_onehot = 8'd1 << rf_tail[2:0];

    // Compare new descriptors with the tables
    reg  [7:0] sp_match_rf;
    reg  [7:0] sp_match_sp;
    reg  [7:0] rf_match_sp;
    integer i;
    integer j;
    integer m;
    integer n;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            sp_match_rf[i] = rf_valid[i] & ~rf_done_onehot[i] & (rf_seg[i] == sp_in_seg);
            sp_match_sp[i] = sp_valid[i] & ~sp_done_onehot[i] & (sp_seg[i] == sp_in_seg);
            rf_match_sp[i] = sp_valid[i] & ~sp_done_onehot[i] & (sp_seg[i] == rf_in_seg);
        end
    end

    // A spill accepted in the same cycle is older
    wire       same_cycle_match = sp_in_valid & (sp_in_seg == rf_in_seg);
    wire [7:0] rf_wait_new = rf_match_sp | (same_cycle_match ? sp_tail_onehot : 8'd0);

    // Counts
    wire [3:0] sp_count = sp_tail - sp_head;
    wire [3:0] sp_queued = sp_tail - sp_prep;
    wire [3:0] rf_count = rf_tail - rf_head;
    wire [3:0] rf_queued = rf_tail - rf_prep;
    wire [3:0] sp_queued_bound = sp_queued + sp_in_valid + sp_ready - sp_prep_take;
    wire [3:0] sp_count_bound = sp_count + sp_in_valid + sp_ready - sp_complete;
    wire [3:0] rf_queued_bound = rf_queued + rf_in_valid + rf_ready - rf_prep_take;
    wire [3:0] rf_count_bound = rf_count + rf_in_valid + rf_ready - rf_complete;

    assign spill_desc_ready = sp_ready;
    assign refill_desc_ready = rf_ready;

    // Accept descriptors at the port
    always @(posedge clk) begin
        if (rst) begin
            sp_ready <= 1'b0;
            rf_ready <= 1'b0;
            sp_in_valid <= 1'b0;
            rf_in_valid <= 1'b0;
        end else begin
            sp_ready <= enable & (sp_queued_bound < 4'd4) & (sp_count_bound < 4'd8);
            rf_ready <= enable & (rf_queued_bound < 4'd4) & (rf_count_bound < 4'd8);
            sp_in_valid <= spill_desc_valid & sp_ready;
            rf_in_valid <= refill_desc_valid & rf_ready;
        end
    end

    always @(posedge clk) begin
        if (sp_ready) begin
            sp_in_seg <= spill_desc_seg;
        end
        if (rf_ready) begin
            rf_in_seg <= refill_desc_seg;
        end
    end

    // Allocate and retire spill entries
    always @(posedge clk) begin
        if (rst) begin
            sp_valid <= 8'd0;
            sp_head <= 4'd0;
            sp_tail <= 4'd0;
            sp_prep <= 4'd0;
        end else begin
            sp_valid <= (sp_valid & ~sp_done_onehot) | (sp_in_valid ? sp_tail_onehot : 8'd0);
            if (sp_in_valid) begin
                sp_tail <= sp_tail + 4'd1;
            end
            if (sp_complete) begin
                sp_head <= sp_head + 4'd1;
            end
            if (sp_prep_take) begin
                sp_prep <= sp_prep + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (rst) begin
                sp_wait_other[j] <= 8'd0;
                sp_wait_same[j] <= 8'd0;
            end else if (sp_in_valid & sp_tail_onehot[j]) begin
                sp_wait_other[j] <= sp_match_rf & ~rf_done_onehot;
                sp_wait_same[j] <= sp_match_sp;
            end else begin
                sp_wait_other[j] <= sp_wait_other[j] & ~rf_done_onehot;
                sp_wait_same[j] <= sp_wait_same[j] & ~sp_done_onehot;
            end
        end
    end

    // Allocate and retire refill entries
    always @(posedge clk) begin
        if (rst) begin
            rf_valid <= 8'd0;
            rf_head <= 4'd0;
            rf_tail <= 4'd0;
            rf_prep <= 4'd0;
        end else begin
            rf_valid <= (rf_valid & ~rf_done_onehot) | (rf_in_valid ? rf_tail_onehot : 8'd0);
            if (rf_in_valid) begin
                rf_tail <= rf_tail + 4'd1;
            end
            if (rf_complete) begin
                rf_head <= rf_head + 4'd1;
            end
            if (rf_prep_take) begin
                rf_prep <= rf_prep + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 8; m = m + 1) begin
            if (rst) begin
                rf_wait_other[m] <= 8'd0;
            end else if (rf_in_valid & rf_tail_onehot[m]) begin
                rf_wait_other[m] <= rf_wait_new;
            end else begin
                rf_wait_other[m] <= rf_wait_other[m] & ~sp_done_onehot;
            end
        end
    end

    // Store the segments
    always @(posedge clk) begin
        for (n = 0; n < 8; n = n + 1) begin
            if (sp_in_valid & sp_tail_onehot[n]) begin
                sp_seg[n] <= sp_in_seg;
            end
            if (rf_in_valid & rf_tail_onehot[n]) begin
                rf_seg[n] <= rf_in_seg;
            end
        end
    end

    // Offer the oldest unprepared entry once its waits are over
    wire [2:0] sp_prep_index = sp_prep[2:0];
    wire [2:0] rf_prep_index = rf_prep[2:0];

    assign sp_prep_valid = (sp_prep != sp_tail) & (sp_wait_other[sp_prep_index] == 8'd0) & (sp_wait_same[sp_prep_index] == 8'd0);
    assign sp_prep_slot = sp_prep_index;
    assign sp_prep_seg = sp_seg[sp_prep_index];
    assign rf_prep_valid = (rf_prep != rf_tail) & (rf_wait_other[rf_prep_index] == 8'd0);
    assign rf_prep_slot = rf_prep_index;
    assign rf_prep_seg = rf_seg[rf_prep_index];

    assign sp_head_slot = sp_head[2:0];
    assign rf_head_slot = rf_head[2:0];
    assign sp_empty = (sp_count == 4'd0) & ~sp_in_valid;
    assign rf_empty = (rf_count == 4'd0) & ~rf_in_valid;

    // Flatten the segment tables
    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : table_out
            assign sp_seg_table[25*k+24:25*k] = sp_seg[k];
            assign rf_seg_table[25*k+24:25*k] = rf_seg[k];
        end
    endgenerate

endmodule
