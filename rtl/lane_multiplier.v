// Signed 24x24 multiply-accumulate of a factor lane in three register stages.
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

    // HALF PRODUCTS
    // The multiplicand is split at bit 12: an unsigned low half and a signed high half.
    reg               valid_2;
    reg signed [36:0] low_product;
    reg signed [35:0] high_product;
    reg               negate_2;
    reg        [5:0]  round_2;
    reg               accumulate_2;

    wire signed [12:0] low_half = {1'b0, multiplicand_1[11:0]};
    wire signed [11:0] high_half = multiplicand_1[23:12];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always @(posedge clk) begin
        if (valid_1) begin
            low_product <= coefficient_1 * low_half;
            high_product <= coefficient_1 * high_half;
            negate_2 <= negate_1;
            round_2 <= round_1;
            accumulate_2 <= accumulate_1;
        end
    end

    // SUM AND ACCUMULATE
    // A negated product is the sum of the inverted halves plus 2^12 + 1. A first product
    // adds the rounding constant 2^(k-1) (1 <= k <= 47); the second of a pair adds the
    // first one's sum instead.
    wire [WIDTH-1:0] term_low = {{12{low_product[36]}}, low_product} ^ {WIDTH{negate_2}};
    wire [WIDTH-1:0] term_high = {high_product[35], high_product, 12'd0} ^ {{(WIDTH-12){negate_2}}, 12'd0};
    wire [WIDTH-1:0] correction = {{(WIDTH-13){1'b0}}, negate_2, 11'd0, negate_2};
    wire             round_used = (round_2 != 6'd0) && (round_2 <= 6'd47);
    wire [WIDTH-1:0] round_constant = round_used ? ({{(WIDTH-1){1'b0}}, 1'b1} << (round_2 - 6'd1)) : {WIDTH{1'b0}};
    wire [WIDTH-1:0] addend = accumulate_2 ? sum : round_constant;

    always @(posedge clk) begin
        if (valid_2) begin
            sum <= addend + term_low + term_high + correction;
        end
    end

endmodule
