// Two-entry register slice

module esf_slice #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] RESET_MASK = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             ready;

    wire take = in_valid & ready;
    wire drain = out_ready | ~main_valid;
    wire skid_next = skid_valid ? ~drain : (take & ~drain);

    assign in_ready = ready;
    assign out_valid = main_valid;
    assign out_data = main_data;

    // Load the output register
    always @(posedge clk) begin
        if (rst) begin
            main_valid <= 1'b0;
        end else if (drain) begin
            main_valid <= skid_valid | take;
        end
    end

    // Clear the control bits of the output in reset
    // They are ports that must not be unknown after a reset, although out_valid is low then.
    always @(posedge clk) begin
        if (rst) begin
            main_data <= main_data & ~RESET_MASK;
        end else if (drain) begin
            if (skid_valid) begin
                main_data <= skid_data;
            end else if (take) begin
                main_data <= in_data;
            end
        end
    end

    // Hold a transfer while the output stalls
    always @(posedge clk) begin
        if (rst) begin
            skid_valid <= 1'b0;
        end else begin
            skid_valid <= skid_next;
        end
    end

    // Load the skid register whenever it is free
    // It is read only once skid_valid is set, so the load needs no condition on the output's ready or the input's
    // valid. Both can be ports, which must not reach a clock gate's enable through logic.
    always @(posedge clk) begin
        if (ready) begin
            skid_data <= in_data;
        end
    end

    // Keep ready low in reset
    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= ~skid_next;
        end
    end

endmodule
