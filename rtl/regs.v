// AHB-Lite register slave with the configuration and target-library crossings into the core clock.
module regs (
    // AHB-Lite
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg         hreadyout,
    output wire [31:0] hrdata,
    output reg         hresp,

    // Core side
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output reg         cfg_valid,
    output reg         cfg_update,
    output reg         cfg_enable,
    output reg         cfg_lib,
    output reg  [3:0]  cfg_ten,
    output reg  [6:0]  cfg_window,
    output reg  [3:0]  cfg_guard,
    output reg  [22:0] cfg_diag,
    output reg  [15:0] cfg_thresh,
    output reg         tlib_wvalid,
    output reg  [5:0]  tlib_waddr,
    output reg  [63:0] tlib_wdata,
    input  wire        tlib_wack,
    input  wire        clamp_event,
    input  wire        proto_event,
    input  wire        active_lib
);

    localparam [31:0] ID_VALUE = 32'hACE00100;

    localparam [2:0] ST_IDLE = 3'd0;
    localparam [2:0] ST_WRITE = 3'd1;
    localparam [2:0] ST_READ = 3'd2;
    localparam [2:0] ST_ERROR1 = 3'd3;
    localparam [2:0] ST_ERROR2 = 3'd4;
    localparam [2:0] ST_TARGET = 3'd5;
    localparam [2:0] ST_TARGET_WAIT = 3'd6;
    localparam [2:0] ST_DONE = 3'd7;

    // HCLK DOMAIN

    // crossing from the core
    wire core_up_h;
    wire config_ack_h;
    wire target_ack_h;
    wire hclk_down_seen_h;
    wire clamp_h;
    wire proto_h;
    wire active_lib_h;
    wire core_ready_h;

    reg  core_up;
    reg  config_ack;
    reg  target_ack;
    reg  hclk_down_seen;
    reg  clamp_sticky;
    reg  proto_sticky;
    reg  active_lib_q;

    ace_sync_bus #(
        .WIDTH(8)
    ) u_sync_to_hclk (
        .clk(hclk),
        .rst_n(hresetn),
        .d({cfg_valid, active_lib_q, proto_sticky, clamp_sticky, hclk_down_seen, target_ack, config_ack, core_up}),
        .q({core_ready_h, active_lib_h, proto_h, clamp_h, hclk_down_seen_h, target_ack_h, config_ack_h, core_up_h})
    );

    // The bus side counts as up only after the core side has seen it down and idled its
    // acknowledges, so a short hresetn can never meet a transfer that is still being taken.
    reg  hclk_up;
    reg  config_req;
    reg  target_req;
    reg  core_down_seen;
    wire core_down;

    assign core_down = hclk_up & ~core_up_h;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hclk_up <= 1'b0;
            core_down_seen <= 1'b1;
        end else begin
            hclk_up <= hclk_up | hclk_down_seen_h;
            core_down_seen <= ~(core_up_h | config_req | target_req);
        end
    end

    // address phase
    reg  [2:0]  state;
    reg  [2:0]  next_state;
    reg  [11:2] data_addr;
    wire        access;
    wire        target_window;
    wire        size_ok;

    assign access = hsel & hready & htrans[1];
    assign target_window = (haddr[11:9] == 3'b001);
    assign size_ok = (hsize == 3'b010);

    // registers
    reg         ctrl_enable;
    reg         ctrl_lib;
    reg  [3:0]  ctrl_ten;
    reg  [6:0]  window_n;
    reg  [3:0]  window_g;
    reg  [22:0] diag;
    reg  [15:0] thresh;
    reg  [1:0]  clear_wait;
    reg  [1:0]  clear_sent;
    reg  [31:0] even_word;
    wire [1:0]  mask;
    wire        pending;
    wire        target_idle;
    wire        target_odd;
    wire        target_refused;
    wire        lib_wait;

    assign pending = ctrl_lib ^ active_lib_h;
    assign target_idle = (target_req == target_ack_h);
    assign target_odd = data_addr[2];
    assign target_refused = pending | core_down;

    // DATA PHASE STATE
    always @(*) begin
        next_state = ST_IDLE;
        case (state)
            ST_ERROR1: next_state = ST_ERROR2;
            ST_TARGET: begin
                if (!hclk_up | lib_wait) begin
                    next_state = ST_TARGET;
                end else if (target_refused) begin
                    next_state = ST_ERROR1;
                end else if (!target_odd) begin
                    next_state = ST_DONE;
                end else if (target_idle) begin
                    next_state = ST_TARGET_WAIT;
                end else begin
                    next_state = ST_TARGET;
                end
            end
            ST_TARGET_WAIT: begin
                if (core_down) begin
                    next_state = ST_ERROR1;
                end else if (target_idle) begin
                    next_state = ST_DONE;
                end else begin
                    next_state = ST_TARGET_WAIT;
                end
            end
            default: begin
                if (access) begin
                    if (!size_ok) begin
                        next_state = ST_ERROR1;
                    end else if (hwrite & target_window) begin
                        next_state = ST_TARGET;
                    end else if (hwrite) begin
                        next_state = ST_WRITE;
                    end else begin
                        next_state = ST_READ;
                    end
                end
            end
        endcase
    end

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= ST_IDLE;
            data_addr <= 10'd0;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            state <= next_state;
            if (hreadyout & access) begin
                data_addr <= haddr[11:2];
            end
            hreadyout <= (next_state != ST_ERROR1) & (next_state != ST_TARGET) & (next_state != ST_TARGET_WAIT);
            hresp <= (next_state == ST_ERROR1) | (next_state == ST_ERROR2);
        end
    end

    // REGISTER WRITES
    wire       write_ctrl;
    wire       write_status;
    wire       write_window;
    wire       write_diag;
    wire       write_thresh;
    wire [1:0] status_clear;
    wire [6:0] n_written;
    wire [6:0] n_clamped;
    wire [3:0] g_clamped;

    assign write_ctrl = (state == ST_WRITE) & (data_addr == 10'd1);
    assign write_status = (state == ST_WRITE) & (data_addr == 10'd2);
    assign write_window = (state == ST_WRITE) & (data_addr == 10'd3);
    assign write_diag = (state == ST_WRITE) & (data_addr == 10'd4);
    assign write_thresh = (state == ST_WRITE) & (data_addr == 10'd5);
    assign status_clear = write_status ? hwdata[1:0] : 2'b00;

    assign n_written = hwdata[6:0];
    assign n_clamped = (n_written == 7'd0) ? 7'd1 : ((n_written > 7'd64) ? 7'd64 : n_written);
    assign g_clamped = (hwdata[11:8] > 4'd8) ? 4'd8 : hwdata[11:8];

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ctrl_enable <= 1'b0;
            ctrl_lib <= 1'b0;
            ctrl_ten <= 4'hF;
            window_n <= 7'd64;
            window_g <= 4'd8;
            diag <= 23'd32;
            thresh <= 16'h8000;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= hwdata[0];
                ctrl_lib <= hwdata[1];
                ctrl_ten <= hwdata[7:4];
            end
            if (write_window) begin
                window_n <= n_clamped;
                window_g <= g_clamped;
            end
            if (write_diag) begin
                diag <= (hwdata[22:5] == 18'd0) ? 23'd32 : hwdata[22:0];
            end
            if (write_thresh) begin
                thresh <= hwdata[15:0];
            end
        end
    end

    // READ DATA
    reg [31:0] read_value;

    always @(*) begin
        case (data_addr)
            10'd0: read_value = ID_VALUE;
            10'd1: read_value = {24'd0, ctrl_ten, 2'b00, ctrl_lib, ctrl_enable};
            10'd2: read_value = {27'd0, active_lib_h, core_ready_h, pending, proto_h & ~mask[1], clamp_h & ~mask[0]};
            10'd3: read_value = {20'd0, window_g, 1'b0, window_n};
            10'd4: read_value = {9'd0, diag};
            10'd5: read_value = {16'd0, thresh};
            default: read_value = 32'd0;
        endcase
    end

    assign hrdata = (state == ST_READ) ? read_value : 32'd0;

    // CONFIGURATION TRANSFER
    // The snapshot is held data for the core side and has no reset, so that an hresetn
    // can never change it while the core side may be sampling it.
    reg         dirty;
    wire        config_idle;
    wire        config_start;
    reg  [57:0] snapshot;

    assign config_idle = (config_req == config_ack_h);
    assign config_start = hclk_up & core_up_h & dirty & config_idle;
    assign mask = clear_wait | clear_sent;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dirty <= 1'b1;
            config_req <= 1'b0;
            clear_wait <= 2'b00;
            clear_sent <= 2'b00;
        end else begin
            if (write_ctrl | write_window | write_diag | write_thresh | (|status_clear) | ~core_up_h) begin
                dirty <= 1'b1;
            end else if (config_start) begin
                dirty <= 1'b0;
            end

            if (!core_up_h) begin
                config_req <= 1'b0;
            end else if (config_start) begin
                config_req <= ~config_req;
            end

            // Cleared sticky bits read 0 until the acknowledge returns, which carries the
            // core's cleared bits in the same synchronized group.
            if (config_start) begin
                clear_wait <= status_clear;
            end else begin
                clear_wait <= clear_wait | status_clear;
            end
            if (config_idle) begin
                clear_sent <= config_start ? clear_wait : 2'b00;
            end
        end
    end

    // The core takes the library of the last snapshot at its next line start, so a target
    // write waits while a snapshot is in flight and for two cycles after its acknowledge,
    // which lets a swap that a line start has latched reach PENDING first.
    reg  [1:0]  lib_settle;
    wire        lib_busy;

    assign lib_busy = dirty | ~config_idle;
    assign lib_wait = core_up_h & (lib_busy | (|lib_settle));

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            lib_settle <= 2'b00;
        end else begin
            lib_settle <= {lib_settle[0], lib_busy};
        end
    end

    always @(posedge hclk) begin
        if (config_start) begin
            snapshot <= {clear_wait, thresh, diag, window_g, window_n, ctrl_ten, ctrl_lib, ctrl_enable};
        end
    end

    // TARGET WRITE TRANSFER
    reg [69:0] target_hold;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            target_req <= 1'b0;
        end else if (!core_up_h) begin
            target_req <= 1'b0;
        end else if ((state == ST_TARGET) & (next_state == ST_TARGET_WAIT)) begin
            target_req <= ~target_req;
        end
    end

    always @(posedge hclk) begin
        if ((state == ST_TARGET) & (next_state == ST_DONE)) begin
            even_word <= hwdata;
        end
        if ((state == ST_TARGET) & (next_state == ST_TARGET_WAIT)) begin
            target_hold <= {~ctrl_lib, data_addr[7:3], hwdata, even_word};
        end
    end

    // CLK DOMAIN

    wire hclk_up_c;
    wire config_req_c;
    wire target_req_c;
    wire core_down_seen_c;

    ace_sync_bus #(
        .WIDTH(4)
    ) u_sync_to_clk (
        .clk(clk),
        .rst_n(rst_n),
        .d({core_down_seen, target_req, config_req, hclk_up}),
        .q({core_down_seen_c, target_req_c, config_req_c, hclk_up_c})
    );

    // link state
    wire link_c;
    wire config_take;
    wire target_take;

    assign link_c = core_up & hclk_up_c;
    assign config_take = link_c & (config_req_c != config_ack);
    assign target_take = link_c & (target_req_c != target_ack) & ~tlib_wvalid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_up <= 1'b0;
            hclk_down_seen <= 1'b1;
            config_ack <= 1'b0;
            target_ack <= 1'b0;
        end else begin
            core_up <= core_up | core_down_seen_c;
            hclk_down_seen <= ~(hclk_up_c | config_ack | target_ack | tlib_wvalid);

            if (!hclk_up_c) begin
                config_ack <= 1'b0;
            end else if (config_take) begin
                config_ack <= config_req_c;
            end

            if (!hclk_up_c) begin
                target_ack <= 1'b0;
            end else if (tlib_wvalid & tlib_wack) begin
                target_ack <= ~target_ack;
            end
        end
    end

    // CONFIGURATION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 1'b0;
            cfg_update <= 1'b0;
            cfg_enable <= 1'b0;
            cfg_lib <= 1'b0;
            cfg_ten <= 4'hF;
            cfg_window <= 7'd64;
            cfg_guard <= 4'd8;
            cfg_diag <= 23'd32;
            cfg_thresh <= 16'h8000;
        end else begin
            cfg_update <= config_take;
            if (config_take) begin
                cfg_valid <= 1'b1;
                cfg_enable <= snapshot[0];
                cfg_lib <= snapshot[1];
                cfg_ten <= snapshot[5:2];
                cfg_window <= snapshot[12:6];
                cfg_guard <= snapshot[16:13];
                cfg_diag <= snapshot[39:17];
                cfg_thresh <= snapshot[55:40];
            end
        end
    end

    // STATUS
    wire clear_clamp;
    wire clear_proto;

    assign clear_clamp = config_take & snapshot[56];
    assign clear_proto = config_take & snapshot[57];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_sticky <= 1'b0;
            proto_sticky <= 1'b0;
            active_lib_q <= 1'b0;
        end else begin
            clamp_sticky <= (clamp_sticky & ~clear_clamp) | clamp_event;
            proto_sticky <= (proto_sticky & ~clear_proto) | proto_event;
            active_lib_q <= active_lib;
        end
    end

    // TARGET LIBRARY WRITE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tlib_wvalid <= 1'b0;
        end else if (target_take) begin
            tlib_wvalid <= 1'b1;
        end else if (tlib_wack) begin
            tlib_wvalid <= 1'b0;
        end
    end

    // The held word is clocked only when the core takes it.
    wire target_clock;

    ace_clock_gate u_gate_target (
        .clk(clk),
        .enable(target_take),
        .scan_en(scan_en),
        .gclk(target_clock)
    );

    always @(posedge target_clock) begin
        tlib_waddr <= target_hold[69:64];
        tlib_wdata <= target_hold[63:0];
    end

endmodule
