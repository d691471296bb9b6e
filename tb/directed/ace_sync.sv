// Simulation model of the two-flop synchronizer in which chosen bits take a third or a fourth stage.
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
    reg [WIDTH-1:0] extra_two;
    reg [WIDTH-1:0] late = {WIDTH{1'b0}};
    reg [WIDTH-1:0] late_two = {WIDTH{1'b0}};
    reg [WIDTH-1:0] delayed;
    real delay = 0.0;

    initial begin
        late = late_bits::mask($sformatf("%m"), WIDTH, 1);
        late_two = late_bits::mask($sformatf("%m"), WIDTH, 2);
        if ((late & late_two) != 0)
            late_bits::report($sformatf("late: bits %0h of %m are named by both +late and +late2", late & late_two));
        delay = late_bits::delay();

        // Crossing path as a transport delay, so that short pulses arrive too. Without a
        // delay the first stage samples d itself, as in the plain model.
        if (delay > 0.0) begin
            forever begin
                delayed <= #(delay) d;
                @(d);
            end
        end
    end

    generate
        if (RESET != 0) begin : g_reset
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    meta <= {WIDTH{1'b0}};
                    stable <= {WIDTH{1'b0}};
                    extra <= {WIDTH{1'b0}};
                    extra_two <= {WIDTH{1'b0}};
                end else begin
                    meta <= (delay > 0.0) ? delayed : d;
                    stable <= meta;
                    extra <= stable;
                    extra_two <= extra;
                end
            end
        end else begin : g_plain
            always @(posedge clk) begin
                meta <= (delay > 0.0) ? delayed : d;
                stable <= meta;
                extra <= stable;
                extra_two <= extra;
            end
        end
    endgenerate

    assign q = (late_two & extra_two) | (late & extra) | (~(late | late_two) & stable);

endmodule
