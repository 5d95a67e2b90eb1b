// Spill path

module esf_spill (
    input  wire         clk,
    input  wire         rst,

    input  wire [31:0]  epoch,
    input  wire [2:0]   channel,
    input  wire [39:0]  seg_base,
    input  wire [39:0]  tag_base,
    input  wire         blocked,

    input  wire         prep_valid,
    input  wire [24:0]  prep_seg,
    output wire         prep_take,
    output wire         complete,
    input  wire [199:0] seg_table,

    output wire         ctr_req_valid,
    input  wire         ctr_req_ready,
    output wire         ctr_req_write,
    output wire [24:0]  ctr_req_seg,
    output wire [31:0]  ctr_req_wdata,
    output wire [2:0]   ctr_req_tag,
    input  wire         ctr_rsp_valid,
    input  wire [2:0]   ctr_rsp_tag,
    input  wire [31:0]  ctr_rsp_data,
    input  wire         ctr_rsp_err,
    input  wire         ctr_commit_valid,

    output wire         keystream_req_valid,
    input  wire         keystream_req_ready,
    output wire [127:0] keystream_req_data,
    output wire         mask_req_valid,
    input  wire         mask_req_ready,
    output wire [127:0] mask_req_data,
    input  wire         keystream_rsp_valid,
    input  wire         mask_rsp_valid,
    input  wire [127:0] aes_rsp_data,

    input  wire         spill_valid,
    output wire         spill_ready,
    input  wire [127:0] spill_data,
    input  wire         spill_first,
    input  wire         spill_last,
    output wire         spill_done_valid,
    input  wire         spill_done_ready,
    output wire [24:0]  spill_done_seg,
    output wire [1:0]   spill_done_err,

    output wire         mac_valid,
    input  wire         mac_ready,
    output wire [127:0] mac_data,
    output wire [1:0]   mac_ctx,
    output wire [7:0]   mac_pow,
    output wire         mac_first,
    output wire         mac_last,
    input  wire         res_valid,
    input  wire [1:0]   res_ctx,
    input  wire [127:0] res_s,

    output wire         aw_valid,
    input  wire         aw_ready,
    output wire [39:0]  aw_addr,
    output wire [7:0]   aw_len,
    output wire         w_valid,
    input  wire         w_ready,
    output wire [127:0] w_data,
    output wire         w_last,
    input  wire         b_valid,
    input  wire         b_err,

    output wire         err_wrap,
    output wire         err_frame,
    output wire         err_axi,
    output wire [24:0]  err_seg
);

    localparam [1:0] CODE_OK = 2'd0;
    localparam [1:0] CODE_WRAP = 2'd1;
    localparam [1:0] CODE_FRAME = 2'd2;
    localparam [1:0] CODE_AXI = 2'd3;

    localparam [1:0] MASK_EMPTY = 2'd0;
    localparam [1:0] MASK_REQUESTED = 2'd1;
    localparam [1:0] MASK_HELD = 2'd2;

    localparam [2:0] STREAM_IDLE = 3'd0;
    localparam [2:0] STREAM_DATA = 3'd3;
    localparam [2:0] STREAM_DRAIN = 3'd4;
    localparam [2:0] STREAM_DISCARD = 3'd5;
    localparam [2:0] STREAM_FRAME_END = 3'd6;

    // Per-entry state, indexed by in-flight slot
    reg  [31:0] version [0:7];
    reg  [1:0]  code [0:7];
    reg  [7:0]  refused;
    reg  [7:0]  context_bit;
    reg  [7:0]  good;
    reg  [7:0]  has_slot;
    reg  [1:0]  stage_slot [0:7];

    // Stage pointers, in order: prepare, keystream, mask, stream, write, response, completion
    reg  [3:0]  prep_pointer;
    reg  [3:0]  gen_pointer;
    reg  [3:0]  mask_pointer;
    reg  [3:0]  stream_pointer;
    reg  [3:0]  write_pointer;
    reg  [3:0]  response_pointer;
    reg  [3:0]  done_pointer;

    wire [2:0]  prep_entry = prep_pointer[2:0];
    wire [2:0]  gen_entry = gen_pointer[2:0];
    wire [2:0]  mask_entry = mask_pointer[2:0];
    wire [2:0]  stream_entry = stream_pointer[2:0];
    wire [2:0]  write_entry = write_pointer[2:0];
    wire [2:0]  response_entry = response_pointer[2:0];
    wire [2:0]  done_entry = done_pointer[2:0];

    wire [24:0] gen_seg = seg_table[25*gen_entry +: 25];
    wire [24:0] mask_seg = seg_table[25*mask_entry +: 25];
    wire [24:0] stream_seg = seg_table[25*stream_entry +: 25];
    wire [24:0] write_seg = seg_table[25*write_entry +: 25];
    wire [24:0] done_seg = seg_table[25*done_entry +: 25];

    // Counter reads, one outstanding for each entry, answered in any order, and the commit
    // The read taken from the queue waits in a register, so the ordering wait ends at a flop.
    reg  [7:0]  prepared;
    reg         commit_pending;
    reg  [24:0] commit_seg;
    reg  [31:0] commit_version;
    reg  [2:0]  commit_entry;
    reg  [7:0]  commit_open;
    reg         counter_pending;
    reg  [24:0] counter_seg;
    reg  [2:0]  counter_tag;

    wire [2:0] answer_entry = ctr_rsp_tag;
    wire counter_read = counter_pending & ~commit_pending & ctr_req_ready;
    wire counter_load = prep_valid & (~counter_pending | counter_read);
    wire commit_issue = commit_pending & ctr_req_ready;
    wire refuse_axi = blocked | ctr_rsp_err;
    wire refuse_wrap = ctr_rsp_data == 32'hFFFF_FFFF;
    wire refuse_now = refuse_axi | refuse_wrap;

    assign ctr_req_valid = commit_pending | counter_pending;
    assign ctr_req_write = commit_pending;
    assign ctr_req_seg = commit_pending ? commit_seg : counter_seg;
    assign ctr_req_wdata = commit_version;
    assign ctr_req_tag = commit_pending ? commit_entry : counter_tag;
    assign prep_take = counter_load;

    always @(posedge clk) begin
        if (rst) begin
            prep_pointer <= 4'd0;
            counter_pending <= 1'b0;
        end else begin
            if (counter_load) begin
                prep_pointer <= prep_pointer + 4'd1;
            end
            counter_pending <= counter_load | (counter_pending & ~counter_read);
        end
    end

    always @(posedge clk) begin
        if (counter_load) begin
            counter_seg <= prep_seg;
            counter_tag <= prep_entry;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            prepared <= 8'd0;
            refused <= 8'd0;
        end else begin
            if (counter_load) begin
                prepared[prep_entry] <= 1'b0;
            end
            if (ctr_rsp_valid) begin
                prepared[answer_entry] <= 1'b1;
                refused[answer_entry] <= refuse_now;
            end
        end
    end

    always @(posedge clk) begin
        if (ctr_rsp_valid) begin
            version[answer_entry] <= ctr_rsp_data + 32'd1;
        end
    end

    // Request keystream blocks
    reg  [6:0]  gen_index;
    wire        gen_active = (gen_pointer != prep_pointer) & prepared[gen_entry];
    wire        gen_skip = gen_active & refused[gen_entry];
    wire        keystream_can_reserve;
    wire [127:0] gen_block;
    reg          gen_request_full;
    reg  [127:0] gen_request_block;

    // Hold each request in a register, so that the AES arbiter starts from flops
    wire        keystream_issue = gen_active & ~refused[gen_entry] & keystream_can_reserve & (~gen_request_full | keystream_req_ready);

    assign keystream_req_valid = gen_request_full;
    assign keystream_req_data = gen_request_block;

    always @(posedge clk) begin
        if (rst) begin
            gen_request_full <= 1'b0;
        end else begin
            gen_request_full <= keystream_issue | (gen_request_full & ~keystream_req_ready);
        end
    end

    always @(posedge clk) begin
        if (keystream_issue) begin
            gen_request_block <= gen_block;
        end
    end

    esf_iv_block u_gen_block (
        .epoch(epoch),
        .channel(channel),
        .seg(gen_seg),
        .version(version[gen_entry]),
        .counter({24'd0, gen_index + 8'd2}),
        .block(gen_block)
    );

    always @(posedge clk) begin
        if (rst) begin
            gen_pointer <= 4'd0;
            gen_index <= 7'd0;
        end else if (gen_skip) begin
            gen_pointer <= gen_pointer + 4'd1;
        end else if (keystream_issue) begin
            gen_index <= gen_index + 7'd1;
            if (gen_index == 7'd127) begin
                gen_pointer <= gen_pointer + 4'd1;
            end
        end
    end

    // Request the tag mask
    reg  [1:0]   mask_state [0:1];
    reg  [1:0]   mask_drop;
    reg  [127:0] mask_value [0:1];
    reg          response_context;
    reg  [127:0] tag_value [0:1];
    reg  [1:0]   tag_full;

    // Give each written segment its MAC context here, the first stage in order that needs it
    reg  mask_context;

    wire mask_active = (mask_pointer != prep_pointer) & prepared[mask_entry];
    wire mask_skip = mask_active & refused[mask_entry];
    wire [127:0] mask_block;
    reg          mask_request_full;
    reg  [95:0]  mask_request_block;
    wire         mask_issue = mask_active & ~refused[mask_entry] & (mask_state[mask_context] == MASK_EMPTY) & (~mask_request_full | mask_req_ready);

    assign mask_req_valid = mask_request_full;
    assign mask_req_data = {8'h01, 24'd0, mask_request_block};

    always @(posedge clk) begin
        if (rst) begin
            mask_request_full <= 1'b0;
        end else begin
            mask_request_full <= mask_issue | (mask_request_full & ~mask_req_ready);
        end
    end

    always @(posedge clk) begin
        if (mask_issue) begin
            mask_request_block <= mask_block[95:0];
        end
    end

    esf_iv_block u_mask_block (
        .epoch(epoch),
        .channel(channel),
        .seg(mask_seg),
        .version(version[mask_entry]),
        .counter(32'd1),
        .block(mask_block)
    );

    always @(posedge clk) begin
        if (rst) begin
            mask_pointer <= 4'd0;
            mask_context <= 1'b0;
            context_bit <= 8'd0;
        end else begin
            if (mask_skip | mask_issue) begin
                mask_pointer <= mask_pointer + 4'd1;
            end
            if (mask_issue) begin
                mask_context <= ~mask_context;
                context_bit[mask_entry] <= mask_context;
            end
        end
    end

    // Keystream buffer
    wire         keystream_valid;
    wire [127:0] keystream_head;
    wire         keystream_pop;

    esf_keystream #(
        .DEPTH(24)
    ) u_keystream (
        .clk(clk),
        .rst(rst),
        .reserve(keystream_issue),
        .can_reserve(keystream_can_reserve),
        .push(keystream_rsp_valid),
        .push_data(aes_rsp_data),
        .pop(keystream_pop),
        .head_data(keystream_head),
        .head_valid(keystream_valid),
        .empty()
    );

    // Input slice
    wire         in_valid;
    wire [127:0] in_data;
    wire         in_first;
    wire         in_last;
    wire         in_pop;

    esf_slice #(
        .WIDTH(130)
    ) u_data_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(spill_valid),
        .in_ready(spill_ready),
        .in_data({spill_first, spill_last, spill_data}),
        .out_valid(in_valid),
        .out_ready(in_pop),
        .out_data({in_first, in_last, in_data})
    );

    // MAC feed
    wire [1:0]   mac_count;
    wire         mac_room = mac_count < 2'd2;
    reg          mac_push;
    reg  [139:0] mac_word;

    esf_fifo #(
        .WIDTH(140),
        .DEPTH_LOG2(1)
    ) u_mac_feed (
        .clk(clk),
        .rst(rst),
        .push(mac_push),
        .push_data(mac_word),
        .pop(mac_valid & mac_ready),
        .head_data({mac_data, mac_ctx, mac_pow, mac_first, mac_last}),
        .head_valid(mac_valid),
        .count(mac_count)
    );

    // Open the next segment (staging slot, A and L) while the one before it still streams
    reg  [3:0]  open_pointer;
    reg         open_step;
    reg  [1:0]  slot_alloc;
    reg  [2:0]  slots_used;

    wire [2:0]  open_entry = open_pointer[2:0];
    wire [24:0] open_seg = seg_table[25*open_entry +: 25];
    wire        open_context = context_bit[open_entry];
    wire        open_near = (open_pointer == stream_pointer) | (open_pointer == stream_pointer + 4'd1);
    wire        open_active = (open_pointer != prep_pointer) & (open_pointer != mask_pointer) & open_near;
    wire        open_refused = open_active & refused[open_entry];
    wire        open_push = open_active & ~refused[open_entry] & mac_room & (open_step | (slots_used != 3'd4));
    wire        open_take_slot = open_push & ~open_step;
    wire        open_done = open_refused | (open_push & open_step);
    wire [127:0] a_block;

    esf_iv_block u_a_block (
        .epoch(epoch),
        .channel(channel),
        .seg(open_seg),
        .version(version[open_entry]),
        .counter(32'd0),
        .block(a_block)
    );

    always @(posedge clk) begin
        if (rst) begin
            open_pointer <= 4'd0;
            open_step <= 1'b0;
            slot_alloc <= 2'd0;
        end else begin
            if (open_push) begin
                open_step <= ~open_step;
            end
            if (open_done) begin
                open_pointer <= open_pointer + 4'd1;
            end
            if (open_take_slot) begin
                slot_alloc <= slot_alloc + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            has_slot <= 8'd0;
        end else begin
            if (open_refused) begin
                has_slot[open_entry] <= 1'b0;
            end
            if (open_take_slot) begin
                has_slot[open_entry] <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (open_take_slot) begin
            stage_slot[open_entry] <= slot_alloc;
        end
    end

    // Stream the packet of the oldest opened segment
    reg  [2:0]  stream_state;
    reg         packet_open;
    reg  [6:0]  beat_index;
    reg  [6:0]  drain_left;
    reg         frame_discard;

    wire        read_go;
    wire [1:0]  write_slot_bank;
    wire        stream_opened = stream_pointer != open_pointer;
    wire        stream_context = context_bit[stream_entry];
    wire [1:0]  stream_slot = stage_slot[stream_entry];
    wire        data_mode = (stream_state == STREAM_DATA) | ((stream_state == STREAM_IDLE) & stream_opened & ~refused[stream_entry]);
    wire        start_refused = (stream_state == STREAM_IDLE) & stream_opened & refused[stream_entry];
    wire        junk = in_valid & ~packet_open & ~in_first;
    wire        final_beat = (beat_index == 7'd127) & in_last;
    wire        final_ready = (mask_state[stream_context] == MASK_HELD) & ~tag_full[stream_context] & ~commit_pending;
    wire        bank_taken = read_go & (write_slot_bank[0] == stream_slot[0]);
    wire        beat_go = data_mode & in_valid & ~junk & keystream_valid & mac_room & ~open_push & ~bank_taken & (~final_beat | final_ready);
    wire        discard_go = (stream_state == STREAM_DISCARD) & in_valid;
    wire        discard_end = discard_go & ~junk & in_last;
    wire        drain_go = (stream_state == STREAM_DRAIN) & keystream_valid;
    wire        good_end = beat_go & final_beat;
    wire        short_end = beat_go & in_last & (beat_index != 7'd127);
    wire        long_end = beat_go & ~in_last & (beat_index == 7'd127);
    wire        mask_passed = mask_pointer != stream_pointer;
    wire        frame_end = (stream_state == STREAM_FRAME_END) & mask_passed;
    wire        refused_end = discard_end & ~frame_discard;
    wire        stream_advance = good_end | frame_end | refused_end;
    wire [127:0] cipher = in_data ^ keystream_head;

    assign in_pop = junk | beat_go | discard_go;
    assign keystream_pop = beat_go | drain_go;

    // Select the MAC block: A and L of the opened segment first, else the ciphertext
    always @(*) begin
        mac_push = open_push | beat_go;
        mac_word = {cipher, 1'b0, stream_context, 8'd129 - {1'b0, beat_index}, 1'b0, final_beat};
        if (open_push & ~open_step) begin
            mac_word = {a_block, 1'b0, open_context, 8'd130, 1'b1, 1'b0};
        end
        if (open_push & open_step) begin
            mac_word = {8'h00, 8'h40, 48'd0, 8'h80, 56'd0, 1'b0, open_context, 8'd1, 1'b0, 1'b0};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stream_state <= STREAM_IDLE;
            stream_pointer <= 4'd0;
            packet_open <= 1'b0;
            beat_index <= 7'd0;
            drain_left <= 7'd0;
            frame_discard <= 1'b0;
        end else begin
            if (in_pop & ~junk) begin
                packet_open <= ~in_last;
            end
            if (stream_advance) begin
                stream_pointer <= stream_pointer + 4'd1;
                beat_index <= 7'd0;
            end else if (beat_go) begin
                beat_index <= beat_index + 7'd1;
            end
            if (start_refused) begin
                frame_discard <= 1'b0;
            end
            if (long_end) begin
                frame_discard <= 1'b1;
            end
            case (stream_state)
                STREAM_IDLE, STREAM_DATA: begin
                    if (good_end) begin
                        stream_state <= STREAM_IDLE;
                    end else if (short_end) begin
                        stream_state <= STREAM_DRAIN;
                        drain_left <= 7'd127 - beat_index;
                    end else if (long_end) begin
                        stream_state <= STREAM_DISCARD;
                    end else if (beat_go) begin
                        stream_state <= STREAM_DATA;
                    end else if (start_refused) begin
                        stream_state <= STREAM_DISCARD;
                    end
                end
                STREAM_DRAIN: begin
                    if (drain_go) begin
                        drain_left <= drain_left - 7'd1;
                        if (drain_left == 7'd1) begin
                            stream_state <= STREAM_FRAME_END;
                        end
                    end
                end
                STREAM_DISCARD: begin
                    if (discard_end) begin
                        stream_state <= frame_discard ? STREAM_FRAME_END : STREAM_IDLE;
                    end
                end
                STREAM_FRAME_END: begin
                    if (mask_passed) begin
                        stream_state <= STREAM_IDLE;
                    end
                end
            endcase
        end
    end

    // Record the outcome of the packet
    always @(posedge clk) begin
        if (rst) begin
            good <= 8'd0;
        end else if (stream_advance) begin
            good[stream_entry] <= good_end;
        end
    end

    // Commit the new version at a good packet end
    always @(posedge clk) begin
        if (rst) begin
            commit_pending <= 1'b0;
        end else if (good_end) begin
            commit_pending <= 1'b1;
        end else if (commit_issue) begin
            commit_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (good_end) begin
            commit_seg <= stream_seg;
            commit_version <= version[stream_entry];
            commit_entry <= stream_entry;
        end
    end

    // Hold each entry's completion until the counter cache answers its commit
    always @(posedge clk) begin
        if (rst) begin
            commit_open <= 8'd0;
        end else begin
            if (good_end) begin
                commit_open[stream_entry] <= 1'b1;
            end
            if (ctr_commit_valid) begin
                commit_open[ctr_rsp_tag] <= 1'b0;
            end
        end
    end

    // Track the mask and tag registers of each context
    wire       response_mask = mask_rsp_valid;
    wire       result_take = res_valid & ~res_ctx[1];
    wire       frame_fix = frame_end;
    integer    c;

    always @(posedge clk) begin
        if (rst) begin
            mask_state[0] <= MASK_EMPTY;
            mask_state[1] <= MASK_EMPTY;
            mask_drop <= 2'd0;
            response_context <= 1'b0;
        end else begin
            if (response_mask) begin
                response_context <= ~response_context;
            end
            for (c = 0; c < 2; c = c + 1) begin
                if (mask_issue & (mask_context == c)) begin
                    mask_state[c] <= MASK_REQUESTED;
                end else if (mask_state[c] == MASK_REQUESTED) begin
                    if (response_mask & (response_context == c)) begin
                        mask_drop[c] <= 1'b0;
                        if (mask_drop[c] | (frame_fix & (stream_context == c))) begin
                            mask_state[c] <= MASK_EMPTY;
                        end else begin
                            mask_state[c] <= MASK_HELD;
                        end
                    end else if (frame_fix & (stream_context == c)) begin
                        mask_drop[c] <= 1'b1;
                    end
                end else if (mask_state[c] == MASK_HELD) begin
                    if ((result_take & (res_ctx[0] == c)) | (frame_fix & (stream_context == c))) begin
                        mask_state[c] <= MASK_EMPTY;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (response_mask) begin
            mask_value[response_context] <= aes_rsp_data;
        end
        if (result_take) begin
            tag_value[res_ctx[0]] <= res_s ^ mask_value[res_ctx[0]];
        end
    end

    // Read 128 data beats of the oldest written entry, then its tag as beat 128
    reg  [7:0]   read_beat;
    reg          read_q;
    reg          read_bank_q;
    reg  [7:0]   read_addr_q;
    reg          read_last_q;
    reg          read_tag_q;
    reg          read_context_q;
    reg          read_qq;
    reg          read_bank_qq;
    reg          read_last_qq;
    reg          read_tag_qq;
    reg          read_context_qq;
    reg          stage_write_q;
    reg          stage_bank_q;
    reg  [7:0]   stage_addr_q;
    reg  [127:0] stage_data_q;

    wire        write_active = write_pointer != stream_pointer;
    wire        write_good = write_active & good[write_entry];
    wire        write_skip = write_active & ~good[write_entry];
    wire [1:0]  write_slot = stage_slot[write_entry];
    wire        write_context = context_bit[write_entry];
    wire [2:0]  wqueue_count;
    wire        read_credit = ({1'b0, wqueue_count} + read_q + read_qq) < 4'd4;
    wire        read_tag = read_beat[7];
    wire        read_issue = write_good & read_credit & (~read_tag | tag_full[write_context]);
    wire        slot_free = write_skip ? has_slot[write_entry] : (read_issue & (read_beat == 8'd127));

    assign read_go = read_issue & ~read_tag;
    assign write_slot_bank = write_slot;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 4'd0;
            read_beat <= 8'd0;
        end else begin
            if (write_skip | (read_issue & read_tag)) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (read_issue) begin
                read_beat <= read_tag ? 8'd0 : read_beat + 8'd1;
            end
        end
    end

    // Issue the nine write addresses of each written entry
    reg  [3:0]  aw_pointer;
    reg  [3:0]  aw_count;
    reg         aw_started;
    reg         aw_loaded;
    wire [28:0] aw_seg_addr;
    wire [35:0] aw_tag_addr;
    wire        aw_addr_done;

    wire [2:0]  aw_entry = aw_pointer[2:0];
    wire [24:0] aw_seg = seg_table[25*aw_entry +: 25];
    // Compute the addresses while the segment still streams; issue them once its packet has ended well
    wire        aw_prepared = (aw_pointer != prep_pointer) & prepared[aw_entry] & ~refused[aw_entry];
    wire        aw_streamed = aw_pointer != stream_pointer;
    wire        aw_unused = aw_streamed & ~good[aw_entry];
    wire        aw_start = aw_prepared & ~aw_started & ~aw_unused;
    wire        aw_skip = aw_unused & (~aw_started | aw_loaded);
    wire        aw_last = aw_valid & aw_ready & (aw_count == 4'd8);

    esf_seg_addr u_aw_addr (
        .clk(clk),
        .rst(rst),
        .start(aw_start),
        .seg(aw_seg),
        .seg_base(seg_base),
        .tag_base(tag_base),
        .done(aw_addr_done),
        .seg_addr(aw_seg_addr),
        .tag_addr(aw_tag_addr)
    );

    assign aw_valid = aw_loaded & aw_streamed & good[aw_entry];
    assign aw_addr = aw_count[3] ? {aw_tag_addr, 4'd0} : {aw_seg_addr, aw_count[2:0], 8'd0};
    assign aw_len = aw_count[3] ? 8'd0 : 8'd15;

    always @(posedge clk) begin
        if (rst) begin
            aw_pointer <= 4'd0;
            aw_count <= 4'd0;
            aw_started <= 1'b0;
            aw_loaded <= 1'b0;
        end else begin
            if (aw_skip | aw_last) begin
                aw_pointer <= aw_pointer + 4'd1;
            end
            if (aw_start) begin
                aw_started <= 1'b1;
                aw_count <= 4'd0;
            end else if (aw_last | aw_skip) begin
                aw_started <= 1'b0;
            end
            if (aw_addr_done) begin
                aw_loaded <= 1'b1;
            end else if (aw_last | aw_skip) begin
                aw_loaded <= 1'b0;
            end else if (aw_valid & aw_ready) begin
                aw_count <= aw_count + 4'd1;
            end
        end
    end

    // Free the tag register once its beat is queued
    wire tag_push = read_qq & read_tag_qq;

    always @(posedge clk) begin
        if (rst) begin
            tag_full <= 2'd0;
        end else begin
            if (result_take) begin
                tag_full[res_ctx[0]] <= 1'b1;
            end
            if (tag_push) begin
                tag_full[read_context_qq] <= 1'b0;
            end
        end
    end

    // Count the staging slots in use
    always @(posedge clk) begin
        if (rst) begin
            slots_used <= 3'd0;
        end else begin
            slots_used <= slots_used + open_take_slot - slot_free;
        end
    end

    // Register the staging bank accesses
    always @(posedge clk) begin
        if (rst) begin
            read_q <= 1'b0;
            read_qq <= 1'b0;
            stage_write_q <= 1'b0;
        end else begin
            read_q <= read_issue;
            read_qq <= read_q;
            stage_write_q <= beat_go;
        end
    end

    always @(posedge clk) begin
        read_bank_q <= write_slot[0];
        read_addr_q <= {write_slot[1], read_beat[6:0]};
        read_last_q <= read_tag | (read_beat[3:0] == 4'd15);
        read_tag_q <= read_tag;
        read_context_q <= write_context;
        read_bank_qq <= read_bank_q;
        read_last_qq <= read_last_q;
        read_tag_qq <= read_tag_q;
        read_context_qq <= read_context_q;
        if (beat_go) begin
            stage_bank_q <= stream_slot[0];
            stage_addr_q <= {stream_slot[1], beat_index};
            stage_data_q <= cipher;
        end
    end

    wire         bank0_write = stage_write_q & ~stage_bank_q;
    wire         bank1_write = stage_write_q & stage_bank_q;
    wire         bank0_read = read_q & ~read_tag_q & ~read_bank_q;
    wire         bank1_read = read_q & ~read_tag_q & read_bank_q;
    wire [127:0] bank0_rdata;
    wire [127:0] bank1_rdata;

    esf_sram_256x128 u_spill_stg0 (
        .clk(clk),
        .ce(bank0_write | bank0_read),
        .we(bank0_write),
        .addr(bank0_write ? stage_addr_q : read_addr_q),
        .wdata(stage_data_q),
        .rdata(bank0_rdata)
    );

    esf_sram_256x128 u_spill_stg1 (
        .clk(clk),
        .ce(bank1_write | bank1_read),
        .we(bank1_write),
        .addr(bank1_write ? stage_addr_q : read_addr_q),
        .wdata(stage_data_q),
        .rdata(bank1_rdata)
    );

    // Queue W beats
    wire [127:0] read_data = read_tag_qq ? tag_value[read_context_qq] : (read_bank_qq ? bank1_rdata : bank0_rdata);

    esf_fifo #(
        .WIDTH(129),
        .DEPTH_LOG2(2)
    ) u_write_feed (
        .clk(clk),
        .rst(rst),
        .push(read_qq),
        .push_data({read_last_qq, read_data}),
        .pop(w_valid & w_ready),
        .head_data({w_last, w_data}),
        .head_valid(w_valid),
        .count(wqueue_count)
    );

    // Collect the write responses
    wire       bqueue_err;
    wire       bqueue_valid;
    reg  [3:0] b_count;
    reg        b_error;
    wire       response_active = response_pointer != stream_pointer;
    wire       response_skip = response_active & ~good[response_entry];
    wire       response_take = response_active & good[response_entry] & bqueue_valid;
    wire       response_last = response_take & (b_count == 4'd8);

    esf_fifo #(
        .WIDTH(1),
        .DEPTH_LOG2(3)
    ) u_response_queue (
        .clk(clk),
        .rst(rst),
        .push(b_valid),
        .push_data(b_err),
        .pop(response_take),
        .head_data(bqueue_err),
        .head_valid(bqueue_valid),
        .count()
    );

    always @(posedge clk) begin
        if (rst) begin
            response_pointer <= 4'd0;
            b_count <= 4'd0;
            b_error <= 1'b0;
        end else begin
            if (response_skip | response_last) begin
                response_pointer <= response_pointer + 4'd1;
            end
            if (response_last) begin
                b_count <= 4'd0;
                b_error <= 1'b0;
            end else if (response_take) begin
                b_count <= b_count + 4'd1;
                b_error <= b_error | bqueue_err;
            end
        end
    end

    // Set the completion code
    always @(posedge clk) begin
        if (ctr_rsp_valid) begin
            code[answer_entry] <= refuse_axi ? CODE_AXI : (refuse_wrap ? CODE_WRAP : CODE_OK);
        end
        if (frame_end) begin
            code[stream_entry] <= CODE_FRAME;
        end
        if (response_last & (b_error | bqueue_err)) begin
            code[response_entry] <= CODE_AXI;
        end
        if (ctr_commit_valid & ctr_rsp_err) begin
            code[ctr_rsp_tag] <= CODE_AXI;
        end
    end

    // Complete in order
    wire       done_ready;
    // Retire an entry only after every stage has passed it
    wire       done_active = (done_pointer != response_pointer) & (done_pointer != write_pointer) & (done_pointer != aw_pointer) & (done_pointer != gen_pointer) & (done_pointer != mask_pointer);
    wire       done_go = done_active & done_ready & ~commit_open[done_entry];
    wire [1:0] done_code = code[done_entry];

    esf_slice #(
        .WIDTH(27),
        .RESET_MASK({25'd0, 2'b11})
    ) u_done_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(done_go),
        .in_ready(done_ready),
        .in_data({done_seg, done_code}),
        .out_valid(spill_done_valid),
        .out_ready(spill_done_ready),
        .out_data({spill_done_seg, spill_done_err})
    );

    always @(posedge clk) begin
        if (rst) begin
            done_pointer <= 4'd0;
        end else if (done_go) begin
            done_pointer <= done_pointer + 4'd1;
        end
    end

    assign complete = done_go;
    assign err_wrap = done_go & (done_code == CODE_WRAP);
    assign err_frame = done_go & (done_code == CODE_FRAME);
    assign err_axi = done_go & (done_code == CODE_AXI);
    assign err_seg = done_seg;

endmodule
