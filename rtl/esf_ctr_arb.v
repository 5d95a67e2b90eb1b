// Counter request arbiter

module esf_ctr_arb (
    input  wire        clk,
    input  wire        rst,

    input  wire        sp_valid,
    output wire        sp_ready,
    input  wire        sp_write,
    input  wire [24:0] sp_seg,
    input  wire [31:0] sp_wdata,
    input  wire [2:0]  sp_tag,
    input  wire        rf_valid,
    output wire        rf_ready,
    input  wire [24:0] rf_seg,
    input  wire [2:0]  rf_tag,

    output wire        req_valid,
    input  wire        req_ready,
    output wire        req_write,
    output wire [24:0] req_seg,
    output wire [31:0] req_wdata,
    output wire [3:0]  req_tag,

    input  wire        rsp_valid,
    input  wire [3:0]  rsp_tag,
    input  wire        rsp_write,
    output wire        sp_rsp_valid,
    output wire        sp_commit_valid,
    output wire        rf_rsp_valid
);

    // Alternate when both ask
    reg  prefer_refill;
    wire pick_refill = rf_valid & (prefer_refill | ~sp_valid);

    assign req_valid = sp_valid | rf_valid;
    assign req_write = pick_refill ? 1'b0 : sp_write;
    assign req_seg = pick_refill ? rf_seg : sp_seg;
    assign req_wdata = sp_wdata;
    assign req_tag = pick_refill ? {1'b1, rf_tag} : {1'b0, sp_tag};
    assign sp_ready = req_ready & ~pick_refill;
    assign rf_ready = req_ready & pick_refill;

    always @(posedge clk) begin
        if (rst) begin
            prefer_refill <= 1'b0;
        end else if (req_valid & req_ready) begin
            prefer_refill <= ~pick_refill;
        end
    end

    // Route read responses by the refill bit of the tag, commit answers to the spill path
    assign sp_rsp_valid = rsp_valid & ~rsp_tag[3] & ~rsp_write;
    assign sp_commit_valid = rsp_valid & rsp_write;
    assign rf_rsp_valid = rsp_valid & rsp_tag[3];

endmodule
