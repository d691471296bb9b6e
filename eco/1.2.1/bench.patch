--- a/tb/ace_tb.sv
+++ b/tb/ace_tb.sv
@@ -25,7 +25,6 @@
   localparam logic [3:0] IR_UNUSED = 4'b1010;
 
   localparam logic [31:0] ID_VALUE = 32'hACE0_0100;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1ACE_0001;
   localparam logic [31:0] RESET_RECORD = 32'hC000_0000;
 
   localparam int BEATS = 16384;
@@ -66,6 +65,18 @@
   localparam int CYCLES_PER_PIXEL_BOUND = 3000;
   localparam int CYCLES_PER_PASS_BOUND = 2048;
 
+  // LIBRARY RACE
+  // The race writes these words to beat 0 of slot 0. The case's generator shows that they change
+  // the records of the line in half 1.
+  localparam logic [31:0] RACE_EVEN = 32'h7FFF_8001;
+  localparam logic [31:0] RACE_ODD = 32'h8001_7FFF;
+  localparam int RACE_BEATS = 16;
+  localparam int RACE_ORIGIN = 32'h4000_0000;
+  localparam int RACE_LINE_LIMIT = 12000;
+
+  // A run may give +idcode=HEX to test an earlier revision of the TAP
+  logic [31:0] idcode_value = 32'h2ACE_0001;
+
   // CLOCKS
   real clk_period = 7.518;
   logic clk = 1'b0;
@@ -274,6 +285,7 @@
   int          expected_pass [0:WORDS-1];
   int          expected_length = 0;
   int          checked = 0;
+  logic        record_hold = 1'b0;  // records wait until the bench knows which to expect
 
   // BENCH STATE
   int     errors = 0;
@@ -284,6 +296,7 @@
   longint input_stall = 0;
   real    pixel_start [0:1023];
   longint input_taken = -1;
+  real    input_taken_time = -1.0;
   real    last_hclk_fall = -1.0;
 
   always @(posedge clk)
@@ -291,8 +304,10 @@
 
   // Handshake cycles are counted as the record sink stamps its records
   always @(posedge clk)
-    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
+    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
       input_taken = cycle;
+      input_taken_time = $realtime;
+    end
 
   // PASSES
   // Each expected segment is one pass of its stream, sent by the next send of that stream
@@ -352,12 +367,14 @@
   function automatic string origin(input int code);
     if (code < 0)
       return "reset record";
+    if (code >= RACE_ORIGIN)
+      return $sformatf("record %0d of the library race line in half %0d", code % 256, (code - RACE_ORIGIN) / 256);
     return $sformatf("segment %0d entry %0d of the case", code / 65536, code % 65536);
   endfunction
 
   // RECORD CHECK
   always @(posedge clk) begin
-    while (checked < u_sink.count) begin
+    while (checked < u_sink.count && !record_hold) begin
       if (checked >= expected_length) begin
         fail($sformatf("record %0d 0x%08h (%s) was not expected", checked, u_sink.records[checked],
                        describe(u_sink.records[checked])));
@@ -580,8 +597,8 @@
   task automatic check_idcode(input string what);
     logic [63:0] data;
     tap_data(32, 64'h0, data);
-    if (data[31:0] !== IDCODE_VALUE)
-      fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, data[31:0], IDCODE_VALUE));
+    if (data[31:0] !== idcode_value)
+      fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, data[31:0], idcode_value));
   endtask
 
   task automatic check_bypass(input string what);
@@ -1722,6 +1739,320 @@
     check_idcode(what);
   endtask
 
