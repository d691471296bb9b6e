// Window ring: pixel assembly into five banks, descriptors and vector bus reads.
module ring (
    input  wire        clk,
    input  wire        clk_read,
    input  wire        rst_n,
    input  wire        bist_rst_n,
    input  wire        stop,
    input  wire        scan_en,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    output reg         s_axis_tready,
    input  wire        accept_enable,
    output reg         proto_error,

    output reg         desc_valid,
    output reg  [7:0]  desc_slot,
    output reg         desc_first,
    output reg         desc_last,
    output reg         desc_resync,
    input  wire        desc_pop,
    input  wire [7:0]  tail_slot,

    input  wire        rd_req,
    input  wire [7:0]  rd_slot,
    input  wire [2:0]  rd_beat,
    input  wire [63:0] tlib_data,
    input  wire        tlib_valid,
    output reg         vec_valid,
    output reg  [63:0] vec_data,
    output wire        busy,

    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_port,
    input  wire [1:0]  bist_pattern,
    input  wire        bist_clear,
    output wire [4:0]  bist_fail
);

    localparam [7:0] LAST_SLOT = 8'd159;
    localparam [8:0] SLOTS = 9'd160;

    // PIXEL ASSEMBLY STATE
    reg        synced;
    reg  [2:0] assembly_beat;
    reg  [2:0] assembly_bank;
    reg  [4:0] assembly_row;
    reg  [7:0] assembly_slot;
    reg        assembly_lap;
    reg        pixel_first;
    reg        pixel_resync;

    // INPUT BUFFER, ENTRY 0 IS THE HEAD
    reg  [1:0]  buffer_count;
    reg  [63:0] buffer_data_0;
    reg  [63:0] buffer_data_1;
    reg  [2:0]  buffer_bank_0;
    reg  [2:0]  buffer_bank_1;
    reg  [7:0]  buffer_word_0;
    reg  [7:0]  buffer_word_1;
    reg  [3:0]  buffer_flags_0;
    reg  [3:0]  buffer_flags_1;

    // SLOT ACCOUNTING
    reg  [7:0] tail;
    reg        tail_lap;

    // LINE EVENTS AND DESCRIPTORS
    reg  [2:0]  event_count;
    reg  [10:0] event_0;
    reg  [10:0] event_1;
    reg  [10:0] event_2;
    reg  [10:0] event_3;
    reg  [7:0]  pending;
    reg  [7:0]  complete_slot;
    reg  [7:0]  next_desc_slot;

    // READ PIPELINE
    reg         request_valid;
    reg  [2:0]  request_bank;
    reg  [7:0]  request_word;
    reg         access_valid;
    reg  [4:0]  access_select;
    reg         output_valid;
    reg  [4:0]  output_select;

    wire [63:0] bank_dout [0:4];

    // INPUT BEAT DECODE
    wire       push = s_axis_tvalid & s_axis_tready;
    wire       restart = s_axis_tuser & (assembly_beat != 3'd0);
    wire       keep = synced | s_axis_tuser;
    wire [2:0] beat = s_axis_tuser ? 3'd0 : assembly_beat;
    wire       beat_last = (beat == 3'd7);
    wire       push_buffer = push & keep;
    wire       advance = push_buffer & beat_last;
    wire       first_flag = (beat == 3'd0) ? s_axis_tuser : pixel_first;
    wire       resync_flag = restart | ((beat != 3'd0) & pixel_resync);
    wire [3:0] push_flags = {beat_last, first_flag & beat_last, s_axis_tlast & beat_last, resync_flag & beat_last};

    // BANK WRITE FROM THE BUFFER HEAD
    // The last beat of a flagged pixel waits while the event queue is full, so the buffer
    // fills and s_axis_tready falls until the sequencer pops descriptors.
    wire       head_valid = (buffer_count != 2'd0);
    wire       head_end = buffer_flags_0[3];
    wire       head_event = head_end & (buffer_flags_0[2] | buffer_flags_0[1] | buffer_flags_0[0]);
    wire       read_conflict = request_valid & (request_bank == buffer_bank_0);
    wire       event_full = (event_count == 3'd4);
    wire       drain = head_valid & ~read_conflict & ~(head_event & event_full);
    wire       complete = drain & head_end;

    wire [1:0] count_after_drain = buffer_count - {1'b0, drain};
    wire [1:0] count_next = count_after_drain + {1'b0, push_buffer};

    // OCCUPANCY
    // The lap bits tell a full ring from an empty one.
    wire [8:0] slot_distance = {1'b0, assembly_slot} - {1'b0, tail};
    wire [8:0] occupied = slot_distance + ((assembly_lap != tail_lap) ? SLOTS : 9'd0);
    wire       ring_full = (occupied == SLOTS);
    wire       ring_almost_full = (occupied == SLOTS - 9'd1);
    wire [2:0] beat_next = advance ? 3'd0 : (push_buffer ? beat + 3'd1 : assembly_beat);
    wire       slot_blocked = (beat_next == 3'd0) & (ring_full | (ring_almost_full & advance));
    wire       ready_next = accept_enable & (count_next != 2'd2) & ~slot_blocked;

    // AXI INPUT AND ASSEMBLY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
            proto_error <= 1'b0;
            synced <= 1'b0;
            assembly_beat <= 3'd0;
            assembly_bank <= 3'd0;
            assembly_row <= 5'd0;
            assembly_slot <= 8'd0;
            assembly_lap <= 1'b0;
            pixel_first <= 1'b0;
            pixel_resync <= 1'b0;
        end else begin
            s_axis_tready <= ready_next & ~stop;
            proto_error <= push_buffer & s_axis_tlast & ~beat_last;

            if (push & s_axis_tuser) begin
                synced <= 1'b1;
            end

            if (push_buffer) begin
                assembly_beat <= beat_next;
                pixel_first <= first_flag;
                pixel_resync <= resync_flag;
            end

            if (advance) begin
                if (assembly_slot == LAST_SLOT) begin
                    assembly_slot <= 8'd0;
                    assembly_lap <= ~assembly_lap;
                end else begin
                    assembly_slot <= assembly_slot + 8'd1;
                end

                if (assembly_bank == 3'd4) begin
                    assembly_bank <= 3'd0;
                    assembly_row <= assembly_row + 5'd1;
                end else begin
                    assembly_bank <= assembly_bank + 3'd1;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
        end else begin
            buffer_count <= count_next;
            assert (!(push_buffer & (buffer_count == 2'd2)));
        end
    end

    // Entry 1 moves to the head on a drain, and a new beat fills the first free entry.
    // A dropped beat may fill a free entry too, which keeps tuser off the load enables.
    // Each entry is clocked only when it loads.
    wire fill_0 = push & (count_after_drain == 2'd0);
    wire fill_1 = push & (count_after_drain == 2'd1);
    wire entry_clock_0;
    wire entry_clock_1;

    ace_clock_gate u_gate_entry_0 (
        .clk(clk),
        .enable(drain | fill_0),
        .scan_en(scan_en),
        .gclk(entry_clock_0)
    );

    ace_clock_gate u_gate_entry_1 (
        .clk(clk),
        .enable(fill_1),
        .scan_en(scan_en),
        .gclk(entry_clock_1)
    );

    always @(posedge entry_clock_0) begin
        if (fill_0) begin
            buffer_data_0 <= s_axis_tdata;
            buffer_bank_0 <= assembly_bank;
            buffer_word_0 <= {assembly_row, beat};
            buffer_flags_0 <= push_flags;
        end else begin
            buffer_data_0 <= buffer_data_1;
            buffer_bank_0 <= buffer_bank_1;
            buffer_word_0 <= buffer_word_1;
            buffer_flags_0 <= buffer_flags_1;
        end
    end

    always @(posedge entry_clock_1) begin
        buffer_data_1 <= s_axis_tdata;
        buffer_bank_1 <= assembly_bank;
        buffer_word_1 <= {assembly_row, beat};
        buffer_flags_1 <= push_flags;
    end

    // TAIL FROM THE SEQUENCER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 8'd0;
            tail_lap <= 1'b0;
        end else begin
            tail <= tail_slot;
            if (tail_slot < tail) begin
                tail_lap <= ~tail_lap;
            end
        end
    end

    // LINE EVENT QUEUE
    wire       load_desc = (~desc_valid | desc_pop) & (pending != 8'd0);
    wire       event_match = (event_count != 3'd0) & (event_0[10:3] == next_desc_slot);
    wire       event_pop = load_desc & event_match;
    wire       event_push = complete & head_event;
    wire [2:0] event_kept = event_count - {2'd0, event_pop};
    wire [10:0] event_new = {complete_slot, buffer_flags_0[2:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_count <= 3'd0;
        end else begin
            event_count <= event_kept + {2'd0, event_push};
        end
    end

    always @(posedge clk) begin
        if (event_pop) begin
            event_0 <= event_1;
            event_1 <= event_2;
            event_2 <= event_3;
        end

        if (event_push & (event_kept == 3'd0)) begin
            event_0 <= event_new;
        end

        if (event_push & (event_kept == 3'd1)) begin
            event_1 <= event_new;
        end

        if (event_push & (event_kept == 3'd2)) begin
            event_2 <= event_new;
        end

        if (event_push & (event_kept == 3'd3)) begin
            event_3 <= event_new;
        end
    end

    // DESCRIPTORS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete_slot <= 8'd0;
            pending <= 8'd0;
            next_desc_slot <= 8'd0;
            desc_valid <= 1'b0;
            desc_slot <= 8'd0;
            desc_first <= 1'b0;
            desc_last <= 1'b0;
            desc_resync <= 1'b0;
        end else begin
            if (complete) begin
                complete_slot <= (complete_slot == LAST_SLOT) ? 8'd0 : complete_slot + 8'd1;
            end

            pending <= pending + {7'd0, complete} - {7'd0, load_desc};

            if (load_desc) begin
                next_desc_slot <= (next_desc_slot == LAST_SLOT) ? 8'd0 : next_desc_slot + 8'd1;
                desc_slot <= next_desc_slot;
                desc_first <= event_match & event_0[2];
                desc_last <= event_match & event_0[1];
                desc_resync <= event_match & event_0[0];
            end

            // Checked only once the reset is known, since it asserts at a clock edge
            if (rst_n === 1'b1) begin
                assert (!(desc_pop & !desc_valid));
            end

            if (load_desc) begin
                desc_valid <= 1'b1;
            end else if (desc_pop) begin
                desc_valid <= 1'b0;
            end
        end
    end

    // READ REQUEST, SLOT TO BANK AND ROW
    // Slots stay below 160, where (slot * 205) >> 10 equals slot / 5.
    // The bank is below 5, so three bits of slot - 5 * row are enough.
    wire [4:0]  slot_row;
    wire [9:0]  unused_fraction;
    wire [2:0]  slot_bank = rd_slot[2:0] - {slot_row[0], 2'b00} - slot_row[2:0];

    assign {slot_row, unused_fraction} = {7'd0, rd_slot} * 15'd205;

    always @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            access_valid <= 1'b0;
            output_valid <= 1'b0;
            vec_valid <= 1'b0;
            access_select <= 5'd0;
            output_select <= 5'd0;
        end else begin
            request_valid <= rd_req;
            access_valid <= request_valid;
            output_valid <= access_valid;
            vec_valid <= output_valid | tlib_valid;
            access_select <= request_valid ? (5'd1 << request_bank) : 5'd0;
            output_select <= access_select;
            if (rst_n === 1'b1) begin
                assert (!(output_valid & tlib_valid));
            end
        end
    end

    always @(posedge clk_read) begin
        if (rd_req) begin
            request_bank <= slot_bank;
            request_word <= {slot_row, rd_beat};
        end
    end

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 5; b = b + 1) begin : g_bank
            localparam [2:0] INDEX = b;
            wire read_hit = request_valid & (request_bank == INDEX);
            wire write_hit = drain & (buffer_bank_0 == INDEX);

            ace_sram_1p_256x64 u_sram (
                .clk          (clk_read),
                .rst_n        (bist_rst_n),
                .scan_en      (scan_en),
                .men          (read_hit | write_hit),
                .wen          (write_hit),
                .ren          (read_hit),
                .addr         (read_hit ? request_word : buffer_word_0),
                .din          (buffer_data_0),
                .dout         (bank_dout[b]),
                .bist_en      (bist_en),
                .bist_men     (bist_men),
                .bist_wen     (bist_wen),
                .bist_ren     (bist_ren),
                .bist_addr    (bist_addr),
                .bist_port    (bist_port),
                .bist_pattern (bist_pattern),
                .bist_clear   (bist_clear),
                .bist_fail    (bist_fail[b])
            );
        end
    endgenerate

    // READ DATA CHAIN
    // The banks' read data are ORed bank to bank from the north, one link in each
    // bank's channel, so that only one 64-bit bus reaches the corridor. Synthesis
    // keeps ring_chain whole, which holds this order through placement.
    wire [63:0] chain [0:5];

    assign chain[0] = {64{1'b0}};

    generate
        for (b = 0; b < 5; b = b + 1) begin : g_chain
            ring_chain u_link (
                .select    (output_select[b]),
                .bank_data (bank_dout[b]),
                .chain_in  (chain[b]),
                .chain_out (chain[b + 1])
            );
        end
    endgenerate

    // VECTOR BUS REGISTER
    wire [63:0] bank_mux = chain[5] | ({64{tlib_valid}} & tlib_data);

    always @(posedge clk_read) begin
        if (output_valid | tlib_valid) begin
            vec_data <= bank_mux;
        end
    end

    // CLOCK REQUEST
    assign busy = rd_req | request_valid | access_valid | output_valid | vec_valid | tlib_valid | head_valid;

endmodule
