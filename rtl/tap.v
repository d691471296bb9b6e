// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module tap #(
    parameter LANES = 4,
    parameter SRAMS = LANES + 7
) (
    input  wire             tck,
    input  wire             trst_n,
    input  wire             tms,
    input  wire             tdi,
    output reg              tdo,

    // Memory BIST
    output wire             mbist_enable,
    output wire             mbist_start,
    output wire             mbist_clear,
    input  wire             mbist_done,
    input  wire [SRAMS-1:0] mbist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE = 4'd1;
    localparam [3:0] SELECT_DR = 4'd2;
    localparam [3:0] CAPTURE_DR = 4'd3;
    localparam [3:0] SHIFT_DR = 4'd4;
    localparam [3:0] EXIT1_DR = 4'd5;
    localparam [3:0] PAUSE_DR = 4'd6;
    localparam [3:0] EXIT2_DR = 4'd7;
    localparam [3:0] UPDATE_DR = 4'd8;
    localparam [3:0] SELECT_IR = 4'd9;
    localparam [3:0] CAPTURE_IR = 4'd10;
    localparam [3:0] SHIFT_IR = 4'd11;
    localparam [3:0] EXIT1_IR = 4'd12;
    localparam [3:0] PAUSE_IR = 4'd13;
    localparam [3:0] EXIT2_IR = 4'd14;
    localparam [3:0] UPDATE_IR = 4'd15;

    localparam [3:0] IR_IDCODE = 4'b0001;
    localparam [3:0] IR_MBIST_CTRL = 4'b0100;
    localparam [3:0] IR_MBIST_STATUS = 4'b0101;

    localparam [31:0] IDCODE = 32'h4ACE0001;

    // STATE MACHINE
    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // INSTRUCTION REGISTER
    reg [3:0] ir_shift;
    reg [3:0] ir;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= 4'd0;
        end else if (state == CAPTURE_IR) begin
            ir_shift <= 4'b0001;
        end else if (state == SHIFT_IR) begin
            ir_shift <= {tdi, ir_shift[3:1]};
        end
    end

    // The standard updates the instruction on the falling edge of tck
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir <= IR_IDCODE;
        end else if (state == TEST_LOGIC_RESET) begin
            ir <= IR_IDCODE;
        end else if (state == UPDATE_IR) begin
            ir <= ir_shift;
        end
    end

    wire select_idcode;
    wire select_control;
    wire select_status;

    assign select_idcode = (ir == IR_IDCODE);
    assign select_control = (ir == IR_MBIST_CTRL);
    assign select_status = (ir == IR_MBIST_STATUS);

    // MBIST STATUS CROSSING
    wire       done_sync;
    reg        done_seen;
    reg [SRAMS-1:0] fail_held;

    ace_sync #(
        .WIDTH(1),
        .RESET(1)
    ) u_done_sync (
        .clk(tck),
        .rst_n(trst_n),
        .d(mbist_done),
        .q(done_sync)
    );

    // The fail bits are stable while done is high, so they are sampled once as it rises
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen <= 1'b0;
            fail_held <= {SRAMS{1'b0}};
        end else begin
            done_seen <= done_sync;
            if (!done_sync) begin
                fail_held <= {SRAMS{1'b0}};
            end else if (!done_seen) begin
                fail_held <= mbist_fail;
            end
        end
    end

    wire [15:0] status_word;

    assign status_word = {{(14-SRAMS){1'b0}}, fail_held, |fail_held, done_seen};

    // DATA REGISTERS
    reg [2:0]  control;
    reg [31:0] dr_shift;

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= IDCODE;
            end else if (select_control) begin
                dr_shift[3:0] <= {1'b0, control};
            end else if (select_status) begin
                dr_shift[15:0] <= status_word;
            end else begin
                dr_shift[0] <= 1'b0;
            end
        end else if (state == SHIFT_DR) begin
            if (select_idcode) begin
                dr_shift <= {tdi, dr_shift[31:1]};
            end else if (select_control) begin
                dr_shift[3:0] <= {tdi, dr_shift[3:1]};
            end else if (select_status) begin
                dr_shift[15:0] <= {tdi, dr_shift[15:1]};
            end else begin
                dr_shift[0] <= tdi;
            end
        end
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            control <= 3'd0;
        end else if (state == TEST_LOGIC_RESET) begin
            control <= 3'd0;
        end else if ((state == UPDATE_DR) & select_control) begin
            control <= dr_shift[2:0];
        end
    end

    assign mbist_enable = control[0];
    assign mbist_start = control[1];
    assign mbist_clear = control[2];

    // TEST DATA OUTPUT
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
