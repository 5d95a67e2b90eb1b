// Balingen-ESF top

module esf #(
    parameter DIGIT_W = 128
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         apb_presetn,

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
    input  wire         m_axi_rlast,

    input  wire         spill_desc_valid,
    output wire         spill_desc_ready,
    input  wire [24:0]  spill_desc_seg,
    input  wire         spill_valid,
    output wire         spill_ready,
    input  wire [127:0] spill_data,
    input  wire         spill_first,
    input  wire         spill_last,
    output wire         spill_done_valid,
    input  wire         spill_done_ready,
    output wire [24:0]  spill_done_seg,
    output wire [1:0]   spill_done_err,

    input  wire         refill_desc_valid,
    output wire         refill_desc_ready,
    input  wire [24:0]  refill_desc_seg,
    output wire         refill_valid,
    input  wire         refill_ready,
    output wire [127:0] refill_data,
    output wire         refill_last,
    output wire [24:0]  refill_seg,
    output wire         refill_poison,

    output wire         aes_req_valid,
    input  wire         aes_req_ready,
    output wire [127:0] aes_req_data,
    output wire [3:0]   aes_req_id,
    input  wire         aes_rsp_valid,
    output wire         aes_rsp_ready,
    input  wire [127:0] aes_rsp_data,
    input  wire [3:0]   aes_rsp_id,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    input  wire [3:0]   apb_pstrb,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         irq,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // The flow stitches the scan chains
    assign scan_out = 16'd0;

    // Synchronise the resets in their own domains
    wire core_released;
    wire apb_released;
    wire rst = ~core_released;
    wire p_rst = ~apb_released;

    // Re-register the core reset once for each unit, so that each reset net stays local
    // The registers are kept apart, because merging them would rebuild the single die-wide net.
    reg reset_bridge;
    reg reset_regs;
    reg reset_order;
    reg reset_aes;
    reg reset_counter;
    reg reset_mac;
    reg reset_axi;
    reg reset_spill;
    reg reset_refill;
    reg reset_mac_group0;
    reg reset_mac_group1;
    reg reset_mac_group2;
    reg reset_mac_group3;

    (* keep *)
    always @(posedge clk) begin
        reset_bridge <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_regs <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_order <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_aes <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_counter <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_mac <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_axi <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_spill <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_refill <= rst;
    end

    // Give the MAC one more copy for each group of 32 slices, where the hash key registers are reset
    (* keep *)
    always @(posedge clk) begin
        reset_mac_group0 <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_mac_group1 <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_mac_group2 <= rst;
    end

    (* keep *)
    always @(posedge clk) begin
        reset_mac_group3 <= rst;
    end

    esf_sync #(
        .WIDTH(1)
    ) u_core_reset_sync (
        .clk(clk),
        .rst(1'b0),
        .d(rst_n),
        .q(core_released)
    );

    esf_sync #(
        .WIDTH(1)
    ) u_apb_reset_sync (
        .clk(pclk),
        .rst(1'b0),
        .d(apb_presetn),
        .q(apb_released)
    );

    // Registers behind the APB bridge
    wire         access_valid;
    wire         access_write;
    wire [11:0]  access_addr;
    wire [31:0]  access_wdata;
    wire [3:0]   access_strb;
    wire [31:0]  access_rdata;
    wire         access_slverr;
    wire         irq_level;

    esf_apb_bridge u_apb_bridge (
        .pclk(pclk),
        .p_rst(p_rst),
        .clk(clk),
        .c_rst(reset_bridge),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_pstrb(apb_pstrb),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .irq(irq),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_strb(access_strb),
        .access_rdata(access_rdata),
        .access_slverr(access_slverr),
        .irq_level(irq_level)
    );

    wire [31:0]  epoch;
    wire [2:0]   channel;
    wire [39:0]  seg_base;
    wire [39:0]  tag_base;
    wire [39:0]  ctr_base;
    wire [3:0]   replay_max;
    wire         desc_enable;
    wire         spill_blocked;
    wire         key_req_valid;
    wire         key_req_ready;
    wire         key_rsp_valid;
    wire [127:0] aes_result;
    wire         mac_key_start;
    wire [127:0] mac_key_h;
    wire         mac_key_busy;
    wire         mac_key_done;
    wire         ctr_invalidate;
    wire         ctr_flush;
    wire         ctr_busy;
    wire         sp_empty;
    wire         rf_empty;
    wire         axi_idle;
    wire         aes_idle;
    wire         err_wrap;
    wire         err_frame;
    wire         err_spill_axi;
    wire [24:0]  spill_err_seg;
    wire         err_poison;
    wire [24:0]  poison_seg;
    wire         err_ctr_wb;
    wire         err_ctr_fill;

    esf_regs u_regs (
        .clk(clk),
        .rst(reset_regs),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_addr(access_addr),
        .access_wdata(access_wdata),
        .access_strb(access_strb),
        .access_rdata(access_rdata),
        .access_slverr(access_slverr),
        .epoch(epoch),
        .channel(channel),
        .seg_base(seg_base),
        .tag_base(tag_base),
        .ctr_base(ctr_base),
        .replay_max(replay_max),
        .desc_enable(desc_enable),
        .spill_blocked(spill_blocked),
        .key_req_valid(key_req_valid),
        .key_req_ready(key_req_ready),
        .key_rsp_valid(key_rsp_valid),
        .key_rsp_data(aes_result),
        .mac_key_start(mac_key_start),
        .mac_key_h(mac_key_h),
        .mac_key_done(mac_key_done),
        .ctr_invalidate(ctr_invalidate),
        .ctr_flush(ctr_flush),
        .ctr_busy(ctr_busy),
        .spill_empty(sp_empty),
        .refill_empty(rf_empty),
        .axi_idle(axi_idle),
        .aes_idle(aes_idle),
        .err_wrap(err_wrap),
        .err_frame(err_frame),
        .err_spill_axi(err_spill_axi),
        .spill_err_seg(spill_err_seg),
        .err_poison(err_poison),
        .poison_seg(poison_seg),
        .err_ctr_wb(err_ctr_wb),
        .err_ctr_fill(err_ctr_fill),
        .irq_level(irq_level)
    );

    // In-flight tables
    wire         sp_prep_valid;
    wire [2:0]   sp_prep_slot;
    wire [24:0]  sp_prep_seg;
    wire         sp_prep_take;
    wire         rf_prep_valid;
    wire [2:0]   rf_prep_slot;
    wire [24:0]  rf_prep_seg;
    wire         rf_prep_take;
    wire         sp_complete;
    wire         rf_complete;
    wire [199:0] sp_seg_table;
    wire [199:0] rf_seg_table;

    esf_order u_order (
        .clk(clk),
        .rst(reset_order),
        .enable(desc_enable),
        .spill_desc_valid(spill_desc_valid),
        .spill_desc_ready(spill_desc_ready),
        .spill_desc_seg(spill_desc_seg),
        .refill_desc_valid(refill_desc_valid),
        .refill_desc_ready(refill_desc_ready),
        .refill_desc_seg(refill_desc_seg),
        .sp_prep_valid(sp_prep_valid),
        .sp_prep_slot(sp_prep_slot),
        .sp_prep_seg(sp_prep_seg),
        .sp_prep_take(sp_prep_take),
        .rf_prep_valid(rf_prep_valid),
        .rf_prep_slot(rf_prep_slot),
        .rf_prep_seg(rf_prep_seg),
        .rf_prep_take(rf_prep_take),
        .sp_complete(sp_complete),
        .rf_complete(rf_complete),
        .sp_head_slot(),
        .rf_head_slot(),
        .sp_seg_table(sp_seg_table),
        .rf_seg_table(rf_seg_table),
        .sp_empty(sp_empty),
        .rf_empty(rf_empty)
    );

    // AES requests and responses
    wire         sp_keystream_valid;
    wire         sp_keystream_ready;
    wire [127:0] sp_keystream_data;
    wire         sp_mask_valid;
    wire         sp_mask_ready;
    wire [127:0] sp_mask_data;
    wire         rf_keystream_valid;
    wire         rf_keystream_ready;
    wire [127:0] rf_keystream_data;
    wire         rf_mask_valid;
    wire         rf_mask_ready;
    wire [127:0] rf_mask_data;
    wire         rsp_sp_keystream;
    wire         rsp_sp_mask;
    wire         rsp_rf_keystream;
    wire         rsp_rf_mask;

    esf_aes_if u_aes_if (
        .clk(clk),
        .rst(reset_aes),
        .sp_keystream_valid(sp_keystream_valid),
        .sp_keystream_ready(sp_keystream_ready),
        .sp_keystream_data(sp_keystream_data),
        .sp_mask_valid(sp_mask_valid),
        .sp_mask_ready(sp_mask_ready),
        .sp_mask_data(sp_mask_data),
        .rf_keystream_valid(rf_keystream_valid),
        .rf_keystream_ready(rf_keystream_ready),
        .rf_keystream_data(rf_keystream_data),
        .rf_mask_valid(rf_mask_valid),
        .rf_mask_ready(rf_mask_ready),
        .rf_mask_data(rf_mask_data),
        .key_valid(key_req_valid),
        .key_ready(key_req_ready),
        .rsp_sp_keystream(rsp_sp_keystream),
        .rsp_sp_mask(rsp_sp_mask),
        .rsp_rf_keystream(rsp_rf_keystream),
        .rsp_rf_mask(rsp_rf_mask),
        .rsp_key(key_rsp_valid),
        .rsp_data(aes_result),
        .idle(aes_idle),
        .aes_req_valid(aes_req_valid),
        .aes_req_ready(aes_req_ready),
        .aes_req_data(aes_req_data),
        .aes_req_id(aes_req_id),
        .aes_rsp_valid(aes_rsp_valid),
        .aes_rsp_ready(aes_rsp_ready),
        .aes_rsp_data(aes_rsp_data),
        .aes_rsp_id(aes_rsp_id)
    );

    // Counter cache and its request arbiter
    wire         sp_ctr_valid;
    wire         sp_ctr_ready;
    wire         sp_ctr_write;
    wire [24:0]  sp_ctr_seg;
    wire [31:0]  sp_ctr_wdata;
    wire [2:0]   sp_ctr_tag;
    wire         rf_ctr_valid;
    wire         rf_ctr_ready;
    wire [24:0]  rf_ctr_seg;
    wire [2:0]   rf_ctr_tag;
    wire         ctr_req_valid;
    wire         ctr_req_ready;
    wire         ctr_req_write;
    wire [24:0]  ctr_req_seg;
    wire [31:0]  ctr_req_wdata;
    wire [3:0]   ctr_req_tag;
    wire         ctr_rsp_valid;
    wire [3:0]   ctr_rsp_tag;
    wire [31:0]  ctr_rsp_data;
    wire         ctr_rsp_err;
    wire         ctr_rsp_write;
    wire         sp_ctr_rsp_valid;
    wire         sp_ctr_commit_valid;
    wire         rf_ctr_rsp_valid;
    wire         fill_valid;
    wire         fill_ready;
    wire [39:0]  fill_addr;
    wire         fill_rsp_valid;
    wire [127:0] fill_rsp_data;
    wire         fill_rsp_err;
    wire         evict_valid;
    wire         evict_ready;
    wire [39:0]  evict_addr;
    wire [127:0] evict_data;
    wire         evict_rsp_valid;
    wire         evict_rsp_err;

    esf_ctr_arb u_ctr_arb (
        .clk(clk),
        .rst(reset_counter),
        .sp_valid(sp_ctr_valid),
        .sp_ready(sp_ctr_ready),
        .sp_write(sp_ctr_write),
        .sp_seg(sp_ctr_seg),
        .sp_wdata(sp_ctr_wdata),
        .sp_tag(sp_ctr_tag),
        .rf_valid(rf_ctr_valid),
        .rf_ready(rf_ctr_ready),
        .rf_seg(rf_ctr_seg),
        .rf_tag(rf_ctr_tag),
        .req_valid(ctr_req_valid),
        .req_ready(ctr_req_ready),
        .req_write(ctr_req_write),
        .req_seg(ctr_req_seg),
        .req_wdata(ctr_req_wdata),
        .req_tag(ctr_req_tag),
        .rsp_valid(ctr_rsp_valid),
        .rsp_tag(ctr_rsp_tag),
        .rsp_write(ctr_rsp_write),
        .sp_rsp_valid(sp_ctr_rsp_valid),
        .sp_commit_valid(sp_ctr_commit_valid),
        .rf_rsp_valid(rf_ctr_rsp_valid)
    );

    esf_ctrcache u_ctrcache (
        .clk(clk),
        .rst(reset_counter),
        .scan_en(scan_en),
        .ctr_base(ctr_base),
        .req_valid(ctr_req_valid),
        .req_ready(ctr_req_ready),
        .req_write(ctr_req_write),
        .req_seg(ctr_req_seg),
        .req_wdata(ctr_req_wdata),
        .req_tag(ctr_req_tag),
        .rsp_valid(ctr_rsp_valid),
        .rsp_tag(ctr_rsp_tag),
        .rsp_data(ctr_rsp_data),
        .rsp_err(ctr_rsp_err),
        .rsp_write(ctr_rsp_write),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_addr(fill_addr),
        .fill_rsp_valid(fill_rsp_valid),
        .fill_rsp_data(fill_rsp_data),
        .fill_rsp_err(fill_rsp_err),
        .evict_valid(evict_valid),
        .evict_ready(evict_ready),
        .evict_addr(evict_addr),
        .evict_data(evict_data),
        .evict_rsp_valid(evict_rsp_valid),
        .evict_rsp_err(evict_rsp_err),
        .cmd_invalidate(ctr_invalidate),
        .cmd_flush(ctr_flush),
        .busy(ctr_busy),
        .err_wb(err_ctr_wb),
        .err_fill(err_ctr_fill)
    );

    // MAC engine
    wire         sp_mac_valid;
    wire         sp_mac_ready;
    wire [127:0] sp_mac_data;
    wire [1:0]   sp_mac_ctx;
    wire [7:0]   sp_mac_pow;
    wire         sp_mac_first;
    wire         sp_mac_last;
    wire         rf_mac_valid;
    wire         rf_mac_ready;
    wire [127:0] rf_mac_data;
    wire [1:0]   rf_mac_ctx;
    wire [7:0]   rf_mac_pow;
    wire         rf_mac_first;
    wire         rf_mac_last;
    wire         res_valid;
    wire [1:0]   res_ctx;
    wire [127:0] res_s;

    esf_mac #(
        .DIGIT_W(DIGIT_W)
    ) u_mac (
        .clk(clk),
        .rst(reset_mac),
        .rst_group({reset_mac_group3, reset_mac_group2, reset_mac_group1, reset_mac_group0}),
        .scan_en(scan_en),
        .sp_valid(sp_mac_valid),
        .sp_ready(sp_mac_ready),
        .sp_data(sp_mac_data),
        .sp_ctx(sp_mac_ctx),
        .sp_pow(sp_mac_pow),
        .sp_first(sp_mac_first),
        .sp_last(sp_mac_last),
        .rf_valid(rf_mac_valid),
        .rf_ready(rf_mac_ready),
        .rf_data(rf_mac_data),
        .rf_ctx(rf_mac_ctx),
        .rf_pow(rf_mac_pow),
        .rf_first(rf_mac_first),
        .rf_last(rf_mac_last),
        .res_valid(res_valid),
        .res_ctx(res_ctx),
        .res_s(res_s),
        .key_start(mac_key_start),
        .key_h(mac_key_h),
        .key_busy(mac_key_busy),
        .key_done(mac_key_done)
    );

    // AXI manager
    wire         sp_aw_valid;
    wire         sp_aw_ready;
    wire [39:0]  sp_aw_addr;
    wire [7:0]   sp_aw_len;
    wire         sp_w_valid;
    wire         sp_w_ready;
    wire [127:0] sp_w_data;
    wire         sp_w_last;
    wire         sp_b_valid;
    wire         sp_b_err;
    wire         rf_ar_valid;
    wire         rf_ar_ready;
    wire [39:0]  rf_ar_addr;
    wire [7:0]   rf_ar_len;
    wire         rf_r_valid;
    wire         rf_r_ready;
    wire [127:0] rf_r_data;
    wire         rf_r_err;

    esf_axi u_axi (
        .clk(clk),
        .rst(reset_axi),
        .sp_aw_valid(sp_aw_valid),
        .sp_aw_ready(sp_aw_ready),
        .sp_aw_addr(sp_aw_addr),
        .sp_aw_len(sp_aw_len),
        .sp_w_valid(sp_w_valid),
        .sp_w_ready(sp_w_ready),
        .sp_w_data(sp_w_data),
        .sp_w_last(sp_w_last),
        .sp_b_valid(sp_b_valid),
        .sp_b_err(sp_b_err),
        .evict_valid(evict_valid),
        .evict_ready(evict_ready),
        .evict_addr(evict_addr),
        .evict_data(evict_data),
        .evict_rsp_valid(evict_rsp_valid),
        .evict_rsp_err(evict_rsp_err),
        .rf_ar_valid(rf_ar_valid),
        .rf_ar_ready(rf_ar_ready),
        .rf_ar_addr(rf_ar_addr),
        .rf_ar_len(rf_ar_len),
        .rf_r_valid(rf_r_valid),
        .rf_r_ready(rf_r_ready),
        .rf_r_data(rf_r_data),
        .rf_r_err(rf_r_err),
        .fill_valid(fill_valid),
        .fill_ready(fill_ready),
        .fill_addr(fill_addr),
        .fill_rsp_valid(fill_rsp_valid),
        .fill_rsp_data(fill_rsp_data),
        .fill_rsp_err(fill_rsp_err),
        .idle(axi_idle),
        .m_axi_awvalid(m_axi_awvalid),
        .m_axi_awready(m_axi_awready),
        .m_axi_awid(m_axi_awid),
        .m_axi_awaddr(m_axi_awaddr),
        .m_axi_awlen(m_axi_awlen),
        .m_axi_awsize(m_axi_awsize),
        .m_axi_awburst(m_axi_awburst),
        .m_axi_wvalid(m_axi_wvalid),
        .m_axi_wready(m_axi_wready),
        .m_axi_wdata(m_axi_wdata),
        .m_axi_wstrb(m_axi_wstrb),
        .m_axi_wlast(m_axi_wlast),
        .m_axi_bvalid(m_axi_bvalid),
        .m_axi_bready(m_axi_bready),
        .m_axi_bid(m_axi_bid),
        .m_axi_bresp(m_axi_bresp),
        .m_axi_arvalid(m_axi_arvalid),
        .m_axi_arready(m_axi_arready),
        .m_axi_arid(m_axi_arid),
        .m_axi_araddr(m_axi_araddr),
        .m_axi_arlen(m_axi_arlen),
        .m_axi_arsize(m_axi_arsize),
        .m_axi_arburst(m_axi_arburst),
        .m_axi_rvalid(m_axi_rvalid),
        .m_axi_rready(m_axi_rready),
        .m_axi_rid(m_axi_rid),
        .m_axi_rdata(m_axi_rdata),
        .m_axi_rresp(m_axi_rresp),
        .m_axi_rlast(m_axi_rlast)
    );

    // Spill path
    esf_spill u_spill (
        .clk(clk),
        .rst(reset_spill),
        .epoch(epoch),
        .channel(channel),
        .seg_base(seg_base),
        .tag_base(tag_base),
        .blocked(spill_blocked),
        .prep_valid(sp_prep_valid),
        .prep_seg(sp_prep_seg),
        .prep_take(sp_prep_take),
        .complete(sp_complete),
        .seg_table(sp_seg_table),
        .ctr_req_valid(sp_ctr_valid),
        .ctr_req_ready(sp_ctr_ready),
        .ctr_req_write(sp_ctr_write),
        .ctr_req_seg(sp_ctr_seg),
        .ctr_req_wdata(sp_ctr_wdata),
        .ctr_req_tag(sp_ctr_tag),
        .ctr_rsp_valid(sp_ctr_rsp_valid),
        .ctr_rsp_tag(ctr_rsp_tag[2:0]),
        .ctr_rsp_data(ctr_rsp_data),
        .ctr_rsp_err(ctr_rsp_err),
        .ctr_commit_valid(sp_ctr_commit_valid),
        .keystream_req_valid(sp_keystream_valid),
        .keystream_req_ready(sp_keystream_ready),
        .keystream_req_data(sp_keystream_data),
        .mask_req_valid(sp_mask_valid),
        .mask_req_ready(sp_mask_ready),
        .mask_req_data(sp_mask_data),
        .keystream_rsp_valid(rsp_sp_keystream),
        .mask_rsp_valid(rsp_sp_mask),
        .aes_rsp_data(aes_result),
        .spill_valid(spill_valid),
        .spill_ready(spill_ready),
        .spill_data(spill_data),
        .spill_first(spill_first),
        .spill_last(spill_last),
        .spill_done_valid(spill_done_valid),
        .spill_done_ready(spill_done_ready),
        .spill_done_seg(spill_done_seg),
        .spill_done_err(spill_done_err),
        .mac_valid(sp_mac_valid),
        .mac_ready(sp_mac_ready),
        .mac_data(sp_mac_data),
        .mac_ctx(sp_mac_ctx),
        .mac_pow(sp_mac_pow),
        .mac_first(sp_mac_first),
        .mac_last(sp_mac_last),
        .res_valid(res_valid),
        .res_ctx(res_ctx),
        .res_s(res_s),
        .aw_valid(sp_aw_valid),
        .aw_ready(sp_aw_ready),
        .aw_addr(sp_aw_addr),
        .aw_len(sp_aw_len),
        .w_valid(sp_w_valid),
        .w_ready(sp_w_ready),
        .w_data(sp_w_data),
        .w_last(sp_w_last),
        .b_valid(sp_b_valid),
        .b_err(sp_b_err),
        .err_wrap(err_wrap),
        .err_frame(err_frame),
        .err_axi(err_spill_axi),
        .err_seg(spill_err_seg)
    );

    // Refill path
    esf_refill u_refill (
        .clk(clk),
        .rst(reset_refill),
        .epoch(epoch),
        .channel(channel),
        .seg_base(seg_base),
        .tag_base(tag_base),
        .replay_max(replay_max),
        .prep_valid(rf_prep_valid),
        .prep_seg(rf_prep_seg),
        .prep_take(rf_prep_take),
        .complete(rf_complete),
        .seg_table(rf_seg_table),
        .ctr_req_valid(rf_ctr_valid),
        .ctr_req_ready(rf_ctr_ready),
        .ctr_req_seg(rf_ctr_seg),
        .ctr_req_tag(rf_ctr_tag),
        .ctr_rsp_valid(rf_ctr_rsp_valid),
        .ctr_rsp_tag(ctr_rsp_tag[2:0]),
        .ctr_rsp_data(ctr_rsp_data),
        .ctr_rsp_err(ctr_rsp_err),
        .keystream_req_valid(rf_keystream_valid),
        .keystream_req_ready(rf_keystream_ready),
        .keystream_req_data(rf_keystream_data),
        .mask_req_valid(rf_mask_valid),
        .mask_req_ready(rf_mask_ready),
        .mask_req_data(rf_mask_data),
        .keystream_rsp_valid(rsp_rf_keystream),
        .mask_rsp_valid(rsp_rf_mask),
        .aes_rsp_data(aes_result),
        .mac_valid(rf_mac_valid),
        .mac_ready(rf_mac_ready),
        .mac_data(rf_mac_data),
        .mac_ctx(rf_mac_ctx),
        .mac_pow(rf_mac_pow),
        .mac_first(rf_mac_first),
        .mac_last(rf_mac_last),
        .res_valid(res_valid),
        .res_ctx(res_ctx),
        .res_s(res_s),
        .ar_valid(rf_ar_valid),
        .ar_ready(rf_ar_ready),
        .ar_addr(rf_ar_addr),
        .ar_len(rf_ar_len),
        .r_valid(rf_r_valid),
        .r_ready(rf_r_ready),
        .r_data(rf_r_data),
        .r_err(rf_r_err),
        .refill_valid(refill_valid),
        .refill_ready(refill_ready),
        .refill_data(refill_data),
        .refill_last(refill_last),
        .refill_seg(refill_seg),
        .refill_poison(refill_poison),
        .err_poison(err_poison),
        .err_seg(poison_seg)
    );

endmodule