+  // LIBRARY SWAP AGAINST A LINE START
+  // Each step of the sweep sets CTRL.LIB to 1 and lets it reach the core with no line started,
+  // then starts a line of tests/cases/library_race at a given offset from a write of CTRL.LIB
+  // back to 0 (+tlib_race=writeback) or from the end of a fabric reset (+tlib_race=hresetn).
+  // A TLIB pair follows at once. The line may take either half, since the order is free within
+  // the crossing, but a pair into the half that it reads must get ERROR, and once the pair is
+  // answered PENDING and ACTIVE_LIB must already show the half that the line takes.
+  string       race;
+  logic [67:0] race_beats [0:63];
+  logic [31:0] race_words [0:63];
+  logic [31:0] race_settings [0:3];
+  logic [31:0] race_targets [0:127];
+  int          race_first [0:1];  // first record of the line in each half
+  int          race_count [0:1];
+  int          race_lines [0:1];  // sweep lines that took each half
+  real         race_sent;         // first beat of the line presented
+  real         race_taken;        // last beat of its pixel 0 taken
+
+  task automatic load_race_case();
+    int count;
+    int ends;
+    for (int i = 0; i < 64; i++) begin
+      race_beats[i] = BEAT_FILL;
+      race_words[i] = WORD_FILL;
+    end
+    for (int i = 0; i < 4; i++)
+      race_settings[i] = WORD_FILL;
+    for (int i = 0; i < 128; i++)
+      race_targets[i] = WORD_FILL;
+    $readmemh("tests/cases/library_race.cfg.hex", race_settings);
+    $readmemh("tests/cases/library_race.tlib.hex", race_targets);
+    $readmemh("tests/cases/library_race.pix.hex", race_beats);
+    $readmemh("tests/cases/library_race.rec.hex", race_words);
+
+    // Settings at their reset values, so that a fabric reset leaves the line's settings as they are
+    if (race_settings[0] !== 32'h0000_0840 || race_settings[1] !== 32'd32 || race_settings[2] !== 32'h0000_8000 ||
+        race_settings[3][1:0] !== 2'b11)
+      fail("tests/cases/library_race.cfg.hex: the race needs the register reset values, ENABLE and LIB 1");
+    for (int i = 0; i < 128; i++)
+      if (race_targets[i] !== targets[i]) begin
+        fail($sformatf("tests/cases/library_race.tlib.hex: word %0d differs from the library of test %s", i, test));
+        break;
+      end
+
+    // Two copies of one line of two pixels
+    if (race_beats[2 * RACE_BEATS] !== BEAT_END || !race_beats[0][65] || !race_beats[RACE_BEATS - 1][64])
+      fail("tests/cases/library_race.pix.hex: not one stream of two lines of two pixels");
+    for (int i = 0; i < RACE_BEATS; i++)
+      if ($isunknown(race_beats[i]) || race_beats[i] !== race_beats[i + RACE_BEATS])
+        fail($sformatf("tests/cases/library_race.pix.hex: beat %0d differs between the two lines", i));
+
+    // Records of half 1, then of half 0
+    count = race_words[0];
+    ends = 0;
+    race_first[1] = 1;
+    if (count < 2 || count > 62)
+      fail($sformatf("tests/cases/library_race.rec.hex: segment of %0d records", count));
+    for (int k = 1; k <= count && k < 64; k++)
+      if (race_words[k][31:30] == 2'b10) begin
+        if (ends < 2 && race_words[k][28] !== !ends[0])
+          fail($sformatf("tests/cases/library_race.rec.hex: line %0d ends in half %b", ends, race_words[k][28]));
+        if (ends == 0) begin
+          race_count[1] = k;
+          race_first[0] = k + 1;
+        end else
+          race_count[0] = k - race_count[1];
+        ends = ends + 1;
+      end
+    if (ends != 2)
+      fail($sformatf("tests/cases/library_race.rec.hex: %0d line ends, expected 2", ends));
+  endtask
+
+  task automatic expect_race_line(input logic half);
+    for (int i = 0; i < race_count[half]; i++)
+      expect_record(race_words[race_first[half] + i], RACE_ORIGIN + 256 * half + i);
+  endtask
+
+  task automatic send_race_line();
+    @(negedge clk);
+    race_sent = $realtime;
+    for (int i = 0; i < RACE_BEATS; i++) begin
+      u_source.send(race_beats[i][63:0], race_beats[i][65], race_beats[i][64]);
+      if (i == 7)
+        race_taken = input_taken_time;
+    end
+    u_source.pause(0);
+  endtask
+
+  // Waits for the line end from record first on and gives its half and place
+  task automatic race_line_half(input int first, input string what, output logic half, output int last);
+    longint start;
+    int     k;
+    start = cycle;
+    k = first;
+    forever begin
+      while (k < u_sink.count && u_sink.records[k][31] !== 1'b1)
+        k = k + 1;
+      if (k < u_sink.count)
+        break;
+      if (cycle - start > RACE_LINE_LIMIT) begin
+        fail($sformatf("%s: no line end within %0d cycles", what, RACE_LINE_LIMIT));
+        finish_run();
+      end
+      @(posedge clk);
+    end
+    half = u_sink.records[k][28];
+    last = k;
+    if (u_sink.records[k][31:30] !== 2'b10) begin
+      fail($sformatf("%s: the line ended with 0x%08h (%s)", what, u_sink.records[k], describe(u_sink.records[k])));
+      half = 1'b0;
+    end
+  endtask
+
+  task automatic read_status_ready(input string what, output logic [31:0] data);
+    for (int i = 0; i < 200; i++) begin
+      ahb_read(ADDRESS_STATUS, data);
+      if (data[STATUS_READY] === 1'b1)
+        return;
+      repeat (4) @(negedge hclk);
+    end
+    fail({what, ": STATUS.CORE_READY stayed low"});
+    finish_run();
+  endtask
+
+  // CTRL.LIB is 0 at every read, so PENDING must equal ACTIVE_LIB
+  task automatic check_race_status(input logic [31:0] data, input logic half, input string what);
+    if (data[STATUS_PENDING] !== data[STATUS_ACTIVE])
+      fail($sformatf("%s: STATUS PENDING %b ACTIVE_LIB %b with CTRL.LIB 0", what, data[STATUS_PENDING],
+                     data[STATUS_ACTIVE]));
+    else if (data[STATUS_ACTIVE] !== half)
+      fail($sformatf("%s: STATUS PENDING %b ACTIVE_LIB %b while the line takes half %b", what, data[STATUS_PENDING],
+                     data[STATUS_ACTIVE], half));
+  endtask
+
+  // A line of half 0 after CTRL.LIB 0 has been written, which swaps back from half 1
+  task automatic race_line_back(input string what);
+    logic [31:0] data;
+    expect_race_line(0);
+    send_race_line();
+    wait_records(expected_length, RACE_LINE_LIMIT, {what, ": line back in half 0"});
+    read_status_ready(what, data);
+    check_race_status(data, 1'b0, {what, ", after the line back in half 0"});
+  endtask
+
+  task automatic race_step(input int offset);
+    logic [31:0] after_pair;
+    logic [31:0] after_line;
+    logic        pair_error [0:1];
+    logic        control_error;
+    logic        half;
+    real         launch;
+    real         written;
+    longint      line_start;
+    int          first;
+    int          last;
+    string       what;
+
+    ahb_write(ADDRESS_CTRL, race_settings[3], 1'b0);
+    repeat (24) @(negedge hclk);
+    if (u_sink.count != expected_length)
+      fail($sformatf("library race: %0d records before the step, expected %0d", u_sink.count, expected_length));
+    first = expected_length;
+    record_hold = 1'b1;
+    @(negedge clk);
+    line_start = cycle + 80;
+    control_error = 1'b0;
+    fork
+      begin
+        while (cycle < line_start)
+          @(negedge clk);
+        send_race_line();
+      end
+      begin
+        while (cycle < line_start + offset)
+          @(negedge clk);
+        if (race == "writeback") begin
+          hclk_fall();
+          launch = $realtime;
+          u_ahb.clear();
+          u_ahb.add(ADDRESS_CTRL, 1'b1, 3'd2, race_settings[3] & ~32'h2);
+          u_ahb.add(ADDRESS_LIBRARY, 1'b1, 3'd2, RACE_EVEN);
+          u_ahb.add(ADDRESS_LIBRARY + 12'h4, 1'b1, 3'd2, RACE_ODD);
+          u_ahb.run();
+          control_error = u_ahb.list_error[0];
+          pair_error[0] = u_ahb.list_error[1];
+          pair_error[1] = u_ahb.list_error[2];
+          written = launch + 30.0;
+          read_status_ready("library race", after_pair);
+        end else begin
+          @(posedge hclk);
+          #3.7;
+          hresetn = 1'b0;
+          repeat (3) @(negedge hclk);
+          hresetn = 1'b1;
+          launch = $realtime;
+          u_ahb.clear();
+          u_ahb.add(ADDRESS_LIBRARY, 1'b1, 3'd2, RACE_EVEN);
+          u_ahb.add(ADDRESS_LIBRARY + 12'h4, 1'b1, 3'd2, RACE_ODD);
+          u_ahb.run();
+          pair_error[0] = u_ahb.list_error[0];
+          pair_error[1] = u_ahb.list_error[1];
+          read_status_ready("library race", after_pair);
+          ahb_write(ADDRESS_CTRL, race_settings[3] & ~32'h2, 1'b0);
+          written = $realtime;
+        end
+      end
+    join
+
+    if (race == "writeback")
+      what = $sformatf("library race, CTRL.LIB written back %0.1f ns after the first beat of the line",
+                       launch - race_sent);
+    else
+      what = $sformatf("library race, hresetn released %0.1f ns after the first beat of the line", launch - race_sent);
+    race_line_half(first, what, half, last);
+    $display("INFO %s: pixel 0 taken %0.1f ns after, line in half %b, TLIB pair %s and %s, STATUS 0x%02h", what,
+             race_taken - race_sent, half, response(pair_error[0]), response(pair_error[1]), after_pair[4:0]);
+    race_lines[half] = race_lines[half] + 1;
+
+    // The half that the line must take where the order is not free
+    if (written <= race_sent && half !== 1'b0)
+      fail($sformatf("%s: the line reads half 1, though CTRL.LIB was 0 before its first beat", what));
+    if (race == "writeback" && race_taken <= launch && half !== 1'b1)
+      fail($sformatf("%s: the line reads half 0, though its pixel 0 was taken before CTRL.LIB was written back", what));
+    if (race == "hresetn" && race_taken <= launch && half !== 1'b1)
+      fail($sformatf("%s: the line reads half 0, though its pixel 0 was taken before hresetn was released", what));
+    if (race == "hresetn" && race_taken >= written && half !== 1'b0)
+      fail($sformatf("%s: the line reads half 1, though its pixel 0 was taken after CTRL was written again", what));
+
+    // Records of that half from an unchanged library. A line of another length is compared as
+    // far as it goes and then taken as it came, so that the next steps stay in step.
+    expect_race_line(half);
+    if (expected_length != last + 1) begin
+      fail($sformatf("%s: the line gave %0d records, the reference model %0d for half %b", what, last + 1 - first,
+                     expected_length - first, half));
+      while (expected_length < last + 1)
+        expect_record(u_sink.records[expected_length], RACE_ORIGIN + 256 * half + 255);
+      expected_length = last + 1;
+    end
+    record_hold = 1'b0;
+
+    // The pair addresses half 1
+    if (control_error !== 1'b0)
+      fail($sformatf("%s: the write of CTRL gave %s", what, response(control_error)));
+    if (half === 1'b1 && (pair_error[0] !== 1'b1 || pair_error[1] !== 1'b1))
+      fail($sformatf("%s: TLIB pair to half 1 got %s and %s while the line reads half 1, expected ERROR", what,
+                     response(pair_error[0]), response(pair_error[1])));
+    if (half === 1'b0 && (pair_error[0] !== 1'b0 || pair_error[1] !== 1'b0))
+      fail($sformatf("%s: TLIB pair to the shadow half 1 got %s and %s while the line reads half 0, expected OKAY",
+                     what, response(pair_error[0]), response(pair_error[1])));
+    check_race_status(after_pair, half, {what, ", once the TLIB pair was answered"});
+
+    wait_records(expected_length, RACE_LINE_LIMIT, what);
+    read_status_ready(what, after_line);
+    check_race_status(after_line, half, {what, ", after the line"});
+
+    // Back to half 0 with the library as the case gives it
+    if (half === 1'b1)
+      race_line_back(what);
+    if (pair_error[1] === 1'b0) begin
+      ahb_write(ADDRESS_LIBRARY, race_targets[4 * 16], 1'b0);
+      ahb_write(ADDRESS_LIBRARY + 12'h4, race_targets[4 * 16 + 1], 1'b0);
+    end
+  endtask
+
+  // Offsets in clk cycles from the line's first beat, every cycle across the crossing's window
+  // and every fourth cycle outside it
+  task automatic run_race();
+    logic [31:0] data;
+    int          first;
+    int          last;
+    int          window_first;
+    int          window_last;
+    if (!(test == "swap" || (test == "resets" && reset_kind == "fabric"))) begin
+      fail({"+tlib_race needs a test that loads both halves of the library, not ", test});
+      return;
+    end
+    if (race == "writeback") begin
+      first = -24;
+      window_first = -8;
+      window_last = 16;
+      last = 24;
+    end else if (race == "hresetn") begin
+      first = -40;
+      window_first = -16;
+      window_last = 8;
+      last = 16;
+    end else begin
+      fail({"unknown +tlib_race=", race});
+      return;
+    end
+    load_race_case();
+    if (errors != 0)
+      return;
+
+    ahb_write(ADDRESS_WINDOW, race_settings[0], 1'b0);
+    ahb_write(ADDRESS_DIAG, race_settings[1], 1'b0);
+    ahb_write(ADDRESS_THRESH, race_settings[2], 1'b0);
+    ahb_write(ADDRESS_CTRL, race_settings[3] & ~32'h2, 1'b0);
+    read_status_ready("library race", data);
+    if (data[STATUS_ACTIVE] === 1'b1)
+      race_line_back("library race before the sweep");
+    else
+      check_race_status(data, 1'b0, "library race before the sweep");
+
+    race_lines[0] = 0;
+    race_lines[1] = 0;
+    for (int offset = first; offset <= last; offset = offset + ((offset < window_first || offset >= window_last) ? 4 : 1))
+      race_step(offset);
+    $display("INFO library race: %0d lines in half 0 and %0d in half 1 over offsets %0d to %0d", race_lines[0],
+             race_lines[1], first, last);
+    if (race_lines[0] == 0 || race_lines[1] == 0)
+      fail("library race: the sweep did not reach both halves, so it did not cross the crossing's window");
+  endtask
+
   // MBIST FAULTS
   // The mbist run's plusargs plant faults in the SRAM models for single BIST sessions, counted
   // from 1 at each rise of the enable. Each session must report these fail fields, in the order
@@ -1730,6 +2061,7 @@
   //   session 2  target library cell stuck at 0, FIFO bits 16 and 17 wired-OR
   //   session 3  none
   //   session 4  bank 4 bits 62 and 63 wired-AND, lane 1 cell stuck at 0
+  //   session 5  bank 2 cell stuck at 0, lane 0 cell stuck at 1 (+mbist_restart only)
   localparam int SRAMS = 11;
   localparam int FAIL_BANK = 0;
   localparam int FAIL_LANE = 5;
@@ -1739,6 +2071,11 @@
   localparam logic [SRAMS-1:0] FAULTS_SESSION_2 = (SRAMS'(1) << FAIL_LIBRARY) | (SRAMS'(1) << FAIL_FIFO);
   localparam logic [SRAMS-1:0] FAULTS_SESSION_3 = '0;
   localparam logic [SRAMS-1:0] FAULTS_SESSION_4 = (SRAMS'(1) << (FAIL_BANK + 4)) | (SRAMS'(1) << (FAIL_LANE + 1));
+  localparam logic [SRAMS-1:0] FAULTS_SESSION_5 = (SRAMS'(1) << (FAIL_BANK + 2)) | (SRAMS'(1) << (FAIL_LANE + 0));
+  localparam int MBIST_RUN_CYCLES = 5632;
+
+  logic   mbist_restart = 1'b0;
+  longint mbist_elapsed_max = 0;  // longest single run seen, polling included
 
   // Done, any fail and the fail field of MBIST_STATUS
   function automatic logic [12:0] mbist_status(input logic [SRAMS-1:0] faults);
@@ -1771,6 +2108,65 @@
       fail($sformatf("MBIST %s: status 0x%04h, expected 0x%04h", what, data[15:0], {3'b0, mbist_status(faults)}));
     if (elapsed < 5632 || elapsed > 11264)
       fail($sformatf("MBIST %s: done after %0d cycles, a run is 5,632 access cycles", what, elapsed));
+    if (elapsed > mbist_elapsed_max)
+      mbist_elapsed_max = elapsed;
+    tap_instruction(IR_MBIST_CTRL);
+  endtask
+
+  // Called with MBIST_CTRL selected and the enable low. Start falls and rises again early in the
+  // first run, which queues a second run behind it. One status read falls after the longest single
+  // run seen so far and before two runs can have ended, so done must read 0 there. Both runs are in
+  // one BIST session, so only done and the time tell them apart.
+  task automatic mbist_restart_run(input logic [SRAMS-1:0] faults);
+    logic [63:0] data;
+    logic        done;
+    longint      start;
+    longint      read_at;
+    longint      elapsed;
+    tap_data(4, 64'h3, data);
+    start = cycle;
+    repeat (2) @(posedge tck);
+    hold_check = 1'b1;
+    wait_cycles(200);
+    tap_data(4, 64'h1, data);
+    tap_data(4, 64'h3, data);
+    if (cycle - start >= MBIST_RUN_CYCLES)
+      fail($sformatf("MBIST restart: start rose again %0d cycles after the run began, not within it", cycle - start));
+    tap_instruction(IR_MBIST_STATUS);
+
+    read_at = start + mbist_elapsed_max + 200;
+    if (mbist_elapsed_max == 0 || read_at + 400 > start + 2 * MBIST_RUN_CYCLES) begin
+      fail($sformatf("MBIST restart: no room for a status read between the runs, longest run %0d cycles",
+                     mbist_elapsed_max));
+      finish_run();
+    end
+    while (cycle < read_at)
+      @(negedge clk);
+    tap_data(16, 64'h0, data);
+    if (cycle - start >= 2 * MBIST_RUN_CYCLES)
+      fail($sformatf("MBIST restart: the status read between the runs ended %0d cycles after the start", cycle - start));
+    $display("INFO MBIST restart: status 0x%04h %0d cycles after the start", data[15:0], cycle - start);
+    if (data[0] !== 1'b0)
+      fail($sformatf("MBIST restart: status 0x%04h %0d cycles after the start, after the first run ended; done must read 0 while the run queued by start rising again in the first run goes on",
+                     data[15:0], cycle - start));
+
+    done = 1'b0;
+    for (int poll = 0; poll < 800 && !done; poll++) begin
+      tap_data(16, 64'h0, data);
+      done = data[0];
+    end
+    if (!done) begin
+      fail("MBIST restart: done not seen within 800 status reads");
+      finish_run();
+    end
+    elapsed = cycle - start;
+    $display("INFO MBIST restart: done within %0d cycles of the start, status 0x%04h", elapsed, data[15:0]);
+    if (elapsed < 2 * MBIST_RUN_CYCLES || elapsed > 2 * mbist_elapsed_max + 400)
+      fail($sformatf("MBIST restart: done after %0d cycles, two runs of 5,632 access cycles take %0d to %0d",
+                     elapsed, 2 * MBIST_RUN_CYCLES, 2 * mbist_elapsed_max + 400));
+    if (data[15:0] !== {3'b0, mbist_status(faults)})
+      fail($sformatf("MBIST restart: status 0x%04h after the queued run, expected 0x%04h", data[15:0],
+                     {3'b0, mbist_status(faults)}));
     tap_instruction(IR_MBIST_CTRL);
   endtask
 
@@ -1807,6 +2203,8 @@
     expect_record(RESET_RECORD, -1);
     expect_record(RESET_RECORD, -1);
     expect_record(RESET_RECORD, -1);
+    if (mbist_restart)
+      expect_record(RESET_RECORD, -1);
     expect_segment(1);
 
     // No run without a start, even after longer than a run takes
@@ -1890,6 +2288,17 @@
     hold_check = 1'b0;
     tap_data(4, 64'h0, data);
 
+    // Start raised again during a run
+    if (mbist_restart) begin
+      wait_records(received + 4, 2000, "MBIST: reset record before the restart session");
+      mbist_restart_run(FAULTS_SESSION_5);
+      if (u_sink.count != received + 4)
+        fail("MBIST: records sent while MBIST was enabled for the restart");
+      tap_data(4, 64'h1, data);
+      hold_check = 1'b0;
+      tap_data(4, 64'h0, data);
+    end
+
     // The held beat of stream 0 is taken and dropped, and stream 1 waits for the library
     reload_library("after MBIST");
     wait (!stream_busy);
@@ -1912,6 +2321,12 @@
     end
     if (!$value$plusargs("reset=%s", reset_kind))
       reset_kind = "";
+    if (!$value$plusargs("tlib_race=%s", race))
+      race = "";
+    if ($test$plusargs("mbist_restart"))
+      mbist_restart = 1'b1;
+    if ($value$plusargs("idcode=%h", idcode_value))
+      $display("INFO expected IDCODE 0x%08h", idcode_value);
     load_case();
     if (errors != 0)
       finish_run();
@@ -1926,6 +2341,10 @@
       limit = limit * 2;
     if (test == "mbist" || test == "resets")
       limit = limit + 150000;
+    if (mbist_restart)
+      limit = limit + 30000;
+    if (race != "")
+      limit = limit + 80 * 2 * RACE_LINE_LIMIT;
     fork
       begin
         #(clk_period * limit);
@@ -1959,6 +2378,8 @@
       end
       default: fail({"unknown test ", test});
     endcase
+    if (race != "")
+      run_race();
     check_timing();
     require_timing();
     finish_run();
--- a/design.json
+++ b/design.json
@@ -84,12 +84,12 @@
       "+test=idle",
       "+test=bursts",
       "+test=lines",
-      "+test=swap",
+      "+test=swap +tlib_race=writeback",
       "+test=zeros",
       "+test=step",
-      "+test=mbist +sram_fault1=g_lane[3].:dominant_and:90:9:8:1:1 +sram_fault2=g_bank[1].:stuck:33:40:1:1:1 +sram_fault3=u_tlib.:stuck:37:50:0:2:2 +sram_fault4=u_fifo.:or:200:16:17:2:2 +sram_fault5=g_bank[4].:and:255:62:63:4:4 +sram_fault6=g_lane[1].:stuck:0:0:0:4:4",
+      "+test=mbist +sram_fault1=g_lane[3].:dominant_and:90:9:8:1:1 +sram_fault2=g_bank[1].:stuck:33:40:1:1:1 +sram_fault3=u_tlib.:stuck:37:50:0:2:2 +sram_fault4=u_fifo.:or:200:16:17:2:2 +sram_fault5=g_bank[4].:and:255:62:63:4:4 +sram_fault6=g_lane[1].:stuck:0:0:0:4:4 +sram_fault7=g_bank[2].:stuck:100:5:0:5:5 +sram_fault8=g_lane[0].:stuck:17:12:1:5:5 +mbist_restart=1",
       "+test=resets +reset=core",
-      "+test=resets +reset=fabric",
+      "+test=resets +reset=fabric +tlib_race=hresetn",
       "+test=resets +reset=tap"
     ]
   },
