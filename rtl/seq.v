// Sequencer: pixel schedule, vector loads, lines, records, FIFO reservation and unit clock enables.
module seq #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // Ring
    input  wire                 desc_valid,
    input  wire [7:0]           desc_slot,
    input  wire                 desc_first,
    input  wire                 desc_last,
    input  wire                 desc_resync,
    output reg                  desc_pop,
    output reg  [7:0]           tail_slot,
    output reg                  rd_req,
    output reg  [7:0]           rd_slot,
    output reg  [2:0]           rd_beat,

    // Target library
    output reg                  tlib_rd_req,
    output reg  [5:0]           tlib_rd_addr,

    // Result FIFO
    output reg                  fifo_wr_valid,
    output reg  [31:0]          fifo_wr_data,
    input  wire [8:0]           fifo_used,

    // Registers
    input  wire                 cfg_valid,
    input  wire                 cfg_update,
    input  wire                 cfg_enable,
    input  wire                 cfg_lib,
    input  wire [3:0]           cfg_ten,
    input  wire [6:0]           cfg_window,
    input  wire [3:0]           cfg_guard,
    input  wire [22:0]          cfg_diag,
    input  wire [15:0]          cfg_thresh,
    output reg                  clamp_event,
    output reg                  proto_event,
    output wire                 active_lib,

    // Rotation and score units
    output reg                  pixel_go,
    output reg                  do_update,
    output reg                  do_downdate,
    output reg                  do_solve,
    output wire [15:0]          theta,
    output wire [3:0]           target_enable,
    output wire [2:0]           bc_ready,
    input  wire                 clamp_update,
    input  wire                 clamp_downdate,
    input  wire                 result_valid,
    input  wire [3:0]           detect,
    input  wire                 bc_valid,
    input  wire [1:0]           bc_kind,
    input  wire [4:0]           bc_col,
    input  wire [119:0]         bc_data,
    input  wire [29:0]          bc_shift,

    // Lanes
    output reg                  pixel_set,
    output reg                  pixel_fresh,
    output wire [22:0]          pixel_diag,
    output reg                  vec_load,
    output reg  [2:0]           vec_vector,
    output reg                  vec_set,
    output reg  [2:0]           vec_beat,
    input  wire [LANES-1:0]     pixel_done,
    input  wire [3*LANES-1:0]   chain_free,
    input  wire [LANES-1:0]     vec_taken,
    input  wire [LANES-1:0]     lane_busy,
    output reg  [2:0]           hold_valid,
    output reg  [2:0]           hold_load,
    output reg  [14:0]          hold_col,
    output reg  [52:0]          hold_u,
    output reg  [52:0]          hold_d,
    output reg  [119:0]         hold_f_y,
    output reg  [29:0]          hold_f_k,

    // Unit clock enables
    output reg                  enable_ring,
    output reg  [LANES-1:0]     enable_lane,
    output reg                  enable_rot,
    output reg                  enable_score,
    output reg                  enable_fifo,
    output reg                  enable_tlib,
    output reg                  enable_seq
);

    localparam SLOTS = 160;
    localparam KIND_U = 2'd0;
    localparam KIND_D = 2'd1;
    localparam KIND_F = 2'd2;

    localparam STATE_IDLE = 3'd0;
    localparam STATE_LOAD = 3'd1;
    localparam STATE_DRAIN = 3'd2;
    localparam STATE_GO = 3'd3;
    localparam STATE_ABORT = 3'd4;
    localparam STATE_PREPARE = 3'd5;
    localparam STATE_REBUILD = 3'd6;
    localparam STATE_PASS_GO = 3'd7;

    // FOLDED ROWS
    function integer fold;
        input integer row;
        input integer lanes;
        integer m;
        begin
            m = row % (2 * lanes);
            if (m < lanes) begin
                fold = m;
            end else begin
                fold = 2 * lanes - 1 - m;
            end
        end
    endfunction

    // Words of beat b that go to lane l
    function [1:0] beat_words;
        input [2:0] beat;
        input integer lane;
        integer k;
        integer n;
        integer b;
        begin
            n = 0;
            for (b = 0; b < 8; b = b + 1) begin
                for (k = 0; k < 4; k = k + 1) begin
                    if (beat == b[2:0] && fold(4 * b + k, LANES) == lane) begin
                        n = n + 1;
                    end
                end
            end
            beat_words = n[1:0];
        end
    endfunction

    function integer lane_depth;
        input integer lane;
        integer b;
        integer k;
        integer n;
        begin
            lane_depth = 1;
            for (b = 0; b < 8; b = b + 1) begin
                n = 0;
                for (k = 0; k < 4; k = k + 1) begin
                    if (fold(4 * b + k, LANES) == lane) begin
                        n = n + 1;
                    end
                end
                if (n > lane_depth) begin
                    lane_depth = n;
                end
            end
        end
    endfunction

    function [7:0] slot_back;
        input [7:0] slot;
        input [7:0] distance;
        begin
            if (slot >= distance) begin
                slot_back = slot - distance;
            end else begin
                slot_back = slot + SLOTS - distance;
            end
        end
    endfunction

    function [7:0] slot_next;
        input [7:0] slot;
        begin
            slot_next = (slot == SLOTS - 1) ? 8'd0 : slot + 8'd1;
        end
    endfunction

    // LINE STATE
    reg        line_open;
    reg [7:0]  line_first_slot;
    reg [6:0]  line_window;
    reg [3:0]  line_guard;
    reg [22:0] line_diag;
    reg [15:0] line_thresh;
    reg [3:0]  line_ten;
    reg        line_lib;
    reg [15:0] line_count;
    reg [7:0]  last_slot;

    assign active_lib = line_lib;
    assign theta = line_thresh;
    assign target_enable = line_ten;
    assign pixel_diag = line_diag;

    // PIXEL IN LOADING
    reg  [2:0]  state;
    reg  [15:0] load_index;
    reg  [7:0]  load_test;
    reg  [7:0]  load_entering;
    reg  [7:0]  load_leaving;
    reg         load_update;
    reg         load_downdate;
    reg         load_partial;
    reg         load_fresh;
    reg         load_last;
    reg  [7:0]  load_keep;
    reg  [2:0]  load_vector;
    reg  [2:0]  load_beat;
    reg         load_set;

    // PIXELS IN FLIGHT
    reg  [1:0]  in_flight [0:LANES-1];
    reg  [1:0]  outstanding [0:LANES-1];
    reg         last_go_fresh;
    reg  [8:0]  reserved;

    // RECORD QUEUE
    // One entry per pixel between pixel_go and its records, in pixel order.
    reg  [15:0] entry_index [0:3];
    reg  [3:0]  entry_partial;
    reg  [3:0]  entry_half;
    reg  [3:0]  entry_last;
    reg  [3:0]  entry_abort;
    reg  [3:0]  entry_clamp;
    reg  [7:0]  entry_keep [0:3];
    reg  [7:0]  entry_test [0:3];
    reg  [3:0]  entry_set;
    reg  [3:0]  entry_rebuild;
    reg  [3:0]  entry_rebuilt;
    reg  [1:0]  entry_head;
    reg  [1:0]  entry_tail;
    reg  [2:0]  entry_count;
    reg  [1:0]  update_pointer;
    reg  [1:0]  downdate_pointer;

    // RECORD WRITER
    reg         writing;
    reg  [2:0]  write_step;
    reg  [3:0]  write_detect;
    reg         reset_record;
    reg         line_clamp;

    // CLAMP REBUILD
    // A downdate clamp of pixel t discards its results, restarts the factor from DIAG * I
    // and rebuilds it with update-only passes over the window, the last of which also
    // solves and scores pixel t. The passes run one at a time in pixel t's slice set.
    reg         rebuild_pending;
    reg         rebuilding;
    reg         rebuild_armed;
    reg         rebuild_first;
    reg         rebuild_return;
    reg  [1:0]  rebuild_entry;
    reg  [7:0]  rebuild_slot;
    reg  [7:0]  rebuild_final;
    reg  [7:0]  rebuild_test;
    reg         rebuild_set;
    reg         pass_in_rot;
    reg  [1:0]  d_outstanding;

    wire        pass_final = (rebuild_slot == rebuild_final);

    // ADMISSION
    integer l;
    reg lanes_ready;
    reg lanes_idle;
    reg credits_ready;
    reg credits_empty;
    reg [1:0] words;

    always @(*) begin
        lanes_ready = 1'b1;
        lanes_idle = 1'b1;
        credits_ready = 1'b1;
        credits_empty = 1'b1;
        for (l = 0; l < LANES; l = l + 1) begin
            if (in_flight[l] > 2'd1) begin
                lanes_ready = 1'b0;
            end
            if (in_flight[l] != 2'd0) begin
                lanes_idle = 1'b0;
            end
            words = beat_words(load_beat, l);
            if ({30'd0, outstanding[l]} + {30'd0, words} > lane_depth(l)) begin
                credits_ready = 1'b0;
            end
            if (outstanding[l] != 2'd0) begin
                credits_empty = 1'b0;
            end
        end
    end

    // FIFO ROOM
    // Room is judged from the counts of the cycle before. That is always on the safe
    // side: only this unit's own reserved records raise fifo_used.
    wire [9:0] fifo_committed = {1'b0, fifo_used} + {1'b0, reserved};
    reg        fifo_room_pixel;
    reg        fifo_room_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_room_pixel <= 1'b0;
            fifo_room_record <= 1'b0;
        end else begin
            fifo_room_pixel <= fifo_committed + 10'd5 <= 10'd256;
            fifo_room_record <= fifo_committed + 10'd1 <= 10'd256;
        end
    end

    // DESCRIPTOR DECISIONS
    // The pop is registered, so the ring's descriptor is looked at again only after the
    // cycle in which it leaves.
    wire [7:0]  guard_plus_one = {4'd0, line_guard} + 8'd1;
    wire [7:0]  window_span = {1'b0, line_window} + {4'd0, line_guard} + 8'd1;
    wire        starts_line = desc_first || desc_resync;
    wire        idle = (state == STATE_IDLE) && cfg_valid && !desc_pop && !rebuild_pending;
    wire        abort_needed = idle && desc_valid && starts_line && line_open && !writing;
    wire        discard = idle && desc_valid && !starts_line && !line_open;
    wire        fresh_blocked = last_go_fresh && !lanes_idle;
    // A new line waits until no earlier pixel can still call for a rebuild in the old line.
    wire        rebuild_quiet = !rebuild_pending && !rebuilding && (d_outstanding == 2'd0);
    wire        accept_first = idle && desc_valid && starts_line && !line_open && lanes_ready && !fresh_blocked
        && rebuild_quiet;
    wire        accept_next = idle && desc_valid && !starts_line && line_open && lanes_ready;
    wire        accept = accept_first || accept_next;

    // Window arithmetic of the accepted pixel, one cycle later
    wire        has_update = load_index >= {8'd0, guard_plus_one};
    wire        has_downdate = load_index >= {8'd0, window_span};
    wire        partial = load_index < {9'd0, line_window} + {12'd0, line_guard};

    // LOAD SEQUENCE
    // Vectors 0 test, 1 entering, 2 leaving from the ring, 3..6 targets from the library.
    // A rebuild pass loads only its entering spectrum, the last pass also the test
    // spectrum and the targets.
    wire       load_issue = (state == STATE_LOAD) && credits_ready;
    wire       beat_last = (load_beat == 3'd7);
    wire       vector_last = rebuilding ? (!pass_final || load_vector == 3'd6) : (load_vector == 3'd6);
    wire [2:0] vector_after = (rebuilding && load_vector == 3'd1) ? 3'd3 : load_vector + 3'd1;
    wire       current_set = rebuilding ? rebuild_set : load_set;
    // Without an update or downdate the rotation is the identity and ignores its vector,
    // but the test spectrum is loaded there so that no lane word stays unknown.
    wire [7:0] normal_slot = (load_vector == 3'd1 && load_update) ? load_entering
        : ((load_vector == 3'd2 && load_downdate) ? load_leaving : load_test);
    wire [7:0] load_slot = rebuilding ? ((load_vector == 3'd1) ? rebuild_slot : rebuild_test) : normal_slot;
    wire [2:0] target_slot = load_vector - 3'd3;

    wire go_now = (state == STATE_GO) && fifo_room_pixel && (d_outstanding == 2'd0) && !rebuild_pending;
    wire pass_go = (state == STATE_PASS_GO) && (d_outstanding == 2'd0);
    wire any_go = go_now || pass_go;
    wire rebuild_begin = rebuild_pending && (d_outstanding == 2'd0) && (state == STATE_GO || state == STATE_IDLE) && !desc_pop;
    wire d_finished = bc_valid && bc_kind == KIND_D && bc_col == 5'd31;

    // MAIN STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            line_open <= 1'b0;
            line_lib <= 1'b0;
            line_count <= 16'd0;
            last_slot <= SLOTS - 1;
            load_vector <= 3'd0;
            load_beat <= 3'd0;
            load_set <= 1'b0;
            last_go_fresh <= 1'b0;
            pixel_go <= 1'b0;
            proto_event <= 1'b0;
            rd_req <= 1'b0;
            tlib_rd_req <= 1'b0;
            desc_pop <= 1'b0;
        end else begin
            pixel_go <= 1'b0;
            proto_event <= 1'b0;
            rd_req <= 1'b0;
            tlib_rd_req <= 1'b0;

            desc_pop <= accept || discard;

            case (state)
                STATE_IDLE: begin
                    if (rebuild_begin) begin
                        state <= STATE_REBUILD;
                        rebuild_return <= 1'b0;
                    end else if (abort_needed) begin
                        proto_event <= 1'b1;
                        line_open <= 1'b0;
                        if (entry_count == 3'd0) begin
                            state <= STATE_ABORT;
                        end
                    end else if (discard) begin
                        proto_event <= 1'b1;
                        last_slot <= desc_slot;
                    end else if (accept) begin
                        if (desc_resync) begin
                            proto_event <= 1'b1;
                        end
                        if (accept_first) begin
                            line_first_slot <= desc_slot;
                            line_window <= cfg_window;
                            line_guard <= cfg_guard;
                            line_diag <= cfg_diag;
                            line_thresh <= cfg_thresh;
                            line_ten <= cfg_ten;
                            line_lib <= cfg_lib;
                        end
                        line_open <= !desc_last;
                        line_count <= accept_first ? 16'd1 : line_count + 16'd1;
                        last_slot <= desc_slot;
                        state <= STATE_PREPARE;
                        load_vector <= 3'd0;
                        load_beat <= 3'd0;
                    end
                end

                STATE_PREPARE: begin
                    state <= STATE_LOAD;
                end

                STATE_ABORT: begin
                    if (fifo_room_record && !writing && !reset_record) begin
                        state <= STATE_IDLE;
                    end
                end

                STATE_LOAD: begin
                    if (load_issue) begin
                        if (load_vector <= 3'd2) begin
                            rd_req <= 1'b1;
                            rd_slot <= load_slot;
                            rd_beat <= load_beat;
                        end else begin
                            tlib_rd_req <= 1'b1;
                            tlib_rd_addr <= {line_lib, target_slot[1:0], load_beat};
                        end
                    end
                    if (load_issue) begin
                        load_beat <= beat_last ? 3'd0 : load_beat + 3'd1;
                        if (beat_last) begin
                            load_vector <= vector_after;
                            if (vector_last) begin
                                state <= STATE_DRAIN;
                            end
                        end
                    end
                end

                STATE_DRAIN: begin
                    if (credits_empty) begin
                        state <= rebuilding ? STATE_PASS_GO : STATE_GO;
                    end
                end

                STATE_GO: begin
                    if (rebuild_begin) begin
                        state <= STATE_REBUILD;
                        rebuild_return <= 1'b1;
                    end else if (go_now) begin
                        pixel_go <= 1'b1;
                        last_go_fresh <= load_fresh;
                        load_set <= !load_set;
                        state <= STATE_IDLE;
                    end
                end

                STATE_REBUILD: begin
                    if (rebuild_armed && lanes_idle && !writing) begin
                        state <= STATE_LOAD;
                        load_vector <= pass_final ? 3'd0 : 3'd1;
                        load_beat <= 3'd0;
                    end
                end

                STATE_PASS_GO: begin
                    if (pass_go) begin
                        pixel_go <= 1'b1;
                        last_go_fresh <= rebuild_first;
                        if (pass_final) begin
                            state <= rebuild_return ? STATE_GO : STATE_IDLE;
                        end else begin
                            state <= STATE_REBUILD;
                        end
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            load_index <= accept_first ? 16'd0 : line_count;
            load_test <= desc_slot;
            load_fresh <= accept_first;
            load_last <= desc_last;
        end
        if (state == STATE_PREPARE) begin
            load_entering <= slot_back(load_test, guard_plus_one);
            load_leaving <= slot_back(load_test, window_span);
            load_update <= has_update;
            load_downdate <= has_downdate;
            load_partial <= partial;
            load_keep <= has_downdate ? slot_back(load_test, window_span) : line_first_slot;
        end
        if (go_now) begin
            pixel_set <= load_set;
            pixel_fresh <= load_fresh;
            do_update <= load_update;
            do_downdate <= load_downdate;
            do_solve <= 1'b1;
        end
        if (pass_go) begin
            pixel_set <= rebuild_set;
            pixel_fresh <= rebuild_first;
            do_update <= 1'b1;
            do_downdate <= 1'b0;
            do_solve <= pass_final;
        end
    end

    // REBUILD CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rebuild_pending <= 1'b0;
            rebuilding <= 1'b0;
            rebuild_first <= 1'b0;
            pass_in_rot <= 1'b0;
            d_outstanding <= 2'd0;
        end else begin
            d_outstanding <= d_outstanding + {1'b0, any_go} - {1'b0, d_finished};
            if (any_go) begin
                pass_in_rot <= pass_go;
            end
            if (clamp_downdate && !rebuilding && !pass_in_rot) begin
                rebuild_pending <= 1'b1;
            end else if (rebuild_begin) begin
                rebuild_pending <= 1'b0;
            end
            if (rebuild_begin) begin
                rebuilding <= 1'b1;
                rebuild_first <= 1'b1;
            end else if (pass_go) begin
                rebuild_first <= 1'b0;
                if (pass_final) begin
                    rebuilding <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (clamp_downdate && !rebuilding && !pass_in_rot) begin
            rebuild_entry <= downdate_pointer;
            rebuild_slot <= slot_next(entry_keep[downdate_pointer]);
            rebuild_final <= slot_back(entry_test[downdate_pointer], guard_plus_one);
            rebuild_test <= entry_test[downdate_pointer];
            rebuild_set <= entry_set[downdate_pointer];
        end else if (pass_go && !pass_final) begin
            rebuild_slot <= slot_next(rebuild_slot);
        end
    end

    // VECTOR BUS TAGS
    // The ring and the library both return a beat on the vector bus four cycles after
    // their request register, so the tags travel down a matching delay line.
    reg       tag_valid_1;
    reg [2:0] tag_vector_1;
    reg [2:0] tag_beat_1;
    reg       tag_set_1;
    reg       tag_valid_2;
    reg [2:0] tag_vector_2;
    reg [2:0] tag_beat_2;
    reg       tag_set_2;
    reg       tag_valid_3;
    reg [2:0] tag_vector_3;
    reg [2:0] tag_beat_3;
    reg       tag_set_3;
    reg       tag_valid_4;
    reg [2:0] tag_vector_4;
    reg [2:0] tag_beat_4;
    reg       tag_set_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid_1 <= 1'b0;
            tag_valid_2 <= 1'b0;
            tag_valid_3 <= 1'b0;
            tag_valid_4 <= 1'b0;
            vec_load <= 1'b0;
        end else begin
            tag_valid_1 <= load_issue;
            tag_valid_2 <= tag_valid_1;
            tag_valid_3 <= tag_valid_2;
            tag_valid_4 <= tag_valid_3;
            vec_load <= tag_valid_4;
        end
    end

    always @(posedge clk) begin
        if (load_issue) begin
            tag_vector_1 <= load_vector;
            tag_beat_1 <= load_beat;
            tag_set_1 <= current_set;
        end
        if (tag_valid_1) begin
            tag_vector_2 <= tag_vector_1;
            tag_beat_2 <= tag_beat_1;
            tag_set_2 <= tag_set_1;
        end
        if (tag_valid_2) begin
            tag_vector_3 <= tag_vector_2;
            tag_beat_3 <= tag_beat_2;
            tag_set_3 <= tag_set_2;
        end
        if (tag_valid_3) begin
            tag_vector_4 <= tag_vector_3;
            tag_beat_4 <= tag_beat_3;
            tag_set_4 <= tag_set_3;
        end
        if (tag_valid_4) begin
            vec_vector <= tag_vector_4;
            vec_beat <= tag_beat_4;
            vec_set <= tag_set_4;
        end
    end

    // LANE ACCOUNTING
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (l = 0; l < LANES; l = l + 1) begin
                in_flight[l] <= 2'd0;
                outstanding[l] <= 2'd0;
            end
        end else begin
            for (l = 0; l < LANES; l = l + 1) begin
                in_flight[l] <= in_flight[l] + {1'b0, any_go} - {1'b0, pixel_done[l]};
                outstanding[l] <= outstanding[l] + (load_issue ? beat_words(load_beat, l) : 2'd0) - {1'b0, vec_taken[l]};
            end
        end
    end

    // BROADCAST HOLD
    // These registers are the transport registers between rot and every lane.
    wire take_u = bc_valid && bc_kind == KIND_U;
    wire take_d = bc_valid && bc_kind == KIND_D;
    wire take_f = bc_valid && bc_kind == KIND_F;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 3'b000;
            hold_load <= 3'b000;
        end else begin
            hold_load <= {take_f, take_d, take_u};
            hold_valid <= hold_valid | {take_f, take_d, take_u};
        end
    end

    always @(posedge clk) begin
        if (take_u) begin
            hold_col[4:0] <= bc_col;
            hold_u <= {bc_shift[4:0], bc_data[47:0]};
        end
        if (take_d) begin
            hold_col[9:5] <= bc_col;
            hold_d <= {bc_shift[4:0], bc_data[47:0]};
        end
        if (take_f) begin
            hold_col[14:10] <= bc_col;
        end
    end

    // The solve words are clocked only by their broadcast.
    wire hold_f_clock;

    ace_clock_gate u_gate_hold_f (
        .clk(clk),
        .enable(take_f),
        .scan_en(scan_en),
        .gclk(hold_f_clock)
    );

    always @(posedge hold_f_clock) begin
        hold_f_y <= bc_data;
        hold_f_k <= bc_shift;
    end

    reg [2:0] lanes_free;

    always @(*) begin
        lanes_free = 3'b111;
        for (l = 0; l < LANES; l = l + 1) begin
            lanes_free = lanes_free & chain_free[3*l +: 3];
        end
    end

    // rot has one result per chain, so the cycle of a broadcast needs no mask; the next
    // one is masked until the lanes' release flags have dropped.
    assign bc_ready = lanes_free & ~hold_load;

    // RECORD QUEUE AND CLAMP ATTRIBUTION
    // The U and D chains of rot each finish a pixel with column 31, so counting those
    // broadcasts tells which pixel a clamp belongs to.
    wire record_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_head <= 2'd0;
            entry_tail <= 2'd0;
            entry_count <= 3'd0;
            update_pointer <= 2'd0;
            downdate_pointer <= 2'd0;
            entry_abort <= 4'd0;
            entry_clamp <= 4'd0;
            entry_rebuild <= 4'd0;
            entry_rebuilt <= 4'd0;
            clamp_event <= 1'b0;
        end else begin
            clamp_event <= clamp_update || clamp_downdate;
            entry_count <= entry_count + {2'd0, go_now} - {2'd0, record_done};
            if (go_now) begin
                entry_tail <= entry_tail + 2'd1;
                entry_abort[entry_tail] <= 1'b0;
                entry_clamp[entry_tail] <= 1'b0;
                entry_rebuild[entry_tail] <= 1'b0;
                entry_rebuilt[entry_tail] <= 1'b0;
            end
            if (record_done) begin
                entry_head <= entry_head + 2'd1;
            end
            if (abort_needed && entry_count != 3'd0) begin
                entry_abort[entry_tail - 2'd1] <= 1'b1;
            end
            if (clamp_update) begin
                entry_clamp[pass_in_rot ? rebuild_entry : update_pointer] <= 1'b1;
            end
            if (clamp_downdate && !pass_in_rot) begin
                entry_clamp[downdate_pointer] <= 1'b1;
                entry_rebuild[downdate_pointer] <= 1'b1;
            end
            if (pass_go && pass_final) begin
                entry_rebuilt[rebuild_entry] <= 1'b1;
            end
            if (take_u && bc_col == 5'd31 && !pass_in_rot) begin
                update_pointer <= update_pointer + 2'd1;
            end
            if (take_d && bc_col == 5'd31 && !pass_in_rot) begin
                downdate_pointer <= downdate_pointer + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (go_now) begin
            entry_index[entry_tail] <= load_index;
            entry_partial[entry_tail] <= load_partial;
            entry_half[entry_tail] <= line_lib;
            entry_last[entry_tail] <= load_last;
            entry_keep[entry_tail] <= load_keep;
            entry_test[entry_tail] <= load_test;
            entry_set[entry_tail] <= load_set;
        end
    end

    // RECORD WRITER
    // Steps 0..3 are the detections in slot order, 4 the line end, 5 an aborted line.
    wire [15:0] head_index = entry_index[entry_head];
    wire [15:0] head_count = head_index + 16'd1;
    wire        head_last = entry_last[entry_head];
    wire        head_abort = entry_abort[entry_head];
    wire        head_clamp = line_clamp || entry_clamp[entry_head];
    wire        write_abort_line = (state == STATE_ABORT) && fifo_room_record && !writing && !reset_record;
    wire        step_used = (write_step <= 3'd3) ? write_detect[write_step[1:0]]
        : ((write_step == 3'd4) ? head_last : head_abort);

    assign record_done = writing && (write_step == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_step <= 3'd0;
            reset_record <= 1'b1;
            line_clamp <= 1'b0;
            fifo_wr_valid <= 1'b0;
            reserved <= 9'd0;
            rebuild_armed <= 1'b0;
        end else begin
            if (pass_go && pass_final) begin
                rebuild_armed <= 1'b0;
            end
            fifo_wr_valid <= 1'b0;
            reserved <= reserved + (go_now ? 9'd5 : 9'd0) - (record_done ? 9'd5 : 9'd0);
            if (reset_record) begin
                fifo_wr_valid <= 1'b1;
                fifo_wr_data <= 32'hC000_0000;
                reset_record <= 1'b0;
            end else if (write_abort_line) begin
                fifo_wr_valid <= 1'b1;
                fifo_wr_data <= {2'b11, 14'd0, line_count};
            end else if (!writing && result_valid && entry_rebuild[entry_head] && !entry_rebuilt[entry_head]) begin
                rebuild_armed <= 1'b1;
            end else if (!writing && result_valid) begin
                writing <= 1'b1;
                write_step <= 3'd0;
                write_detect <= detect;
            end else if (writing) begin
                if (step_used) begin
                    fifo_wr_valid <= 1'b1;
                    if (write_step <= 3'd3) begin
                        fifo_wr_data <= {2'b01, entry_partial[entry_head], entry_half[entry_head], write_step[1:0], 10'd0, head_index};
                    end else if (write_step == 3'd4) begin
                        fifo_wr_data <= {2'b10, head_clamp, entry_half[entry_head], 12'd0, head_count};
                    end else begin
                        fifo_wr_data <= {2'b11, 14'd0, head_count};
                    end
                end
                if (write_step == 3'd5) begin
                    writing <= 1'b0;
                    line_clamp <= (head_last || head_abort) ? 1'b0 : head_clamp;
                end
                write_step <= write_step + 3'd1;
            end
        end
    end

    // TAIL
    // The oldest pixel not yet written may still need its window, and the next pixel
    // needs its leaving spectrum.
    wire [7:0] next_keep = (line_count >= {8'd0, window_span}) ? slot_back(slot_next(last_slot), window_span) : line_first_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_slot <= 8'd0;
        end else if (state == STATE_PREPARE) begin
            tail_slot <= tail_slot;
        end else if (entry_count != 3'd0) begin
            tail_slot <= entry_keep[entry_head];
        end else if (state == STATE_LOAD || state == STATE_DRAIN || state == STATE_GO) begin
            tail_slot <= load_keep;
        end else if (line_open) begin
            tail_slot <= next_keep;
        end else begin
            tail_slot <= slot_next(last_slot);
        end
    end

    // CHECKS
    always @(posedge clk) begin
        // Checked only once the reset is known, since it asserts at a clock edge
        if (rst_n === 1'b1) begin
            assert (!(result_valid && writing));
            assert (!(go_now && entry_count == 3'd4));
        end
    end

    // CLOCK ENABLES
    wire engine_active = (state != STATE_IDLE) || (entry_count != 3'd0) || !lanes_idle || writing
        || (lane_busy != {LANES{1'b0}});
    wire loading = (state == STATE_LOAD) || (state == STATE_DRAIN);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_ring <= 1'b0;
            enable_lane <= {LANES{1'b0}};
            enable_rot <= 1'b0;
            enable_score <= 1'b0;
            enable_fifo <= 1'b0;
            enable_tlib <= 1'b0;
            enable_seq <= 1'b1;
        end else begin
            enable_ring <= loading;
            enable_lane <= {LANES{engine_active || accept}};
            enable_rot <= engine_active || accept;
            enable_score <= engine_active || accept;
            enable_fifo <= writing || reset_record || write_abort_line || result_valid;
            enable_tlib <= loading;
            enable_seq <= engine_active || accept || reset_record || (state == STATE_ABORT) || cfg_update;
        end
    end

endmodule
