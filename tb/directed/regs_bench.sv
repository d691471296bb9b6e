`timescale 1ns/1ps

module regs_bench;

  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_THRESH = 12'h014;
  localparam logic [11:0] ADDRESS_LIBRARY = 12'h200;

  localparam int STATUS_CLAMP = 0;
  localparam int STATUS_PROTO = 1;
  localparam int STATUS_READY = 3;

  localparam int READY_POLLS = 200;

  string test = "target_reset";
  int failures = 0;
  int checks = 0;

  // CLOCKS
  real clk_period = 7.518;
  real clk_start = 1.3;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("clk_start=%f", clk_start));
    #(clk_start);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #4.1;
    forever #10.0 hclk = ~hclk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        cfg_valid;
  logic        cfg_update;
  logic        cfg_enable;
  logic        cfg_lib;
  logic [3:0]  cfg_ten;
  logic [6:0]  cfg_window;
  logic [3:0]  cfg_guard;
  logic [22:0] cfg_diag;
  logic [15:0] cfg_thresh;
  logic        tlib_wvalid;
  logic [5:0]  tlib_waddr;
  logic [63:0] tlib_wdata;
  logic        tlib_wack;
  logic        clamp_event = 1'b0;
  logic        proto_event = 1'b0;

  regs dut (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_valid(cfg_valid),
    .cfg_update(cfg_update),
    .cfg_enable(cfg_enable),
    .cfg_lib(cfg_lib),
    .cfg_ten(cfg_ten),
    .cfg_window(cfg_window),
    .cfg_guard(cfg_guard),
    .cfg_diag(cfg_diag),
    .cfg_thresh(cfg_thresh),
    .tlib_wvalid(tlib_wvalid),
    .tlib_waddr(tlib_waddr),
    .tlib_wdata(tlib_wdata),
    .tlib_wack(tlib_wack),
    .clamp_event(clamp_event),
    .proto_event(proto_event),
    .active_lib(1'b0)
  );

  ahb_master master (
    .hclk(hclk),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata)
  );

  // LIBRARY STAND-IN
  // Acknowledges a write one cycle after it is offered, as the library does when no vector
  // read is due. While stall is set no write is acknowledged.
  logic stall = 1'b0;
  int library_writes = 0;
  int config_takes = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tlib_wack <= 1'b0;
    else
      tlib_wack <= tlib_wvalid & ~tlib_wack & ~stall;
  end

  always @(posedge clk) begin
    if (tlib_wvalid === 1'b1 && tlib_wack === 1'b1)
      library_writes++;
    if (cfg_update === 1'b1)
      config_takes++;
  end

  // CHECKS
  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("PASS %s: %s", test, what);
    end else begin
      failures++;
      $display("FAIL %s: %s (at %0.1f ns)", test, what, $realtime);
    end
  endtask

  task automatic finish();
    if (late_bits::unmatched() != 0)
      failures++;
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS: %0d checks of test %s", checks, test);
    end else begin
      $display("BENCH FAIL: %0d of %0d checks of test %s", failures, checks, test);
      $error("test %s failed", test);
    end
    $finish;
  endtask

  // BUS ACCESS
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    @(negedge hclk);
    master.write(address, data, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    @(negedge hclk);
    master.read(address, data, error);
  endtask

  // Polls STATUS until the bits of mask read 1
  task automatic wait_status(input logic [31:0] mask, input string what, output bit seen);
    logic [31:0] status;
    seen = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !seen; poll++) begin
      read(ADDRESS_STATUS, status);
      seen = (status & mask) == mask;
    end
    if (!seen)
      check(1'b0, $sformatf("STATUS never showed %s", what));
  endtask

  task automatic pulse_events();
    @(negedge clk);
    clamp_event = 1'b1;
    proto_event = 1'b1;
    @(negedge clk);
    clamp_event = 1'b0;
    proto_event = 1'b0;
  endtask

  // A pair at slot 0, words 2*pair and 2*pair+1, with its OKAY answers and its library write
  task automatic write_pair(input int pair, input string what, output bit ok);
    logic even_error;
    logic odd_error;
    int start_writes;
    start_writes = library_writes;
    write(ADDRESS_LIBRARY + 12'(8 * pair), 32'h1111_0000 + pair, even_error);
    write(ADDRESS_LIBRARY + 12'(8 * pair + 4), 32'h2222_0000 + pair, odd_error);
    repeat (4) @(posedge clk);
    ok = !even_error && !odd_error && library_writes == start_writes + 1;
    if (!ok)
      check(1'b0, $sformatf("%s: pair %0d answered %0d and %0d with %0d library writes", what, pair,
                            even_error, odd_error, library_writes - start_writes));
  endtask

  task automatic release_resets();
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  // ODD WORD WAITING AT THE CORE RESET
  // The first pair leaves both toggles at 1, so the odd word of the second pair turns the
  // request to 0 and the core reset turns the acknowledge to 0 as well. The answer must be
  // ERROR. With the library stalled the pair is never written. Without the stall the core
  // reset comes at several points of the odd word's data phase, and an OKAY needs the write.
  task automatic target_stalled(input real offset);
    bit ok;
    logic error;
    int start_writes;
    wait_status(32'h1 << STATUS_READY, "CORE_READY", ok);
    write_pair(0, "first pair", ok);
    write(ADDRESS_LIBRARY + 12'h008, 32'h3333_0001, error);
    check(dut.target_req === 1'b1 && dut.target_ack === 1'b1, "both target toggles stand at 1 before the odd word");
    start_writes = library_writes;
    stall = 1'b1;
    fork
      write(ADDRESS_LIBRARY + 12'h00C, 32'h4444_0001, error);
      begin
        @(posedge tlib_wvalid);
        @(posedge hclk);
        #(offset);
        rst_n = 1'b0;
      end
    join
    stall = 1'b0;
    check(error === 1'b1 && library_writes == start_writes,
          $sformatf("odd word waiting on a stalled library at rst_n (%0.1f ns after hclk) answered %s with %0d library writes",
                    offset, error === 1'b1 ? "ERROR" : "OKAY", library_writes - start_writes));
    repeat (3) @(posedge hclk);
    release_resets();
  endtask

  task automatic target_swept(input real offset);
    bit ok;
    logic error;
    int start_writes;
    wait_status(32'h1 << STATUS_READY, "CORE_READY", ok);
    write_pair(0, "first pair", ok);
    write(ADDRESS_LIBRARY + 12'h008, 32'h3333_0002, error);
    start_writes = library_writes;
    fork
      write(ADDRESS_LIBRARY + 12'h00C, 32'h4444_0002, error);
      begin
        @(posedge hclk);
        #(offset);
        rst_n = 1'b0;
      end
    join
    check(error === 1'b1 || library_writes == start_writes + 1,
          $sformatf("odd word with rst_n %0.1f ns into its data phase answered %s with %0d library writes",
                    offset, error === 1'b1 ? "ERROR" : "OKAY", library_writes - start_writes));
    repeat (3) @(posedge hclk);
    release_resets();
  endtask

  // HRESETN ALONE
  // The clear of CLAMP and PROTO is the last configuration transfer and the last pair has
  // been written, so every toggle stands at 1 when hresetn falls. The core must take no
  // configuration and write no pair while hresetn is low, and both bits read 1 afterwards.
  task automatic hclk_reset(input real offset);
    bit ok;
    logic error;
    logic [31:0] status;
    int takes;
    int writes;

    wait_status(32'h1 << STATUS_READY, "CORE_READY", ok);
    write(ADDRESS_THRESH, 32'h0000_7000, error);
    pulse_events();
    wait_status(32'h3, "CLAMP and PROTO", ok);
    takes = config_takes;
    write(ADDRESS_STATUS, 32'h3, error);
    wait (config_takes != takes);
    repeat (4) @(posedge clk);
    pulse_events();
    wait_status(32'h3, "CLAMP and PROTO after the clear", ok);
    write_pair(1, "pair before hresetn", ok);
    check(dut.config_req === 1'b1 && dut.config_ack === 1'b1 && dut.target_req === 1'b1 && dut.target_ack === 1'b1,
          "every toggle stands at 1 before hresetn");

    @(posedge hclk);
    #(offset);
    takes = config_takes;
    writes = library_writes;
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    check(config_takes == takes,
          $sformatf("configuration taken %0d times while hresetn was low (%0.1f ns after hclk)",
                    config_takes - takes, offset));
    check(library_writes == writes,
          $sformatf("library written %0d times while hresetn was low (%0.1f ns after hclk)",
                    library_writes - writes, offset));

    wait_status(32'h1 << STATUS_READY, "CORE_READY after hresetn", ok);
    read(ADDRESS_STATUS, status);
    check(status[STATUS_CLAMP] === 1'b1, $sformatf("CLAMP reads %b after hresetn", status[STATUS_CLAMP]));
    check(status[STATUS_PROTO] === 1'b1, $sformatf("PROTO reads %b after hresetn", status[STATUS_PROTO]));
  endtask

  // SEQUENCE
  initial begin
    static real offsets[$] = '{0.5, 4.3, 9.7, 15.1};
    #100.0;
    release_resets();
    case (test)
      "target_reset": begin
        foreach (offsets[index])
          target_stalled(offsets[index]);
        for (real offset = 0.5; offset < 140.0; offset += 6.9)
          target_swept(offset);
      end
      "hclk_reset": begin
        foreach (offsets[index])
          hclk_reset(offsets[index]);
      end
      default: check(1'b0, "unknown test");
    endcase
    finish();
  end

  initial begin
    #2000000.0;
    check(1'b0, "time-out");
    finish();
  end

endmodule
