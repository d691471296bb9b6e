`timescale 1ns/1ps

module top_bench;

  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_THRESH = 12'h014;
  localparam logic [11:0] ADDRESS_LIBRARY = 12'h200;

  localparam int STATUS_READY = 3;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;

  localparam logic [2:0] CONTROL_ENABLE = 3'b001;
  localparam logic [2:0] CONTROL_START = 3'b010;

  localparam logic [31:0] RESET_RECORD = 32'hC000_0000;
  localparam int LINE_PIXELS = 16;
  localparam int READY_POLLS = 400;
  localparam int MBIST_POLLS = 200;

  string test = "stream_reset";
  int failures = 0;
  int checks = 0;

  // CLOCKS
  // tck is driven by the TAP tasks, so that an update can fall at any chosen time
  real clk_period = 7.518;
  real clk_start = 1.3;
  real hclk_start = 4.1;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("clk_start=%f", clk_start));
    void'($value$plusargs("hclk_start=%f", hclk_start));
    #(clk_start);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(hclk_start);
    forever #10.0 hclk = ~hclk;
  end

  // DESIGN
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        trst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'h0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [7:0]  scan_out;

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
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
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
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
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

  task automatic wait_ready(input string what);
    logic [31:0] status;
    bit seen;
    seen = 1'b0;
    for (int poll = 0; poll < READY_POLLS && !seen; poll++) begin
      read(ADDRESS_STATUS, status);
      seen = status[STATUS_READY] === 1'b1;
    end
    if (!seen)
      check(1'b0, $sformatf("STATUS.CORE_READY never read 1 %s", what));
  endtask

  // Library writes as the register block hands them to the library
  int library_writes = 0;

  always @(posedge clk) begin
    if (dut.tlib_wvalid === 1'b1 && dut.tlib_wack === 1'b1)
      library_writes++;
  end

  // TAP
  // One cycle: inputs set while tck is low and tdo sampled just before the rising edge
  task automatic tap_cycle(input logic mode, input logic data, output logic out);
    tms = mode;
    tdi = data;
    #24.0;
    out = tdo;
    #1.0;
    tck = 1'b1;
    #25.0;
    tck = 1'b0;
  endtask

  task automatic tap_walk(input logic mode);
    logic ignored;
    tap_cycle(mode, 1'b0, ignored);
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    repeat (5) tap_walk(1'b1);
    tap_walk(1'b0);
  endtask

  task automatic tap_shift(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    for (int index = 0; index < length; index++) begin
      tap_cycle(index == length - 1, data_in[index], bit_out);
      data_out[index] = bit_out;
    end
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] ignored;
    tap_walk(1'b1);
    tap_walk(1'b1);
    tap_walk(1'b0);
    tap_walk(1'b0);
    tap_shift(4, {28'b0, instruction}, ignored);
    tap_walk(1'b1);
    tap_walk(1'b0);
  endtask

  // Shifts a data register and stops in Update-DR with tck high. The register takes the
  // value when tap_update lowers tck.
  task automatic tap_prepare(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_walk(1'b1);
    tap_walk(1'b0);
    tap_walk(1'b0);
    tap_shift(length, data_in, data_out);
    tms = 1'b1;
    #25.0;
    tck = 1'b1;
  endtask

  task automatic tap_update();
    tck = 1'b0;
    tap_walk(1'b0);
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    tap_prepare(length, data_in, data_out);
    #25.0;
    tap_update();
  endtask

  task automatic mbist_control(input logic [2:0] control);
    logic [31:0] ignored;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(4, {29'b0, control}, ignored);
  endtask

  task automatic mbist_status(output logic [15:0] status);
    logic [31:0] data;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(16, 32'h0, data);
    status = data[15:0];
  endtask

  task automatic mbist_wait_done(output logic [15:0] status);
    status = '0;
    for (int poll = 0; poll < MBIST_POLLS && status[0] !== 1'b1; poll++) begin
      #2000.0;
      mbist_status(status);
    end
    if (status[0] !== 1'b1)
      check(1'b0, "MBIST never reported done");
  endtask

  // PIXEL SOURCE
  // Offers beats whenever run is set, with tuser on beat 0 of a line and tlast on beat 7 of
  // its last pixel. Inputs change at falling edges, away from the edges that sample them.
  logic source_run = 1'b0;
  int beat_count = 0;
  int line_pixels = LINE_PIXELS;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      beat_count <= beat_count + 1;
  end

  always @(negedge clk) begin
    s_axis_tvalid <= source_run;
    s_axis_tdata <= {16'(beat_count * 3), 16'(beat_count * 5), 16'(beat_count * 7), 16'(beat_count)};
    s_axis_tuser <= (beat_count % (8 * line_pixels)) == 0;
    s_axis_tlast <= (beat_count % (8 * line_pixels)) == 8 * line_pixels - 1;
  end

  // STREAM PORT MONITOR
  // Every change of a stream output must fall on a rising clk edge, except that tready and
  // tvalid may fall at the instant rst_n falls. No beat or record may be handed over at an
  // edge where rst_n is low.
  bit watching = 1'b0;
  realtime clk_rise = -1.0;
  realtime rst_fall = -1.0;
  int stray_changes = 0;
  int handshakes_in_reset = 0;
  string first_stray = "";

  always @(posedge clk) begin
    clk_rise = $realtime;
    if (watching && rst_n === 1'b0) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0)
        handshakes_in_reset++;
      if (m_axis_tready === 1'b1 && m_axis_tvalid !== 1'b0)
        handshakes_in_reset++;
    end
  end

  function automatic void stray(input string port, input logic [31:0] value, input bit may_fall);
    if (!watching || $realtime == clk_rise)
      return;
    if (may_fall && value === 32'h0 && $realtime == rst_fall)
      return;
    stray_changes++;
    if (first_stray == "")
      first_stray = $sformatf("%s to 0x%0h at %0.3f ns, %0.3f ns after a clk edge", port, value, $realtime,
                              $realtime - clk_rise);
  endfunction

  always @(m_axis_tdata) stray("m_axis_tdata", m_axis_tdata, 1'b0);
  always @(m_axis_tlast) stray("m_axis_tlast", 32'(m_axis_tlast), 1'b0);
  always @(m_axis_tvalid) stray("m_axis_tvalid", 32'(m_axis_tvalid), 1'b1);
  always @(s_axis_tready) stray("s_axis_tready", 32'(s_axis_tready), 1'b1);

  task automatic wait_record(input string what, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < 4000 && !seen; cycle++) begin
      @(posedge clk);
      seen = m_axis_tvalid === 1'b1;
    end
    if (!seen)
      check(1'b0, $sformatf("no record offered %s", what));
  endtask

  task automatic wait_tready(input string what, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < 4000 && !seen; cycle++) begin
      @(posedge clk);
      seen = s_axis_tready === 1'b1;
    end
    if (!seen)
      check(1'b0, $sformatf("s_axis_tready never rose %s", what));
  endtask

  // The time is kept ahead of the pin, because tready and tvalid follow it in the same step
  logic ready_at_fall;
  logic valid_at_fall;

  task automatic drop_rst_n();
    rst_fall = $realtime;
    ready_at_fall = s_axis_tready;
    valid_at_fall = m_axis_tvalid;
    rst_n = 1'b0;
  endtask

  task automatic reset_core(input real offset, input int cycles);
    @(posedge clk);
    #(offset);
    drop_rst_n();
    repeat (cycles) @(posedge clk);
    #(clk_period / 2.0);
    rst_n = 1'b1;
  endtask

  // STREAM PORTS AT RST_N
  // A record is offered while the sink stalls, the sink becomes ready just after the edge
  // ahead of rst_n, and the core is reset at an offset within the cycle. Then the same
  // while beats flow, with the reset record already taken so that tdata holds it.
  task automatic stream_case(input string what, input bit pixels, input real offset);
    bit seen;
    logic error;
    int beats_before;
    stray_changes = 0;
    handshakes_in_reset = 0;
    first_stray = "";
    wait_ready(what);
    if (pixels) begin
      m_axis_tready = 1'b1;
      write(ADDRESS_CTRL, 32'h0000_00F1, error);
      wait_tready(what, seen);
      beats_before = beat_count;
      source_run = 1'b1;
      repeat (40) @(posedge clk);
      check(m_axis_tdata === RESET_RECORD && m_axis_tvalid === 1'b0,
            $sformatf("%s: reset record taken before the core reset", what));
    end else begin
      m_axis_tready = 1'b0;
      wait_record(what, seen);
      check(m_axis_tdata === RESET_RECORD, $sformatf("%s: reset record 0x%08h offered", what, m_axis_tdata));
      repeat (5) @(posedge clk);
    end

    watching = 1'b1;
    fork
      reset_core(offset, 12);
      begin
        @(posedge clk);
        #0.05;
        m_axis_tready = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    watching = 1'b0;
    source_run = 1'b0;
    m_axis_tready = 1'b0;

    check(pixels ? ready_at_fall === 1'b1 && beat_count > beats_before + 20 : valid_at_fall === 1'b1,
          $sformatf("%s: %s when rst_n fell", what, pixels ? "beats taken" : "record offered"));
    check(stray_changes == 0,
          $sformatf("%s, rst_n %0.3f ns after an edge: %0d stream output changes away from clk edges%s%s", what,
                    offset, stray_changes, stray_changes ? ", first " : "", first_stray));
    check(handshakes_in_reset == 0,
          $sformatf("%s, rst_n %0.3f ns after an edge: %0d handshakes at edges with rst_n low", what, offset,
                    handshakes_in_reset));
    write(ADDRESS_CTRL, 32'h0000_00F0, error);
  endtask

  task automatic stream_reset();
    real offsets[$];
    offsets = '{0.1, 0.8 * clk_period, clk_period - 0.1};
    foreach (offsets[index]) begin
      stream_case("record offered", 1'b0, offsets[index]);
      stream_case("beats flowing", 1'b1, offsets[index]);
    end
  endtask

  // MBIST_CTRL UPDATES
  // After a run with a planted fault the controller is ready with done and a fail bit set.
  // One update then clears the enable and raises start. The controller must leave MBIST
  // without a new run, so done and the fail bits stay as they were.
  task automatic mbist_update();
    logic [15:0] first;
    logic [15:0] after;
    bit seen;
    tap_reset();
    mbist_control(CONTROL_ENABLE);
    #2000.0;
    mbist_control(CONTROL_ENABLE | CONTROL_START);
    mbist_wait_done(first);
    check(first[0] === 1'b1 && first[1] === 1'b1, $sformatf("first run: MBIST_STATUS 0x%04h with done and a fail", first));
    mbist_control(CONTROL_ENABLE);
    #1000.0;

    m_axis_tready = 1'b0;
    mbist_control(CONTROL_START);
    wait_record("after the enable fell", seen);
    check(seen && m_axis_tdata === RESET_RECORD, "the core left MBIST and offered a reset record");
    #2000.0;
    mbist_status(after);
    check(after === first, $sformatf("MBIST_STATUS 0x%04h after enable 1 to 0 with start 0 to 1, 0x%04h before", after, first));
    #60000.0;
    mbist_status(after);
    check(after === first, $sformatf("MBIST_STATUS 0x%04h a run's length later, 0x%04h before", after, first));
  endtask

  // ODD WORD WAITING AT THE MBIST HOLD
  // The enable is written at a range of points around the odd word's data phase, so that the
  // hold resets the core before, during and after the wait. An OKAY needs the pair written.
  int hold_okay = 0;
  int hold_error = 0;

  task automatic mbist_hold_case(input real offset);
    logic error;
    logic [31:0] ignored;
    int start_writes;
    wait_ready($sformatf("before the hold at %0.1f ns", offset));
    write(ADDRESS_LIBRARY, 32'h1111_0000, error);
    write(ADDRESS_LIBRARY + 12'h004, 32'h2222_0000, error);
    write(ADDRESS_LIBRARY + 12'h008, 32'h3333_0000, error);
    tap_instruction(IR_MBIST_CTRL);
    tap_prepare(4, {29'b0, CONTROL_ENABLE}, ignored);
    start_writes = library_writes;
    // The odd word's data phase starts 130 ns after the first falling edge
    @(negedge hclk);
    fork
      begin
        repeat (5) @(negedge hclk);
        write(ADDRESS_LIBRARY + 12'h00C, 32'h4444_0000, error);
      end
      begin
        #(130.0 + offset);
        tap_update();
      end
    join
    repeat (4) @(posedge clk);
    if (error === 1'b1)
      hold_error++;
    else
      hold_okay++;
    check(error === 1'b1 || library_writes == start_writes + 1,
          $sformatf("odd word with the MBIST enable written %0.1f ns into its data phase answered %s with %0d library writes",
                    offset, error === 1'b1 ? "ERROR" : "OKAY", library_writes - start_writes));
    #500.0;
    mbist_control(3'b000);
  endtask

  task automatic mbist_hold();
    tap_reset();
    for (real offset = -100.0; offset < 120.0; offset += 5.3)
      mbist_hold_case(offset);
    check(hold_okay > 0 && hold_error > 0, $sformatf("the sweep gave %0d OKAY and %0d ERROR answers", hold_okay, hold_error));
  endtask

  // FIGURES
  // Wait states of target words and the delays of the ports and the core reset after rst_n,
  // at several phases between the clocks
  task automatic target_wait(input bit register_first, input bit odd, output int cycles);
    realtime start;
    @(negedge hclk);
    master.clear();
    if (register_first)
      master.add(ADDRESS_THRESH, 1'b1, 3'd2, 32'h0000_7000);
    master.add(ADDRESS_LIBRARY + (odd ? 12'h004 : 12'h000), 1'b1, 3'd2, 32'h5555_0000);
    fork
      master.run();
      begin
        @(posedge hclk);
        if (register_first) begin
          do
            @(posedge hclk);
          while (hreadyout !== 1'b1);
        end
        start = $realtime;
        do
          @(posedge hclk);
        while (hreadyout !== 1'b1);
        cycles = int'(($realtime - start) / 20.0);
      end
    join
  endtask

  task automatic measure();
    int cycles;
    logic error;
    int after_register[$];
    int alone[$];
    int odd_idle[$];
    int to_ports[$];
    int to_core[$];
    bit seen;

    for (int round = 0; round < 24; round++) begin
      wait_ready("before a target word");
      repeat (round) @(posedge hclk);
      target_wait(1'b1, 1'b0, cycles);
      after_register.push_back(cycles);
      repeat (30) @(posedge hclk);
      target_wait(1'b0, 1'b0, cycles);
      alone.push_back(cycles);
      repeat (10) @(posedge hclk);
      target_wait(1'b0, 1'b1, cycles);
      odd_idle.push_back(cycles);
      repeat (10) @(posedge hclk);
    end
    $display("FIGURE even word after a register write, hclk cycles of its data phase: %0d to %0d",
             after_register.min()[0], after_register.max()[0]);
    $display("FIGURE even word alone, hclk cycles of its data phase: %0d to %0d", alone.min()[0], alone.max()[0]);
    $display("FIGURE odd word at an idle block, hclk cycles of its data phase: %0d to %0d", odd_idle.min()[0],
             odd_idle.max()[0]);

    m_axis_tready = 1'b0;
    write(ADDRESS_CTRL, 32'h0000_00F1, error);
    for (int round = 0; round < 6; round++) begin
      int edges;
      real offset;
      offset = clk_period * round / 6.0 + 0.1;
      wait_ready("before the core reset");
      wait_tready("before the core reset", seen);
      wait_record("before the core reset", seen);
      @(posedge clk);
      #(offset);
      drop_rst_n();
      #0.001;
      edges = 0;
      while (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        @(posedge clk);
        #0.001;
        edges++;
      end
      to_ports.push_back(edges);
      while (dut.core_rst_n !== 1'b0) begin
        @(posedge clk);
        #0.001;
        edges++;
      end
      to_core.push_back(edges);
      repeat (10) @(posedge clk);
      #(clk_period / 2.0);
      rst_n = 1'b1;
    end
    $display("FIGURE clk edges from rst_n falling to s_axis_tready and m_axis_tvalid low: %0d to %0d",
             to_ports.min()[0], to_ports.max()[0]);
    $display("FIGURE clk edges from rst_n falling to the core reset: %0d to %0d", to_core.min()[0], to_core.max()[0]);
    check(1'b1, "figures taken");
  endtask

  // CONFIGURATION AGAINST A LINE START
  // Two THRESH writes back to back at an idle block, then a line of one pixel whose first
  // beat is taken a chosen gap after the end of the second write's data phase. The gap is
  // swept over clk edges at several phases of clk against that end. This is a measurement,
  // not a test: no port shows which threshold a line latched, so the bench peeks at the
  // sequencer's latched threshold and accept, and at the core's configuration.
  int margin_phases = 8;
  real margin_tolerance = 0.02;
  realtime first_beat = 0.0;
  realtime line_accept = 0.0;
  realtime thresh_arrival = 0.0;
  int line_ends = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tuser === 1'b1)
      first_beat = $realtime;
    if (dut.u_seq.accept_first === 1'b1)
      line_accept = $realtime;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1)
      line_ends++;
  end

  always @(dut.u_regs.cfg_thresh)
    thresh_arrival = $realtime;

  function automatic real wrap(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  // Outcome 0: the threshold held before, 1: the first write, 2: the second write
  task automatic margin_case(input real phase, input int edge_index, input logic [15:0] first, input logic [15:0] second,
                             output real gap, output int outcome, output real arrival, output real latch);
    realtime write_end;
    realtime seen_end;
    real offset;
    real found;
    int searches;
    int ends;
    int beats;
    logic [15:0] taken;

    // Falling hclk edge whose write end has the next clk edge at the wanted phase
    searches = 0;
    do begin
      @(negedge hclk);
      write_end = $realtime + 50.0;
      found = clk_period - wrap(write_end - clk_rise, clk_period);
      offset = wrap(found - phase + clk_period / 2.0, clk_period) - clk_period / 2.0;
      searches++;
    end while ((offset > margin_tolerance || offset < -margin_tolerance) && searches < 4000);
    if (searches >= 4000)
      check(1'b0, $sformatf("no hclk edge found for phase %0.3f ns", phase));
    gap = found + edge_index * clk_period;

    ends = line_ends;
    master.clear();
    master.add(ADDRESS_THRESH, 1'b1, 3'd2, {16'h0, first});
    master.add(ADDRESS_THRESH, 1'b1, 3'd2, {16'h0, second});
    fork
      master.run();
      begin
        repeat (3) begin
          do
            @(posedge hclk);
          while (hreadyout !== 1'b1);
        end
        seen_end = $realtime;
      end
      begin
        // Raised between two clk edges, so the source offers beat 0 at the falling edge
        // ahead of the wanted rising edge
        #(write_end + gap - 0.75 * clk_period - $realtime);
        beats = beat_count + 8;
        source_run = 1'b1;
        while (beat_count != beats) begin
          @(posedge clk);
          #0.1;
        end
        source_run = 1'b0;
      end
    join

    for (int cycle = 0; cycle < 40000 && line_ends == ends; cycle++)
      @(posedge clk);
    taken = dut.u_seq.line_thresh;
    outcome = (taken === second) ? 2 : ((taken === first) ? 1 : 0);
    arrival = thresh_arrival - write_end;
    latch = (line_accept - first_beat) / clk_period;
    if (seen_end != write_end || first_beat - write_end > gap + 0.01 || first_beat - write_end < gap - 0.01
        || line_ends == ends || line_accept < first_beat)
      check(1'b0, $sformatf("phase %0.3f ns, gap %0.3f ns: write end %0.3f ns, first beat %0.3f ns, accept %0.3f ns",
                            phase, gap, seen_end, first_beat, line_accept));
    $display("MARGIN phase %0.3f gap %0.3f outcome %s threshold arrival %0.3f latch %0.0f", found, gap,
             outcome == 2 ? "B" : (outcome == 1 ? "A" : "old"), arrival, latch);
    repeat (6) @(posedge hclk);
  endtask

  task automatic line_margin();
    int outcome;
    real arrival;
    real latch;
    real phase;
    real gap;
    real worst_gap;
    real worst_phase;
    real clear_gap;
    real taken_gaps[$];
    real arrival_low;
    real arrival_high;
    real latch_low;
    real latch_high;
    int cases;
    int outcomes[3];
    logic error;
    bit seen;

    void'($value$plusargs("margin_phases=%d", margin_phases));
    line_pixels = 1;
    m_axis_tready = 1'b1;
    wait_ready("before the line margin");
    write(ADDRESS_CTRL, 32'h0000_00F1, error);
    wait_tready("before the line margin", seen);

    worst_gap = -1000.0;
    worst_phase = 0.0;
    clear_gap = 1000.0;
    arrival_low = 1000.0;
    arrival_high = -1000.0;
    latch_low = 1000.0;
    latch_high = -1000.0;
    cases = 0;
    outcomes = '{0, 0, 0};
    for (int step = 0; step < margin_phases; step++) begin
      phase = wrap(clk_start + step * clk_period / margin_phases, clk_period);
      for (int edge_index = -5; edge_index <= 26; edge_index++) begin
        if (phase + edge_index * clk_period < -40.0 || phase + edge_index * clk_period > 200.0)
          continue;
        margin_case(phase, edge_index, 16'(16'h2000 + 2 * cases), 16'(16'h2001 + 2 * cases), gap, outcome, arrival,
                    latch);
        cases++;
        outcomes[outcome]++;
        if (outcome == 2)
          taken_gaps.push_back(gap);
        if (outcome != 2 && gap > worst_gap) begin
          worst_gap = gap;
          worst_phase = wrap(gap, clk_period);
        end
        if (arrival < arrival_low)
          arrival_low = arrival;
        if (arrival > arrival_high)
          arrival_high = arrival;
        if (latch < latch_low)
          latch_low = latch;
        if (latch > latch_high)
          latch_high = latch;
      end
    end
    $display("FIGURE line margin sweep: %0d lines, %0d phases, gaps -40 to 200 ns, %0d old, %0d A, %0d B", cases,
             margin_phases, outcomes[0], outcomes[1], outcomes[2]);
    $display("FIGURE line margin largest gap with a state other than B: %0.3f ns, %0.3f hclk cycles, phase %0.3f ns",
             worst_gap, worst_gap / 20.0, worst_phase);
    foreach (taken_gaps[index])
      if (taken_gaps[index] > worst_gap && taken_gaps[index] < clear_gap)
        clear_gap = taken_gaps[index];
    $display("FIGURE line margin smallest gap from which every line takes B: %0.3f ns, %0.3f hclk cycles", clear_gap,
             clear_gap / 20.0);
    $display("FIGURE line margin second threshold at the core after the write end: %0.3f to %0.3f ns", arrival_low,
             arrival_high);
    $display("FIGURE line margin clk cycles from the first beat to the line start latch: %0.0f to %0.0f", latch_low,
             latch_high);
    check(outcomes[2] > 0 && outcomes[0] + outcomes[1] > 0, "the sweep gave lines on both sides of the change");
  endtask

  // SEQUENCE
  initial begin
    #100.0;
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    case (test)
      "stream_reset": stream_reset();
      "mbist_update": mbist_update();
      "mbist_hold": mbist_hold();
      "measure": measure();
      "line_margin": line_margin();
      default: check(1'b0, "unknown test");
    endcase
    finish();
  end

  initial begin
    real limit = 3000000.0;
    void'($value$plusargs("time_limit=%f", limit));
    #(limit);
    check(1'b0, "time-out");
    finish();
  end

endmodule
