`timescale 1ns/1ps

module xprop_bench;

    localparam CLK_PERIOD = 7.518;
    localparam HCLK_PERIOD = 20.0;
    localparam TCK_PERIOD = 50.0;
    localparam TIMEOUT_NS = 400000;

    // PORTS
    reg         clk = 1'b0;
    reg         hclk = 1'b0;
    reg         tck = 1'b0;
    reg         rst_n = 1'b0;
    reg         hresetn = 1'b0;
    reg         trst_n = 1'b0;
    reg  [63:0] s_axis_tdata = 64'd0;
    reg         s_axis_tvalid = 1'b0;
    reg         s_axis_tlast = 1'b0;
    reg         s_axis_tuser = 1'b0;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    reg         hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = 2'd0;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'd2;
    reg  [31:0] hwdata = 32'd0;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        tdo;
    wire [7:0]  scan_out;

    // A single slave, so the bus's hready is the slave's own
    wire hready = hreadyout;

    ace_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b1),
        .m_axis_tlast(m_axis_tlast),
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hreadyout(hreadyout),
        .hrdata(hrdata),
        .hresp(hresp),
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // CLOCKS
    always #(CLK_PERIOD / 2) clk = ~clk;
    always #(HCLK_PERIOD / 2) hclk = ~hclk;
    always #(TCK_PERIOD / 2) tck = ~tck;

    // MONITORS
    // Each control output is sampled at the rising edge of its clock from the
    // moment the resets have acted; TDO only while the TAP shifts.
    localparam OUTPUTS = 13;

    reg     checking = 1'b0;
    reg     tap_shifting = 1'b0;
    integer tap_errors = 0;
    integer samples [0:OUTPUTS-1];
    integer unknown [0:OUTPUTS-1];
    real    first_unknown [0:OUTPUTS-1];
    integer index;
    integer scan_bit;

    initial begin
        for (index = 0; index < OUTPUTS; index = index + 1) begin
            samples[index] = 0;
            unknown[index] = 0;
            first_unknown[index] = -1.0;
        end
    end

    task sample;
        input integer output_index;
        input value;
        begin
            samples[output_index] = samples[output_index] + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                if (unknown[output_index] == 0) begin
                    first_unknown[output_index] = $realtime;
                end
                unknown[output_index] = unknown[output_index] + 1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (checking) begin
            sample(0, s_axis_tready);
            sample(1, m_axis_tvalid);
            sample(2, m_axis_tlast);
            for (scan_bit = 0; scan_bit < 8; scan_bit = scan_bit + 1) begin
                sample(5 + scan_bit, scan_out[scan_bit]);
            end
        end
    end

    always @(posedge hclk) begin
        if (checking) begin
            sample(3, hreadyout);
            sample(4, hresp);
        end
    end

    reg [8*16-1:0] output_name [0:OUTPUTS-1];
    integer        tdo_samples = 0;
    integer        tdo_unknown = 0;

    always @(posedge tck) begin
        if (checking && tap_shifting) begin
            tdo_samples = tdo_samples + 1;
            if (tdo !== 1'b0 && tdo !== 1'b1) begin
                tdo_unknown = tdo_unknown + 1;
            end
        end
    end

    // Records
    integer records = 0;
    integer line_ends = 0;

    always @(posedge clk) begin
        if (checking && m_axis_tvalid === 1'b1) begin
            records = records + 1;
            if (m_axis_tdata[31:30] === 2'b10) begin
                line_ends = line_ends + 1;
            end
        end
    end

    `include "tap_tasks.vh"

    // AHB-LITE
    task ahb_transfer;
        input         write;
        input  [11:0] address;
        input  [31:0] write_data;
        output [31:0] read_data;
        output        response;
        begin
            @(negedge hclk);
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = address;
            hwrite = write;
            hsize = 3'd2;
            @(posedge hclk);
            while (hreadyout !== 1'b1) @(posedge hclk);
            @(negedge hclk);
            hsel = 1'b0;
            htrans = 2'b00;
            hwdata = write ? write_data : 32'd0;
            @(posedge hclk);
            while (hreadyout !== 1'b1) @(posedge hclk);
            read_data = hrdata;
            response = hresp;
        end
    endtask

    integer ahb_errors = 0;

    task ahb_write;
        input [11:0] address;
        input [31:0] data;
        reg [31:0] ignored;
        reg response;
        begin
            ahb_transfer(1'b1, address, data, ignored, response);
            if (response !== 1'b0) begin
                $display("AHB ERROR write %h response %b", address, response);
                ahb_errors = ahb_errors + 1;
            end
        end
    endtask

    // PIXELS
    task send_beat;
        input [63:0] data;
        input        first;
        input        last;
        begin
            @(negedge clk);
            s_axis_tdata = data;
            s_axis_tvalid = 1'b1;
            s_axis_tuser = first;
            s_axis_tlast = last;
            @(posedge clk);
            while (s_axis_tready !== 1'b1) @(posedge clk);
            @(negedge clk);
            s_axis_tvalid = 1'b0;
            s_axis_tuser = 1'b0;
            s_axis_tlast = 1'b0;
        end
    endtask

    // RUN
    localparam PIXELS = 2;

    reg [31:0] idcode;
    reg [31:0] status;
    reg        response;
    integer    slot;
    integer    word;
    integer    pixel;
    integer    beat;
    integer    failed;

    initial begin
        output_name[0] = "s_axis_tready";
        output_name[1] = "m_axis_tvalid";
        output_name[2] = "m_axis_tlast";
        output_name[3] = "hreadyout";
        output_name[4] = "hresp";
        for (index = 0; index < 8; index = index + 1) begin
            $sformat(output_name[5 + index], "scan_out[%0d]", index);
        end

        // Resets act
        repeat (4) @(posedge clk);
        checking = 1'b1;
        repeat (16) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        trst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;

        // TAP identity
        tap_reset;
        tap_data(32, 32'd0, idcode);

        // Configuration and library
        ahb_write(12'h00C, 32'h0000_0104);
        ahb_write(12'h010, 32'd512);
        ahb_write(12'h014, 32'h0000_2000);
        for (slot = 0; slot < 4; slot = slot + 1) begin
            for (word = 0; word < 16; word = word + 1) begin
                ahb_write(12'h200 + slot * 12'h40 + word * 4, {16'd40 + slot * 16'd7 + word, 16'd100 - word * 16'd3 + slot});
            end
        end
        ahb_write(12'h004, 32'h0000_00F3);
        ahb_transfer(1'b0, 12'h008, 32'd0, status, response);

        // One short line
        for (pixel = 0; pixel < PIXELS; pixel = pixel + 1) begin
            for (beat = 0; beat < 8; beat = beat + 1) begin
                send_beat({16'd300 + pixel * 16'd5 + beat, 16'd200 - beat, 16'd150 + pixel, 16'd90 + beat * 16'd2},
                          pixel == 0 && beat == 0, pixel == PIXELS - 1 && beat == 7);
            end
        end
        while (line_ends == 0) @(posedge clk);
        repeat (20) @(posedge clk);

        report(0);
    end

    initial begin
        #(TIMEOUT_NS);
        report(1);
    end

    // RESULT
    task report;
        input timed_out;
        begin
            failed = 0;
            for (index = 0; index < OUTPUTS; index = index + 1) begin
                $display("XPROP output %0s samples %0d unknown %0d first_ns %0.1f",
                         output_name[index], samples[index], unknown[index], first_unknown[index]);
                if (unknown[index] != 0 || samples[index] == 0) begin
                    failed = failed + 1;
                end
            end
            $display("XPROP output tdo samples %0d unknown %0d first_ns -1.0", tdo_samples, tdo_unknown);
            if (tdo_unknown != 0 || tdo_samples == 0) begin
                failed = failed + 1;
            end
            if (timed_out) begin
                $display("XPROP TIMEOUT at %0.1f ns: records %0d line_ends %0d", $realtime, records, line_ends);
            end else begin
                $display("XPROP DONE idcode %h records %0d line_ends %0d ahb_errors %0d tap_errors %0d failed %0d",
                         idcode, records, line_ends, ahb_errors, tap_errors, failed);
            end
            $finish;
        end
    endtask

endmodule
