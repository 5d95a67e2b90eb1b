// Counter cache miss table
module esf_ctr_mshr (
    input  wire         clk,
    input  wire         rst,
    input  wire [3:0]   base_offset,

    input  wire [7:0]   look_set,
    output wire         look_busy,
    output wire         any_free,
    output wire [2:0]   free_index,
    output wire         busy_any,

    input  wire         alloc_valid,
    input  wire [7:0]   alloc_set,
    input  wire [14:0]  alloc_tag,
    input  wire         alloc_way,
    input  wire [16:0]  alloc_keep,
    input  wire         alloc_write,
    input  wire [1:0]   alloc_word,
    input  wire [31:0]  alloc_wdata,
    input  wire [3:0]   alloc_rtag,
    input  wire         alloc_evict,
    input  wire [35:0]  alloc_address,

    output reg          fill_valid,
    input  wire         fill_ready,
    output reg  [39:0]  fill_addr,

    input  wire         install_next,
    input  wire         install_valid,
    output reg  [7:0]   install_set,
    output reg  [14:0]  install_tag,
    output reg          install_way,
    output reg  [16:0]  install_keep,
    output reg          install_write,
    output reg  [1:0]   install_word,
    output reg  [31:0]  install_wdata,
    output reg  [3:0]   install_rtag,

    input  wire         evict_issue,
    input  wire [2:0]   evict_issue_index,
    input  wire         evict_done
);

    // entry state
    reg  [7:0]  need_fill;
    reg  [7:0]  wait_fill;
    reg  [7:0]  wait_evict;
    reg  [7:0]  entry_set   [0:7];
    reg  [14:0] entry_tag   [0:7];
    reg  [7:0]  entry_way;
    reg  [16:0] entry_keep  [0:7];
    reg  [7:0]  entry_write;
    reg  [1:0]  entry_word  [0:7];
    reg  [31:0] entry_wdata [0:7];
    reg  [3:0]  entry_rtag  [0:7];

    // line address bits 39:4, ctr_base + line * 16, computed before allocation
    reg  [35:0] entry_address [0:7];

    // fill and eviction response order
    reg  [2:0]  fill_order  [0:7];
    reg  [2:0]  fill_push;
    reg  [2:0]  fill_pop;
    reg  [2:0]  evict_order [0:7];
    reg  [2:0]  evict_push;
    reg  [2:0]  evict_pop;

    wire [7:0]  entry_busy;
    wire [7:0]  set_match;
    reg  [2:0]  install_index;
    wire [2:0]  head_pointer;
    wire [2:0]  head_index;
    wire [2:0]  evict_done_index;
    wire        fill_load;
    reg         fill_pending;
    reg  [2:0]  fill_index;
    reg         free_found;
    reg  [2:0]  free_first;
    integer     i;

    // busy entries and set lock
    assign entry_busy = need_fill | wait_fill | wait_evict;
    assign busy_any = |entry_busy;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : match
            assign set_match[g] = entry_busy[g] & (entry_set[g] == look_set);
        end
    endgenerate

    assign look_busy = |set_match;

    // pick lowest free entry
    always @(*) begin
        free_found = 1'b0;
        free_first = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (!entry_busy[i]) begin
                free_found = 1'b1;
                free_first = i[2:0];
            end
        end
    end

    assign any_free = free_found;
    assign free_index = free_first;

    // pick lowest entry waiting to send its fill
    always @(*) begin
        fill_pending = 1'b0;
        fill_index = 3'd0;
        for (i = 7; i >= 0; i = i - 1) begin
            if (need_fill[i]) begin
                fill_pending = 1'b1;
                fill_index = i[2:0];
            end
        end
    end

    assign fill_load = fill_pending & (!fill_valid | fill_ready);

    // Register the head of the fill order one cycle before its install. The head entry is stable from its fill
    // handshake to its install; an install in the same cycle moves the head one place on.
    assign head_pointer = fill_pop + {2'd0, install_valid};
    assign head_index = fill_order[head_pointer];

    always @(posedge clk) begin
        if (install_next) begin
            install_index <= head_index;
            install_set <= entry_set[head_index];
            install_tag <= entry_tag[head_index];
            install_way <= entry_way[head_index];
            install_keep <= entry_keep[head_index];
            install_write <= entry_write[head_index];
            install_word <= entry_word[head_index];
            install_wdata <= entry_wdata[head_index];
            install_rtag <= entry_rtag[head_index];
        end
    end

    assign evict_done_index = evict_order[evict_pop];

    // entry status
    always @(posedge clk) begin
        if (rst) begin
            need_fill <= 8'd0;
            wait_fill <= 8'd0;
            wait_evict <= 8'd0;
        end else begin
            if (alloc_valid) begin
                need_fill[free_first] <= 1'b1;
                wait_evict[free_first] <= alloc_evict;
            end

            if (fill_load) begin
                need_fill[fill_index] <= 1'b0;
                wait_fill[fill_index] <= 1'b1;
            end

            if (install_valid) begin
                wait_fill[install_index] <= 1'b0;
            end

            if (evict_done) begin
                wait_evict[evict_done_index] <= 1'b0;
            end
        end
    end

    // entry contents
    always @(posedge clk) begin
        if (alloc_valid) begin
            entry_set[free_first] <= alloc_set;
            entry_tag[free_first] <= alloc_tag;
            entry_way[free_first] <= alloc_way;
            entry_keep[free_first] <= alloc_keep;
            entry_write[free_first] <= alloc_write;
            entry_word[free_first] <= alloc_word;
            entry_wdata[free_first] <= alloc_wdata;
            entry_rtag[free_first] <= alloc_rtag;
            entry_address[free_first] <= alloc_address;
        end
    end

    // fill request register
    always @(posedge clk) begin
        if (rst) begin
            fill_valid <= 1'b0;
        end else if (fill_load) begin
            fill_valid <= 1'b1;
        end else if (fill_ready) begin
            fill_valid <= 1'b0;
        end
    end

    // Load the line address stored at allocation; no add in this path
    always @(posedge clk) begin
        if (fill_load) begin
            fill_addr <= {entry_address[fill_index], base_offset};
        end
    end

    // fill order queue
    always @(posedge clk) begin
        if (rst) begin
            fill_push <= 3'd0;
            fill_pop <= 3'd0;
        end else begin
            if (fill_load) begin
                fill_push <= fill_push + 3'd1;
            end

            if (install_valid) begin
                fill_pop <= fill_pop + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (fill_load) begin
            fill_order[fill_push] <= fill_index;
        end
    end

    // eviction order queue
    always @(posedge clk) begin
        if (rst) begin
            evict_push <= 3'd0;
            evict_pop <= 3'd0;
        end else begin
            if (evict_issue) begin
                evict_push <= evict_push + 3'd1;
            end

            if (evict_done) begin
                evict_pop <= evict_pop + 3'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (evict_issue) begin
            evict_order[evict_push] <= evict_issue_index;
        end
    end

endmodule
