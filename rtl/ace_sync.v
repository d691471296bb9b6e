// Two-flop synchronizer for signals entering a clock domain.
module ace_sync #(
    parameter WIDTH = 1,
    parameter RESET = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;
    reg [WIDTH-1:0] stable;

    generate
        if (RESET != 0) begin : g_reset
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    meta <= {WIDTH{1'b0}};
                    stable <= {WIDTH{1'b0}};
                end else begin
                    meta <= d;
                    stable <= meta;
                end
            end
        end else begin : g_plain
            always @(posedge clk) begin
                meta <= d;
                stable <= meta;
            end
        end
    endgenerate

    assign q = stable;

endmodule
