// Window ring bank: 256x64 single-port SRAM with its read register and BIST collar.
module ace_sram_1p_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Functional port
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [63:0] din,
    output reg  [63:0] dout,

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
    wire        macro_bist_men;
    wire        macro_bist_wen;
    wire        macro_bist_ren;
    wire [7:0]  macro_bist_addr;
    wire [63:0] macro_bist_din;
    wire [63:0] macro_dout;

    // BIST COLLAR
    mbist_collar #(
        .WIDTH(64),
        .ADDR_BITS(8),
        .PORTS(1)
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
        .macro_a_men(macro_bist_men),
        .macro_b_men(),
        .macro_wen(macro_bist_wen),
        .macro_ren(macro_bist_ren),
        .macro_addr(macro_bist_addr),
        .macro_din(macro_bist_din),
        .a_rdata(dout),
        .b_rdata(64'd0)
    );

    // MACRO
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK(clk),
        .A_MEN(men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(clk),
        .A_BIST_EN(macro_bist_en),
        .A_BIST_MEN(macro_bist_men),
        .A_BIST_WEN(macro_bist_wen),
        .A_BIST_REN(macro_bist_ren),
        .A_BIST_ADDR(macro_bist_addr),
        .A_BIST_DIN(macro_bist_din),
        .A_BIST_BM({64{1'b1}})
    );

    // READ REGISTER
    // Clocked only in the cycle after a read.
    reg  fetch;
    wire read_clock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch <= 1'b0;
        end else if (macro_bist_en) begin
            fetch <= macro_bist_men & macro_bist_ren;
        end else begin
            fetch <= men & ren;
        end
    end

    ace_clock_gate u_gate_read (
        .clk(clk),
        .enable(fetch),
        .scan_en(scan_en),
        .gclk(read_clock)
    );

    always @(posedge read_clock) begin
        dout <= macro_dout;
    end

endmodule
