// March C- memory BIST controller for every SRAM of the block.
module mbist #(
    parameter LANES = 4,
    parameter SRAMS = LANES + 7
) (
    input  wire             clk,
    input  wire             rst_n,

    // TAP control, synchronized
    input  wire             enable,
    input  wire             start_level,
    input  wire             clear_level,
    output reg              done,
    output reg  [SRAMS-1:0] fail,

    // Core hold
    output reg              hold,

    // BIST bus
    output reg              bist_en,
    output reg              bist_men,
    output reg              bist_wen,
    output reg              bist_ren,
    output reg  [7:0]       bist_addr,
    output reg              bist_port,
    output reg  [1:0]       bist_pattern,
    output reg              bist_clear,
    input  wire [SRAMS-1:0] bist_fail
);

    localparam S_OFF = 3'd0;
    localparam S_ENTER = 3'd1;
    localparam S_READY = 3'd2;
    localparam S_RUN = 3'd3;
    localparam S_DRAIN = 3'd4;
    localparam S_EXIT = 3'd5;
    localparam S_LEAVE = 3'd6;

    reg [2:0] state;

    // A run starts when start is high and has been low since the previous run began
    reg start_armed;
    reg clear_last;
    wire clear_pulse;

    assign clear_pulse = clear_level & ~clear_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_armed <= 1'b1;
            clear_last <= 1'b0;
        end else begin
            clear_last <= clear_level;
            if (!start_level) begin
                start_armed <= 1'b1;
            end else if ((state == S_READY) & enable) begin
                start_armed <= 1'b0;
            end
        end
    end

    // MARCH STEP DECODE
    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0,
    // 6 up r0 through port B.
    reg [2:0] count;
    reg [2:0] element;
    reg       phase;
    reg [7:0] address;
    reg       background;

    wire two_ops;
    wire down;
    wire first_value;
    wire step_write;
    wire step_value;
    wire last_address;
    wire last_step;
    wire next_down;

    assign two_ops = (element >= 3'd1) & (element <= 3'd4);
    assign down = (element == 3'd3) | (element == 3'd4);
    assign first_value = (element == 3'd2) | (element == 3'd4);
    assign step_write = (element == 3'd0) | phase;
    assign step_value = first_value ^ phase;
    assign last_address = down ? (address == 8'd0) : (address == 8'd255);
    assign last_step = ~(two_ops & ~phase) & last_address & (element == 3'd6) & background;
    assign next_down = (element == 3'd2) | (element == 3'd3);

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_OFF;
            count <= 3'd0;
            element <= 3'd0;
            phase <= 1'b0;
            address <= 8'd0;
            background <= 1'b0;
            done <= 1'b0;
            fail <= {SRAMS{1'b0}};
            hold <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_addr <= 8'd0;
            bist_port <= 1'b0;
            bist_pattern <= 2'd0;
            bist_clear <= 1'b0;
        end else begin
            bist_clear <= 1'b0;

            if (clear_pulse & (state != S_RUN) & (state != S_DRAIN)) begin
                done <= 1'b0;
                fail <= {SRAMS{1'b0}};
                bist_clear <= 1'b1;
            end

            case (state)
                S_OFF: begin
                    if (enable) begin
                        hold <= 1'b1;
                        count <= 3'd0;
                        state <= S_ENTER;
                    end
                end

                // Core held for eight cycles before the macros switch to their BIST pins
                S_ENTER: begin
                    count <= count + 3'd1;
                    if (!enable) begin
                        count <= 3'd0;
                        state <= S_LEAVE;
                    end else if (count == 3'd7) begin
                        bist_en <= 1'b1;
                        state <= S_READY;
                    end
                end

                S_READY: begin
                    if (!enable) begin
                        state <= S_EXIT;
                    end else if (start_level & start_armed) begin
                        // The fail bits of the last run stay until this run ends, so that a
                        // queued run that begins the cycle after done rose cannot clear them
                        // before the TAP has taken them.
                        bist_clear <= 1'b1;
                        done <= 1'b0;
                        element <= 3'd0;
                        phase <= 1'b0;
                        address <= 8'd0;
                        background <= 1'b0;
                        state <= S_RUN;
                    end
                end

                S_RUN: begin
                    if (!enable) begin
                        bist_men <= 1'b0;
                        bist_wen <= 1'b0;
                        bist_ren <= 1'b0;
                        state <= S_EXIT;
                    end else begin
                        bist_men <= 1'b1;
                        bist_wen <= step_write;
                        bist_ren <= ~step_write;
                        bist_addr <= address;
                        bist_port <= (element == 3'd6);
                        bist_pattern <= {background, step_value};

                        if (two_ops & ~phase) begin
                            phase <= 1'b1;
                        end else if (!last_address) begin
                            phase <= 1'b0;
                            address <= down ? address - 8'd1 : address + 8'd1;
                        end else if (element != 3'd6) begin
                            phase <= 1'b0;
                            element <= element + 3'd1;
                            address <= next_down ? 8'd255 : 8'd0;
                        end else begin
                            phase <= 1'b0;
                            element <= 3'd0;
                            address <= 8'd0;
                            background <= 1'b1;
                        end

                        if (last_step) begin
                            count <= 3'd0;
                            state <= S_DRAIN;
                        end
                    end
                end

                // Wait for the last read to pass the collars' compare pipeline
                S_DRAIN: begin
                    bist_men <= 1'b0;
                    bist_wen <= 1'b0;
                    bist_ren <= 1'b0;
                    count <= count + 3'd1;
                    if (!enable) begin
                        state <= S_EXIT;
                    end else if (count == 3'd6) begin
                        done <= 1'b1;
                        fail <= bist_fail;
                        state <= S_READY;
                    end
                end

                S_EXIT: begin
                    bist_en <= 1'b0;
                    count <= 3'd0;
                    state <= S_LEAVE;
                end

                // Macros back on their functional pins for eight cycles before the core runs
                S_LEAVE: begin
                    count <= count + 3'd1;
                    if (count == 3'd7) begin
                        hold <= 1'b0;
                        state <= S_OFF;
                    end
                end

                default: begin
                    state <= S_OFF;
                end
            endcase
        end
    end

endmodule
