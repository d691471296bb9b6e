// TAP ACCESS
// Included inside a bench module that declares tck, tms, tdi, tdo and
// tap_shifting. TMS and TDI change after the falling edge of tck, TDO is
// sampled just before the rising edge.
task tap_step;
    input  mode;
    input  data;
    output sampled;
    begin
        @(negedge tck);
        tms = mode;
        tdi = data;
        #(TCK_PERIOD / 2 - 1);
        sampled = tdo;
        @(posedge tck);
    end
endtask

task tap_walk;
    input mode;
    reg ignored;
    begin
        tap_step(mode, 1'b0, ignored);
    end
endtask

task tap_reset;
    begin
        repeat (5) tap_walk(1'b1);
        tap_walk(1'b0);
    end
endtask

// From Run-Test/Idle through a shift of the given length and back
task tap_scan;
    input         instruction;
    input integer length;
    input  [31:0] data_in;
    output [31:0] data_out;
    integer position;
    reg sampled;
    begin
        tap_walk(1'b1);
        if (instruction) begin
            tap_walk(1'b1);
        end
        tap_walk(1'b0);
        tap_walk(1'b0);
        data_out = 32'd0;
        tap_shifting = 1'b1;
        for (position = 0; position < length; position = position + 1) begin
            tap_step(position == length - 1, data_in[position], sampled);
            data_out[position] = sampled;
        end
        tap_shifting = 1'b0;
        tap_walk(1'b1);
        tap_walk(1'b0);
    end
endtask

task tap_instruction;
    input [3:0] code;
    reg [31:0] captured;
    begin
        tap_scan(1'b1, 4, {28'd0, code}, captured);
        if (captured[1:0] !== 2'b01) begin
            $display("TAP ERROR instruction capture %b", captured[3:0]);
            tap_errors = tap_errors + 1;
        end
    end
endtask

task tap_data;
    input integer length;
    input  [31:0] data_in;
    output [31:0] data_out;
    begin
        tap_scan(1'b0, length, data_in, data_out);
    end
endtask
