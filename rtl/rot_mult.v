// Signed 24x24 multiplier with radix-4 digits, a power-of-two addend and a registered product.
module rot_mult (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               start,
    input  wire               a_load,
    input  wire        [23:0] a_next,
    input  wire               b_load,
    input  wire        [23:0] b_next,
    input  wire               bias_on,
    input  wire        [5:0]  bias_shift,
    output wire signed [47:0] product
);

    // The rows of the digits carry each sign bit inverted, which adds 2^24 a row.
    // This constant takes the twelve of them back, modulo 2^48.
    localparam [47:0] SIGN_OFFSET = 48'haaaaab000000;

    // OPERANDS
    reg signed [23:0] a;
    reg signed [23:0] b;
    reg               bias_enable;
    reg        [5:0]  bias_position;
    reg               active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= start;
        end
    end

    always @(posedge clk) begin
        if (a_load) begin
            a <= a_next;
        end

        if (b_load) begin
            b <= b_next;
        end

        if (start) begin
            bias_enable <= bias_on;
            bias_position <= bias_shift;
        end
    end

    // RADIX-4 DIGITS
    wire [24:0] window = {b, 1'b0};
    wire [24:0] single = {a[23], a};
    wire [24:0] double = {a, 1'b0};
    wire [11:0] digit_one;
    wire [11:0] digit_two;
    wire [11:0] digit_minus;
    wire [47:0] term [0:13];
    wire [47:0] minus_bits;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : g_digit
            wire [24:0] row;
            assign digit_one[i] = window[2*i+1] ^ window[2*i];
            assign digit_two[i] = (window[2*i+2] ^ window[2*i+1]) & ~digit_one[i];
            assign digit_minus[i] = window[2*i+2];
            assign row = (({25{digit_one[i]}} & single) | ({25{digit_two[i]}} & double)) ^ {25{digit_minus[i]}};
            assign term[i] = {23'd0, ~row[24], row[23:0]} << (2 * i);
            assign minus_bits[2*i] = digit_minus[i];
            assign minus_bits[2*i+1] = 1'b0;
        end
    endgenerate

    // A negative digit's row is the inverted multiple; its +1 enters at the row's lowest bit.
    assign minus_bits[47:24] = 24'd0;
    assign term[12] = SIGN_OFFSET | minus_bits;
    assign term[13] = {47'd0, bias_enable} << bias_position;

    // PRODUCT REGISTER
    reg [47:0] product_2;

    wire [47:0] product_next = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7] + term[8] + term[9] + term[10] + term[11] + term[12] + term[13];

    always @(posedge clk) begin
        if (active) begin
            product_2 <= product_next;
        end
    end

    assign product = product_2;

endmodule
