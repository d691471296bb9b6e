// Signed 24x24 multiplier with operand registers, a power-of-two addend and a registered half-product stage.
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

    // HALF PRODUCTS
    reg signed [36:0] low_part;
    reg        [35:0] high_part;

    wire signed [12:0] b_low = {1'b0, b[11:0]};
    wire signed [11:0] b_high = b[23:12];
    wire signed [35:0] high_product = a * b_high;
    wire        [47:0] bias = {47'd0, bias_enable} << bias_position;

    always @(posedge clk) begin
        if (active) begin
            low_part <= a * b_low + $signed({25'd0, bias[11:0]});
            high_part <= high_product + bias[47:12];
        end
    end

    // FINAL ADD
    assign product = {{11{low_part[36]}}, low_part} + {high_part, 12'd0};

endmodule
