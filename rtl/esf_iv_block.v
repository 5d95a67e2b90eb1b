// Counter block from the IV fields

module esf_iv_block (
    input  wire [31:0]  epoch,
    input  wire [2:0]   channel,
    input  wire [24:0]  seg,
    input  wire [31:0]  version,
    input  wire [31:0]  counter,
    output wire [127:0] block
);

    // Place each big-endian field in bus byte order
    wire [31:0] middle = {4'd0, channel, seg};

    assign block[7:0] = epoch[31:24];
    assign block[15:8] = epoch[23:16];
    assign block[23:16] = epoch[15:8];
    assign block[31:24] = epoch[7:0];
    assign block[39:32] = middle[31:24];
    assign block[47:40] = middle[23:16];
    assign block[55:48] = middle[15:8];
    assign block[63:56] = middle[7:0];
    assign block[71:64] = version[31:24];
    assign block[79:72] = version[23:16];
    assign block[87:80] = version[15:8];
    assign block[95:88] = version[7:0];
    assign block[103:96] = counter[31:24];
    assign block[111:104] = counter[23:16];
    assign block[119:112] = counter[15:8];
    assign block[127:120] = counter[7:0];

endmodule
