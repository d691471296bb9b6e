// Two-flop synchronizer for a group of bits that one event can change together.
module ace_sync_bus #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    wire [WIDTH-1:0] sampled;
    reg  [WIDTH-1:0] previous;
    reg  [WIDTH-1:0] agreed;

    ace_sync #(
        .WIDTH(WIDTH),
        .RESET(1)
    ) u_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(d),
        .q(sampled)
    );

    // The bits of one change can resolve on neighbouring edges. A group passes only once
    // two edges have sampled it alike, so the logic behind never sees old and new bits mixed.
    assign q = (sampled == previous) ? sampled : agreed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous <= {WIDTH{1'b0}};
            agreed <= {WIDTH{1'b0}};
        end else begin
            previous <= sampled;
            agreed <= q;
        end
    end

endmodule
