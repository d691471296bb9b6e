`timescale 1ns/1ps

module activity_window;

    // ACTIVITY
    // With +activity_file=F the design's activity is recorded from
    // +activity_from_ns to +activity_to_ns, and the run ends there.
    reg [8*512-1:0] file;
    real            from_ns;
    real            to_ns;

    initial begin
        if ($value$plusargs("activity_file=%s", file)) begin
            if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
                || to_ns <= from_ns) begin
                $display("ACTIVITY ERROR no window");
                $finish;
            end
            #(from_ns);
            $dumpfile(file);
            $dumpvars(1, ace_tb.dut);
            $display("ACTIVITY START %0.1f", $realtime);
            #(to_ns - from_ns);
            $display("ACTIVITY END %0.1f", $realtime);
            $dumpflush;
            $finish;
        end
    end

endmodule

bind ace_tb activity_window window ();
