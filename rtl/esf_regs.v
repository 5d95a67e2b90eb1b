// Control and status registers

module esf_regs (
    input  wire         clk,
    input  wire         rst,

    input  wire         access_valid,
    input  wire         access_write,
    input  wire [11:0]  access_addr,
    input  wire [31:0]  access_wdata,
    input  wire [3:0]   access_strb,
    output reg  [31:0]  access_rdata,
    output reg          access_slverr,

    output wire [31:0]  epoch,
    output wire [2:0]   channel,
    output wire [39:0]  seg_base,
    output wire [39:0]  tag_base,
    output wire [39:0]  ctr_base,
    output wire [3:0]   replay_max,
    output wire         desc_enable,
    output wire         spill_blocked,

    output wire         key_req_valid,
    input  wire         key_req_ready,
    input  wire         key_rsp_valid,
    input  wire [127:0] key_rsp_data,
    output wire         mac_key_start,
    output wire [127:0] mac_key_h,
    input  wire         mac_key_done,
    output wire         ctr_invalidate,
    output wire         ctr_flush,
    input  wire         ctr_busy,

    input  wire         spill_empty,
    input  wire         refill_empty,
    input  wire         axi_idle,
    input  wire         aes_idle,

    input  wire         err_wrap,
    input  wire         err_frame,
    input  wire         err_spill_axi,
    input  wire [24:0]  spill_err_seg,
    input  wire         err_poison,
    input  wire [24:0]  poison_seg,
    input  wire         err_ctr_wb,
    input  wire         err_ctr_fill,
    output wire         irq_level
);

    localparam [2:0] LOAD_IDLE = 3'd0;
    localparam [2:0] LOAD_REQUEST = 3'd1;
    localparam [2:0] LOAD_WAIT_H = 3'd2;
    localparam [2:0] LOAD_POWERS = 3'd3;
    localparam [2:0] LOAD_CACHE = 3'd4;

    // Shadow registers
    reg [31:0]  epoch_shadow;
    reg [2:0]   channel_shadow;
    reg [31:11] seg_base_lo;
    reg [7:0]   seg_base_hi;
    reg [31:4]  tag_base_lo;
    reg [7:0]   tag_base_hi;
    reg [31:4]  ctr_base_lo;
    reg [7:0]   ctr_base_hi;
    reg [3:0]   replay_limit;

    // Working copies
    reg [31:0]  epoch_work;
    reg [2:0]   channel_work;
    reg [39:11] seg_base_work;
    reg [39:4]  tag_base_work;
    reg [39:4]  ctr_base_work;

    // Status and errors
    reg         key_valid;
    reg         draining;
    reg         key_loading;
    reg         flushing;
    reg         blocked;
    reg         units_idle;
    reg [6:0]   err_status;
    reg [24:0]  err_seg;
    reg         irq_q;
    reg [2:0]   load_state;
    reg [1:0]   guard;

    wire idle = draining & units_idle;

    // Decode the access
    wire        aligned = access_addr[1:0] == 2'b00;
    wire [9:0]  word = access_addr[11:2];
    wire        hit_id = aligned & (word == 10'h000);
    wire        hit_ctrl = aligned & (word == 10'h001);
    wire        hit_status = aligned & (word == 10'h002);
    wire        hit_err = aligned & (word == 10'h003);
    wire        hit_err_seg = aligned & (word == 10'h004);
    wire        hit_replay = aligned & (word == 10'h005);
    wire        hit_epoch = aligned & (word == 10'h006);
    wire        hit_channel = aligned & (word == 10'h007);
    wire        hit_seg_lo = aligned & (word == 10'h008);
    wire        hit_seg_hi = aligned & (word == 10'h009);
    wire        hit_tag_lo = aligned & (word == 10'h00A);
    wire        hit_tag_hi = aligned & (word == 10'h00B);
    wire        hit_ctr_lo = aligned & (word == 10'h00C);
    wire        hit_ctr_hi = aligned & (word == 10'h00D);
    wire        hit_any = aligned & (word <= 10'h00D);
    wire        write = access_valid & access_write;
    wire [31:0] byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

    // Merge write data by byte strobe
    wire [31:0] epoch_merged = (epoch_shadow & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] seg_lo_merged = ({seg_base_lo, 11'd0} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] tag_lo_merged = ({tag_base_lo, 4'd0} & ~byte_mask) | (access_wdata & byte_mask);
    wire [31:0] ctr_lo_merged = ({ctr_base_lo, 4'd0} & ~byte_mask) | (access_wdata & byte_mask);

    // Take the commands in the order DRAIN, RESUME, KEY_LOAD, FLUSH
    wire command = write & hit_ctrl & access_strb[0];
    wire cmd_drain = command & access_wdata[0];
    wire cmd_resume = command & access_wdata[1];
    wire cmd_key_load = command & access_wdata[2];
    wire cmd_flush = command & access_wdata[3];
    wire draining_after_drain = cmd_drain | draining;
    wire draining_after_resume = draining_after_drain & ~cmd_resume;
    wire idle_for_load = draining_after_resume & units_idle;
    wire load_accept = cmd_key_load & idle_for_load;
    wire flush_accept = cmd_flush & idle_for_load & ~load_accept;
    wire cmd_error = (cmd_key_load & ~load_accept) | (cmd_flush & ~flush_accept);

    // Read data
    always @(*) begin
        access_rdata = 32'd0;
        access_slverr = ~hit_any;
        if (hit_id) begin
            access_rdata = 32'h4553_4601;
        end
        if (hit_status) begin
            access_rdata = {26'd0, blocked, flushing, key_loading, draining, idle, key_valid};
        end
        if (hit_err) begin
            access_rdata = {25'd0, err_status};
        end
        if (hit_err_seg) begin
            access_rdata = {7'd0, err_seg};
        end
        if (hit_replay) begin
            access_rdata = {28'd0, replay_limit};
        end
        if (hit_epoch) begin
            access_rdata = epoch_shadow;
        end
        if (hit_channel) begin
            access_rdata = {29'd0, channel_shadow};
        end
        if (hit_seg_lo) begin
            access_rdata = {seg_base_lo, 11'd0};
        end
        if (hit_seg_hi) begin
            access_rdata = {24'd0, seg_base_hi};
        end
        if (hit_tag_lo) begin
            access_rdata = {tag_base_lo, 4'd0};
        end
        if (hit_tag_hi) begin
            access_rdata = {24'd0, tag_base_hi};
        end
        if (hit_ctr_lo) begin
            access_rdata = {ctr_base_lo, 4'd0};
        end
        if (hit_ctr_hi) begin
            access_rdata = {24'd0, ctr_base_hi};
        end
    end

    // Write the shadows
    always @(posedge clk) begin
        if (rst) begin
            epoch_shadow <= 32'd0;
            channel_shadow <= 3'd0;
            seg_base_lo <= 21'd0;
            seg_base_hi <= 8'd0;
            tag_base_lo <= 28'd0;
            tag_base_hi <= 8'd0;
            ctr_base_lo <= 28'd0;
            ctr_base_hi <= 8'd0;
            replay_limit <= 4'd3;
        end else if (write) begin
            if (hit_epoch) begin
                epoch_shadow <= epoch_merged;
            end
            if (hit_channel & access_strb[0]) begin
                channel_shadow <= access_wdata[2:0];
            end
            if (hit_seg_lo) begin
                seg_base_lo <= seg_lo_merged[31:11];
            end
            if (hit_seg_hi & access_strb[0]) begin
                seg_base_hi <= access_wdata[7:0];
            end
            if (hit_tag_lo) begin
                tag_base_lo <= tag_lo_merged[31:4];
            end
            if (hit_tag_hi & access_strb[0]) begin
                tag_base_hi <= access_wdata[7:0];
            end
            if (hit_ctr_lo) begin
                ctr_base_lo <= ctr_lo_merged[31:4];
            end
            if (hit_ctr_hi & access_strb[0]) begin
                ctr_base_hi <= access_wdata[7:0];
            end
            if (hit_replay & access_strb[0]) begin
                replay_limit <= access_wdata[3:0];
            end
        end
    end

    // Load the working copies at key load
    always @(posedge clk) begin
        if (rst) begin
            epoch_work <= 32'd0;
            channel_work <= 3'd0;
            seg_base_work <= 29'd0;
            tag_base_work <= 36'd0;
            ctr_base_work <= 36'd0;
        end else if (load_accept) begin
            epoch_work <= epoch_shadow;
            channel_work <= channel_shadow;
            seg_base_work <= {seg_base_hi, seg_base_lo};
            tag_base_work <= {tag_base_hi, tag_base_lo};
            ctr_base_work <= {ctr_base_hi, ctr_base_lo};
        end
    end

    // Summarise the idle state of the units
    always @(posedge clk) begin
        if (rst) begin
            units_idle <= 1'b0;
        end else begin
            units_idle <= spill_empty & refill_empty & axi_idle & aes_idle & ~ctr_busy & ~key_loading & ~flushing & ~load_accept & ~flush_accept;
        end
    end

    // Step the key load
    always @(posedge clk) begin
        if (rst) begin
            load_state <= LOAD_IDLE;
            key_valid <= 1'b0;
            key_loading <= 1'b0;
            draining <= 1'b0;
            guard <= 2'd0;
        end else begin
            draining <= draining_after_resume;
            case (load_state)
                LOAD_IDLE: begin
                    if (load_accept) begin
                        load_state <= LOAD_REQUEST;
                        key_valid <= 1'b0;
                        key_loading <= 1'b1;
                    end
                end
                LOAD_REQUEST: begin
                    if (key_req_ready) begin
                        load_state <= LOAD_WAIT_H;
                    end
                end
                LOAD_WAIT_H: begin
                    if (key_rsp_valid) begin
                        load_state <= LOAD_POWERS;
                    end
                end
                LOAD_POWERS: begin
                    guard <= 2'd3;
                    if (mac_key_done) begin
                        load_state <= LOAD_CACHE;
                    end
                end
                LOAD_CACHE: begin
                    if (guard != 2'd0) begin
                        guard <= guard - 2'd1;
                    end else if (~ctr_busy) begin
                        load_state <= LOAD_IDLE;
                        key_valid <= 1'b1;
                        key_loading <= 1'b0;
                        draining <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Track the flush
    reg [1:0] flush_guard;

    always @(posedge clk) begin
        if (rst) begin
            flushing <= 1'b0;
            flush_guard <= 2'd0;
        end else if (flush_accept) begin
            flushing <= 1'b1;
            flush_guard <= 2'd3;
        end else if (flush_guard != 2'd0) begin
            flush_guard <= flush_guard - 2'd1;
        end else if (~ctr_busy) begin
            flushing <= 1'b0;
        end
    end

    // Block spills after a counter line error
    always @(posedge clk) begin
        if (rst) begin
            blocked <= 1'b0;
        end else if (err_ctr_wb | err_ctr_fill) begin
            blocked <= 1'b1;
        end else if (load_accept) begin
            blocked <= 1'b0;
        end
    end

    // Collect the errors
    wire [6:0] err_set = {cmd_error, err_ctr_fill, err_ctr_wb, err_poison, err_spill_axi, err_frame, err_wrap};
    wire [6:0] err_clear = (write & hit_err & access_strb[0]) ? access_wdata[6:0] : 7'd0;

    always @(posedge clk) begin
        if (rst) begin
            err_status <= 7'd0;
            err_seg <= 25'd0;
            irq_q <= 1'b0;
        end else begin
            err_status <= (err_status & ~err_clear) | err_set;
            if (err_poison) begin
                err_seg <= poison_seg;
            end else if (err_wrap | err_frame | err_spill_axi) begin
                err_seg <= spill_err_seg;
            end
            irq_q <= err_status != 7'd0;
        end
    end

    // Outputs
    assign epoch = epoch_work;
    assign channel = channel_work;
    assign seg_base = {seg_base_work, 11'd0};
    assign tag_base = {tag_base_work, 4'd0};
    assign ctr_base = {ctr_base_work, 4'd0};
    assign replay_max = replay_limit;
    assign desc_enable = key_valid & ~draining;
    assign spill_blocked = blocked;
    assign key_req_valid = load_state == LOAD_REQUEST;
    // The MAC takes H with the start pulse
    assign mac_key_start = (load_state == LOAD_WAIT_H) & key_rsp_valid;
    assign mac_key_h = key_rsp_data;
    assign ctr_invalidate = load_accept;
    assign ctr_flush = flush_accept;
    assign irq_level = irq_q;

endmodule
