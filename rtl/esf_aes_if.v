// AES request arbiter and response router

module esf_aes_if (
    input  wire         clk,
    input  wire         rst,

    input  wire         sp_keystream_valid,
    output wire         sp_keystream_ready,
    input  wire [127:0] sp_keystream_data,
    input  wire         sp_mask_valid,
    output wire         sp_mask_ready,
    input  wire [127:0] sp_mask_data,
    input  wire         rf_keystream_valid,
    output wire         rf_keystream_ready,
    input  wire [127:0] rf_keystream_data,
    input  wire         rf_mask_valid,
    output wire         rf_mask_ready,
    input  wire [127:0] rf_mask_data,
    input  wire         key_valid,
    output wire         key_ready,

    output wire         rsp_sp_keystream,
    output wire         rsp_sp_mask,
    output wire         rsp_rf_keystream,
    output wire         rsp_rf_mask,
    output wire         rsp_key,
    output wire [127:0] rsp_data,
    output wire         idle,

    output wire         aes_req_valid,
    input  wire         aes_req_ready,
    output wire [127:0] aes_req_data,
    output wire [3:0]   aes_req_id,
    input  wire         aes_rsp_valid,
    output wire         aes_rsp_ready,
    input  wire [127:0] aes_rsp_data,
    input  wire [3:0]   aes_rsp_id
);

    localparam [3:0] ID_SP_KEYSTREAM = 4'd0;
    localparam [3:0] ID_SP_MASK = 4'd1;
    localparam [3:0] ID_RF_KEYSTREAM = 4'd2;
    localparam [3:0] ID_RF_MASK = 4'd3;
    localparam [3:0] ID_KEY = 4'd4;
    localparam [3:0] ID_FENCE = 4'd15;

    // Fence state after reset
    reg        fence_sent;
    reg        fence_done;
    reg  [5:0] outstanding;
    reg  [2:0] last_grant;
    reg        rsp_ready;

    // Response input register
    reg         rsp_valid_q;
    reg  [127:0] rsp_data_q;
    reg  [3:0]  rsp_id_q;

    wire        slice_ready;
    wire        slice_valid;

    // Rotate the request vector behind the last grant
    wire [4:0] request = {key_valid, rf_mask_valid, rf_keystream_valid, sp_mask_valid, sp_keystream_valid} & {5{fence_done & slice_ready}};
    reg  [4:0] grant;
    reg  [2:0] pick;
    reg        found;
    reg  [3:0] candidate;
    integer    step;

    always @(*) begin
        grant = 5'd0;
        pick = 3'd0;
        found = 1'b0;
        for (step = 1; step <= 5; step = step + 1) begin
            candidate = {1'b0, last_grant} + step[3:0];
            if (candidate >= 4'd5) begin
                candidate = candidate - 4'd5;
            end
            if (~found & request[candidate[2:0]]) begin
                found = 1'b1;
                pick = candidate[2:0];
            end
        end
        if (found) begin
            grant[pick] = 1'b1;
        end
    end

    assign sp_keystream_ready = grant[0];
    assign sp_mask_ready = grant[1];
    assign rf_keystream_ready = grant[2];
    assign rf_mask_ready = grant[3];
    assign key_ready = grant[4];

    // Select the granted request, or the fence
    wire         fence_now = ~fence_sent & slice_ready;
    reg  [127:0] request_data;
    reg  [3:0]   request_id;

    always @(*) begin
        request_data = 128'd0;
        request_id = ID_FENCE;
        if (grant[0]) begin
            request_data = sp_keystream_data;
            request_id = ID_SP_KEYSTREAM;
        end
        if (grant[1]) begin
            request_data = sp_mask_data;
            request_id = ID_SP_MASK;
        end
        if (grant[2]) begin
            request_data = rf_keystream_data;
            request_id = ID_RF_KEYSTREAM;
        end
        if (grant[3]) begin
            request_data = rf_mask_data;
            request_id = ID_RF_MASK;
        end
        if (grant[4]) begin
            request_data = 128'd0;
            request_id = ID_KEY;
        end
    end

    wire issue = found | fence_now;

    esf_slice #(
        .WIDTH(132)
    ) u_req_slice (
        .clk(clk),
        .rst(rst),
        .in_valid(issue),
        .in_ready(slice_ready),
        .in_data({request_id, request_data}),
        .out_valid(slice_valid),
        .out_ready(aes_req_ready),
        .out_data({aes_req_id, aes_req_data})
    );

    assign aes_req_valid = slice_valid;

    // Register the response port
    always @(posedge clk) begin
        if (rst) begin
            rsp_ready <= 1'b0;
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_ready <= 1'b1;
            rsp_valid_q <= aes_rsp_valid & rsp_ready;
        end
    end

    always @(posedge clk) begin
        if (aes_rsp_valid & rsp_ready) begin
            rsp_data_q <= aes_rsp_data;
            rsp_id_q <= aes_rsp_id;
        end
    end

    assign aes_rsp_ready = rsp_ready;

    // Discard every response up to the first fence response
    wire rsp_fence = rsp_valid_q & (rsp_id_q == ID_FENCE);
    wire rsp_take = rsp_valid_q & fence_done & (rsp_id_q != ID_FENCE);

    always @(posedge clk) begin
        if (rst) begin
            fence_sent <= 1'b0;
            fence_done <= 1'b0;
            last_grant <= 3'd4;
            outstanding <= 6'd0;
        end else begin
            if (fence_now) begin
                fence_sent <= 1'b1;
            end
            if (rsp_fence) begin
                fence_done <= 1'b1;
            end
            if (found) begin
                last_grant <= pick;
            end
            outstanding <= outstanding + found - rsp_take;
        end
    end

    // Route responses by id
    assign rsp_sp_keystream = rsp_take & (rsp_id_q == ID_SP_KEYSTREAM);
    assign rsp_sp_mask = rsp_take & (rsp_id_q == ID_SP_MASK);
    assign rsp_rf_keystream = rsp_take & (rsp_id_q == ID_RF_KEYSTREAM);
    assign rsp_rf_mask = rsp_take & (rsp_id_q == ID_RF_MASK);
    assign rsp_key = rsp_take & (rsp_id_q == ID_KEY);
    assign rsp_data = rsp_data_q;

    assign idle = fence_done & (outstanding == 6'd0);

endmodule
