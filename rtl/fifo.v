// Result FIFO in one single-port SRAM with a two-entry output stage.
module fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_rst_n,
    input  wire        stop,

    input  wire        wr_valid,
    input  wire [31:0] wr_data,
    output reg  [8:0]  used,
    output wire        busy,

    output reg  [31:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    output wire        m_axis_tlast,
    input  wire        m_axis_tready,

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

    // SRAM POINTERS
    reg  [7:0]  write_pointer;
    reg  [7:0]  read_pointer;
    reg  [8:0]  stored;

    // READS IN FLIGHT
    reg         access_valid;
    reg         output_valid;
    reg         popped;

    // OUTPUT STAGE, ENTRY 0 DRIVES THE PORT
    reg  [31:0] spare_data;
    reg         spare_valid;

    wire [31:0] sram_dout;

    wire        pop = m_axis_tvalid & m_axis_tready;
    wire [2:0]  outstanding = {2'd0, access_valid} + {2'd0, output_valid} + {2'd0, m_axis_tvalid} + {2'd0, spare_valid};
    wire        read_issue = ~wr_valid & (stored != 9'd0) & (outstanding < 3'd2);

    // Pointers and counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            read_pointer <= 8'd0;
            stored <= 9'd0;
            used <= 9'd0;
            access_valid <= 1'b0;
            output_valid <= 1'b0;
            popped <= 1'b0;
        end else begin
            if (wr_valid) begin
                write_pointer <= write_pointer + 8'd1;
            end

            if (read_issue) begin
                read_pointer <= read_pointer + 8'd1;
            end

            stored <= stored + {8'd0, wr_valid} - {8'd0, read_issue};
            // A record leaves the count one cycle after its handshake, so that the
            // late m_axis_tready does not reach the counter.
            popped <= pop;
            used <= used + {8'd0, wr_valid} - {8'd0, popped};
            access_valid <= read_issue;
            output_valid <= access_valid;
            // Checked only once the reset is known, since it asserts at a clock edge
            if (rst_n === 1'b1) begin
                assert (!(wr_valid & (stored == 9'd256)));
                assert (!(output_valid & spare_valid));
            end
        end
    end

    // OUTPUT STAGE
    wire head_free = ~m_axis_tvalid | pop;
    wire spare_kept = spare_valid & ~pop;
    wire arrive_head = output_valid & head_free & ~(spare_valid & pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            m_axis_tvalid <= ((m_axis_tvalid & ~pop) | spare_valid | output_valid) & ~stop;
            spare_valid <= spare_kept | (output_valid & ~arrive_head);
        end
    end

    // The port data has no asynchronous reset, so it changes only at clock edges. Stop
    // clears it at the first edge of a core reset or an MBIST hold.
    always @(posedge clk) begin
        if (stop) begin
            m_axis_tdata <= 32'd0;
        end else if (pop & spare_valid) begin
            m_axis_tdata <= spare_data;
        end else if (arrive_head) begin
            m_axis_tdata <= sram_dout;
        end
    end

    // The spare entry is always empty when read data arrives, because of the credit
    // count above, so it may load on every arrival.
    always @(posedge clk) begin
        if (output_valid) begin
            spare_data <= sram_dout;
        end
    end

    assign m_axis_tlast = m_axis_tdata[31];

    assign busy = wr_valid | (used != 9'd0);

    // SRAM, WRITES FIRST
    ace_sram_1p_256x32 u_sram (
        .clk          (clk),
        .rst_n        (bist_rst_n),
        .men          (wr_valid | read_issue),
        .wen          (wr_valid),
        .ren          (read_issue),
        .addr         (wr_valid ? write_pointer : read_pointer),
        .din          (wr_data),
        .dout         (sram_dout),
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
