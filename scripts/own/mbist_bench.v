`timescale 1ns/1ps

module mbist_bench;

    localparam CLK_PERIOD = 7.518;
    localparam HCLK_PERIOD = 20.0;
    localparam TCK_PERIOD = 50.0;
    localparam SRAMS = 11;
    localparam POLLS = 40;
    localparam RUN_CYCLES = 5632;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST_CTRL = 4'b0100;
    localparam [3:0] IR_MBIST_STATUS = 4'b0101;

    // PORTS
    reg         clk = 1'b0;
    reg         hclk = 1'b0;
    reg         tck = 1'b0;
    reg         rst_n = 1'b0;
    reg         hresetn = 1'b0;
    reg         trst_n = 1'b0;
    reg         tms = 1'b1;
    reg         tdi = 1'b0;
    wire        tdo;
    wire        s_axis_tready;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tlast;
    wire        hreadyout;
    wire [31:0] hrdata;
    wire        hresp;
    wire [7:0]  scan_out;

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
        .m_axis_tready(1'b1),
        .m_axis_tlast(m_axis_tlast),
        .hclk(hclk),
        .hresetn(hresetn),
        .hsel(1'b0),
        .haddr(12'd0),
        .htrans(2'd0),
        .hwrite(1'b0),
        .hsize(3'd2),
        .hwdata(32'd0),
        .hready(1'b1),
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

    reg     tap_shifting = 1'b0;
    integer tap_errors = 0;

    `include "tap_tasks.vh"

    // RUN
    // +expect_fail=N names the SRAM whose fail bit must be the only one set
    // (ring banks 0 to 4, lanes 0 to 3, FIFO, target library); -1 expects none.
    // +idcode=H is the IDCODE of the design that the netlist was built from.
    // +queue takes start low and high again during the run, which must queue
    // a second run.
    integer    expected;
    integer    poll;
    reg [31:0] expected_idcode;
    reg [31:0] idcode;
    reg [31:0] control;
    reg [31:0] status;
    reg [SRAMS-1:0] wanted;
    realtime   started;

    initial begin
        if (!$value$plusargs("expect_fail=%d", expected)) begin
            $display("MBIST ERROR no +expect_fail");
            $finish;
        end
        if (!$value$plusargs("idcode=%h", expected_idcode)) begin
            $display("MBIST ERROR no +idcode");
            $finish;
        end
        wanted = (expected >= 0) ? ({{(SRAMS-1){1'b0}}, 1'b1} << expected) : {SRAMS{1'b0}};

        repeat (8) @(posedge hclk);
        @(negedge clk);
        rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        repeat (40) @(posedge clk);

        tap_reset;
        tap_data(32, 32'd0, idcode);
        if (idcode !== expected_idcode) begin
            $display("MBIST ERROR IDCODE %h, expected %h", idcode, expected_idcode);
        end

        // Enable and start in one update, then poll the status
        tap_instruction(IR_MBIST_CTRL);
        tap_data(4, 32'b0011, control);
        started = $realtime;

        // Second start during the run, status read halfway through the second
        if ($test$plusargs("queue")) begin
            repeat (100) @(posedge tck);
            tap_data(4, 32'b0001, control);
            tap_data(4, 32'b0011, control);
            #(started + 1.5 * RUN_CYCLES * CLK_PERIOD - $realtime);
            tap_instruction(IR_MBIST_STATUS);
            tap_data(16, 32'd0, status);
            $display("MBIST QUEUE read_ns %0d done %b status %b", $rtoi($realtime - started), status[0], status[15:0]);
        end

        tap_instruction(IR_MBIST_STATUS);
        status = 32'd0;
        poll = 0;
        while (poll < POLLS && status[0] !== 1'b1) begin
            repeat (200) @(posedge tck);
            tap_data(16, 32'd0, status);
            poll = poll + 1;
        end

        $display("MBIST idcode %h polls %0d status %b done_ns %0d", idcode, poll, status[15:0],
                 $rtoi($realtime - started));
        $display("MBIST DONE done %b any_fail %b fail %b expected %b tap_errors %0d",
                 status[0], status[1], status[12:2], wanted, tap_errors);
        $finish;
    end

endmodule
