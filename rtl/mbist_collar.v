// Memory BIST collar: registers the BIST bus at the macro, expands the background and checks reads.
module mbist_collar #(
    parameter WIDTH = 64,
    parameter ADDR_BITS = 8,
    parameter PORTS = 1
) (
    input  wire                 clk,
    input  wire                 rst_n,

    // BIST bus
    input  wire                 bist_en,
    input  wire                 bist_men,
    input  wire                 bist_wen,
    input  wire                 bist_ren,
    input  wire [7:0]           bist_addr,
    input  wire                 bist_port,
    input  wire [1:0]           bist_pattern,
    input  wire                 bist_clear,
    output reg                  bist_fail,

    // Macro BIST pins
    output reg                  macro_bist_en,
    output reg                  macro_a_men,
    output reg                  macro_b_men,
    output reg                  macro_wen,
    output reg                  macro_ren,
    output reg  [ADDR_BITS-1:0] macro_addr,
    output wire [WIDTH-1:0]     macro_din,

    // Registered read data from the wrapper
    input  wire [WIDTH-1:0]     a_rdata,
    input  wire [WIDTH-1:0]     b_rdata
);

    integer i;

    // REQUEST DECODE
    wire in_range;
    wire port_b;
    wire even_bit;
    wire odd_bit;

    generate
        if (ADDR_BITS < 8) begin : g_short
            assign in_range = (bist_addr[7:ADDR_BITS] == {(8-ADDR_BITS){1'b0}});
        end else begin : g_full
            assign in_range = 1'b1;
        end
    endgenerate

    assign port_b = (PORTS == 2) ? bist_port : 1'b0;

    // Even and odd bits differ only for the checkerboard backgrounds
    assign even_bit = bist_pattern[0] ^ (bist_pattern[1] & bist_addr[0]);
    assign odd_bit = bist_pattern[0] ^ (bist_pattern[1] & ~bist_addr[0]);

    // REQUEST REGISTER AT THE MACRO
    reg data_even;
    reg data_odd;
    reg clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_bist_en <= 1'b0;
            macro_a_men <= 1'b0;
            macro_b_men <= 1'b0;
            macro_wen <= 1'b0;
            macro_ren <= 1'b0;
            macro_addr <= {ADDR_BITS{1'b0}};
            data_even <= 1'b0;
            data_odd <= 1'b0;
            clear <= 1'b0;
        end else begin
            macro_bist_en <= bist_en;
            macro_a_men <= bist_men & in_range & ~port_b;
            macro_b_men <= bist_men & in_range & port_b;
            macro_wen <= bist_wen;
            macro_ren <= bist_ren;
            macro_addr <= bist_addr[ADDR_BITS-1:0];
            data_even <= even_bit;
            data_odd <= odd_bit;
            clear <= bist_clear;
        end
    end

    // BACKGROUND EXPANSION
    genvar g;
    generate
        for (g = 0; g < WIDTH; g = g + 1) begin : g_din
            assign macro_din[g] = (g % 2 == 1) ? data_odd : data_even;
        end
    endgenerate

    // EXPECTED DATA PIPELINE
    // Stage 2 is the cycle of the macro output, stage 3 that of the wrapper's read register.
    reg check_a2;
    reg check_b2;
    reg expect_even2;
    reg expect_odd2;
    reg check_a3;
    reg check_b3;
    reg expect_even3;
    reg expect_odd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_a2 <= 1'b0;
            check_b2 <= 1'b0;
            expect_even2 <= 1'b0;
            expect_odd2 <= 1'b0;
            check_a3 <= 1'b0;
            check_b3 <= 1'b0;
            expect_even3 <= 1'b0;
            expect_odd3 <= 1'b0;
        end else begin
            check_a2 <= macro_bist_en & macro_a_men & macro_ren & ~macro_wen;
            check_b2 <= macro_bist_en & macro_b_men & macro_ren & ~macro_wen;
            expect_even2 <= data_even;
            expect_odd2 <= data_odd;
            check_a3 <= check_a2;
            check_b3 <= check_b2;
            expect_even3 <= expect_even2;
            expect_odd3 <= expect_odd2;
        end
    end

    // COMPARE
    reg [WIDTH-1:0] expected;
    reg mismatch_a;
    reg mismatch_b;

    always @(*) begin
        for (i = 0; i < WIDTH; i = i + 1) begin
            expected[i] = (i % 2 == 1) ? expect_odd3 : expect_even3;
        end
        mismatch_a = check_a3 & (|(a_rdata ^ expected));
        mismatch_b = check_b3 & (|(b_rdata ^ expected));
    end

    // STICKY FAIL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch_a | mismatch_b) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
