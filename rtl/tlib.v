// Target library SRAM with sequencer reads first and register writes in free cycles.
module tlib (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_rst_n,

    input  wire        rd_req,
    input  wire [5:0]  rd_addr,
    output reg         rd_valid,
    output wire [63:0] rd_data,

    input  wire        wr_valid,
    input  wire [5:0]  wr_addr,
    input  wire [63:0] wr_data,
    output reg         wr_ack,
    output wire        busy,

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

    reg        request_valid;
    reg  [5:0] request_addr;
    reg        access_valid;

    // A write waits while a read holds the SRAM or while its own acknowledge is out.
    wire write_go = wr_valid & ~wr_ack & ~request_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            access_valid <= 1'b0;
            rd_valid <= 1'b0;
            wr_ack <= 1'b0;
        end else begin
            request_valid <= rd_req;
            access_valid <= request_valid;
            rd_valid <= access_valid;
            wr_ack <= write_go;
        end
    end

    always @(posedge clk) begin
        if (rd_req) begin
            request_addr <= rd_addr;
        end
    end

    assign busy = rd_req | request_valid | access_valid | rd_valid | wr_valid | wr_ack;

    // SRAM
    ace_sram_1p_64x64 u_sram (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .men          (request_valid | write_go),
        .wen          (write_go),
        .ren          (request_valid),
        .addr         (request_valid ? request_addr : wr_addr),
        .din          (wr_data),
        .dout         (rd_data),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_ren     (bist_ren),
        .bist_addr    (bist_addr),
        .bist_port    (bist_port),
        .bist_pattern (bist_pattern),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

endmodule
