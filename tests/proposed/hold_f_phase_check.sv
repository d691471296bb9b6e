`timescale 1ns/1ps

module hold_f_phase_check (
    input wire         clk,
    input wire         rst_n,
    input wire         take_f,
    input wire [119:0] hold_f_y,
    input wire [29:0]  hold_f_k
);

    // LOW PHASE
    // The words seen at a falling edge must still stand just before the next rising edge,
    // where the registers' own load has not yet landed. No pair is compared unless reset
    // was high at both edges, and the compare is on four states, so a register that is
    // still unknown before its first broadcast does not fire the check.
    logic [119:0] fall_y;
    logic [29:0]  fall_k;
    logic         fall_valid = 1'b0;
    logic         seen_take = 1'b0;

    always @(negedge clk) begin
        fall_y <= hold_f_y;
        fall_k <= hold_f_k;
        fall_valid <= rst_n === 1'b1;
    end

    always @(posedge clk) begin
        if (fall_valid && rst_n === 1'b1 && (hold_f_y !== fall_y || hold_f_k !== fall_k))
            $error("hold_f changed while clk was low: y %h to %h, k %h to %h", fall_y, hold_f_y, fall_k, hold_f_k);
    end

    // FIRST BROADCAST
    always @(posedge clk) begin
        if (rst_n === 1'b1 && take_f === 1'b1 && !seen_take) begin
            seen_take <= 1'b1;
            $display("INFO hold_f check: first forward-solve broadcast at %0.1f ns", $realtime);
        end
    end

endmodule

// Where seq is flattened, as in sign-off's mutant runs and in netlists, this bind finds no
// target and checks nothing. gate_phase_check.sv covers the same fault at the gating cell.
bind seq hold_f_phase_check u_hold_f_phase_check (
    .clk(clk),
    .rst_n(rst_n),
    .take_f(take_f),
    .hold_f_y(hold_f_y),
    .hold_f_k(hold_f_k)
);
