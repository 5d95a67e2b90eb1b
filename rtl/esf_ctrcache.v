// Counter cache
module esf_ctrcache (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [39:0]  ctr_base,

    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_write,
    input  wire [24:0]  req_seg,
    input  wire [31:0]  req_wdata,
    input  wire [3:0]   req_tag,
    output reg          rsp_valid,
    output reg  [3:0]   rsp_tag,
    output reg  [31:0]  rsp_data,
    output reg          rsp_err,
    output reg          rsp_write,

    output wire         fill_valid,
    input  wire         fill_ready,
    output wire [39:0]  fill_addr,
    input  wire         fill_rsp_valid,
    input  wire [127:0] fill_rsp_data,
    input  wire         fill_rsp_err,

    output reg          evict_valid,
    input  wire         evict_ready,
    output reg  [39:0]  evict_addr,
    output reg  [127:0] evict_data,
    input  wire         evict_rsp_valid,
    input  wire         evict_rsp_err,

    input  wire         cmd_invalidate,
    input  wire         cmd_flush,
    output wire         busy,
    output reg          err_wb,
    output reg          err_fill
);

    // control states
    localparam [3:0] STATE_IDLE        = 4'd0;
    localparam [3:0] STATE_LOOK        = 4'd1;
    localparam [3:0] STATE_DECIDE      = 4'd2;
    localparam [3:0] STATE_DATA        = 4'd3;
    localparam [3:0] STATE_RESPOND     = 4'd4;
    localparam [3:0] STATE_WRITE       = 4'd5;
    localparam [3:0] STATE_EVICT       = 4'd6;
    localparam [3:0] STATE_INVALIDATE  = 4'd7;
    localparam [3:0] STATE_FLUSH_TAG   = 4'd8;
    localparam [3:0] STATE_FLUSH_LOOK  = 4'd9;
    localparam [3:0] STATE_FLUSH_SCAN  = 4'd10;
    localparam [3:0] STATE_FLUSH_COPY  = 4'd11;
    localparam [3:0] STATE_FLUSH_DRAIN = 4'd12;

    reg  [3:0]   state;

    // request register
    reg          request_valid;
    reg          request_write;
    reg  [24:0]  request_seg;
    reg  [31:0]  request_wdata;
    reg  [3:0]   request_tag;

    // Lookup results. Way w of a tag word holds {valid, dirty, tag[14:0]} in bits 17w+16 to 17w.
    reg  [33:0]  tag_word;
    reg          hit0;
    reg          hit1;
    reg  [127:0] line;
    reg  [7:0]   sweep_set;
    reg          flush_way;
    reg  [255:0] lru;
    reg          request_lru;
    reg          lru_write_q;
    reg  [7:0]   lru_set_q;
    reg          lru_value_q;

    // commands and write-back accounting
    reg          invalidate_pending;
    reg          flush_pending;
    reg  [9:0]   flush_outstanding;

    // owner of the eviction in the register
    reg          evict_flush;
    reg  [2:0]   evict_owner;

    // Line addresses, ctr_base + line * 16, added in two stages: bits 15:4 and 26:16 first, then the carries.
    // Address bit 4 + k is line bit k.
    reg  [12:0]  request_address_low;
    reg  [11:0]  request_address_middle;
    reg  [35:0]  request_address;
    reg  [22:0]  evict_line_q;
    reg  [12:0]  evict_address_low;
    reg  [11:0]  evict_address_middle;
    reg          evict_load;

    // fill response register
    reg          install_valid;
    reg  [127:0] install_data;
    reg          install_err;

    // SRAM ports
    reg          tag_ce;
    reg          tag_we;
    reg  [7:0]   tag_addr;
    reg  [33:0]  tag_wdata;
    wire [33:0]  tag_rdata;
    reg          data0_ce;
    reg          data0_we;
    reg  [7:0]   data0_addr;
    reg  [127:0] data0_wdata;
    wire [127:0] data0_rdata;
    reg          data1_ce;
    reg          data1_we;
    reg  [7:0]   data1_addr;
    reg  [127:0] data1_wdata;
    wire [127:0] data1_rdata;

    // miss table ports
    wire         mshr_look_busy;
    wire         mshr_any_free;
    wire [2:0]   mshr_free_index;
    wire         mshr_busy;
    reg          alloc_valid;
    wire [7:0]   install_set;
    wire [14:0]  install_tag;
    wire         install_way;
    wire [16:0]  install_keep;
    wire         install_write;
    wire [1:0]   install_word;
    wire [31:0]  install_wdata;
    wire [3:0]   install_rtag;

    // request fields
    wire [7:0]   request_set = request_seg[9:2];
    wire [14:0]  request_line_tag = request_seg[24:10];
    wire [1:0]   request_word = request_seg[1:0];
    wire         hit = hit0 | hit1;
    wire         hit_way = hit1;

    // victim choice: an invalid way first, else the LRU way
    wire         victim_way = !tag_word[16] ? 1'b0 : (!tag_word[33] ? 1'b1 : request_lru);
    wire [16:0]  victim_entry = victim_way ? tag_word[33:17] : tag_word[16:0];
    wire [16:0]  keep_entry = victim_way ? tag_word[16:0] : tag_word[33:17];
    wire         victim_dirty = victim_entry[16] & victim_entry[15];

    // flush scan of one set
    wire         flush_dirty0 = tag_word[16] & tag_word[15];
    wire         flush_dirty1 = tag_word[33] & tag_word[32];
    wire         flush_next_way = !flush_dirty0;

    // install of a returned fill
    wire [16:0]  install_entry = install_err ? 17'd0 : {1'b1, install_write, install_tag};
    wire [33:0]  install_tag_word = install_way ? {install_entry, install_keep} : {install_keep, install_entry};
    reg  [127:0] install_line;
    reg  [31:0]  install_read_word;

    // merged lines and selected words
    reg  [127:0] merged_line;
    reg  [31:0]  line_word;

    // eviction accounting and sweep states
    wire         evict_handshake = evict_valid & evict_ready;
    wire         evict_full = evict_valid | evict_load;
    wire         flush_response = evict_rsp_valid & (flush_outstanding != 10'd0);
    wire         mshr_evict_done = evict_rsp_valid & (flush_outstanding == 10'd0);
    wire         sweeping = (state == STATE_INVALIDATE) | (state == STATE_FLUSH_TAG) | (state == STATE_FLUSH_LOOK) |
                            (state == STATE_FLUSH_SCAN) | (state == STATE_FLUSH_COPY) | (state == STATE_FLUSH_DRAIN);

    // The install owns every SRAM and the response register in its cycle, so other users hold.
    wire         hold = install_valid;

    assign req_ready = !request_valid & !invalidate_pending & !flush_pending & !sweeping;
    assign busy = (state != STATE_IDLE) | request_valid | invalidate_pending | flush_pending | mshr_busy;

    // merge the written word into a line
    genvar word;
    generate
        for (word = 0; word < 4; word = word + 1) begin : merge
            always @(*) begin
                install_line[32*word+31:32*word] = (install_write & (install_word == word)) ? install_wdata : install_data[32*word+31:32*word];
                merged_line[32*word+31:32*word] = (request_word == word) ? request_wdata : line[32*word+31:32*word];
            end
        end
    endgenerate

    // select the read word of a line
    always @(*) begin
        case (install_word)
            2'd0: install_read_word = install_data[31:0];
            2'd1: install_read_word = install_data[63:32];
            2'd2: install_read_word = install_data[95:64];
            default: install_read_word = install_data[127:96];
        endcase
        case (request_word)
            2'd0: line_word = line[31:0];
            2'd1: line_word = line[63:32];
            2'd2: line_word = line[95:64];
            default: line_word = line[127:96];
        endcase
    end

    // SRAM port selection
    always @(*) begin
        tag_ce = 1'b0;
        tag_we = 1'b0;
        tag_addr = request_set;
        tag_wdata = tag_word;
        data0_ce = 1'b0;
        data0_we = 1'b0;
        data0_addr = request_set;
        data0_wdata = merged_line;
        data1_ce = 1'b0;
        data1_we = 1'b0;
        data1_addr = request_set;
        data1_wdata = merged_line;
        alloc_valid = 1'b0;

        if (install_valid) begin
            tag_ce = 1'b1;
            tag_we = 1'b1;
            tag_addr = install_set;
            tag_wdata = install_tag_word;
            data0_ce = !install_way;
            data0_we = !install_way;
            data0_addr = install_set;
            data0_wdata = install_line;
            data1_ce = install_way;
            data1_we = install_way;
            data1_addr = install_set;
            data1_wdata = install_line;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_valid & !mshr_look_busy) begin
                        tag_ce = 1'b1;
                    end
                end

                STATE_DECIDE: begin
                    if (hit) begin
                        data0_ce = !hit_way;
                        data1_ce = hit_way;
                    end else if (victim_dirty) begin
                        if (mshr_any_free & !evict_full) begin
                            data0_ce = !victim_way;
                            data1_ce = victim_way;
                        end
                    end
                end

                STATE_WRITE: begin
                    tag_ce = 1'b1;
                    tag_we = 1'b1;
                    if (hit_way) begin
                        tag_wdata[32] = 1'b1;
                    end else begin
                        tag_wdata[15] = 1'b1;
                    end
                    data0_ce = !hit_way;
                    data0_we = !hit_way;
                    data1_ce = hit_way;
                    data1_we = hit_way;
                end

                STATE_INVALIDATE: begin
                    tag_ce = 1'b1;
                    tag_we = 1'b1;
                    tag_addr = sweep_set;
                    tag_wdata = 34'd0;
                end

                STATE_FLUSH_TAG: begin
                    tag_ce = 1'b1;
                    tag_addr = sweep_set;
                end

                STATE_FLUSH_SCAN: begin
                    data0_addr = sweep_set;
                    data1_addr = sweep_set;
                    tag_addr = sweep_set;
                    if (flush_dirty0 | flush_dirty1) begin
                        if (!evict_full) begin
                            data0_ce = !flush_next_way;
                            data1_ce = flush_next_way;
                        end
                    end else begin
                        tag_ce = 1'b1;
                        tag_we = 1'b1;
                    end
                end

                default: begin
                end
            endcase
        end

        // allocate a miss entry
        if (state == STATE_DECIDE) begin
            alloc_valid = !hit & !victim_dirty & mshr_any_free;
        end
        if (state == STATE_EVICT) begin
            alloc_valid = 1'b1;
        end
    end

    // control sequence
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_INVALIDATE;
            sweep_set <= 8'd0;
            request_valid <= 1'b0;
            invalidate_pending <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            if (cmd_invalidate) begin
                invalidate_pending <= 1'b1;
            end
            if (cmd_flush) begin
                flush_pending <= 1'b1;
            end

            if (req_valid & req_ready) begin
                request_valid <= 1'b1;
            end

            case (state)
                STATE_IDLE: begin
                    if (request_valid) begin
                        if (!mshr_look_busy & !hold) begin
                            state <= STATE_LOOK;
                        end
                    end else if (invalidate_pending & !mshr_busy) begin
                        invalidate_pending <= 1'b0;
                        sweep_set <= 8'd0;
                        state <= STATE_INVALIDATE;
                    end else if (flush_pending & !mshr_busy) begin
                        flush_pending <= 1'b0;
                        sweep_set <= 8'd0;
                        state <= STATE_FLUSH_TAG;
                    end
                end

                STATE_LOOK: begin
                    state <= STATE_DECIDE;
                end

                STATE_DECIDE: begin
                    if (hit) begin
                        if (!hold) begin
                            state <= STATE_DATA;
                        end
                    end else if (victim_dirty) begin
                        if (mshr_any_free & !evict_full & !hold) begin
                            state <= STATE_EVICT;
                        end
                    end else if (mshr_any_free) begin
                        request_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                STATE_DATA: begin
                    if (request_write) begin
                        state <= STATE_WRITE;
                    end else begin
                        state <= STATE_RESPOND;
                    end
                end

                STATE_RESPOND: begin
                    if (!hold) begin
                        request_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                STATE_WRITE: begin
                    if (!hold) begin
                        request_valid <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end

                STATE_EVICT: begin
                    request_valid <= 1'b0;
                    state <= STATE_IDLE;
                end

                STATE_INVALIDATE: begin
                    sweep_set <= sweep_set + 8'd1;
                    if (sweep_set == 8'd255) begin
                        state <= STATE_IDLE;
                    end
                end

                STATE_FLUSH_TAG: begin
                    state <= STATE_FLUSH_LOOK;
                end

                STATE_FLUSH_LOOK: begin
                    state <= STATE_FLUSH_SCAN;
                end

                STATE_FLUSH_SCAN: begin
                    if (flush_dirty0 | flush_dirty1) begin
                        if (!evict_full) begin
                            state <= STATE_FLUSH_COPY;
                        end
                    end else if (sweep_set == 8'd255) begin
                        state <= STATE_FLUSH_DRAIN;
                    end else begin
                        sweep_set <= sweep_set + 8'd1;
                        state <= STATE_FLUSH_TAG;
                    end
                end

                STATE_FLUSH_COPY: begin
                    state <= STATE_FLUSH_SCAN;
                end

                // flush drain; unused state codes leave through it too
                default: begin
                    if (!evict_full & (flush_outstanding == 10'd0)) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // capture request
    always @(posedge clk) begin
        if (req_valid & req_ready) begin
            request_write <= req_write;
            request_seg <= req_seg;
            request_wdata <= req_wdata;
            request_tag <= req_tag;
        end
    end

    // capture tag word and compare
    always @(posedge clk) begin
        if (state == STATE_LOOK) begin
            tag_word <= tag_rdata;
            hit0 <= tag_rdata[16] & (tag_rdata[14:0] == request_line_tag);
            hit1 <= tag_rdata[33] & (tag_rdata[31:17] == request_line_tag);
        end
        if (state == STATE_FLUSH_LOOK) begin
            tag_word <= tag_rdata;
        end

        // clear the dirty bit of the way being copied out
        if ((state == STATE_FLUSH_SCAN) & (flush_dirty0 | flush_dirty1) & !evict_full) begin
            flush_way <= flush_next_way;
            if (flush_next_way) begin
                tag_word[32] <= 1'b0;
            end else begin
                tag_word[15] <= 1'b0;
            end
        end
    end

    // capture hit line
    always @(posedge clk) begin
        if (state == STATE_DATA) begin
            line <= hit_way ? data1_rdata : data0_rdata;
        end
    end

    // Update LRU: the way not used becomes the victim. An invalid way is always taken first and each install
    // writes the bit, so the bit needs no reset and is never read before it is written.
    wire         lru_write = (install_valid & !install_err) | ((state == STATE_DECIDE) & hit & !hold);
    wire [7:0]   lru_set = install_valid ? install_set : request_set;
    wire         lru_value = install_valid ? !install_way : !hit_way;

    // Register the update, so that the 256 bits are written one cycle later. The next lookup of the same set reads
    // the bit in LOOK, at least two cycles after an install (set lock, install hold in IDLE) and four after a hit.
    always @(posedge clk) begin
        if (rst) begin
            lru_write_q <= 1'b0;
        end else begin
            lru_write_q <= lru_write;
        end
    end

    always @(posedge clk) begin
        lru_set_q <= lru_set;
        lru_value_q <= lru_value;
    end

    wire [15:0]  lru_row = 16'd1 << lru_set_q[7:4];
    wire [15:0]  lru_column = 16'd1 << lru_set_q[3:0];

    // Read the bit of the request's set in LOOK; nothing writes that set until DECIDE ends
    always @(posedge clk) begin
        if (state == STATE_LOOK) begin
            request_lru <= lru[request_set];
        end
    end

    genvar set;
    generate
        for (set = 0; set < 256; set = set + 1) begin : lru_bit
            always @(posedge clk) begin
                if (lru_write_q & lru_row[set / 16] & lru_column[set % 16]) begin
                    lru[set] <= lru_value_q;
                end
            end
        end
    endgenerate

    // register fill response
    always @(posedge clk) begin
        if (rst) begin
            install_valid <= 1'b0;
        end else begin
            install_valid <= fill_rsp_valid;
        end
    end

    always @(posedge clk) begin
        if (fill_rsp_valid) begin
            install_data <= fill_rsp_data;
            install_err <= fill_rsp_err;
        end
    end

    // Answer reads and commits. A commit is answered once its word is in the line, or with rsp_err when its fill
    // failed and the word was dropped.
    wire         answer_hit = ((state == STATE_RESPOND) | (state == STATE_WRITE)) & !hold;

    always @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= install_valid | answer_hit;
        end
    end

    always @(posedge clk) begin
        if (install_valid) begin
            rsp_tag <= install_rtag;
            rsp_data <= install_read_word;
            rsp_err <= install_err;
            rsp_write <= install_write;
        end else if (answer_hit) begin
            rsp_tag <= request_tag;
            rsp_data <= line_word;
            rsp_err <= 1'b0;
            rsp_write <= request_write;
        end
    end

    // Add ctr_base to the request line. The request register holds its line from acceptance, at least two cycles
    // before DECIDE, where the first allocation can take the address; ctr_base changes only while the cache is idle.
    wire         request_carry = request_address_middle[11] | (&request_address_middle[10:0] & request_address_low[12]);

    always @(posedge clk) begin
        request_address_low <= {1'b0, ctr_base[15:4]} + {1'b0, request_seg[13:2]};
        request_address_middle <= {1'b0, ctr_base[26:16]} + {1'b0, request_seg[24:14]};
        request_address[11:0] <= request_address_low[11:0];
        request_address[22:12] <= request_address_middle[10:0] + {10'd0, request_address_low[12]};
        request_address[35:23] <= ctr_base[39:27] + {12'd0, request_carry};
    end

    // Load the eviction register in two steps: the data in EVICT or FLUSH_COPY, the cycle after the read; the
    // address and evict_valid one cycle later (evict_load), when the add is done.
    always @(posedge clk) begin
        if (rst) begin
            evict_load <= 1'b0;
        end else begin
            evict_load <= (state == STATE_EVICT) | (state == STATE_FLUSH_COPY);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            evict_valid <= 1'b0;
        end else if (evict_load) begin
            evict_valid <= 1'b1;
        end else if (evict_ready) begin
            evict_valid <= 1'b0;
        end
    end

    // Register the line of the eviction: the victim of a miss in DECIDE, or the way to copy out in FLUSH_SCAN.
    // The next state (EVICT or FLUSH_COPY) adds its low parts and does not load it.
    always @(posedge clk) begin
        if (state == STATE_DECIDE) begin
            evict_line_q <= {victim_entry[14:0], request_set};
        end
        if (state == STATE_FLUSH_SCAN) begin
            evict_line_q <= {flush_next_way ? tag_word[31:17] : tag_word[14:0], sweep_set};
        end
    end

    // add ctr_base to the eviction line
    always @(posedge clk) begin
        evict_address_low <= {1'b0, ctr_base[15:4]} + {1'b0, evict_line_q[11:0]};
        evict_address_middle <= {1'b0, ctr_base[26:16]} + {1'b0, evict_line_q[22:12]};
    end

    wire         evict_carry = evict_address_middle[11] | (&evict_address_middle[10:0] & evict_address_low[12]);

    always @(posedge clk) begin
        if (evict_load) begin
            evict_addr[3:0] <= ctr_base[3:0];
            evict_addr[15:4] <= evict_address_low[11:0];
            evict_addr[26:16] <= evict_address_middle[10:0] + {10'd0, evict_address_low[12]};
            evict_addr[39:27] <= ctr_base[39:27] + {12'd0, evict_carry};
        end
    end

    // line data of the eviction: the victim of a miss, or the way copied out by a flush
    wire         flush_copy = (state == STATE_FLUSH_COPY);
    wire         evict_way = flush_copy ? flush_way : victim_way;

    always @(posedge clk) begin
        if ((state == STATE_EVICT) | flush_copy) begin
            evict_data <= evict_way ? data1_rdata : data0_rdata;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_EVICT) begin
            evict_flush <= 1'b0;
            evict_owner <= mshr_free_index;
        end
        if (state == STATE_FLUSH_COPY) begin
            evict_flush <= 1'b1;
        end
    end

    // count flush write-backs without a response
    always @(posedge clk) begin
        if (rst) begin
            flush_outstanding <= 10'd0;
        end else begin
            flush_outstanding <= flush_outstanding + {9'd0, evict_handshake & evict_flush} - {9'd0, flush_response};
        end
    end

    // error pulses
    always @(posedge clk) begin
        if (rst) begin
            err_wb <= 1'b0;
            err_fill <= 1'b0;
        end else begin
            err_wb <= evict_rsp_valid & evict_rsp_err;
            err_fill <= install_valid & install_err;
        end
    end

    // miss table
    esf_ctr_mshr u_mshr (
        .clk               (clk),
        .rst               (rst),
        .base_offset       (ctr_base[3:0]),
        .look_set          (request_set),
        .look_busy         (mshr_look_busy),
        .any_free          (mshr_any_free),
        .free_index        (mshr_free_index),
        .busy_any          (mshr_busy),
        .alloc_valid       (alloc_valid),
        .alloc_set         (request_set),
        .alloc_tag         (request_line_tag),
        .alloc_way         (victim_way),
        .alloc_keep        (keep_entry),
        .alloc_write       (request_write),
        .alloc_word        (request_word),
        .alloc_wdata       (request_wdata),
        .alloc_rtag        (request_tag),
        .alloc_evict       (state == STATE_EVICT),
        .alloc_address     (request_address),
        .fill_valid        (fill_valid),
        .fill_ready        (fill_ready),
        .fill_addr         (fill_addr),
        .install_next      (fill_rsp_valid),
        .install_valid     (install_valid),
        .install_set       (install_set),
        .install_tag       (install_tag),
        .install_way       (install_way),
        .install_keep      (install_keep),
        .install_write     (install_write),
        .install_word      (install_word),
        .install_wdata     (install_wdata),
        .install_rtag      (install_rtag),
        .evict_issue       (evict_handshake & !evict_flush),
        .evict_issue_index (evict_owner),
        .evict_done        (mshr_evict_done)
    );

    // counter SRAMs
    esf_sram_256x34 u_ctr_tag (
        .clk   (clk),
        .ce    (tag_ce),
        .we    (tag_we),
        .addr  (tag_addr),
        .wdata (tag_wdata),
        .rdata (tag_rdata)
    );

    esf_sram_256x128 u_ctr_data0 (
        .clk   (clk),
        .ce    (data0_ce),
        .we    (data0_we),
        .addr  (data0_addr),
        .wdata (data0_wdata),
        .rdata (data0_rdata)
    );

    esf_sram_256x128 u_ctr_data1 (
        .clk   (clk),
        .ce    (data1_ce),
        .we    (data1_we),
        .addr  (data1_addr),
        .wdata (data1_wdata),
        .rdata (data1_rdata)
    );

endmodule
