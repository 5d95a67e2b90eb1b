// Clock gate

module esf_icg (
    input  wire clk,
    input  wire en,
    input  wire scan_en,
    output wire gclk
);

    ICGx2_ASAP7_75t_L u_cell (
        .CLK(clk),
        .ENA(en),
        .SE(scan_en),
        .GCLK(gclk)
    );

endmodule
