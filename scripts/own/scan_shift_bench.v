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

    // SHIFT
    // Inputs change at the falling edge; outputs are sampled just before the
    // rising edge, so the bit shifted in before edge k leaves at edge k + length.
    integer cycle;
    integer compared [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    integer failed;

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

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sequence[chain] = advance(sequence[chain]);
                scan_in[chain] = sequence[chain][0];
                history[chain][cycle] = sequence[chain][0];
            end
            #(PERIOD / 2 - 1);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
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
            #1;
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
        $display("SCAN DONE chains %0d failed %0d", CHAINS, failed);
        $finish;
    end

endmodule
