// Factor lane: its rows of L and its vector slices in one two-port SRAM, one multiply-accumulate datapath.
module lane #(
    parameter LANE = 0,
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_rst_n,
    input  wire         scan_en,

    // BIST bus
    input  wire         bist_en,
    input  wire         bist_men,
    input  wire         bist_wen,
    input  wire         bist_ren,
    input  wire [7:0]   bist_addr,
    input  wire         bist_port,
    input  wire [1:0]   bist_pattern,
    input  wire         bist_clear,
    output wire         bist_fail,

    // Pixel control
    input  wire         pixel_go,
    input  wire         pixel_set,
    input  wire         pixel_fresh,
    input  wire         pixel_solve,
    input  wire [22:0]  pixel_diag,
    output reg          pixel_done,
    output wire [2:0]   chain_free,

    // Broadcast hold registers in seq
    input  wire [2:0]   hold_valid,
    input  wire [2:0]   hold_load,
    input  wire [14:0]  hold_col,
    input  wire [52:0]  hold_u,
    input  wire [52:0]  hold_d,
    input  wire [119:0] hold_f_y,
    input  wire [29:0]  hold_f_k,
    input  wire         diag_valid,
    input  wire [4:0]   diag_row,
    input  wire [23:0]  diag_value,

    // Pivots, one port per chain
    output wire         piv_u_valid,
    output wire [4:0]   piv_u_col,
    output wire [23:0]  piv_u_diag,
    output wire [23:0]  piv_u_data,
    output wire         piv_d_valid,
    output wire [4:0]   piv_d_col,
    output wire [23:0]  piv_d_data,
    output wire         piv_f_valid,
    output wire [4:0]   piv_f_col,
    output wire [23:0]  piv_f_data,

    // Vector bus
    input  wire         vec_valid,
    input  wire [63:0]  vec_data,
    input  wire         vec_load,
    input  wire [2:0]   vec_vector,
    input  wire         vec_set,
    input  wire [2:0]   vec_beat,
    output reg          vec_taken,

    output wire         busy
);

    localparam ROWS = 32;
    localparam KIND_U = 2'd0;
    localparam KIND_D = 2'd1;
    localparam KIND_F = 2'd2;
    localparam VECTOR_BASE = 144;
    localparam [23:0] UNITY = 24'h400000;
    localparam [4:0] UNITY_SHIFT = 5'd22;

    // ROW TABLES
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

    function integer global_row;
        input integer q;
        integer r;
        integer n;
        begin
            global_row = ROWS;
            n = 0;
            for (r = 0; r < ROWS; r = r + 1) begin
                if (fold(r) == LANE) begin
                    if (n == q) begin
                        global_row = r;
                    end
                    n = n + 1;
                end
            end
        end
    endfunction

    function integer row_base;
        input integer q;
        integer p;
        begin
            row_base = 0;
            for (p = 0; p < q; p = p + 1) begin
                if (global_row(p) < ROWS) begin
                    row_base = row_base + global_row(p) + 1;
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

    function integer vector_depth;
        input integer unused;
        integer b;
        integer k;
        integer n;
        begin
            vector_depth = 1;
            for (b = 0; b < 8; b = b + 1) begin
                n = 0;
                for (k = 0; k < 4; k = k + 1) begin
                    if (fold(4 * b + k) == LANE) begin
                        n = n + 1;
                    end
                end
                if (n > vector_depth) begin
                    vector_depth = n;
                end
            end
        end
    endfunction

    localparam LAST_ROW = last_row(0);
    localparam VECTOR_DEPTH = vector_depth(0);

    wire [5:0] row_table [0:7];
    wire [7:0] base_table [0:7];
    wire [7:0] diagonal_table [0:7];

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : tables
            localparam integer ROW = global_row(g);
            localparam integer BASE = row_base(g);
            localparam integer DIAGONAL = BASE + ROW;

            assign row_table[g] = ROW[5:0];
            assign base_table[g] = BASE[7:0];
            assign diagonal_table[g] = DIAGONAL[7:0];
        end
    endgenerate

    function [7:0] vector_address;
        input       set;
        input [2:0] vector;
        input [2:0] q;
        reg   [3:0] slice;
        begin
            slice = (set ? 4'd7 : 4'd0) + {1'b0, vector};
            vector_address = VECTOR_BASE + {1'b0, slice, q};
        end
    endfunction

    // Forward-solve product v works on slice 0 (test) or v + 2 (targets 0 to 3).
    function [2:0] solve_vector;
        input [2:0] product;
        begin
            solve_vector = (product == 3'd0) ? 3'd0 : product + 3'd2;
        end
    endfunction

    function holds_row;
        input [4:0] row;
        integer r;
        begin
            holds_row = 1'b0;
            for (r = 0; r < ROWS; r = r + 1) begin
                if (row == r[4:0] && fold(r) == LANE) begin
                    holds_row = 1'b1;
                end
            end
        end
    endfunction

    function [2:0] local_of;
        input [5:0] row;
        integer r;
        integer n;
        begin
            local_of = 3'd0;
            n = 0;
            for (r = 0; r < ROWS; r = r + 1) begin
                if (fold(r) == LANE) begin
                    if (row == r[5:0]) begin
                        local_of = n[2:0];
                    end
                    n = n + 1;
                end
            end
        end
    endfunction

    function populated;
        input [4:0] column;
        begin
            populated = (column < LAST_ROW[4:0]);
        end
    endfunction

    // STORE PORTS
    reg         a_men;
    reg         a_wen;
    reg         a_ren;
    reg  [7:0]  a_addr;
    reg  [31:0] a_din;
    wire [31:0] a_dout;
    reg         b_men;
    reg         b_wen;
    reg         b_ren;
    reg  [7:0]  b_addr;
    reg  [31:0] b_din;
    wire [31:0] b_dout;

    ace_sram_2p_256x32 u_store (
        .clk(clk),
        .rst_n(bist_rst_n),
        .scan_en(scan_en),
        .a_men(a_men),
        .a_wen(a_wen),
        .a_ren(a_ren),
        .a_addr(a_addr),
        .a_din(a_din),
        .a_dout(a_dout),
        .b_men(b_men),
        .b_wen(b_wen),
        .b_ren(b_ren),
        .b_addr(b_addr),
        .b_din(b_din),
        .b_dout(b_dout),
        .bist_en(bist_en),
        .bist_men(bist_men),
        .bist_wen(bist_wen),
        .bist_ren(bist_ren),
        .bist_addr(bist_addr),
        .bist_port(bist_port),
        .bist_pattern(bist_pattern),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail)
    );

    // PIXEL QUEUE
    // A pixel waits here until the issue walker takes it; the fetch walker may claim it
    // earlier to read the operands of its first elements.
    reg        queued;
    reg        queued_set;
    reg        queued_fresh;
    reg        queued_solve;
    reg        fetch_claimed;
    reg        issue_set;
    reg        issue_fresh;
    reg        issue_solve;

    wire issue_active;
    wire fetch_active;
    wire fetch_start = queued && !fetch_claimed && !fetch_active;
    wire issue_start = queued && (fetch_claimed || fetch_start) && !issue_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queued <= 1'b0;
            fetch_claimed <= 1'b0;
        end else begin
            if (pixel_go) begin
                queued <= 1'b1;
            end else if (issue_start) begin
                queued <= 1'b0;
            end

            if (issue_start) begin
                fetch_claimed <= 1'b0;
            end else if (fetch_start) begin
                fetch_claimed <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (pixel_go) begin
            queued_set <= pixel_set;
            queued_fresh <= pixel_fresh;
            queued_solve <= pixel_solve;
        end

        if (issue_start) begin
            issue_set <= queued_set;
            issue_fresh <= queued_fresh;
            issue_solve <= queued_solve;
        end
    end

    // Seq keeps pixel_diag steady while a first pixel of a line is in the lanes.
    wire        fetch_set = fetch_claimed ? queued_set : issue_set;
    wire        fetch_fresh = fetch_claimed ? queued_fresh : issue_fresh;
    wire [23:0] line_diag = {1'b0, pixel_diag};

    // WALKERS
    wire       issue_valid;
    wire [1:0] issue_kind;
    wire [5:0] issue_column;
    wire [2:0] issue_row;
    wire       issue_finished;
    wire       element_start;

    // A rebuild pass does no forward solve, so its F sweeps are skipped.
    wire issue_skip_solve = !issue_solve;

    lane_walker #(
        .LANE(LANE),
        .LANES(LANES)
    ) u_issue_walker (
        .clk(clk),
        .rst_n(rst_n),
        .skip_solve(issue_skip_solve),
        .start(issue_start),
        .advance(element_start),
        .active(issue_active),
        .valid(issue_valid),
        .kind(issue_kind),
        .column(issue_column),
        .local_row(issue_row),
        .finished(issue_finished)
    );

    wire       fetch_valid;
    wire [1:0] fetch_kind;
    wire [5:0] fetch_column;
    wire [2:0] fetch_row;
    wire       fetch_advance = element_start && (issue_kind != KIND_F);

    lane_walker #(
        .LANE(LANE),
        .LANES(LANES)
    ) u_fetch_walker (
        .clk(clk),
        .rst_n(rst_n),
        .skip_solve(1'b1),
        .start(fetch_start),
        .advance(fetch_advance),
        .active(fetch_active),
        .valid(fetch_valid),
        .kind(fetch_kind),
        .column(fetch_column),
        .local_row(fetch_row),
        .finished()
    );

    // BROADCAST HOLD REGISTERS
    wire        hold_u_valid = hold_valid[0];
    wire        hold_d_valid = hold_valid[1];
    wire        hold_f_valid = hold_valid[2];
    wire [4:0]  hold_u_col = hold_col[4:0];
    wire [4:0]  hold_d_col = hold_col[9:5];
    wire [4:0]  hold_f_col = hold_col[14:10];
    wire [23:0] hold_u_c = hold_u[23:0];
    wire [23:0] hold_u_s = hold_u[47:24];
    wire [4:0]  hold_u_k = hold_u[52:48];
    wire [23:0] hold_d_c = hold_d[23:0];
    wire [23:0] hold_d_s = hold_d[47:24];
    wire [4:0]  hold_d_k = hold_d[52:48];
    wire        take_u = hold_load[0];
    wire        take_d = hold_load[1];
    wire        take_f = hold_load[2];

    // FETCH STATE
    reg        v_done;
    reg        l_done;
    reg        d_done;
    reg  [1:0] v_capture;
    reg  [1:0] d_capture;
    reg        v_ready;
    reg        d_ready;
    reg [23:0] vector_operand;
    reg [23:0] pivot_diag;

    wire       fetch_pseudo = (fetch_column == 6'd0);
    wire       fetch_pivot = (row_table[fetch_row] == fetch_column);
    wire       fetch_needs_diag = (fetch_kind == KIND_U) && fetch_pivot && !fetch_pseudo;
    wire [2:0] fetch_vector = (fetch_kind == KIND_U) ? 3'd1 : 3'd2;
    wire [7:0] fetch_v_address = vector_address(fetch_set, fetch_vector, fetch_row);
    wire [7:0] fetch_l_address = fetch_pseudo ? diagonal_table[0] : base_table[fetch_row] + {2'b00, fetch_column} - 8'd1;
    wire [7:0] fetch_d_address = diagonal_table[fetch_row];

    // PIPELINE CONTROL
    // Stage 1 is the multiplier's first stage, stage 4 the output register.
    reg        valid_1;
    reg        final_1;
    reg        write_1;
    reg        solve_1;
    reg [7:0]  address_1;
    reg        regfile_1;
    reg [2:0]  row_1;
    reg        pivot_1;
    reg [1:0]  kind_1;
    reg [4:0]  column_1;
    reg [5:0]  shift_1;

    reg        valid_2;
    reg        final_2;
    reg        write_2;
    reg        solve_2;
    reg [7:0]  address_2;
    reg        regfile_2;
    reg [2:0]  row_2;
    reg        pivot_2;
    reg [1:0]  kind_2;
    reg [4:0]  column_2;
    reg [5:0]  shift_2;

    reg        valid_3;
    reg        final_3;
    reg        write_3;
    reg        solve_3;
    reg [7:0]  address_3;
    reg        regfile_3;
    reg [2:0]  row_3;
    reg        pivot_3;
    reg [1:0]  kind_3;
    reg [4:0]  column_3;
    reg [5:0]  shift_3;

    reg        valid_4;
    reg        write_4;
    reg [7:0]  address_4;
    reg        pivot_4;
    reg [1:0]  kind_4;
    reg [4:0]  column_4;
    wire [23:0] result_4;

    // WRITE INTERLOCK
    // A fetch waits while a write to its word is still in the pipeline or in the
    // diagonal buffer, so it never meets that write on the other port.
    reg        diag_pending;
    reg [7:0]  diag_address;
    reg [23:0] diag_word;

    // Element writes never touch a diagonal word and diagonal write-backs touch nothing else.
    function in_flight;
        input [7:0] address;
        input       v1;
        input       w1;
        input [7:0] a1;
        input       v2;
        input       w2;
        input [7:0] a2;
        input       v3;
        input       w3;
        input [7:0] a3;
        input       v4;
        input       w4;
        input [7:0] a4;
        begin
            in_flight = (v1 && w1 && a1 == address)
                || (v2 && w2 && a2 == address)
                || (v3 && w3 && a3 == address)
                || (v4 && w4 && a4 == address);
        end
    endfunction

    // PORT USE
    wire a_busy = valid_4 && write_4;
    wire b_busy = valid_1 && solve_1;

    wire v_blocked = in_flight(fetch_v_address, valid_1, write_1, address_1, valid_2, write_2, address_2,
        valid_3, write_3, address_3, valid_4, write_4, address_4);
    wire l_blocked = fetch_pseudo ? (diag_pending && diag_address == fetch_l_address)
        : in_flight(fetch_l_address, valid_1, write_1, address_1, valid_2, write_2, address_2,
        valid_3, write_3, address_3, valid_4, write_4, address_4);
    wire d_blocked = diag_pending && diag_address == fetch_d_address;

    wire fetch_v = fetch_valid && !v_done && !b_busy && !v_blocked;
    wire fetch_l = fetch_valid && !l_done && !a_busy && !l_blocked;
    wire fetch_d = fetch_valid && fetch_needs_diag && !d_done && !b_busy && !fetch_v && !d_blocked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_done <= 1'b0;
            l_done <= 1'b0;
            d_done <= 1'b0;
            v_capture <= 2'b00;
            d_capture <= 2'b00;
            v_ready <= 1'b0;
            d_ready <= 1'b0;
        end else begin
            v_capture <= {v_capture[0], fetch_v};
            d_capture <= {d_capture[0], fetch_d};
            if (fetch_advance) begin
                v_done <= 1'b0;
                l_done <= 1'b0;
                d_done <= 1'b0;
                v_ready <= 1'b0;
                d_ready <= 1'b0;
            end else begin
                if (fetch_v) begin
                    v_done <= 1'b1;
                end
                if (fetch_l) begin
                    l_done <= 1'b1;
                end
                if (fetch_d) begin
                    d_done <= 1'b1;
                end
                if (v_capture[1]) begin
                    v_ready <= 1'b1;
                end
                if (d_capture[1]) begin
                    d_ready <= 1'b1;
                end
            end
        end
    end

    // ISSUE
    reg        in_element;
    reg [2:0]  product;
    reg [1:0]  current_kind;
    reg [5:0]  current_column;
    reg [2:0]  current_row;
    reg        current_pivot;
    reg        current_last;
    reg [2:0]  pending;
    reg        rotation_open;
    reg        open_solve;

    wire issue_pseudo = (issue_column == 6'd0);
    wire issue_pivot = (row_table[issue_row] == issue_column);
    wire issue_needs_diag = (issue_kind == KIND_U) && issue_pivot && !issue_pseudo;

    reg hold_match;

    always @(*) begin
        case (issue_kind)
            KIND_U: hold_match = hold_u_valid && ({1'b0, hold_u_col} + 6'd1 == issue_column);
            KIND_D: hold_match = hold_d_valid && ({1'b0, hold_d_col} + 6'd1 == issue_column);
            default: hold_match = hold_f_valid && ({1'b0, hold_f_col} + 6'd1 == issue_column);
        endcase
    end

    wire coefficients_ready = issue_pseudo ? !(issue_kind == KIND_U && rotation_open) : hold_match;
    wire operands_ready = v_ready && l_done && (!issue_needs_diag || d_ready);

    wire regfile_busy = (valid_1 && regfile_1 && row_1 == issue_row)
        || (valid_2 && regfile_2 && row_2 == issue_row)
        || (valid_3 && regfile_3 && row_3 == issue_row);
    wire solve_ready = !regfile_busy;
    wire kind_ready = (issue_kind == KIND_F) ? solve_ready : operands_ready;

    assign element_start = !in_element && issue_valid && coefficients_ready && kind_ready;

    wire       issuing = in_element || element_start;
    wire [1:0] select_kind = in_element ? current_kind : issue_kind;
    wire [5:0] select_column = in_element ? current_column : issue_column;
    wire [2:0] select_row = in_element ? current_row : issue_row;
    wire       select_pivot = in_element ? current_pivot : issue_pivot;
    wire [2:0] select_product = in_element ? product : 3'd0;
    wire       select_pseudo = (select_column == 6'd0);
    wire       select_solve = (select_kind == KIND_F);
    wire       last_product = select_solve ? (select_product == 3'd4) : (select_product == 3'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_element <= 1'b0;
            product <= 3'd0;
        end else if (issuing) begin
            in_element <= !last_product;
            product <= select_product + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (element_start) begin
            current_kind <= issue_kind;
            current_column <= issue_column;
            current_row <= issue_row;
            current_pivot <= issue_pivot;
            current_last <= issue_pseudo || (issue_row == local_of(LAST_ROW[5:0]));
        end
    end

    wire sweep_last = in_element ? current_last : (issue_pseudo || (issue_row == local_of(LAST_ROW[5:0])));

    // Pseudo sweeps of row 0 send the column 0 pivots. The U chain of a pixel starts only
    // after rot has finished the previous one (its F_31, or its D_31 in a rebuild pass
    // without a solve), so rot never holds two pixels and a downdate clamp is known
    // before the next pixel touches the factor.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation_open <= 1'b0;
            open_solve <= 1'b0;
        end else if (open_solve ? (take_f && hold_f_col == 5'd31) : (take_d && hold_d_col == 5'd31)) begin
            rotation_open <= 1'b0;
        end else if (element_start && issue_pseudo && issue_kind == KIND_U) begin
            rotation_open <= 1'b1;
            open_solve <= issue_solve;
        end
    end

    // CHAIN RELEASE
    wire release_chain = issuing && last_product && sweep_last && !select_pseudo;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 3'b000;
        end else begin
            if (take_u) begin
                pending[0] <= populated(hold_u_col);
            end else if (release_chain && select_kind == KIND_U) begin
                pending[0] <= 1'b0;
            end
            if (take_d) begin
                pending[1] <= populated(hold_d_col);
            end else if (release_chain && select_kind == KIND_D) begin
                pending[1] <= 1'b0;
            end
            if (take_f) begin
                pending[2] <= populated(hold_f_col);
            end else if (release_chain && select_kind == KIND_F) begin
                pending[2] <= 1'b0;
            end
        end
    end

    assign chain_free = ~pending;

    // OPERAND SELECT
    reg  [23:0] coefficient;
    reg         negate;
    reg  [23:0] multiplicand;
    reg  [5:0]  round_shift;
    reg         accumulate;
    reg  [5:0]  final_shift;
    reg  [23:0] regfile [0:7];

    wire [23:0] rotation_c = (select_kind == KIND_U) ? hold_u_c : hold_d_c;
    wire [23:0] rotation_s = (select_kind == KIND_U) ? hold_u_s : hold_d_s;
    wire [4:0]  rotation_k = (select_kind == KIND_U) ? hold_u_k : hold_d_k;
    reg  [23:0] solve_y;
    reg  [5:0]  solve_k;

    always @(*) begin
        case (select_product)
            3'd0: solve_y = hold_f_y[23:0];
            3'd1: solve_y = hold_f_y[47:24];
            3'd2: solve_y = hold_f_y[71:48];
            3'd3: solve_y = hold_f_y[95:72];
            default: solve_y = hold_f_y[119:96];
        endcase
        case (select_product)
            3'd0: solve_k = hold_f_k[5:0];
            3'd1: solve_k = hold_f_k[11:6];
            3'd2: solve_k = hold_f_k[17:12];
            3'd3: solve_k = hold_f_k[23:18];
            default: solve_k = hold_f_k[29:24];
        endcase
    end

    wire [23:0] factor_operand;

    // The first pixel of a line reads its factor as DIAG * I.
    assign factor_operand = (issue_fresh && select_kind == KIND_U)
        ? (select_pseudo ? line_diag : 24'd0)
        : a_dout[23:0];

    always @(*) begin
        // Pseudo elements multiply by zero, and their zero operands keep unknown words
        // of a fresh store out of the result in simulation.
        if (select_solve) begin
            coefficient = select_pseudo ? 24'd0 : solve_y;
            negate = 1'b0;
            multiplicand = select_pseudo ? 24'd0 : regfile[select_row];
            round_shift = select_pseudo ? 6'd0 : solve_k;
            accumulate = 1'b0;
            final_shift = select_pseudo ? 6'd0 : solve_k;
        end else begin
            if (select_product[0]) begin
                coefficient = select_pseudo ? 24'd0 : rotation_s;
            end else begin
                coefficient = select_pseudo ? UNITY : rotation_c;
            end
            negate = (select_product == 3'd1) || (select_product == 3'd3 && select_kind == KIND_D);
            if (select_pseudo && select_product[0]) begin
                multiplicand = 24'd0;
            end else if (select_product == 3'd1 || select_product == 3'd2) begin
                multiplicand = factor_operand;
            end else begin
                multiplicand = vector_operand;
            end
            round_shift = select_product[0] ? 6'd0 : {1'b0, select_pseudo ? UNITY_SHIFT : rotation_k};
            accumulate = select_product[0];
            final_shift = {1'b0, select_pseudo ? UNITY_SHIFT : rotation_k};
        end
    end

    // STAGE 1 CONTROL
    wire       select_final = select_solve || select_product[0];
    wire [2:0] select_vector = select_solve ? solve_vector(select_product) : ((select_kind == KIND_U) ? 3'd1 : 3'd2);
    wire       select_factor_write = !select_solve && (select_product == 3'd3);
    wire [7:0] select_address = select_factor_write
        ? base_table[select_row] + {2'b00, select_column} - 8'd1
        : vector_address(issue_set, select_vector, select_row);
    wire       select_pivot_beat = select_pivot && (select_solve || select_product == 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= issuing;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3 && final_3;
        end
    end

    always @(posedge clk) begin
        if (issuing) begin
            final_1 <= select_final;
            write_1 <= select_final && !select_pseudo;
            solve_1 <= select_solve;
            address_1 <= select_address;
            regfile_1 <= (select_kind == KIND_D) && (select_product == 3'd3) && !select_pseudo;
            row_1 <= select_row;
            pivot_1 <= select_pivot_beat;
            kind_1 <= select_kind;
            column_1 <= select_column[4:0];
            shift_1 <= final_shift;
        end
        if (valid_1) begin
            final_2 <= final_1;
            write_2 <= write_1;
            solve_2 <= solve_1;
            address_2 <= address_1;
            regfile_2 <= regfile_1;
            row_2 <= row_1;
            pivot_2 <= pivot_1;
            kind_2 <= kind_1;
            column_2 <= column_1;
            shift_2 <= shift_1;
        end
        if (valid_2) begin
            final_3 <= final_2;
            write_3 <= write_2;
            solve_3 <= solve_2;
            address_3 <= address_2;
            regfile_3 <= regfile_2;
            row_3 <= row_2;
            pivot_3 <= pivot_2;
            kind_3 <= kind_2;
            column_3 <= column_2;
            shift_3 <= shift_2;
        end
    end

    // MULTIPLIER
    wire [48:0] product_sum;

    lane_multiplier u_multiplier (
        .clk(clk),
        .rst_n(rst_n),
        .issue(issuing),
        .coefficient(coefficient),
        .negate(negate),
        .multiplicand(multiplicand),
        .round_shift(round_shift),
        .accumulate(accumulate),
        .sum(product_sum)
    );

    // SHIFT, SUBTRACT AND SATURATE
    // Only the low 26 bits of the shifted sum are kept. Whether the dropped bits are all
    // sign bits is found from the unshifted sum beside the shifter, off the long path.
    wire signed [48:0] shifted = $signed(product_sum) >>> shift_3;
    wire        [25:0] low = shifted[25:0];
    wire               sign = product_sum[48];
    wire        [48:0] magnitude_bits = product_sum ^ {49{sign}};
    wire               beyond = solve_3 && (shift_3 >= 6'd48);
    reg                fits_24;
    reg                fits_26;
    integer            p;

    always @(*) begin
        fits_24 = 1'b1;
        fits_26 = 1'b1;
        for (p = 0; p < 49; p = p + 1) begin
            if (magnitude_bits[p] && p >= 23 + {26'd0, shift_3}) begin
                fits_24 = 1'b0;
            end
            if (magnitude_bits[p] && p >= 25 + {26'd0, shift_3}) begin
                fits_26 = 1'b0;
            end
        end
    end

    // A solve result is finished in the output stage: the subtraction and its saturation
    // run between the output register and the store, which keeps them off the shifter.
    wire        [23:0] saturated_rotation = fits_24 ? low[23:0] : {sign, {23{~sign}}};
    wire        [25:0] subtrahend = beyond ? 26'd0 : (fits_26 ? low : {sign, {25{~sign}}});
    wire        [25:0] stage_value = solve_3 ? subtrahend : {{2{saturated_rotation[23]}}, saturated_rotation};

    reg  [25:0] value_4;
    reg  [23:0] old_4;
    reg         solve_4;

    // REGISTER FILE ROWS
    // Each row is clocked only by its own write.
    generate
        for (g = 0; g < 8; g = g + 1) begin : regfile_rows
            localparam [2:0] ROW = g;
            wire row_clock;

            ace_clock_gate u_gate (
                .clk(clk),
                .enable(valid_3 && regfile_3 && (row_3 == ROW)),
                .scan_en(scan_en),
                .gclk(row_clock)
            );

            always @(posedge row_clock) begin
                regfile[g] <= saturated_rotation;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (valid_3 && final_3) begin
            value_4 <= stage_value;
            old_4 <= b_dout[23:0];
            solve_4 <= solve_3;
            write_4 <= write_3;
            address_4 <= address_3;
            pivot_4 <= pivot_3;
            kind_4 <= kind_3;
            column_4 <= column_3;
        end
    end

    wire signed [26:0] difference = {{3{old_4[23]}}, old_4} - {value_4[25], value_4};
    wire               difference_fits = (difference[26:23] == 4'b0000) || (difference[26:23] == 4'b1111);
    wire        [23:0] solve_value = difference_fits ? difference[23:0] : {difference[26], {23{~difference[26]}}};

    assign result_4 = solve_4 ? solve_value : value_4[23:0];

    // PIVOT OUTPUT
    // Outputs are zero when not valid, so the top can OR the lanes together.
    assign piv_u_valid = valid_4 && pivot_4 && (kind_4 == KIND_U);
    assign piv_u_col = piv_u_valid ? column_4 : 5'd0;
    assign piv_u_diag = piv_u_valid ? pivot_diag : 24'd0;
    assign piv_u_data = piv_u_valid ? result_4 : 24'd0;
    assign piv_d_valid = valid_4 && pivot_4 && (kind_4 == KIND_D);
    assign piv_d_col = piv_d_valid ? column_4 : 5'd0;
    assign piv_d_data = piv_d_valid ? result_4 : 24'd0;
    assign piv_f_valid = valid_4 && pivot_4 && (kind_4 == KIND_F);
    assign piv_f_col = piv_f_valid ? column_4 : 5'd0;
    assign piv_f_data = piv_f_valid ? result_4 : 24'd0;

    // OPERAND REGISTERS
    always @(posedge clk) begin
        if (v_capture[1]) begin
            vector_operand <= b_dout[23:0];
        end
    end

    // The pivot diagonal is clocked only by its fetch or by the pseudo column's first product.
    wire pivot_from_factor = in_element && product == 3'd1 && current_kind == KIND_U && current_column == 6'd0;
    wire pivot_clock;

    ace_clock_gate u_gate_pivot (
        .clk(clk),
        .enable(d_capture[1] || pivot_from_factor),
        .scan_en(scan_en),
        .gclk(pivot_clock)
    );

    always @(posedge pivot_clock) begin
        pivot_diag <= d_capture[1] ? (fetch_fresh ? line_diag : b_dout[23:0]) : factor_operand;
    end

    // DIAGONAL WRITE-BACK
    wire take_diag = diag_valid && holds_row(diag_row);

    // VECTOR BUFFER
    // Seq sends a beat only when every lane has room for its words of that beat.
    wire [3:0] beat_match;
    wire [2:0] beat_local [0:3];

    generate
        for (g = 0; g < 4; g = g + 1) begin : beat_words
            assign beat_match[g] = holds_row({vec_beat, 2'b00} + g);
            assign beat_local[g] = local_of({1'b0, vec_beat, 2'b00} + g);
        end
    endgenerate

    wire        vector_arrive = vec_load && vec_valid;
    wire [1:0]  first_word = beat_match[0] ? 2'd0 : (beat_match[1] ? 2'd1 : (beat_match[2] ? 2'd2 : 2'd3));
    wire [1:0]  second_word = (beat_match[3] && first_word != 2'd3) ? 2'd3
        : ((beat_match[2] && first_word < 2'd2) ? 2'd2 : 2'd1);
    wire [1:0]  arrive_count = {1'b0, beat_match[0]} + {1'b0, beat_match[1]} + {1'b0, beat_match[2]} + {1'b0, beat_match[3]};
    wire [23:0] first_entry = {vec_data[16*first_word +: 16], vector_address(vec_set, vec_vector, beat_local[first_word])};
    wire [23:0] second_entry = {vec_data[16*second_word +: 16], vector_address(vec_set, vec_vector, beat_local[second_word])};

    reg  [1:0]  vector_count;
    reg  [23:0] vector_head;
    wire [1:0]  count_after_pop;

    // BACKGROUND WRITES ON PORT B
    wire b_free = !b_busy && !fetch_v && !fetch_d;
    wire write_diag = b_free && diag_pending;
    wire write_vector = b_free && !diag_pending && (vector_count != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diag_pending <= 1'b0;
        end else if (take_diag) begin
            diag_pending <= 1'b1;
        end else if (write_diag) begin
            diag_pending <= 1'b0;
        end
    end

    // The write-back word is clocked only when the lane takes a diagonal.
    wire diag_clock;

    ace_clock_gate u_gate_diag (
        .clk(clk),
        .enable(take_diag),
        .scan_en(scan_en),
        .gclk(diag_clock)
    );

    always @(posedge diag_clock) begin
        diag_address <= diagonal_table[local_of({1'b0, diag_row})];
        diag_word <= diag_value;
    end

    assign count_after_pop = vector_count - {1'b0, write_vector};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_count <= 2'd0;
            vec_taken <= 1'b0;
        end else begin
            vector_count <= count_after_pop + (vector_arrive ? arrive_count : 2'd0);
            vec_taken <= write_vector;
        end
    end

    // A second entry exists only where a beat can carry two of the lane's rows.
    wire        head_load;
    wire [23:0] head_next;
    wire        head_clock;

    generate
        if (VECTOR_DEPTH == 2) begin : two_entries
            reg  [23:0] vector_tail;
            wire        head_from_beat = vector_arrive && arrive_count != 2'd0 && count_after_pop == 2'd0;

            assign head_load = (write_vector && vector_count == 2'd2) || head_from_beat;
            assign head_next = head_from_beat ? first_entry : vector_tail;

            always @(posedge clk) begin
                if (vector_arrive && arrive_count != 2'd0) begin
                    if (count_after_pop == 2'd0) begin
                        vector_tail <= second_entry;
                    end else begin
                        vector_tail <= first_entry;
                    end
                end
            end
        end else begin : one_entry
            assign head_load = vector_arrive && arrive_count != 2'd0;
            assign head_next = first_entry;
        end
    endgenerate

    // The head entry is clocked only when it loads.
    ace_clock_gate u_gate_head (
        .clk(clk),
        .enable(head_load),
        .scan_en(scan_en),
        .gclk(head_clock)
    );

    always @(posedge head_clock) begin
        vector_head <= head_next;
    end

    // PORT A
    always @(*) begin
        a_men = a_busy || fetch_l;
        a_wen = a_busy;
        a_ren = !a_busy && fetch_l;
        a_addr = a_busy ? address_4 : fetch_l_address;
        a_din = {{8{result_4[23]}}, result_4};
    end

    // PORT B
    wire [23:0] vector_word = {{3{vector_head[23]}}, vector_head[23:8], 5'd0};

    always @(*) begin
        b_men = b_busy || fetch_v || fetch_d || write_diag || write_vector;
        b_wen = write_diag || write_vector;
        b_ren = b_busy || fetch_v || fetch_d;
        if (b_busy) begin
            b_addr = address_1;
        end else if (fetch_v) begin
            b_addr = fetch_v_address;
        end else if (fetch_d) begin
            b_addr = fetch_d_address;
        end else if (write_diag) begin
            b_addr = diag_address;
        end else begin
            b_addr = vector_head[7:0];
        end
        if (write_diag) begin
            b_din = {{8{diag_word[23]}}, diag_word};
        end else begin
            b_din = {{8{vector_word[23]}}, vector_word};
        end
    end

    // PIXEL DONE
    // The last write of a pixel leaves the pipeline at most eight cycles after its
    // last issue, so seq may reload the slice set once the done pulse is seen.
    reg [3:0] drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= 4'd0;
            pixel_done <= 1'b0;
        end else begin
            pixel_done <= (drain == 4'd1);
            if (issue_finished) begin
                drain <= 4'd9;
            end else if (drain != 4'd0) begin
                drain <= drain - 4'd1;
            end
        end
    end

    assign busy = queued || issue_active || fetch_active || in_element || valid_1 || valid_2
        || valid_3 || valid_4 || diag_pending || (vector_count != 2'd0) || (drain != 4'd0)
        || (pending != 3'b000);

    // CHECKS
    wire [2:0] vector_fill = {1'b0, count_after_pop} + {1'b0, arrive_count};

    always @(posedge clk) begin
        // Checked only once the reset is known, since it asserts at a clock edge
        if (rst_n === 1'b1) begin
            assert (!(a_men && b_men && a_addr == b_addr));
            assert (!(take_diag && diag_pending && !write_diag));
            assert (!(vector_arrive && vector_fill > VECTOR_DEPTH[2:0]));
        end
    end

endmodule
