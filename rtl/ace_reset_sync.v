// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module ace_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // In test mode the reset pin drives the domain directly, so scan controls it
    assign rst_sync_n = test_mode ? rst_n : stable;

endmodule
