// Simulation model of the two-flop synchronizer in which chosen bits take a third stage.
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
    reg [WIDTH-1:0] extra;
    reg [WIDTH-1:0] late = {WIDTH{1'b0}};

    initial begin
        late = late_bits::mask($sformatf("%m"), WIDTH);
    end

    generate
        if (RESET != 0) begin : g_reset
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    meta <= {WIDTH{1'b0}};
                    stable <= {WIDTH{1'b0}};
                    extra <= {WIDTH{1'b0}};
                end else begin
                    meta <= d;
                    stable <= meta;
                    extra <= stable;
                end
            end
        end else begin : g_plain
            always @(posedge clk) begin
                meta <= d;
                stable <= meta;
                extra <= stable;
            end
        end
    endgenerate

    assign q = (late & extra) | (~late & stable);

endmodule
