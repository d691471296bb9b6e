// Reset synchronizer that asserts and releases at clock edges, with a test-mode bypass.
module ace_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg meta;
    reg stable;

    // The pin is sampled like any other asynchronous level, so the domain enters reset at
    // a clock edge as well and its ports never change between edges.
    always @(posedge clk) begin
        meta <= rst_n;
        stable <= meta;
    end

    // In test mode the reset pin drives the domain directly, so scan controls it
    assign rst_sync_n = test_mode ? rst_n : stable;

endmodule
