// AXI4 manager

module esf_axi (
    input  wire         clk,
    input  wire         rst,

    input  wire         sp_aw_valid,
    output wire         sp_aw_ready,
    input  wire [39:0]  sp_aw_addr,
    input  wire [7:0]   sp_aw_len,
    input  wire         sp_w_valid,
    output wire         sp_w_ready,
    input  wire [127:0] sp_w_data,
    input  wire         sp_w_last,
    output wire         sp_b_valid,
    output wire         sp_b_err,

    input  wire         evict_valid,
    output wire         evict_ready,
    input  wire [39:0]  evict_addr,
    input  wire [127:0] evict_data,
    output wire         evict_rsp_valid,
    output wire         evict_rsp_err,

    input  wire         rf_ar_valid,
    output wire         rf_ar_ready,
    input  wire [39:0]  rf_ar_addr,
    input  wire [7:0]   rf_ar_len,
    output wire         rf_r_valid,
    input  wire         rf_r_ready,
    output wire [127:0] rf_r_data,
    output wire         rf_r_err,

    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [39:0]  fill_addr,
    output wire         fill_rsp_valid,
    output wire [127:0] fill_rsp_data,
    output wire         fill_rsp_err,

    output wire         idle,

    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [3:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [127:0] m_axi_wdata,
    output wire [15:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [3:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [3:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [3:0]   m_axi_rid,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast
);

    assign m_axi_awsize = 3'd4;
    assign m_axi_awburst = 2'b01;
    assign m_axi_arsize = 3'd4;
    assign m_axi_arburst = 2'b01;
    assign m_axi_wstrb = 16'hFFFF;

    // Eviction buffer
    reg         evict_full;
    reg         evict_aw_done;
    reg  [39:0] evict_hold_addr;
    reg  [127:0] evict_hold_data;
    reg         evict_ready_q;

    // Write order and outstanding counts
    wire        order_head;
    wire        order_valid;
    wire [3:0]  order_count;
    reg  [6:0]  writes_outstanding;
    reg  [6:0]  reads_outstanding;
    reg         aw_prefer_evict;
    reg         ar_prefer_fill;

    // Grant the write address channel
    wire aw_slice_ready;
    // Let a W beat follow its AW only after the port took the AW, and keep room for the two AWs in the slice
    wire aw_room = aw_slice_ready & (order_count < 4'd6);
    wire aw_taken = m_axi_awvalid & m_axi_awready;
    wire evict_aw_request = evict_full & ~evict_aw_done;
    wire grant_evict_aw = aw_room & evict_aw_request & (aw_prefer_evict | ~sp_aw_valid);
    wire grant_spill_aw = aw_room & sp_aw_valid & ~grant_evict_aw;
    wire aw_issue = grant_evict_aw | grant_spill_aw;
    wire [51:0] aw_word = grant_evict_aw ? {4'd1, evict_hold_addr, 8'd0} : {4'd0, sp_aw_addr, sp_aw_len};

    assign sp_aw_ready = grant_spill_aw;

    esf_slice #(
        .WIDTH(52)
    ) u_aw_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(aw_issue),
        .in_ready(aw_slice_ready),
        .in_data(aw_word),
        .out_valid(m_axi_awvalid),
        .out_ready(m_axi_awready),
        .out_data({m_axi_awid, m_axi_awaddr, m_axi_awlen})
    );

    // Keep W in the order of AW
    wire w_slice_ready;
    wire w_from_spill = order_valid & ~order_head & sp_w_valid;
    wire w_from_evict = order_valid & order_head;
    wire w_issue = w_slice_ready & (w_from_spill | w_from_evict);
    wire w_done = w_issue & (order_head | sp_w_last);
    wire [128:0] w_word = order_head ? {1'b1, evict_hold_data} : {sp_w_last, sp_w_data};

    assign sp_w_ready = w_slice_ready & order_valid & ~order_head;

    esf_fifo #(
        .WIDTH(1),
        .DEPTH_LOG2(3)
    ) u_write_order (
        .clk(clk),
        .rst(rst),
        .push(aw_taken),
        .push_data(m_axi_awid == 4'd1),
        .pop(w_done),
        .head_data(order_head),
        .head_valid(order_valid),
        .count(order_count)
    );

    esf_slice #(
        .WIDTH(129),
        .RESET_MASK({1'b1, 128'd0})
    ) u_w_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(w_issue),
        .in_ready(w_slice_ready),
        .in_data(w_word),
        .out_valid(m_axi_wvalid),
        .out_ready(m_axi_wready),
        .out_data({m_axi_wlast, m_axi_wdata})
    );

    // Hold an eviction until its W beat leaves
    wire evict_take = evict_valid & evict_ready_q;
    wire evict_w_sent = w_issue & order_head;

    always @(posedge clk) begin
        if (rst) begin
            evict_full <= 1'b0;
            evict_aw_done <= 1'b0;
            evict_ready_q <= 1'b0;
            aw_prefer_evict <= 1'b0;
        end else begin
            if (evict_take) begin
                evict_full <= 1'b1;
                evict_aw_done <= 1'b0;
            end else if (evict_w_sent) begin
                evict_full <= 1'b0;
            end
            if (grant_evict_aw) begin
                evict_aw_done <= 1'b1;
            end
            evict_ready_q <= ~evict_full & ~evict_take;
            if (aw_issue) begin
                aw_prefer_evict <= grant_spill_aw;
            end
        end
    end

    always @(posedge clk) begin
        if (evict_take) begin
            evict_hold_addr <= evict_addr;
            evict_hold_data <= evict_data;
        end
    end

    assign evict_ready = evict_ready_q;

    // Register the write response
    reg        bready_q;
    reg        b_valid_q;
    reg  [3:0] b_id_q;
    reg  [1:0] b_resp_q;

    always @(posedge clk) begin
        if (rst) begin
            bready_q <= 1'b0;
            b_valid_q <= 1'b0;
        end else begin
            bready_q <= 1'b1;
            b_valid_q <= m_axi_bvalid & bready_q;
        end
    end

    always @(posedge clk) begin
        if (m_axi_bvalid & bready_q) begin
            b_id_q <= m_axi_bid;
            b_resp_q <= m_axi_bresp;
        end
    end

    assign m_axi_bready = bready_q;
    assign sp_b_valid = b_valid_q & (b_id_q != 4'd1);
    assign sp_b_err = b_resp_q != 2'b00;
    assign evict_rsp_valid = b_valid_q & (b_id_q == 4'd1);
    assign evict_rsp_err = b_resp_q != 2'b00;

    // Grant the read address channel
    wire ar_slice_ready;
    wire grant_fill = ar_slice_ready & fill_valid & (ar_prefer_fill | ~rf_ar_valid);
    wire grant_refill_ar = ar_slice_ready & rf_ar_valid & ~grant_fill;
    wire ar_issue = grant_fill | grant_refill_ar;
    wire [51:0] ar_word = grant_fill ? {4'd1, fill_addr, 8'd0} : {4'd0, rf_ar_addr, rf_ar_len};

    assign fill_ready = grant_fill;
    assign rf_ar_ready = grant_refill_ar;

    esf_slice #(
        .WIDTH(52)
    ) u_ar_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(ar_issue),
        .in_ready(ar_slice_ready),
        .in_data(ar_word),
        .out_valid(m_axi_arvalid),
        .out_ready(m_axi_arready),
        .out_data({m_axi_arid, m_axi_araddr, m_axi_arlen})
    );

    always @(posedge clk) begin
        if (rst) begin
            ar_prefer_fill <= 1'b0;
        end else if (ar_issue) begin
            ar_prefer_fill <= grant_refill_ar;
        end
    end

    // Route read data by id
    wire         r_valid;
    wire [3:0]   r_id;
    wire [127:0] r_data;
    wire [1:0]   r_resp;
    wire         r_last;
    wire         r_is_fill = r_id == 4'd1;
    wire         r_take = r_valid & (r_is_fill | rf_r_ready);

    esf_slice #(
        .WIDTH(135)
    ) u_r_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(m_axi_rvalid),
        .in_ready(m_axi_rready),
        .in_data({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
        .out_valid(r_valid),
        .out_ready(r_is_fill | rf_r_ready),
        .out_data({r_id, r_data, r_resp, r_last})
    );

    assign fill_rsp_valid = r_valid & r_is_fill;
    assign fill_rsp_data = r_data;
    assign fill_rsp_err = r_resp != 2'b00;
    assign rf_r_valid = r_valid & ~r_is_fill;
    assign rf_r_data = r_data;
    assign rf_r_err = r_resp != 2'b00;

    // Count outstanding transactions
    always @(posedge clk) begin
        if (rst) begin
            writes_outstanding <= 7'd0;
            reads_outstanding <= 7'd0;
        end else begin
            writes_outstanding <= writes_outstanding + aw_issue - b_valid_q;
            reads_outstanding <= reads_outstanding + ar_issue - {6'd0, r_take & r_last};
        end
    end

    assign idle = (writes_outstanding == 7'd0) & (reads_outstanding == 7'd0) & ~evict_full;

endmodule
