// Refill path

module esf_refill (
    input  wire         clk,
    input  wire         rst,

    input  wire [31:0]  epoch,
    input  wire [2:0]   channel,
    input  wire [39:0]  seg_base,
    input  wire [39:0]  tag_base,
    input  wire [3:0]   replay_max,

    input  wire         prep_valid,
    input  wire [24:0]  prep_seg,
    output wire         prep_take,
    output wire         complete,
    input  wire [199:0] seg_table,

    output wire         ctr_req_valid,
    input  wire         ctr_req_ready,
    output wire [24:0]  ctr_req_seg,
    output wire [2:0]   ctr_req_tag,
    input  wire         ctr_rsp_valid,
    input  wire [2:0]   ctr_rsp_tag,
    input  wire [31:0]  ctr_rsp_data,
    input  wire         ctr_rsp_err,

    output wire         keystream_req_valid,
    input  wire         keystream_req_ready,
    output wire [127:0] keystream_req_data,
    output wire         mask_req_valid,
    input  wire         mask_req_ready,
    output wire [127:0] mask_req_data,
    input  wire         keystream_rsp_valid,
    input  wire         mask_rsp_valid,
    input  wire [127:0] aes_rsp_data,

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

    output wire         ar_valid,
    input  wire         ar_ready,
    output wire [39:0]  ar_addr,
    output wire [7:0]   ar_len,
    input  wire         r_valid,
    output wire         r_ready,
    input  wire [127:0] r_data,
    input  wire         r_err,

    output wire         refill_valid,
    input  wire         refill_ready,
    output wire [127:0] refill_data,
    output wire         refill_last,
    output wire [24:0]  refill_seg,
    output wire         refill_poison,

    output wire         err_poison,
    output wire [24:0]  err_seg
);

    // Per-entry state, indexed by in-flight slot
    reg  [31:0] version [0:7];
    reg  [7:0]  fill_error;
    reg  [1:0]  hold_slot [0:7];
    reg  [7:0]  decided;
    reg  [7:0]  poisoned;
    reg  [7:0]  hold_full;
    reg  [3:0]  replays [0:7];

    // Stage pointers, in order: prepare, keystream, first attempt, hold read, release, completion
    reg  [3:0]  prep_pointer;
    reg  [3:0]  gen_pointer;
    reg  [3:0]  first_pointer;
    reg  [3:0]  read_pointer;
    reg  [3:0]  out_pointer;
    reg  [3:0]  done_pointer;

    wire [2:0]  prep_entry = prep_pointer[2:0];
    wire [2:0]  gen_entry = gen_pointer[2:0];
    wire [2:0]  first_entry = first_pointer[2:0];
    wire [2:0]  read_entry = read_pointer[2:0];
    wire [2:0]  out_entry = out_pointer[2:0];

    wire [24:0] gen_seg = seg_table[25*gen_entry +: 25];
    wire [24:0] out_seg = seg_table[25*out_entry +: 25];

    // Read the counters, one outstanding for each entry, answered in any order
    // The read taken from the queue waits in a register, so the ordering wait ends at a flop.
    reg  [7:0]  prepared;
    reg         counter_pending;
    reg  [24:0] counter_seg;
    reg  [2:0]  counter_tag;

    wire [2:0]  answer_entry = ctr_rsp_tag;
    wire        counter_read = counter_pending & ctr_req_ready;
    wire        counter_load = prep_valid & (~counter_pending | counter_read);

    assign ctr_req_valid = counter_pending;
    assign ctr_req_seg = counter_seg;
    assign ctr_req_tag = counter_tag;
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
            fill_error <= 8'd0;
        end else begin
            if (counter_load) begin
                prepared[prep_entry] <= 1'b0;
            end
            if (ctr_rsp_valid) begin
                prepared[answer_entry] <= 1'b1;
                fill_error[answer_entry] <= ctr_rsp_err;
            end
        end
    end

    always @(posedge clk) begin
        if (ctr_rsp_valid) begin
            version[answer_entry] <= ctr_rsp_data;
        end
    end

    // Request the release keystream, for every entry
    reg  [6:0]  gen_index;
    wire        gen_active = (gen_pointer != prep_pointer) & prepared[gen_entry];
    wire        keystream_can_reserve;
    wire [127:0] gen_block;
    reg          gen_request_full;
    reg  [127:0] gen_request_block;

    // Hold each request in a register, so that the AES arbiter starts from flops
    wire        keystream_issue = gen_active & keystream_can_reserve & (~gen_request_full | keystream_req_ready);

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
        end else if (keystream_issue) begin
            gen_index <= gen_index + 7'd1;
            if (gen_index == 7'd127) begin
                gen_pointer <= gen_pointer + 4'd1;
            end
        end
    end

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

    // Attempt contexts, each a read of a segment and its tag in MAC context 2 or 3
    reg  [1:0]   context_busy;
    reg  [2:0]   context_entry [0:1];
    reg  [1:0]   context_slot [0:1];
    reg  [1:0]   mask_held;
    reg  [127:0] mask_value [0:1];
    reg  [127:0] tag_value [0:1];
    reg  [1:0]   tag_held;
    reg  [1:0]   sum_held;
    reg  [1:0]   read_error;
    reg          next_context;
    reg          mask_pending;
    reg  [2:0]   mask_entry;
    reg          mask_response_context;
    reg  [1:0]   replay_valid;
    reg  [2:0]   replay_entry [0:1];
    reg  [1:0]   attempts_issued;
    reg  [1:0]   attempts_opened;
    reg  [1:0]   attempts_received;
    reg  [2:0]   slots_used;
    reg  [1:0]   slot_alloc;

    // Address generator
    reg          ar_busy;
    reg  [3:0]   ar_count;
    reg  [28:0]  ar_seg_addr;
    reg  [35:0]  ar_tag_addr;

    // Choose the next attempt: a replay of this context, of the other, or a first read
    wire         first_active = (first_pointer != prep_pointer) & prepared[first_entry];
    wire         first_poison = first_active & fill_error[first_entry] & (slots_used != 3'd4);
    wire         attempt_room = ~ar_busy & ~context_busy[next_context] & ~mask_pending;
    // A replay decided in this cycle is taken at once
    reg  [1:0]   replay_now;
    reg  [2:0]   decision_entry [0:1];
    wire [1:0]   replay_pending = replay_valid | replay_now;
    wire [2:0]   replay_pending_entry0 = replay_valid[0] ? replay_entry[0] : decision_entry[0];
    wire [2:0]   replay_pending_entry1 = replay_valid[1] ? replay_entry[1] : decision_entry[1];
    wire         replay_here = replay_pending[next_context];
    wire         replay_other = replay_pending[~next_context];
    wire         attempt_replay = attempt_room & (replay_here | replay_other);
    reg          first_addr_ready;
    wire         attempt_first = attempt_room & ~replay_here & ~replay_other & first_active & ~fill_error[first_entry] & (slots_used != 3'd4) & first_addr_ready;
    wire         attempt_issue = attempt_replay | attempt_first;
    wire         replay_pick = replay_here ? next_context : ~next_context;
    wire [2:0]   replay_pick_entry = replay_pick ? replay_pending_entry1 : replay_pending_entry0;
    wire [2:0]   attempt_entry = attempt_replay ? replay_pick_entry : first_entry;
    wire [1:0]   attempt_slot = attempt_replay ? hold_slot[replay_pick_entry] : slot_alloc;
    wire         slot_take = attempt_first | first_poison;

    always @(posedge clk) begin
        if (rst) begin
            first_pointer <= 4'd0;
            slot_alloc <= 2'd0;
            next_context <= 1'b0;
            attempts_issued <= 2'd0;
            ar_busy <= 1'b0;
            ar_count <= 4'd0;
        end else begin
            if (slot_take) begin
                first_pointer <= first_pointer + 4'd1;
                slot_alloc <= slot_alloc + 2'd1;
            end
            if (attempt_issue) begin
                next_context <= ~next_context;
                attempts_issued <= attempts_issued + 2'd1;
                ar_busy <= 1'b1;
                ar_count <= {3'd0, attempt_replay & ar_ready};
            end else if (ar_valid & ar_ready) begin
                ar_count <= ar_count + 4'd1;
                if (ar_count == 4'd8) begin
                    ar_busy <= 1'b0;
                end
            end
        end
    end

    // Compute the addresses of the next first read ahead of its issue
    reg          first_addr_busy;
    wire         first_addr_done;
    wire [28:0]  first_seg_addr;
    wire [35:0]  first_tag_addr;
    wire [24:0]  first_seg = seg_table[25*first_entry +: 25];
    wire         first_addr_start = first_active & ~fill_error[first_entry] & ~first_addr_busy & ~first_addr_ready;

    esf_seg_addr u_first_addr (
        .clk(clk),
        .rst(rst),
        .start(first_addr_start),
        .seg(first_seg),
        .seg_base(seg_base),
        .tag_base(tag_base),
        .done(first_addr_done),
        .seg_addr(first_seg_addr),
        .tag_addr(first_tag_addr)
    );

    always @(posedge clk) begin
        if (rst) begin
            first_addr_busy <= 1'b0;
            first_addr_ready <= 1'b0;
        end else begin
            if (first_addr_start) begin
                first_addr_busy <= 1'b1;
            end else if (first_addr_done) begin
                first_addr_busy <= 1'b0;
            end
            if (first_addr_done) begin
                first_addr_ready <= 1'b1;
            end else if (attempt_first) begin
                first_addr_ready <= 1'b0;
            end
        end
    end

    // Keep the addresses of each context's segment for its replay
    reg  [28:0]  context_seg_addr [0:1];
    reg  [35:0]  context_tag_addr [0:1];

    wire [28:0]  replay_seg_addr = context_seg_addr[replay_pick];
    wire [28:0]  issue_seg_addr = attempt_replay ? replay_seg_addr : first_seg_addr;
    wire [35:0]  issue_tag_addr = attempt_replay ? context_tag_addr[replay_pick] : first_tag_addr;

    always @(posedge clk) begin
        if (attempt_issue) begin
            ar_seg_addr <= issue_seg_addr;
            ar_tag_addr <= issue_tag_addr;
            context_seg_addr[next_context] <= issue_seg_addr;
            context_tag_addr[next_context] <= issue_tag_addr;
        end
    end

    // Offer a replay's first burst in the cycle of its decision
    assign ar_valid = ar_busy | attempt_replay;
    assign ar_addr = ~ar_busy ? {replay_seg_addr, 11'd0} : (ar_count[3] ? {ar_tag_addr, 4'd0} : {ar_seg_addr, ar_count[2:0], 8'd0});
    assign ar_len = (ar_busy & ar_count[3]) ? 8'd0 : 8'd15;

    // Request the tag mask of the attempt
    wire result_refill = res_valid & res_ctx[1];

    wire [24:0] mask_seg = seg_table[25*mask_entry +: 25];

    wire [127:0] mask_block;
    reg          mask_building;
    reg  [95:0]  mask_request_block;

    // Build the block one cycle after the attempt is issued, then offer it from a register
    assign mask_req_valid = mask_pending & ~mask_building;
    assign mask_req_data = {8'h01, 24'd0, mask_request_block};

    esf_iv_block u_mask_block (
        .epoch(epoch),
        .channel(channel),
        .seg(mask_seg),
        .version(version[mask_entry]),
        .counter(32'd1),
        .block(mask_block)
    );

    always @(posedge clk) begin
        if (mask_building) begin
            mask_request_block <= mask_block[95:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mask_pending <= 1'b0;
            mask_building <= 1'b0;
            mask_response_context <= 1'b0;
        end else begin
            mask_building <= attempt_issue;
            if (attempt_issue) begin
                mask_pending <= 1'b1;
            end else if (mask_req_valid & mask_req_ready) begin
                mask_pending <= 1'b0;
            end
            if (mask_rsp_valid) begin
                mask_response_context <= ~mask_response_context;
            end
        end
    end

    always @(posedge clk) begin
        if (attempt_issue) begin
            mask_entry <= attempt_entry;
        end
        // The mask register takes S xor mask when the result arrives
        if (mask_rsp_valid) begin
            mask_value[mask_response_context] <= aes_rsp_data;
        end
        if (result_refill) begin
            mask_value[res_ctx[0]] <= res_s ^ mask_value[res_ctx[0]];
        end
    end

    // Feed A and L of each attempt, then its ciphertext straight from the R slice
    reg          open_step;
    reg          open_context;
    reg          receive_context;
    reg  [7:0]   receive_beat;

    wire         open_active = attempts_opened != attempts_issued;
    wire [2:0]   open_entry = context_entry[open_context];
    wire [24:0]  open_seg = seg_table[25*open_entry +: 25];
    wire [127:0] a_block;

    esf_iv_block u_a_block (
        .epoch(epoch),
        .channel(channel),
        .seg(open_seg),
        .version(version[open_entry]),
        .counter(32'd0),
        .block(a_block)
    );

    // Receive the R beats of the oldest opened attempt
    wire         receive_active = attempts_received != attempts_opened;
    wire         receive_tag = receive_beat[7];
    wire         receive_final = receive_beat == 8'd127;
    wire         receive_at_tag = receive_active & receive_tag;
    wire         hold_room;
    wire         beat_allowed = receive_active & ~receive_tag & (~receive_final | mask_held[receive_context]) & hold_room;
    wire         beat_valid = beat_allowed & r_valid;
    wire         beat_take = beat_valid & mac_ready;
    wire         tag_take = receive_at_tag & r_valid;
    wire [2:0]   receive_entry = context_entry[receive_context];
    wire [1:0]   receive_slot = context_slot[receive_context];
    wire [139:0] beat_word = {r_data, 1'b1, receive_context, 8'd129 - receive_beat, 1'b0, receive_final};
    reg  [127:0] a_block_q;
    reg          open_settled;
    wire [139:0] open_word = open_step ? {8'h00, 8'h40, 48'd0, 8'h80, 56'd0, 1'b1, open_context, 8'd1, 1'b0, 1'b0} : {a_block_q, 1'b1, open_context, 8'd130, 1'b1, 1'b0};

    // A goes in the cycle of the previous attempt's tag beat, L in the next one
    // A comes from a register, which follows the opened attempt one cycle later.
    wire         open_valid = open_active & open_settled & (~receive_active | receive_at_tag);
    wire         open_push = open_valid & mac_ready;

    // A ciphertext beat is taken only in a cycle in which the MAC takes it
    assign r_ready = (beat_allowed & mac_ready) | receive_at_tag;
    assign mac_valid = open_valid | beat_valid;
    assign {mac_data, mac_ctx, mac_pow, mac_first, mac_last} = open_valid ? open_word : beat_word;

    always @(posedge clk) begin
        if (rst) begin
            attempts_opened <= 2'd0;
            attempts_received <= 2'd0;
            open_step <= 1'b0;
            open_settled <= 1'b0;
            open_context <= 1'b0;
            receive_context <= 1'b0;
            receive_beat <= 8'd0;
        end else begin
            open_settled <= ~(attempt_issue | (open_push & open_step));
            if (open_push) begin
                open_step <= ~open_step;
                if (open_step) begin
                    attempts_opened <= attempts_opened + 2'd1;
                    open_context <= ~open_context;
                end
            end
            if (beat_take) begin
                receive_beat <= receive_beat + 8'd1;
            end
            if (tag_take) begin
                receive_beat <= 8'd0;
                receive_context <= ~receive_context;
                attempts_received <= attempts_received + 2'd1;
            end
        end
    end

    // Queue the hold-bank writes, so that the reader's claim on a bank does not reach the R handshake
    wire [1:0]   hold_queue_count;
    wire         hold_queue_valid;
    wire [141:0] hold_queue_head;
    wire         head_final = hold_queue_head[141];
    wire         head_context = hold_queue_head[140];
    wire [2:0]   head_entry = hold_queue_head[139:137];
    wire         head_bank = hold_queue_head[136];
    wire [7:0]   head_addr = hold_queue_head[135:128];
    wire [127:0] head_data = hold_queue_head[127:0];
    wire         hold_write_go;

    assign hold_room = hold_queue_count < 2'd2;

    esf_fifo #(
        .WIDTH(142),
        .DEPTH_LOG2(1)
    ) u_hold_queue (
        .clk(clk),
        .rst(rst),
        .push(beat_take),
        .push_data({receive_final, receive_context, receive_entry, receive_slot[0], receive_slot[1], receive_beat[6:0], r_data}),
        .pop(hold_write_go),
        .head_data(hold_queue_head),
        .head_valid(hold_queue_valid),
        .count(hold_queue_count)
    );

    always @(posedge clk) begin
        a_block_q <= a_block;
    end

    // Write the hold bank
    reg          hold_write_q;
    reg          hold_bank_q;
    reg  [7:0]   hold_addr_q;
    reg  [127:0] hold_data_q;
    reg  [1:0]   final_written;
    integer      w;

    always @(posedge clk) begin
        if (rst) begin
            hold_write_q <= 1'b0;
        end else begin
            hold_write_q <= hold_write_go;
        end
    end

    always @(posedge clk) begin
        if (hold_write_go) begin
            hold_bank_q <= head_bank;
            hold_addr_q <= head_addr;
            hold_data_q <= head_data;
        end
    end

    // Note the attempt's last beat in the bank; its decision waits for it
    always @(posedge clk) begin
        if (rst) begin
            final_written <= 2'd0;
        end else begin
            for (w = 0; w < 2; w = w + 1) begin
                if (attempt_issue & (next_context == w)) begin
                    final_written[w] <= 1'b0;
                end else if (hold_write_go & head_final & (head_context == w)) begin
                    final_written[w] <= 1'b1;
                end
            end
        end
    end

    // Compare S xor mask with the registered tag when both are known
    // The compare starts from the mask register, one cycle after the MAC result, because the result comes
    // from the slice stack and a compare in its own cycle missed 937.5 ps at SS after placement.
    reg  [1:0]   decision_valid;
    reg  [1:0]   decision_pass;
    reg  [1:0]   decision_replay;
    reg  [1:0]   match;
    reg  [1:0]   decide;
    reg  [127:0] sum_now [0:1];
    reg  [127:0] tag_now [0:1];
    integer      i;
    integer      j;
    integer      m;
    integer      n;
    integer      k;
    integer      p;
    integer      q;
    integer      t;


    always @(*) begin
        for (i = 0; i < 2; i = i + 1) begin
            sum_now[i] = mask_value[i];
            tag_now[i] = tag_value[i];
            decide[i] = context_busy[i] & sum_held[i] & tag_held[i] & final_written[i];
            match[i] = (sum_now[i] == tag_now[i]) & ~read_error[i];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            context_busy <= 2'd0;
            mask_held <= 2'd0;
            tag_held <= 2'd0;
            sum_held <= 2'd0;
            read_error <= 2'd0;
            decision_valid <= 2'd0;
            decision_pass <= 2'd0;
        end else begin
            for (j = 0; j < 2; j = j + 1) begin
                decision_valid[j] <= decide[j];
                decision_pass[j] <= match[j];
                decision_replay[j] <= replays[context_entry[j]] < replay_max;
                if (attempt_issue & (next_context == j)) begin
                    context_busy[j] <= 1'b1;
                    mask_held[j] <= 1'b0;
                    tag_held[j] <= 1'b0;
                    sum_held[j] <= 1'b0;
                    read_error[j] <= 1'b0;
                end else begin
                    if (decide[j]) begin
                        context_busy[j] <= 1'b0;
                    end
                    if (mask_rsp_valid & (mask_response_context == j)) begin
                        mask_held[j] <= 1'b1;
                    end
                    if (tag_take & (receive_context == j)) begin
                        tag_held[j] <= 1'b1;
                    end
                    if (result_refill & (res_ctx[0] == j)) begin
                        sum_held[j] <= 1'b1;
                    end
                    if ((beat_take | tag_take) & (receive_context == j) & r_err) begin
                        read_error[j] <= 1'b1;
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 2; m = m + 1) begin
            if (attempt_issue & (next_context == m)) begin
                context_entry[m] <= attempt_entry;
                context_slot[m] <= attempt_slot;
            end

            if (tag_take & (receive_context == m)) begin
                tag_value[m] <= r_data;
            end
            if (decide[m]) begin
                decision_entry[m] <= context_entry[m];
            end
        end
    end

    // Act on the decision: release, replay or poison
    reg  [1:0] poison_now;

    always @(*) begin
        for (n = 0; n < 2; n = n + 1) begin
            replay_now[n] = decision_valid[n] & ~decision_pass[n] & decision_replay[n];
            poison_now[n] = decision_valid[n] & ~decision_pass[n] & ~decision_replay[n];
        end
    end

    wire rewind = (replay_now[0] & (decision_entry[0] == read_entry)) | (replay_now[1] & (decision_entry[1] == read_entry));

    always @(posedge clk) begin
        if (rst) begin
            decided <= 8'd0;
            poisoned <= 8'd0;
            hold_full <= 8'd0;
            replay_valid <= 2'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (attempt_first & (first_entry == k)) begin
                    decided[k] <= 1'b0;
                    poisoned[k] <= 1'b0;
                    hold_full[k] <= 1'b0;
                end
                if (first_poison & (first_entry == k)) begin
                    decided[k] <= 1'b1;
                    poisoned[k] <= 1'b1;
                end
                if (hold_write_go & head_final & (head_entry == k)) begin
                    hold_full[k] <= 1'b1;
                end
                for (p = 0; p < 2; p = p + 1) begin
                    if (decision_valid[p] & (decision_entry[p] == k)) begin
                        if (decision_pass[p] | poison_now[p]) begin
                            decided[k] <= 1'b1;
                        end
                        if (poison_now[p]) begin
                            poisoned[k] <= 1'b1;
                        end
                        if (replay_now[p]) begin
                            hold_full[k] <= 1'b0;
                        end
                    end
                end
            end
            for (p = 0; p < 2; p = p + 1) begin
                if (attempt_replay & (replay_pick == p)) begin
                    replay_valid[p] <= 1'b0;
                end else if (replay_now[p]) begin
                    replay_valid[p] <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (t = 0; t < 8; t = t + 1) begin
            if (attempt_first & (first_entry == t)) begin
                replays[t] <= 4'd0;
                hold_slot[t] <= slot_alloc;
            end
            if (first_poison & (first_entry == t)) begin
                hold_slot[t] <= slot_alloc;
            end
            for (q = 0; q < 2; q = q + 1) begin
                if (replay_now[q] & (decision_entry[q] == t)) begin
                    replays[t] <= replays[t] + 4'd1;
                end
            end
        end
        for (q = 0; q < 2; q = q + 1) begin
            if (replay_now[q]) begin
                replay_entry[q] <= decision_entry[q];
            end
        end
    end

    // Report a poisoned segment
    wire       poison_any = poison_now[0] | poison_now[1] | first_poison;
    wire [2:0] poison_entry = first_poison ? first_entry : (poison_now[0] ? decision_entry[0] : decision_entry[1]);
    reg        poison_q;
    reg [24:0] poison_seg_q;

    always @(posedge clk) begin
        if (rst) begin
            poison_q <= 1'b0;
        end else begin
            poison_q <= poison_any;
        end
    end

    always @(posedge clk) begin
        poison_seg_q <= seg_table[25*poison_entry +: 25];
    end

    assign err_poison = poison_q;
    assign err_seg = poison_seg_q;

    // Read the hold bank ahead of the decision
    localparam CIPHER_DEPTH = 8;

    reg  [127:0] cipher_entry [0:CIPHER_DEPTH-1];
    reg  [2:0]   cipher_write;
    reg  [3:0]   cipher_count;
    reg  [3:0]   reader_pushed;
    reg  [7:0]   read_beat;
    reg          read_q;
    reg          read_bank_q;
    reg  [7:0]   read_addr_q;
    reg          read_qq;
    reg          read_generation;
    reg          read_generation_q;
    reg          read_generation_qq;

    wire        read_active = read_pointer != first_pointer;
    wire        read_ready = hold_full[read_entry] | decided[read_entry];
    wire [1:0]  read_slot = hold_slot[read_entry];
    wire        read_credit = (cipher_count + read_q + read_qq) < CIPHER_DEPTH;
    wire        read_go = read_active & read_ready & read_credit & ~rewind;

    // The reader has the bank first, because a late release would otherwise meet the writer of the next segment
    assign hold_write_go = hold_queue_valid & ~(read_go & (head_bank == read_slot[0]));
    wire        read_next = read_go & (read_beat == 8'd127);
    wire        kill_q = rewind & (read_generation_q == read_generation);
    wire        kill_qq = rewind & (read_generation_qq == read_generation);
    wire        cipher_push = read_qq & ~kill_qq;
    wire        push_current = cipher_push & (read_generation_qq == read_generation) & ~decided[read_entry];
    wire        cipher_pop;

    always @(posedge clk) begin
        if (rst) begin
            read_pointer <= 4'd0;
            read_beat <= 8'd0;
            read_q <= 1'b0;
            read_qq <= 1'b0;
            reader_pushed <= 4'd0;
            read_generation <= 1'b0;
        end else begin
            read_q <= read_go;
            read_qq <= read_q & ~kill_q;
            if (rewind) begin
                read_beat <= 8'd0;
                reader_pushed <= 4'd0;
            end else begin
                if (read_go) begin
                    read_beat <= read_next ? 8'd0 : read_beat + 8'd1;
                end
                if (read_next) begin
                    read_pointer <= read_pointer + 4'd1;
                    read_generation <= ~read_generation;
                    reader_pushed <= 4'd0;
                end else if (push_current) begin
                    reader_pushed <= reader_pushed + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        read_bank_q <= read_slot[0];
        read_addr_q <= {read_slot[1], read_beat[6:0]};
        read_generation_q <= read_generation;
        read_generation_qq <= read_generation_q;
    end

    wire         bank0_write = hold_write_q & ~hold_bank_q;
    wire         bank1_write = hold_write_q & hold_bank_q;
    wire         bank0_read = read_q & ~read_bank_q;
    wire         bank1_read = read_q & read_bank_q;
    wire [127:0] bank0_rdata;
    wire [127:0] bank1_rdata;

    esf_sram_256x128 u_refill_hold0 (
        .clk(clk),
        .ce(bank0_write | bank0_read),
        .we(bank0_write),
        .addr(bank0_write ? hold_addr_q : read_addr_q),
        .wdata(hold_data_q),
        .rdata(bank0_rdata)
    );

    esf_sram_256x128 u_refill_hold1 (
        .clk(clk),
        .ce(bank1_write | bank1_read),
        .we(bank1_write),
        .addr(bank1_write ? hold_addr_q : read_addr_q),
        .wdata(hold_data_q),
        .rdata(bank1_rdata)
    );

    // Keep a read pointer and a bank select for each group of 32 slices
    // Each copy drives only its own group's bits, so that no select runs the length of the stack. Flat synthesis
    // merges equal registers (opt_merge), so each copy has an always block of its own with the keep attribute,
    // which Yosys passes on to the flop.
    wire [127:0] hold_rdata;
    wire [127:0] cipher_head;

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : slice_group
            reg [2:0] cipher_read;
            reg       read_bank_qq;

            (* keep *)
            always @(posedge clk) begin
                if (rst) begin
                    cipher_read <= 3'd0;
                end else if (cipher_pop) begin
                    cipher_read <= cipher_read + 3'd1;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                read_bank_qq <= read_bank_q;
            end

            assign hold_rdata[32*group +: 32] = read_bank_qq ? bank1_rdata[32*group +: 32] : bank0_rdata[32*group +: 32];
            assign cipher_head[32*group +: 32] = cipher_entry[cipher_read][32*group +: 32];
        end
    endgenerate

    // Queue the ciphertext; a replay removes the beats of its segment again
    always @(posedge clk) begin
        if (cipher_push) begin
            cipher_entry[cipher_write] <= hold_rdata;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cipher_write <= 3'd0;
            cipher_count <= 4'd0;
        end else begin
            if (rewind) begin
                cipher_write <= cipher_write - reader_pushed[2:0] + cipher_push;
                cipher_count <= cipher_count - reader_pushed + cipher_push - cipher_pop;
            end else begin
                if (cipher_push) begin
                    cipher_write <= cipher_write + 3'd1;
                end
                cipher_count <= cipher_count + cipher_push - cipher_pop;
            end
        end
    end

    // Release: decrypt or poison each beat on the way out
    reg  [6:0]   out_beat;
    wire         out_ready;
    wire         out_active = out_pointer != first_pointer;
    wire         cipher_valid = cipher_count != 4'd0;
    // Take a decision of this cycle straight from its register
    wire         bypass_pass = (decision_valid[0] & decision_pass[0] & (decision_entry[0] == out_entry)) | (decision_valid[1] & decision_pass[1] & (decision_entry[1] == out_entry));
    wire         bypass_poison = (poison_now[0] & (decision_entry[0] == out_entry)) | (poison_now[1] & (decision_entry[1] == out_entry));
    wire         out_decided = decided[out_entry] | bypass_pass | bypass_poison;
    wire         out_go = out_active & out_decided & cipher_valid & keystream_valid & out_ready;
    wire         out_poison = poisoned[out_entry] | bypass_poison;
    wire [127:0] plain = (cipher_head ^ keystream_head) & {128{~out_poison}};

    assign cipher_pop = out_go;
    assign keystream_pop = out_go;

    always @(posedge clk) begin
        if (rst) begin
            out_pointer <= 4'd0;
            out_beat <= 7'd0;
        end else if (out_go) begin
            out_beat <= out_beat + 7'd1;
            if (out_beat == 7'd127) begin
                out_pointer <= out_pointer + 4'd1;
            end
        end
    end

    esf_slice #(
        .WIDTH(155),
        .RESET_MASK({128'd0, 1'b1, 25'd0, 1'b1})
    ) u_out_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(out_go),
        .in_ready(out_ready),
        .in_data({plain, out_beat == 7'd127, out_seg, out_poison}),
        .out_valid(refill_valid),
        .out_ready(refill_ready),
        .out_data({refill_data, refill_last, refill_seg, refill_poison})
    );

    // Complete when the last beat is taken at the port
    wire done_go = refill_valid & refill_ready & refill_last;

    always @(posedge clk) begin
        if (rst) begin
            done_pointer <= 4'd0;
            slots_used <= 3'd0;
        end else begin
            if (done_go) begin
                done_pointer <= done_pointer + 4'd1;
            end
            slots_used <= slots_used + slot_take - done_go;
        end
    end

    assign complete = done_go;

endmodule
