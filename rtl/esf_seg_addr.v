// Segment and tag address of a segment

module esf_seg_addr (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire [24:0]  seg,
    input  wire [39:0]  seg_base,
    input  wire [39:0]  tag_base,
    output wire         done,
    output wire [28:0]  seg_addr,
    output wire [35:0]  tag_addr
);

    // Add in three short steps, so that no carry chain is longer than 13 bits
    reg         step1;
    reg         step2;
    reg         step3;
    reg         step4;
    reg  [24:0] seg_q;
    reg  [12:0] seg_low;
    reg  [11:0] seg_mid;
    reg  [3:0]  seg_high;
    reg         seg_carry_low;
    reg         seg_carry_mid;
    reg  [12:0] tag_low;
    reg  [11:0] tag_mid;
    reg  [10:0] tag_high;
    reg         tag_carry_low;
    reg         tag_carry_mid;

    always @(posedge clk) begin
        if (rst) begin
            step1 <= 1'b0;
            step2 <= 1'b0;
            step3 <= 1'b0;
            step4 <= 1'b0;
        end else begin
            step1 <= start;
            step2 <= step1;
            step3 <= step2;
            step4 <= step3;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            seg_q <= seg;
        end
        if (step1) begin
            {seg_carry_low, seg_low} <= {1'b0, seg_base[23:11]} + {1'b0, seg_q[12:0]};
            {tag_carry_low, tag_low} <= {1'b0, tag_base[16:4]} + {1'b0, seg_q[12:0]};
        end
        if (step2) begin
            {seg_carry_mid, seg_mid} <= {1'b0, seg_base[35:24]} + {1'b0, seg_q[24:13]} + {12'd0, seg_carry_low};
            {tag_carry_mid, tag_mid} <= {1'b0, tag_base[28:17]} + {1'b0, seg_q[24:13]} + {12'd0, tag_carry_low};
        end
        if (step3) begin
            seg_high <= seg_base[39:36] + {3'd0, seg_carry_mid};
            tag_high <= tag_base[39:29] + {10'd0, tag_carry_mid};
        end
    end

    assign done = step4;
    assign seg_addr = {seg_high, seg_mid, seg_low};
    assign tag_addr = {tag_high, tag_mid, tag_low};

endmodule
