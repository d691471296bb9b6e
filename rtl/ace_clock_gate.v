// Clock gate built on the kit's latch-based gating cell.
module ace_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

    sg13g2_slgcp_1 u_cell (
        .GATE(enable),
        .CLK(clk),
        .SCE(scan_en),
        .GCLK(gclk)
    );

endmodule
