// Lane store: 256x32 two-port SRAM with read registers on both ports and a BIST collar.
module ace_sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Port A
    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_din,
    output reg  [31:0] a_dout,

    // Port B
    input  wire        b_men,
    input  wire        b_wen,
    input  wire        b_ren,
    input  wire [7:0]  b_addr,
    input  wire [31:0] b_din,
    output reg  [31:0] b_dout,

    // BIST bus
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire        bist_port,
    input  wire [1:0]  bist_pattern,
    input  wire        bist_clear,
    output wire        bist_fail
);

    wire        macro_bist_en;
    wire        macro_bist_a_men;
    wire        macro_bist_b_men;
    wire        macro_bist_wen;
    wire        macro_bist_ren;
    wire [7:0]  macro_bist_addr;
    wire [31:0] macro_bist_din;
    wire [31:0] macro_a_dout;
    wire [31:0] macro_b_dout;

    // BIST COLLAR
    mbist_collar #(
        .WIDTH(32),
        .ADDR_BITS(8),
        .PORTS(2)
    ) u_collar (
        .clk(clk),
        .rst_n(rst_n),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_port(bist_port),
        .bist_pattern(bist_pattern),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail),
        .macro_bist_en(macro_bist_en),
        .macro_a_men(macro_bist_a_men),
        .macro_b_men(macro_bist_b_men),
        .macro_wen(macro_bist_wen),
        .macro_ren(macro_bist_ren),
        .macro_addr(macro_bist_addr),
        .macro_din(macro_bist_din),
        .a_rdata(a_dout),
        .b_rdata(b_dout)
    );

    // MACRO
    // Both ports share one clock net with their BIST clock pins.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(a_men),
        .A_WEN(a_wen),
        .A_REN(a_ren),
        .A_ADDR(a_addr),
        .A_DIN(a_din),
        .A_DLY(1'b1),
        .A_DOUT(macro_a_dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(macro_bist_en),
        .A_BIST_MEN(macro_bist_a_men),
        .A_BIST_WEN(macro_bist_wen),
        .A_BIST_REN(macro_bist_ren),
        .A_BIST_ADDR(macro_bist_addr),
        .A_BIST_DIN(macro_bist_din),
        .A_BIST_BM({32{1'b1}}),
        .B_CLK(clk),
        .B_MEN(b_men),
        .B_WEN(b_wen),
        .B_REN(b_ren),
        .B_ADDR(b_addr),
        .B_DIN(b_din),
        .B_DLY(1'b1),
        .B_DOUT(macro_b_dout),
        .B_BM({32{1'b1}}),
        .B_BIST_CLK(clk),
        .B_BIST_EN(macro_bist_en),
        .B_BIST_MEN(macro_bist_b_men),
        .B_BIST_WEN(macro_bist_wen),
        .B_BIST_REN(macro_bist_ren),
        .B_BIST_ADDR(macro_bist_addr),
        .B_BIST_DIN(macro_bist_din),
        .B_BIST_BM({32{1'b1}})
    );

    // READ REGISTERS
    // Each loads only after a read on its port. Port A's is clocked only then.
    reg  a_fetch;
    reg  b_fetch;
    wire a_read_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_fetch <= 1'b0;
            b_fetch <= 1'b0;
        end else if (macro_bist_en) begin
            a_fetch <= macro_bist_a_men & macro_bist_ren;
            b_fetch <= macro_bist_b_men & macro_bist_ren;
        end else begin
            a_fetch <= a_men & a_ren;
            b_fetch <= b_men & b_ren;
        end
    end

    ace_clock_gate u_gate_a_read (
        .clk(clk),
        .enable(a_fetch),
        .scan_en(scan_en),
        .gclk(a_read_clock)
    );

    always @(posedge a_read_clock) begin
        a_dout <= macro_a_dout;
    end

    always @(posedge clk) begin
        if (b_fetch) begin
            b_dout <= macro_b_dout;
        end
    end

endmodule
