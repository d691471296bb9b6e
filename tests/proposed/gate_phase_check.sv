`timescale 1ns/1ps

module gate_phase_check (
    input wire gclk,
    input wire clk,
    input wire hclk,
    input wire tck
);

    // CLOCKS ONE STEP BEFORE
    // Copies 1 ps late hold each clock's value from before the current time step, so a
    // rise of the gated clock can be matched with a rise of a bench clock in the same step
    // without racing the bench's own clock processes.
    wire clk_before;
    wire hclk_before;
    wire tck_before;

    assign #0.001 clk_before = clk;
    assign #0.001 hclk_before = hclk;
    assign #0.001 tck_before = tck;

    // RISE ONLY WITH A ROOT CLOCK'S EDGE
    // The gate's own clock is not known here, since synthesis adds gates on every clock,
    // so a rise of clk or hclk in the same step is accepted, and either edge of tck, because
    // the TAP's falling-edge registers get gates on the inverted tck. The core and fabric
    // clocks have no falling-edge register. Before the copies are known nothing is compared.
    always @(posedge gclk) begin
        if (clk_before !== 1'bx && hclk_before !== 1'bx && tck_before !== 1'bx
                && !(clk === 1'b1 && clk_before === 1'b0)
                && !(hclk === 1'b1 && hclk_before === 1'b0)
                && tck === tck_before)
            $error("gated clock rose at %0.3f ns with no rising edge of clk or hclk and no edge of tck: clk %b, hclk %b, tck %b",
                   $realtime, clk, hclk, tck);
    end

endmodule

bind sg13g2_slgcp_1 gate_phase_check u_gate_phase_check (
    .gclk(GCLK),
    .clk(ace_tb.clk),
    .hclk(ace_tb.hclk),
    .tck(ace_tb.tck)
);
