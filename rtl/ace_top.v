// Mantid-ACE detector top: units, resets, unit clock gates and the memory BIST bus.
module ace_top #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    output wire        s_axis_tready,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,

    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam SRAMS = LANES + 7;

    // The flow stitches the chains and rewires these outputs
    assign scan_out = 8'b0;

    // RESETS
    // The core reset also follows the MBIST hold, so leaving MBIST restarts the core
    // exactly as rst_n does. In test mode the pin alone resets the core.
    wire clk_rst_n;
    wire core_rst_n;
    wire mbist_hold;
    wire core_reset_request_n = rst_n & ~(mbist_hold & ~test_mode);

    ace_reset_sync u_clk_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .rst_sync_n(clk_rst_n)
    );

    ace_reset_sync u_core_reset (
        .clk(clk),
        .rst_n(core_reset_request_n),
        .test_mode(test_mode),
        .rst_sync_n(core_rst_n)
    );

    // INTERCONNECT
    // ring
    wire        ring_proto_error;
    wire        desc_valid;
    wire [7:0]  desc_slot;
    wire        desc_first;
    wire        desc_last;
    wire        desc_resync;
    wire        desc_pop;
    wire [7:0]  tail_slot;
    wire        ring_rd_req;
    wire [7:0]  ring_rd_slot;
    wire [2:0]  ring_rd_beat;
    wire        vec_valid;
    wire [63:0] vec_data;
    wire        ring_busy;

    // tlib
    wire        tlib_rd_req;
    wire [5:0]  tlib_rd_addr;
    wire        tlib_rd_valid;
    wire [63:0] tlib_rd_data;
    wire        tlib_wvalid;
    wire [5:0]  tlib_waddr;
    wire [63:0] tlib_wdata;
    wire        tlib_wack;
    wire        tlib_busy;

    // fifo
    wire        fifo_wr_valid;
    wire [31:0] fifo_wr_data;
    wire [8:0]  fifo_used;
    wire        fifo_busy;

    // regs
    wire        cfg_valid;
    wire        cfg_update;
    wire        cfg_enable;
    wire        cfg_lib;
    wire [3:0]  cfg_ten;
    wire [6:0]  cfg_window;
    wire [3:0]  cfg_guard;
    wire [22:0] cfg_diag;
    wire [15:0] cfg_thresh;
    wire        clamp_event;
    wire        seq_proto_event;
    wire        active_lib;

    // seq to rot, score and lanes
    wire        pixel_go;
    wire        do_update;
    wire        do_downdate;
    wire [15:0] theta;
    wire [3:0]  target_enable;
    wire [2:0]  bc_ready;
    wire        pixel_set;
    wire        pixel_fresh;
    wire [22:0] pixel_diag;
    wire        vec_load;
    wire [2:0]  vec_vector;
    wire        vec_set;
    wire [2:0]  vec_beat;
    wire [LANES-1:0]   pixel_done;
    wire [3*LANES-1:0] chain_free;
    wire [LANES-1:0]   vec_taken;
    wire [LANES-1:0]   lane_busy;
    wire               do_solve;
    wire [2:0]         hold_valid;
    wire [2:0]         hold_load;
    wire [14:0]        hold_col;
    wire [52:0]        hold_u;
    wire [52:0]        hold_d;
    wire [119:0]       hold_f_y;
    wire [29:0]        hold_f_k;

    // rot
    wire         piv_u_valid;
    wire [4:0]   piv_u_col;
    wire [23:0]  piv_u_diag;
    wire [23:0]  piv_u_data;
    wire         piv_d_valid;
    wire [4:0]   piv_d_col;
    wire [23:0]  piv_d_data;
    wire         piv_f_valid;
    wire [4:0]   piv_f_col;
    wire [23:0]  piv_f_data;
    wire         bc_valid;
    wire [1:0]   bc_kind;
    wire [4:0]   bc_col;
    wire [119:0] bc_data;
    wire [29:0]  bc_shift;
    wire         diag_valid;
    wire [4:0]   diag_row;
    wire [23:0]  diag_value;
    wire         clamp_update;
    wire         clamp_downdate;
    wire         rot_busy;

    // score
    wire         term_valid;
    wire [6:0]   term_exponent;
    wire         term_first;
    wire         term_last;
    wire         term_ready;
    wire         mul_req;
    wire [23:0]  mul_a;
    wire [23:0]  mul_b;
    wire         mul_grant;
    wire         mul_valid;
    wire [47:0]  product_value;
    wire         result_valid;
    wire [3:0]   detect;
    wire         score_busy;

    // clock enables
    wire             enable_ring;
    wire [LANES-1:0] enable_lane;
    wire             enable_rot;
    wire             enable_score;
    wire             enable_fifo;
    wire             enable_tlib;
    wire             enable_seq;

    // mbist
    wire             tap_mbist_enable;
    wire             tap_mbist_start;
    wire             tap_mbist_clear;
    wire             mbist_done;
    wire [SRAMS-1:0] mbist_fail;
    wire [2:0]       mbist_control;
    wire             bist_en;
    wire             bist_men;
    wire             bist_wen;
    wire             bist_ren;
    wire [7:0]       bist_addr;
    wire             bist_port;
    wire [1:0]       bist_pattern;
    wire             bist_clear;
    wire [SRAMS-1:0] bist_fail;

    // UNIT CLOCK GATES
    // Unit clocks also run while their reset is asserted, so every register takes its
    // reset value on a clock edge as well, which two-state simulation needs.
    wire core_reset = ~core_rst_n;
    wire clk_reset = ~clk_rst_n;

    // STREAM PORTS
    // The handshake outputs fall with rst_n itself, two clock edges before the core enters
    // reset, so logic in reset never takes a transfer. The port registers are also cleared
    // at a clock edge, one edge ahead of the reset that the MBIST hold requests.
    wire ports_open = rst_n | test_mode;
    wire ports_stop = mbist_hold | core_reset;
    wire ring_ready;
    wire fifo_valid;

    assign s_axis_tready = ring_ready & ports_open;
    assign m_axis_tvalid = fifo_valid & ports_open;

    wire clk_ring;
    wire clk_rot;
    wire clk_score;
    wire clk_fifo;
    wire clk_tlib;
    wire clk_seq;
    wire clk_mbist;
    wire [LANES-1:0] clk_lane;

    ace_clock_gate u_gate_ring (
        .clk(clk),
        .enable(enable_ring | ring_busy | mbist_hold | core_reset),
        .scan_en(scan_en),
        .gclk(clk_ring)
    );

    ace_clock_gate u_gate_rot (
        .clk(clk),
        .enable(enable_rot | rot_busy | mbist_hold | core_reset),
        .scan_en(scan_en),
        .gclk(clk_rot)
    );

    ace_clock_gate u_gate_score (
        .clk(clk),
        .enable(enable_score | score_busy | rot_busy | mbist_hold | core_reset),
        .scan_en(scan_en),
        .gclk(clk_score)
    );

    ace_clock_gate u_gate_fifo (
        .clk(clk),
        .enable(enable_fifo | fifo_busy | mbist_hold | core_reset),
        .scan_en(scan_en),
        .gclk(clk_fifo)
    );

    ace_clock_gate u_gate_tlib (
        .clk(clk),
        .enable(enable_tlib | tlib_busy | mbist_hold | core_reset),
        .scan_en(scan_en),
        .gclk(clk_tlib)
    );

    ace_clock_gate u_gate_seq (
        .clk(clk),
        .enable(enable_seq | desc_valid | cfg_update | mbist_hold | core_reset),
        .scan_en(scan_en),
        .gclk(clk_seq)
    );

    // The TAP's enable, start and clear cross once, here, ahead of the controller's gate.
    // Start and clear wake the controller too, or with the enable low a clear would never
    // reach done and fail, and start falling would never re-arm the next run.
    ace_sync_bus #(
        .WIDTH(3)
    ) u_mbist_sync (
        .clk(clk),
        .rst_n(clk_rst_n),
        .d({tap_mbist_clear, tap_mbist_start, tap_mbist_enable}),
        .q(mbist_control)
    );

    // The gate stays open one cycle after the levels fall, so the controller takes them in
    reg mbist_wake_tail;

    always @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            mbist_wake_tail <= 1'b0;
        end else begin
            mbist_wake_tail <= |mbist_control;
        end
    end

    ace_clock_gate u_gate_mbist (
        .clk(clk),
        .enable((|mbist_control) | mbist_wake_tail | mbist_hold | clk_reset),
        .scan_en(scan_en),
        .gclk(clk_mbist)
    );

    // WINDOW RING
    ring u_ring (
        .clk(clk),
        .clk_read(clk_ring),
        .rst_n(core_rst_n),
        .bist_rst_n(clk_rst_n),
        .stop(ports_stop),
        .scan_en(scan_en),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tready(ring_ready),
        .accept_enable(cfg_enable & cfg_valid),
        .proto_error(ring_proto_error),
        .desc_valid(desc_valid),
        .desc_slot(desc_slot),
        .desc_first(desc_first),
        .desc_last(desc_last),
        .desc_resync(desc_resync),
        .desc_pop(desc_pop),
        .tail_slot(tail_slot),
        .rd_req(ring_rd_req),
        .rd_slot(ring_rd_slot),
        .rd_beat(ring_rd_beat),
        .tlib_data(tlib_rd_data),
        .tlib_valid(tlib_rd_valid),
        .vec_valid(vec_valid),
        .vec_data(vec_data),
        .busy(ring_busy),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_port(bist_port),
        .bist_pattern(bist_pattern),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[4:0])
    );

    // FACTOR LANES
    wire [LANES-1:0]    lane_u_valid;
    wire [5*LANES-1:0]  lane_u_col;
    wire [24*LANES-1:0] lane_u_diag;
    wire [24*LANES-1:0] lane_u_data;
    wire [LANES-1:0]    lane_d_valid;
    wire [5*LANES-1:0]  lane_d_col;
    wire [24*LANES-1:0] lane_d_data;
    wire [LANES-1:0]    lane_f_valid;
    wire [5*LANES-1:0]  lane_f_col;
    wire [24*LANES-1:0] lane_f_data;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_lane
            ace_clock_gate u_gate (
                .clk(clk),
                .enable(enable_lane[i] | lane_busy[i] | mbist_hold | core_reset),
                .scan_en(scan_en),
                .gclk(clk_lane[i])
            );

            lane #(
                .LANE(i),
                .LANES(LANES)
            ) u_lane (
                .clk(clk_lane[i]),
                .rst_n(core_rst_n),
                .bist_rst_n(clk_rst_n),
                .scan_en(scan_en),
                .bist_en(bist_en),
                .bist_men(bist_men),
                .bist_wen(bist_wen),
                .bist_ren(bist_ren),
                .bist_addr(bist_addr),
                .bist_port(bist_port),
                .bist_pattern(bist_pattern),
                .bist_clear(bist_clear),
                .bist_fail(bist_fail[5 + i]),
                .pixel_go(pixel_go),
                .pixel_set(pixel_set),
                .pixel_fresh(pixel_fresh),
                .pixel_solve(do_solve),
                .pixel_diag(pixel_diag),
                .pixel_done(pixel_done[i]),
                .chain_free(chain_free[3*i +: 3]),
                .hold_valid(hold_valid),
                .hold_load(hold_load),
                .hold_col(hold_col),
                .hold_u(hold_u),
                .hold_d(hold_d),
                .hold_f_y(hold_f_y),
                .hold_f_k(hold_f_k),
                .diag_valid(diag_valid),
                .diag_row(diag_row),
                .diag_value(diag_value),
                .piv_u_valid(lane_u_valid[i]),
                .piv_u_col(lane_u_col[5*i +: 5]),
                .piv_u_diag(lane_u_diag[24*i +: 24]),
                .piv_u_data(lane_u_data[24*i +: 24]),
                .piv_d_valid(lane_d_valid[i]),
                .piv_d_col(lane_d_col[5*i +: 5]),
                .piv_d_data(lane_d_data[24*i +: 24]),
                .piv_f_valid(lane_f_valid[i]),
                .piv_f_col(lane_f_col[5*i +: 5]),
                .piv_f_data(lane_f_data[24*i +: 24]),
                .vec_valid(vec_valid),
                .vec_data(vec_data),
                .vec_load(vec_load),
                .vec_vector(vec_vector),
                .vec_set(vec_set),
                .vec_beat(vec_beat),
                .vec_taken(vec_taken[i]),
                .busy(lane_busy[i])
            );
        end
    endgenerate

    // PIVOT MERGE
    // Each chain has one pivot in flight, and only the lane that holds the pivot row
    // drives it, so an OR across the lanes merges every chain.
    reg         merge_u_valid;
    reg [4:0]   merge_u_col;
    reg [23:0]  merge_u_diag;
    reg [23:0]  merge_u_data;
    reg         merge_d_valid;
    reg [4:0]   merge_d_col;
    reg [23:0]  merge_d_data;
    reg         merge_f_valid;
    reg [4:0]   merge_f_col;
    reg [23:0]  merge_f_data;
    integer     l;

    always @(*) begin
        merge_u_valid = 1'b0;
        merge_u_col = 5'd0;
        merge_u_diag = 24'd0;
        merge_u_data = 24'd0;
        merge_d_valid = 1'b0;
        merge_d_col = 5'd0;
        merge_d_data = 24'd0;
        merge_f_valid = 1'b0;
        merge_f_col = 5'd0;
        merge_f_data = 24'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            merge_u_valid = merge_u_valid | lane_u_valid[l];
            merge_u_col = merge_u_col | lane_u_col[5*l +: 5];
            merge_u_diag = merge_u_diag | lane_u_diag[24*l +: 24];
            merge_u_data = merge_u_data | lane_u_data[24*l +: 24];
            merge_d_valid = merge_d_valid | lane_d_valid[l];
            merge_d_col = merge_d_col | lane_d_col[5*l +: 5];
            merge_d_data = merge_d_data | lane_d_data[24*l +: 24];
            merge_f_valid = merge_f_valid | lane_f_valid[l];
            merge_f_col = merge_f_col | lane_f_col[5*l +: 5];
            merge_f_data = merge_f_data | lane_f_data[24*l +: 24];
        end
    end

    assign piv_u_valid = merge_u_valid;
    assign piv_u_col = merge_u_col;
    assign piv_u_diag = merge_u_diag;
    assign piv_u_data = merge_u_data;
    assign piv_d_valid = merge_d_valid;
    assign piv_d_col = merge_d_col;
    assign piv_d_data = merge_d_data;
    assign piv_f_valid = merge_f_valid;
    assign piv_f_col = merge_f_col;
    assign piv_f_data = merge_f_data;

    // ROTATION UNIT
    rot u_rot (
        .clk(clk_rot),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .busy(rot_busy),
        .pixel_go(pixel_go),
        .do_update(do_update),
        .do_downdate(do_downdate),
        .do_solve(do_solve),
        .pixel_diag(pixel_diag),
        .piv_u_valid(piv_u_valid),
        .piv_u_col(piv_u_col),
        .piv_u_diag(piv_u_diag),
        .piv_u_data(piv_u_data),
        .piv_d_valid(piv_d_valid),
        .piv_d_col(piv_d_col),
        .piv_d_data(piv_d_data),
        .piv_f_valid(piv_f_valid),
        .piv_f_col(piv_f_col),
        .piv_f_data(piv_f_data),
        .bc_ready(bc_ready),
        .bc_valid(bc_valid),
        .bc_kind(bc_kind),
        .bc_col(bc_col),
        .bc_data(bc_data),
        .bc_shift(bc_shift),
        .diag_valid(diag_valid),
        .diag_row(diag_row),
        .diag_value(diag_value),
        .clamp_update(clamp_update),
        .clamp_downdate(clamp_downdate),
        .term_valid(term_valid),
        .term_exponent(term_exponent),
        .term_first(term_first),
        .term_last(term_last),
        .term_ready(term_ready),
        .mul_req(mul_req),
        .mul_a(mul_a),
        .mul_b(mul_b),
        .mul_grant(mul_grant),
        .mul_valid(mul_valid),
        .product_value(product_value)
    );

    // SCORE UNIT
    score u_score (
        .clk(clk_score),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .busy(score_busy),
        .pixel_go(pixel_go),
        .do_solve(do_solve),
        .theta(theta),
        .target_enable(target_enable),
        .term_valid(term_valid),
        .term_exponent(term_exponent),
        .term_first(term_first),
        .term_last(term_last),
        .term_ready(term_ready),
        .product_value(product_value),
        .mul_req(mul_req),
        .mul_a(mul_a),
        .mul_b(mul_b),
        .mul_grant(mul_grant),
        .mul_valid(mul_valid),
        .result_valid(result_valid),
        .detect(detect)
    );

    // RESULT FIFO
    fifo u_fifo (
        .clk(clk_fifo),
        .rst_n(core_rst_n),
        .bist_rst_n(clk_rst_n),
        .stop(ports_stop),
        .wr_valid(fifo_wr_valid),
        .wr_data(fifo_wr_data),
        .used(fifo_used),
        .busy(fifo_busy),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(fifo_valid),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tready(m_axis_tready),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_port(bist_port),
        .bist_pattern(bist_pattern),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[5 + LANES])
    );

    // SEQUENCER
    seq #(
        .LANES(LANES)
    ) u_seq (
        .clk(clk_seq),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .desc_valid(desc_valid),
        .desc_slot(desc_slot),
        .desc_first(desc_first),
        .desc_last(desc_last),
        .desc_resync(desc_resync),
        .desc_pop(desc_pop),
        .tail_slot(tail_slot),
        .rd_req(ring_rd_req),
        .rd_slot(ring_rd_slot),
        .rd_beat(ring_rd_beat),
        .tlib_rd_req(tlib_rd_req),
        .tlib_rd_addr(tlib_rd_addr),
        .fifo_wr_valid(fifo_wr_valid),
        .fifo_wr_data(fifo_wr_data),
        .fifo_used(fifo_used),
        .cfg_valid(cfg_valid),
        .cfg_update(cfg_update),
        .cfg_enable(cfg_enable),
        .cfg_lib(cfg_lib),
        .cfg_ten(cfg_ten),
        .cfg_window(cfg_window),
        .cfg_guard(cfg_guard),
        .cfg_diag(cfg_diag),
        .cfg_thresh(cfg_thresh),
        .clamp_event(clamp_event),
        .proto_event(seq_proto_event),
        .active_lib(active_lib),
        .pixel_go(pixel_go),
        .do_update(do_update),
        .do_downdate(do_downdate),
        .do_solve(do_solve),
        .theta(theta),
        .target_enable(target_enable),
        .bc_ready(bc_ready),
        .clamp_update(clamp_update),
        .clamp_downdate(clamp_downdate),
        .result_valid(result_valid),
        .detect(detect),
        .bc_valid(bc_valid),
        .bc_kind(bc_kind),
        .bc_col(bc_col),
        .bc_data(bc_data),
        .bc_shift(bc_shift),
        .pixel_set(pixel_set),
        .pixel_fresh(pixel_fresh),
        .pixel_diag(pixel_diag),
        .vec_load(vec_load),
        .vec_vector(vec_vector),
        .vec_set(vec_set),
        .vec_beat(vec_beat),
        .pixel_done(pixel_done),
        .chain_free(chain_free),
        .vec_taken(vec_taken),
        .lane_busy(lane_busy),
        .hold_valid(hold_valid),
        .hold_load(hold_load),
        .hold_col(hold_col),
        .hold_u(hold_u),
        .hold_d(hold_d),
        .hold_f_y(hold_f_y),
        .hold_f_k(hold_f_k),
        .enable_ring(enable_ring),
        .enable_lane(enable_lane),
        .enable_rot(enable_rot),
        .enable_score(enable_score),
        .enable_fifo(enable_fifo),
        .enable_tlib(enable_tlib),
        .enable_seq(enable_seq)
    );

    // REGISTERS
    regs u_regs (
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
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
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
        .proto_event(ring_proto_error | seq_proto_event),
        .active_lib(active_lib)
    );

    // TARGET LIBRARY
    tlib u_tlib (
        .clk(clk_tlib),
        .rst_n(core_rst_n),
        .bist_rst_n(clk_rst_n),
        .rd_req(tlib_rd_req),
        .rd_addr(tlib_rd_addr),
        .rd_valid(tlib_rd_valid),
        .rd_data(tlib_rd_data),
        .wr_valid(tlib_wvalid),
        .wr_addr(tlib_waddr),
        .wr_data(tlib_wdata),
        .wr_ack(tlib_wack),
        .busy(tlib_busy),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_port(bist_port),
        .bist_pattern(bist_pattern),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[6 + LANES])
    );

    // MEMORY BIST
    mbist #(
        .LANES(LANES)
    ) u_mbist (
        .clk(clk_mbist),
        .rst_n(clk_rst_n),
        .enable(mbist_control[0]),
        .start_level(mbist_control[1]),
        .clear_level(mbist_control[2]),
        .done(mbist_done),
        .fail(mbist_fail),
        .hold(mbist_hold),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_port(bist_port),
        .bist_pattern(bist_pattern),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail)
    );

    // TEST ACCESS PORT
    tap #(
        .LANES(LANES)
    ) u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .mbist_enable(tap_mbist_enable),
        .mbist_start(tap_mbist_start),
        .mbist_clear(tap_mbist_clear),
        .mbist_done(mbist_done),
        .mbist_fail(mbist_fail)
    );

endmodule
