`timescale 1ns/1ps

module scan_shift_bench;

    localparam CHAINS = 8;
    localparam PERIOD = 40.0;

    // PORTS
    reg         clk = 1'b0;
    reg         hclk = 1'b0;
    reg         tck = 1'b0;
    reg         rst_n = 1'b1;
    reg         hresetn = 1'b1;
    reg         trst_n = 1'b0;
    reg         test_mode = 1'b1;
    reg         scan_en = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;

    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire        tdo;

    ace_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(64'd0),
        .s_axis_tvalid(1'b0),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(1'b0),
        .s_axis_tuser(1'b0),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b0),
        .m_axis_tlast(m_axis_tlast),
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(1'b0),
        .haddr(12'd0),
        .htrans(2'd0),
        .hwrite(1'b0),
        .hsize(3'd0),
        .hwdata(32'd0),
        .hready(1'b1),
        .hreadyout(hreadyout),
        .hrdata(hrdata),
        .hresp(hresp),
        .tck(tck),
        .trst_n(trst_n),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(tdo),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // CHAIN LENGTHS
    integer length [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer chain;
    reg [8*16-1:0] name;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(name, "length%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain])) begin
                $display("SCAN ERROR no length for chain %0d", chain);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
        end
        cycles = longest + 256;
    end

    // PATTERN
    // Each chain gets its own 31-bit sequence, so a chain that is one flop
    // short or long, or crossed with another, shows up within a few bits.
    reg [30:0] sequence [0:CHAINS-1];
    reg        history [0:CHAINS-1][0:8191];

    function [30:0] advance;
        input [30:0] state;
        advance = {state[29:0], state[30] ^ state[27]};
    endfunction

    // STROBE RULE
    // A tester cycle begins at the time of a rising edge, whether or not the
    // clock pulses. The shift constraints give the path from scan_en through
    // the output gates to scan_out two cycles, so scan_out is strobed only
    // where scan_en has kept its value since its cycle began.
    realtime cycle_began = 0.0;
    realtime scan_en_changed = 0.0;
    integer  strobes = 0;
    integer  strobes_after_change = 0;
    reg      early_strobe;              // fault run: strobe right after scan_en falls

    initial begin
        early_strobe = $test$plusargs("early_strobe");
    end

    always @(scan_en) begin
        scan_en_changed = $realtime;
    end

    task check_strobe;
        begin
            strobes = strobes + 1;
            if (scan_en_changed >= cycle_began) begin
                strobes_after_change = strobes_after_change + 1;
                $display("SCAN ERROR scan_out strobed at %0.1f ns, %0.1f ns after scan_en changed in the same cycle",
                         $realtime, $realtime - scan_en_changed);
            end
        end
    endtask

    // SHIFT
    // Inputs change at the falling edge; outputs are sampled just before the
    // rising edge, so the bit shifted in before edge k leaves at edge k + length.
    integer cycle;
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    integer failed;
    reg     strobed;

    // PAUSE
    // Halfway through the comparison scan_en falls for a few tester cycles
    // with the clocks stopped, so the chains keep their bits, and every scan
    // output must read 0 at each strobe while it is low. It rises again one
    // cycle ahead of the next shift.
    localparam PAUSE_CYCLES = 3;
    integer pause_cycle;
    integer pause_compared = 0;
    integer pause_nonzero = 0;
    integer low;

    task strobe_low;
        begin
            check_strobe;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                pause_compared = pause_compared + 1;
                if (scan_out[chain] !== 1'b0) begin
                    pause_nonzero = pause_nonzero + 1;
                end
            end
        end
    endtask

    task pause;
        begin
            scan_en = 1'b0;
            #(PERIOD / 2 - 1);
            if (early_strobe) begin
                strobe_low;
            end
            #1;
            cycle_began = $realtime;
            for (low = 0; low < PAUSE_CYCLES; low = low + 1) begin
                #(PERIOD / 2);
                if (low == PAUSE_CYCLES - 1) begin
                    scan_en = 1'b1;
                end
                #(PERIOD / 2 - 1);
                if (low < PAUSE_CYCLES - 1) begin
                    strobe_low;
                end
                #1;
                cycle_began = $realtime;
            end
            #(PERIOD / 2);
        end
    endtask

    initial begin
        #1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            sequence[chain] = 31'h1234567 * (chain + 3) + 31'h55;
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknown[chain] = 0;
            first_miss[chain] = -1;
        end
        if (cycles > 8192) begin
            $display("SCAN ERROR chain longer than the bench's history");
            $finish;
        end

        pause_cycle = longest + 128;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (cycle == pause_cycle) begin
                pause;
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sequence[chain] = advance(sequence[chain]);
                scan_in[chain] = sequence[chain][0];
                history[chain][cycle] = sequence[chain][0];
            end
            #(PERIOD / 2 - 1);
            strobed = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    strobed = 1'b1;
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        unknown[chain] = unknown[chain] + 1;
                    end
                    if (scan_out[chain] !== history[chain][cycle - length[chain]]) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_miss[chain] < 0) begin
                            first_miss[chain] = cycle;
                        end
                    end
                end
            end
            if (strobed) begin
                check_strobe;
            end
            #1;
            cycle_began = $realtime;
            clk = 1'b1;
            hclk = 1'b1;
            #(PERIOD / 2);
            clk = 1'b0;
            hclk = 1'b0;
        end

        // RESULT
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d compared %0d mismatches %0d unknown %0d first_miss %0d",
                     chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_miss[chain]);
            if (mismatches[chain] != 0 || compared[chain] < 256) begin
                failed = failed + 1;
            end
        end
        $display("SCAN PAUSE cycles %0d compared %0d nonzero %0d", PAUSE_CYCLES, pause_compared, pause_nonzero);
        $display("SCAN STROBES checked %0d after_change %0d", strobes, strobes_after_change);
        $display("SCAN DONE chains %0d failed %0d", CHAINS, failed);
        $finish;
    end

endmodule
