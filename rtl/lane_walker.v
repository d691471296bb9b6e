// Walks a lane's element order of one pixel: steps k = -1..33 of U_k, F_(k-2), D_(k-1).
module lane_walker #(
    parameter LANE = 0,
    parameter LANES = 4
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       skip_solve,
    input  wire       start,
    input  wire       advance,
    output wire       active,
    output wire       valid,
    output wire [1:0] kind,
    output wire [5:0] column,
    output wire [2:0] local_row,
    output wire       finished
);

    localparam ROWS = 32;
    localparam KIND_U = 2'd0;
    localparam KIND_D = 2'd1;
    localparam KIND_F = 2'd2;
    localparam LAST_STEP = 6'd34;

    function integer fold;
        input integer row;
        integer m;
        begin
            m = row % (2 * LANES);
            if (m < LANES) begin
                fold = m;
            end else begin
                fold = 2 * LANES - 1 - m;
            end
        end
    endfunction

    function integer row_count;
        input integer unused;
        integer r;
        begin
            row_count = 0;
            for (r = 0; r < ROWS; r = r + 1) begin
                if (fold(r) == LANE) begin
                    row_count = row_count + 1;
                end
            end
        end
    endfunction

    function integer last_row;
        input integer unused;
        integer r;
        begin
            last_row = 0;
            for (r = 0; r < ROWS; r = r + 1) begin
                if (fold(r) == LANE) begin
                    last_row = r;
                end
            end
        end
    endfunction

    localparam COUNT = row_count(0);
    localparam LAST_ROW = last_row(0);
    localparam integer LAST_INDEX = COUNT - 1;
    localparam [2:0] LAST_LOCAL = LAST_INDEX[2:0];

    // Sweep column c (stored as c + 1, so 0 is the pseudo column -1) starts at the
    // first local row above c.
    function [2:0] first_local;
        input [5:0] shifted;
        integer r;
        integer n;
        begin
            n = 0;
            for (r = 0; r < ROWS; r = r + 1) begin
                if (fold(r) == LANE && r + 1 <= shifted) begin
                    n = n + 1;
                end
            end
            first_local = n[2:0];
        end
    endfunction

    // POSITION
    reg       running;
    reg [5:0] step;
    reg [1:0] phase;
    reg [2:0] row;

    wire [5:0] offset = (phase == 2'd0) ? 6'd0 : ((phase == 2'd1) ? 6'd2 : 6'd1);
    wire       in_range = (step >= offset) && (step - offset <= 6'd32);
    wire [5:0] shifted = step - offset;
    wire [1:0] sweep_kind = (phase == 2'd0) ? KIND_U : ((phase == 2'd1) ? KIND_F : KIND_D);
    wire       pseudo = (shifted == 6'd0);
    wire       populated = pseudo ? (LANE == 0) : (shifted <= LAST_ROW[5:0]);
    wire       skipped = skip_solve && (sweep_kind == KIND_F);
    wire       here = running && in_range && populated && !skipped;
    wire       sweep_end = pseudo || (row == LAST_LOCAL);
    wire       last_sweep = (step == LAST_STEP) && (phase == 2'd2);

    // NEXT SWEEP
    wire [5:0] next_step = (phase == 2'd2) ? step + 6'd1 : step;
    wire [1:0] next_phase = (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    wire [5:0] next_offset = (next_phase == 2'd0) ? 6'd0 : ((next_phase == 2'd1) ? 6'd2 : 6'd1);
    wire [5:0] next_shifted = next_step - next_offset;
    wire       move = running && (!here || (advance && sweep_end));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= 6'd0;
            phase <= 2'd0;
            row <= 3'd0;
        end else if (start && !running) begin
            running <= 1'b1;
            step <= 6'd0;
            phase <= 2'd0;
            row <= 3'd0;
        end else if (move && last_sweep) begin
            running <= 1'b0;
        end else if (move) begin
            step <= next_step;
            phase <= next_phase;
            row <= first_local(next_shifted);
        end else if (advance) begin
            row <= row + 3'd1;
        end
    end

    assign active = running;
    assign valid = here;
    assign kind = sweep_kind;
    assign column = shifted;
    assign local_row = row;
    assign finished = move && last_sweep;

endmodule
