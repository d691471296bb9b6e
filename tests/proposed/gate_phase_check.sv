`timescale 1ns/1ps

module gate_phase_check (
    input wire gclk,
    input wire clk,
    input wire hclk,
    input wire tck
);

    // RISE ONLY WITH A ROOT CLOCK'S EDGE
    // $sampled gives each bench clock's value from before the current time step, so a
    // rise of the gated clock is matched with a clock edge in the same step without racing
    // the bench's clock processes. The gate's own clock is not known here, since synthesis
    // adds gates on every clock, so a rise of clk or hclk is accepted, and either edge of
    // tck, because the TAP's falling-edge registers get gates on the inverted tck. The core
    // and fabric clocks have no falling-edge register.
    always @(posedge gclk) begin
        if (!$isunknown({$sampled(clk), $sampled(hclk), $sampled(tck)})
                && !(clk === 1'b1 && $sampled(clk) === 1'b0)
                && !(hclk === 1'b1 && $sampled(hclk) === 1'b0)
                && tck === $sampled(tck))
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
