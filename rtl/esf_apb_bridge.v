// APB bridge between pclk and clk

module esf_apb_bridge (
    input  wire        pclk,
    input  wire        p_rst,
    input  wire        clk,
    input  wire        c_rst,

    input  wire [11:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    output wire        access_valid,
    output wire        access_write,
    output wire [11:0] access_addr,
    output wire [31:0] access_wdata,
    output wire [3:0]  access_strb,
    input  wire [31:0] access_rdata,
    input  wire        access_slverr,
    input  wire        irq_level
);

    // pclk half
    reg        busy;
    reg        sent;
    reg        request_toggle;
    reg [11:0] hold_addr;
    reg        hold_write;
    reg [31:0] hold_wdata;
    reg [3:0]  hold_strb;
    reg        pready;
    reg [31:0] prdata;
    reg        pslverr;
    reg        irq_q;

    // clk half
    reg        request_seen;
    reg        ack_toggle;
    reg [31:0] response_rdata;
    reg        response_slverr;

    // Cross the resets and the toggles
    wire p_core_rst;
    wire c_apb_rst;
    wire request_sync;
    wire ack_sync;
    wire irq_sync;

    esf_sync #(
        .WIDTH(1)
    ) u_core_rst_to_pclk (
        .clk(pclk),
        .rst(1'b0),
        .d(c_rst),
        .q(p_core_rst)
    );

    esf_sync #(
        .WIDTH(1)
    ) u_apb_rst_to_clk (
        .clk(clk),
        .rst(1'b0),
        .d(p_rst),
        .q(c_apb_rst)
    );

    esf_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(clk),
        .rst(c_rst),
        .d(request_toggle),
        .q(request_sync)
    );

    esf_sync #(
        .WIDTH(1)
    ) u_ack_sync (
        .clk(pclk),
        .rst(p_rst),
        .d(ack_toggle),
        .q(ack_sync)
    );

    esf_sync #(
        .WIDTH(1)
    ) u_irq_sync (
        .clk(pclk),
        .rst(p_rst),
        .d(irq_level),
        .q(irq_sync)
    );

    // Capture an access in its setup phase
    wire start = apb_psel & ~busy & ~pready;
    wire send = busy & ~sent & ~p_core_rst;
    wire ack_match = busy & sent & (ack_sync == request_toggle);
    wire finish = ack_match & ~p_core_rst;

    always @(posedge pclk) begin
        if (p_rst) begin
            busy <= 1'b0;
            sent <= 1'b0;
            request_toggle <= 1'b0;
            pready <= 1'b0;
        end else begin
            pready <= finish;
            if (start) begin
                busy <= 1'b1;
            end
            if (finish) begin
                busy <= 1'b0;
            end

            // Restart the request after a core reset
            if (p_core_rst) begin
                request_toggle <= 1'b0;
                sent <= 1'b0;
            end else if (send) begin
                request_toggle <= ~request_toggle;
                sent <= 1'b1;
            end else if (finish) begin
                sent <= 1'b0;
            end
        end
    end

    always @(posedge pclk) begin
        if (start) begin
            hold_addr <= apb_paddr;
            hold_write <= apb_pwrite;
            hold_wdata <= apb_pwdata;
            hold_strb <= apb_pstrb;
        end
    end

    always @(posedge pclk) begin
        if (p_rst) begin
            prdata <= 32'd0;
            pslverr <= 1'b0;
        end else if (finish) begin
            prdata <= response_rdata;
            pslverr <= response_slverr;
        end
    end

    // Register the interrupt
    always @(posedge pclk) begin
        if (p_rst) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= irq_sync;
        end
    end

    assign apb_pready = pready;
    assign apb_prdata = prdata;
    assign apb_pslverr = pslverr;
    assign irq = irq_q;

    // Take the held access into the clk domain, then perform it in the next cycle
    reg        taken;
    reg        taken_write;
    reg [11:0] taken_addr;
    reg [31:0] taken_wdata;
    reg [3:0]  taken_strb;

    wire c_half_rst = c_rst | c_apb_rst;
    wire serve = ~c_half_rst & (request_sync != request_seen);

    always @(posedge clk) begin
        if (c_half_rst) begin
            request_seen <= 1'b0;
            ack_toggle <= 1'b0;
            taken <= 1'b0;
        end else begin
            taken <= serve;
            if (serve) begin
                request_seen <= request_sync;
            end
            if (taken) begin
                ack_toggle <= request_seen;
            end
        end
    end

    always @(posedge clk) begin
        if (serve) begin
            taken_write <= hold_write;
            taken_addr <= hold_addr;
            taken_wdata <= hold_wdata;
            taken_strb <= hold_strb;
        end
        if (taken) begin
            response_rdata <= access_rdata;
            response_slverr <= access_slverr;
        end
    end

    assign access_valid = taken;
    assign access_write = taken_write;
    assign access_addr = taken_addr;
    assign access_wdata = taken_wdata;
    assign access_strb = taken_strb;

endmodule
