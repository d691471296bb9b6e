// Signed 24x24 multiply-accumulate of a factor lane with radix-4 digits and a registered product.
module lane_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        issue,
    input  wire [23:0] coefficient,
    input  wire        negate,
    input  wire [23:0] multiplicand,
    input  wire [5:0]  round_shift,
    input  wire        accumulate,
    output reg  [48:0] sum
);

    localparam WIDTH = 49;

    // The rows of the digits carry each sign bit inverted, which adds 2^24 a row.
    // This constant takes the twelve of them back, modulo 2^48.
    localparam [47:0] SIGN_OFFSET = 48'haaaaab000000;

    // OPERAND REGISTERS
    reg               valid_1;
    reg signed [23:0] coefficient_1;
    reg        [23:0] multiplicand_1;
    reg               negate_1;
    reg        [5:0]  round_1;
    reg               accumulate_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            coefficient_1 <= coefficient;
            multiplicand_1 <= multiplicand;
            negate_1 <= negate;
            round_1 <= round_shift;
            accumulate_1 <= accumulate;
        end
    end

    // RADIX-4 DIGITS
    // A negated product takes every digit of the multiplicand with the opposite sign.
    wire [24:0] window = {multiplicand_1, 1'b0};
    wire [24:0] single = {coefficient_1[23], coefficient_1};
    wire [24:0] double = {coefficient_1, 1'b0};
    wire [11:0] digit_one;
    wire [11:0] digit_two;
    wire [11:0] digit_minus;
    wire [47:0] term [0:12];
    wire [47:0] minus_bits;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_digit
            wire [24:0] row;
            assign digit_one[i] = window[2*i+1] ^ window[2*i];
            assign digit_two[i] = (window[2*i+2] ^ window[2*i+1]) & ~digit_one[i];
            assign digit_minus[i] = window[2*i+2] ^ negate_1;
            assign row = (({25{digit_one[i]}} & single) | ({25{digit_two[i]}} & double)) ^ {25{digit_minus[i]}};
            assign term[i] = {23'd0, ~row[24], row[23:0]} << (2 * i);
            assign minus_bits[2*i] = digit_minus[i];
            assign minus_bits[2*i+1] = 1'b0;
        end
    endgenerate

    // A negative digit's row is the inverted multiple; its +1 enters at the row's lowest bit.
    assign minus_bits[47:24] = 24'd0;
    assign term[12] = SIGN_OFFSET | minus_bits;

    // PRODUCT REGISTER
    reg               valid_2;
    reg        [47:0] product_2;
    reg        [5:0]  round_2;
    reg               accumulate_2;

    wire [47:0] product_next = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7] + term[8] + term[9] + term[10] + term[11] + term[12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge clk) begin
        if (valid_1) begin
            product_2 <= product_next;
            round_2 <= round_1;
            accumulate_2 <= accumulate_1;
        end
    end

    // SUM AND ACCUMULATE
    // A first product adds the rounding constant 2^(k-1) (1 <= k <= 47); the second of a
    // pair adds the first one's sum instead.
    wire             round_used = (round_2 != 6'd0) && (round_2 <= 6'd47);
    wire [WIDTH-1:0] round_constant = round_used ? ({{(WIDTH-1){1'b0}}, 1'b1} << (round_2 - 6'd1)) : {WIDTH{1'b0}};
    wire [WIDTH-1:0] addend = accumulate_2 ? sum : round_constant;

    always @(posedge clk) begin
        if (valid_2) begin
            sum <= addend + {product_2[47], product_2};
        end
    end

endmodule
