// Score unit: accumulates the forward-solve terms and compares each target's coherence with the threshold.
module score (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         busy,

    input  wire         pixel_go,
    input  wire         do_solve,
    input  wire [15:0]  theta,
    input  wire [3:0]   target_enable,

    input  wire         term_valid,
    input  wire [6:0]   term_exponent,
    input  wire         term_first,
    input  wire         term_last,
    input  wire [47:0]  product_value,
    output wire         term_ready,

    output wire         mul_req,
    output wire [23:0]  mul_a,
    output wire [23:0]  mul_b,
    input  wire         mul_grant,
    input  wire         mul_valid,

    output reg          result_valid,
    output reg  [3:0]   detect
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] FETCH_YY = 3'd1;
    localparam [2:0] NORMAL_YY = 3'd2;
    localparam [2:0] FETCH_ZY = 3'd3;
    localparam [2:0] NORMAL_ZY = 3'd4;
    localparam [2:0] NORMAL_ZZ = 3'd5;
    localparam [2:0] MULTIPLY = 3'd6;
    localparam [2:0] DECIDE = 3'd7;

    // Leading zeros of a 40-bit magnitude, by halving the search
    function [5:0] zero_count;
        input [39:0] value;
        reg   [39:0] x;
        begin
            x = value;
            zero_count = 6'd0;
            if (x[39:8] == 32'd0) begin
                zero_count = zero_count + 6'd32;
                x = {x[7:0], 32'd0};
            end
            if (x[39:24] == 16'd0) begin
                zero_count = zero_count + 6'd16;
                x = {x[23:0], 16'd0};
            end
            if (x[39:32] == 8'd0) begin
                zero_count = zero_count + 6'd8;
                x = {x[31:0], 8'd0};
            end
            if (x[39:36] == 4'd0) begin
                zero_count = zero_count + 6'd4;
                x = {x[35:0], 4'd0};
            end
            if (x[39:38] == 2'd0) begin
                zero_count = zero_count + 6'd2;
                x = {x[37:0], 2'd0};
            end
            if (~x[39]) begin
                zero_count = zero_count + 6'd1;
            end
        end
    endfunction

    // CONFIGURATION QUEUE
    reg [1:0]  queue_count;
    reg [19:0] queue_head;
    reg [19:0] queue_tail;
    reg [15:0] pixel_theta;
    reg [3:0]  pixel_enable;

    reg  [3:0]  term_index;

    wire take_config = term_valid & term_first & (term_index == 4'd0);
    wire push_config = pixel_go & do_solve;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
        end else begin
            queue_count <= queue_count + {1'b0, push_config} - {1'b0, take_config};
        end
    end

    always @(posedge clk) begin
        if (take_config) begin
            pixel_theta <= queue_head[15:0];
            pixel_enable <= queue_head[19:16];
        end

        if (take_config) begin
            queue_head <= (queue_count == 2'd2) ? queue_tail : {target_enable, theta};
        end else if (push_config & (queue_count == 2'd0)) begin
            queue_head <= {target_enable, theta};
        end

        if (push_config) begin
            queue_tail <= {target_enable, theta};
        end
    end

    // ACCUMULATOR RING
    // Terms arrive as yy, zy0, zz0, zy1, zz1 and so on, so the head always holds
    // the accumulator of the next term and no read multiplexer is needed.
    reg [39:0] ring_value [0:8];
    reg [6:0]  ring_exponent [0:8];
    reg [2:0]  state;

    // ALIGN STAGE
    // The exponents are compared in the cycle a term arrives and the sum is
    // formed in the next. The ring turns with the sum, so a term that arrives
    // behind another one finds its accumulator one place further on.
    reg               add_valid;
    reg               add_first;
    reg               add_last;
    reg               add_term_larger;
    reg        [5:0]  add_shift;
    reg        [6:0]  add_exponent;
    reg signed [31:0] add_term;

    wire [6:0] old_exponent = add_valid ? ring_exponent[1] : ring_exponent[0];
    wire [7:0] difference = {1'b0, term_exponent} - {1'b0, old_exponent};
    wire       term_larger = ~difference[7];
    wire [7:0] distance = term_larger ? difference : -difference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_last <= 1'b0;
        end else begin
            add_valid <= term_valid;
            add_last <= term_valid & term_last;
        end
    end

    // A pixel's first column starts from an empty accumulator (0 at exponent 127),
    // which leaves the term itself.
    always @(posedge clk) begin
        if (term_valid) begin
            add_first <= term_first;
            add_term_larger <= term_larger;
            add_shift <= (distance > 8'd63) ? 6'd63 : distance[5:0];
            add_exponent <= (term_first | ~term_larger) ? term_exponent : old_exponent;
            add_term <= product_value[47:16];
        end
    end

    // SUM STAGE
    wire signed [39:0] wide_term = {{8{add_term[31]}}, add_term};
    wire signed [39:0] old_value = ring_value[0];
    wire signed [39:0] shifted = (add_term_larger ? wide_term : old_value) >>> add_shift;
    wire signed [39:0] base = add_term_larger ? old_value : wide_term;
    wire        [39:0] sum_value = base + shifted;
    wire        [39:0] new_value = add_first ? wide_term : sum_value;
    // The compare turns the ring twice per slot, in DECIDE and FETCH_ZY, so zy
    // and zz of the next slot come to places 1 and 2.
    wire               rotate = (state == DECIDE) | (state == FETCH_ZY);

    integer position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_index <= 4'd0;
        end else if (term_valid) begin
            term_index <= (term_index == 4'd8) ? 4'd0 : term_index + 4'd1;
        end
    end

    // The ring is clocked only when it turns.
    wire ring_clock;

    ace_clock_gate u_gate_ring (
        .clk(clk),
        .enable(add_valid | rotate),
        .scan_en(scan_en),
        .gclk(ring_clock)
    );

    always @(posedge ring_clock) begin
        for (position = 0; position < 8; position = position + 1) begin
            ring_value[position] <= ring_value[position + 1];
            ring_exponent[position] <= ring_exponent[position + 1];
        end
        ring_value[8] <= add_valid ? new_value : ring_value[0];
        ring_exponent[8] <= add_valid ? add_exponent : ring_exponent[0];
    end

    // NORMALIZATION
    // The magnitude of the next accumulator and its leading zeros are
    // registered one cycle ahead of the shift.
    reg  [39:0] fetch_value;
    reg  [6:0]  fetch_exponent;
    reg  [39:0] magnitude;
    reg  [5:0]  magnitude_zeros;
    reg  [6:0]  normal_exponent;

    always @* begin
        case (state)
            FETCH_YY: begin
                fetch_value = ring_value[0];
                fetch_exponent = ring_exponent[0];
            end
            NORMAL_YY: begin
                fetch_value = ring_value[1];
                fetch_exponent = ring_exponent[1];
            end
            default: begin
                fetch_value = ring_value[2];
                fetch_exponent = ring_exponent[2];
            end
        endcase
    end

    wire [39:0] fetch_magnitude = fetch_value[39] ? -fetch_value : fetch_value;

    always @(posedge clk) begin
        if ((state == FETCH_YY) | (state == NORMAL_YY) | (state == FETCH_ZY) | (state == NORMAL_ZY)) begin
            magnitude <= fetch_magnitude;
            magnitude_zeros <= zero_count(fetch_magnitude);
            normal_exponent <= fetch_exponent;
        end
    end

    wire [4:0]  drop = (magnitude_zeros < 6'd17) ? 5'd17 - magnitude_zeros[4:0] : 5'd0;
    wire [39:0] mantissa_full = magnitude >> drop;
    wire [22:0] mantissa = mantissa_full[22:0];

    reg [22:0] yy_mantissa;
    reg [4:0]  yy_drop;
    reg [6:0]  yy_exponent;
    reg        yy_nonzero;
    reg [22:0] zy_mantissa;
    reg [4:0]  zy_drop;
    reg [6:0]  zy_exponent;
    reg [22:0] zz_mantissa;
    reg [4:0]  zz_drop;
    reg [6:0]  zz_exponent;
    reg        zz_nonzero;

    always @(posedge clk) begin
        if (state == NORMAL_YY) begin
            yy_mantissa <= mantissa;
            yy_drop <= drop;
            yy_exponent <= normal_exponent;
            yy_nonzero <= (magnitude != 40'd0);
        end

        if (state == NORMAL_ZY) begin
            zy_mantissa <= mantissa;
            zy_drop <= drop;
            zy_exponent <= normal_exponent;
        end

        if (state == NORMAL_ZZ) begin
            zz_mantissa <= mantissa;
            zz_drop <= drop;
            zz_exponent <= normal_exponent;
            zz_nonzero <= (magnitude != 40'd0);
        end
    end

    // COMPARE PRODUCTS
    // Requests go out in the order left, middle, right; products return in
    // the same order, and the right one needs the middle one first.
    reg [1:0]  request_step;
    reg [1:0]  return_step;
    reg        middle_ready;
    reg [45:0] left;
    reg [22:0] middle;
    reg [38:0] right;
    reg [1:0]  slot;

    assign mul_req = (state == MULTIPLY) & ((request_step < 2'd2) | ((request_step == 2'd2) & middle_ready));
    assign mul_a = (request_step == 2'd0) ? {1'b0, zy_mantissa} : ((request_step == 2'd1) ? {1'b0, zz_mantissa} : {1'b0, middle});
    assign mul_b = (request_step == 2'd0) ? {1'b0, zy_mantissa} : ((request_step == 2'd1) ? {1'b0, yy_mantissa} : {8'd0, pixel_theta});

    // DECISION
    // The exponent difference is formed while the products run, off the compare path.
    wire [9:0]  delta = ({4'd0, zy_drop, 1'b0} - {2'd0, zy_exponent, 1'b0})
                      - ({5'd0, zz_drop} + {5'd0, yy_drop} - {3'd0, zz_exponent} - {3'd0, yy_exponent} + 10'd7);
    wire [9:0]  delta_size = delta[9] ? -delta : delta;
    reg         right_first;
    reg  [5:0]  delta_shift;
    wire [45:0] right_less = {7'd0, right} - 46'd1;
    wire [45:0] moved = (right_first ? right_less : left) >> delta_shift;
    wire        at_least = (right == 39'd0) | (right_first ? (left > moved) : (moved >= {7'd0, right}));
    wire        hit = pixel_enable[slot] & yy_nonzero & zz_nonzero & at_least;

    always @(posedge clk) begin
        if (state == MULTIPLY) begin
            right_first <= ~delta[9];
            delta_shift <= (delta_size > 10'd63) ? 6'd63 : delta_size[5:0];
        end

        if (mul_valid & (return_step == 2'd0)) begin
            left <= product_value[45:0];
        end

        if (mul_valid & (return_step == 2'd1)) begin
            middle <= product_value[45:23];
        end

        if (mul_valid & (return_step == 2'd2)) begin
            right <= product_value[38:0];
        end
    end

    // SEQUENCE
    reg [2:0] detect_bits;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            slot <= 2'd0;
            request_step <= 2'd0;
            return_step <= 2'd0;
            middle_ready <= 1'b0;
            detect_bits <= 3'd0;
            result_valid <= 1'b0;
            detect <= 4'd0;
        end else begin
            result_valid <= 1'b0;

            case (state)
                IDLE: begin
                    slot <= 2'd0;
                    if (add_last) begin
                        state <= FETCH_YY;
                    end
                end
                FETCH_YY: begin
                    state <= NORMAL_YY;
                end
                FETCH_ZY: begin
                    state <= NORMAL_ZY;
                end
                NORMAL_YY: begin
                    state <= NORMAL_ZY;
                end
                NORMAL_ZY: begin
                    state <= NORMAL_ZZ;
                end
                NORMAL_ZZ: begin
                    state <= MULTIPLY;
                    request_step <= 2'd0;
                    return_step <= 2'd0;
                    middle_ready <= 1'b0;
                end
                MULTIPLY: begin
                    if (mul_grant) begin
                        request_step <= request_step + 2'd1;
                    end
                    if (mul_valid) begin
                        return_step <= return_step + 2'd1;
                        if (return_step == 2'd1) begin
                            middle_ready <= 1'b1;
                        end
                        if (return_step == 2'd2) begin
                            state <= DECIDE;
                        end
                    end
                end
                DECIDE: begin
                    if (slot != 2'd3) begin
                        detect_bits[slot] <= hit;
                    end
                    slot <= slot + 2'd1;
                    if (slot == 2'd3) begin
                        state <= IDLE;
                        result_valid <= 1'b1;
                        detect <= {hit, detect_bits[2:0]};
                    end else begin
                        state <= FETCH_ZY;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign term_ready = (state == IDLE) & ~add_valid;

    assign busy = (queue_count != 2'd0) | (state != IDLE) | add_valid | result_valid;

    // PROTOCOL CHECKS
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!((term_valid | add_valid) & (state != IDLE)));
            assert (!(push_config & (queue_count == 2'd2) & ~take_config));
            assert (!(take_config & (queue_count == 2'd0)));
        end
    end

endmodule
