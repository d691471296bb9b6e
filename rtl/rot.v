// Rotation unit: column rotations, forward-solve pivots and score terms on two shared multipliers.
module rot (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    output wire         busy,

    input  wire         pixel_go,
    input  wire         do_update,
    input  wire         do_downdate,
    input  wire         do_solve,
    input  wire [22:0]  pixel_diag,

    input  wire         piv_u_valid,
    input  wire [4:0]   piv_u_col,
    input  wire [23:0]  piv_u_diag,
    input  wire [23:0]  piv_u_data,
    input  wire         piv_d_valid,
    input  wire [4:0]   piv_d_col,
    input  wire [23:0]  piv_d_data,
    input  wire         piv_f_valid,
    input  wire [4:0]   piv_f_col,
    input  wire [23:0]  piv_f_data,

    input  wire [2:0]   bc_ready,
    output reg          bc_valid,
    output reg  [1:0]   bc_kind,
    output wire [4:0]   bc_col,
    output wire [119:0] bc_data,
    output wire [29:0]  bc_shift,

    output reg          diag_valid,
    output reg  [4:0]   diag_row,
    output reg  [23:0]  diag_value,

    output reg          clamp_update,
    output reg          clamp_downdate,

    output reg          term_valid,
    output reg  [6:0]   term_exponent,
    output reg          term_first,
    output reg          term_last,
    input  wire         term_ready,

    input  wire         mul_req,
    input  wire [23:0]  mul_a,
    input  wire [23:0]  mul_b,
    output wire         mul_grant,
    output reg          mul_valid,
    output reg  [47:0]  product_value
);

    localparam [1:0] KIND_U = 2'd0;
    localparam [1:0] KIND_D = 2'd1;
    localparam [1:0] KIND_F = 2'd2;

    localparam [45:0] NEWTON_K = 46'd3 << 43;

    // Leading zeros of a 24-bit value, by halving the search (24 for zero)
    function [4:0] zeros_24;
        input [23:0] value;
        reg   [23:0] x;
        begin
            x = value;
            zeros_24 = 5'd0;
            if (x[23:8] == 16'd0) begin
                zeros_24 = zeros_24 + 5'd16;
                x = {x[7:0], 16'd0};
            end
            if (x[23:16] == 8'd0) begin
                zeros_24 = zeros_24 + 5'd8;
                x = {x[15:0], 8'd0};
            end
            if (x[23:20] == 4'd0) begin
                zeros_24 = zeros_24 + 5'd4;
                x = {x[19:0], 4'd0};
            end
            if (x[23:22] == 2'd0) begin
                zeros_24 = zeros_24 + 5'd2;
                x = {x[21:0], 2'd0};
            end
            if (~x[23]) begin
                zeros_24 = zeros_24 + 5'd1;
            end
        end
    endfunction

    // Redundant sign bits of a signed 24-bit value; the low 1 caps the count at 23
    function [4:0] sign_count;
        input [23:0] value;
        begin
            sign_count = zeros_24({value[22:0] ^ {23{value[23]}}, 1'b1});
        end
    endfunction

    // Shift left by an even count until one of the top two bits is set, and that count
    function [53:0] normalize_even;
        input [47:0] value;
        reg   [47:0] x;
        reg   [5:0]  count;
        begin
            x = value;
            count = 6'd0;
            if (x[47:16] == 32'd0) begin
                count = count + 6'd32;
                x = {x[15:0], 32'd0};
            end
            if (x[47:32] == 16'd0) begin
                count = count + 6'd16;
                x = {x[31:0], 16'd0};
            end
            if (x[47:40] == 8'd0) begin
                count = count + 6'd8;
                x = {x[39:0], 8'd0};
            end
            if (x[47:44] == 4'd0) begin
                count = count + 6'd4;
                x = {x[43:0], 4'd0};
            end
            if (x[47:46] == 2'd0) begin
                count = count + 6'd2;
                x = {x[45:0], 2'd0};
            end
            normalize_even = {count, x};
        end
    endfunction

    // Bit length of the line's DIAG, less one
    function [4:0] diag_order;
        input [22:0] value;
        integer i;
        begin
            diag_order = 5'd0;
            for (i = 0; i < 23; i = i + 1) begin
                if (value[i]) begin
                    diag_order = i[4:0];
                end
            end
        end
    endfunction

    wire signed [47:0] m1_product;
    wire signed [47:0] m2_product;

    // PIXEL FLAGS
    // seq's values are taken by the U chain at U_0 and handed to the D chain at D_0,
    // so pixel_go of the next pixel may come while this pixel's D and F chains run.
    reg        pending_valid;
    reg        pending_update;
    reg        pending_downdate;
    reg        pending_solve;
    reg [4:0]  pending_floor;
    reg        chain_update;
    reg        chain_downdate;
    reg        chain_solve;
    reg [4:0]  chain_floor;
    reg        down_enable;
    reg        down_solve;
    reg [4:0]  down_floor;

    wire arrive_u = piv_u_valid;
    wire arrive_d = piv_d_valid;
    wire arrive_f = piv_f_valid;
    wire adopt_u = arrive_u & (piv_u_col == 5'd0);
    wire adopt_d = arrive_d & (piv_d_col == 5'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
            pending_update <= 1'b0;
            pending_downdate <= 1'b0;
            pending_solve <= 1'b0;
            pending_floor <= 5'd5;
            chain_update <= 1'b0;
            chain_downdate <= 1'b0;
            chain_solve <= 1'b0;
            chain_floor <= 5'd5;
            down_enable <= 1'b0;
            down_solve <= 1'b0;
            down_floor <= 5'd5;
        end else begin
            if (pixel_go) begin
                pending_valid <= 1'b1;
                pending_update <= do_update;
                pending_downdate <= do_downdate;
                pending_solve <= do_solve;
                pending_floor <= diag_order(pixel_diag);
            end else if (adopt_u) begin
                pending_valid <= 1'b0;
            end

            if (adopt_u) begin
                chain_update <= pending_update;
                chain_downdate <= pending_downdate;
                chain_solve <= pending_solve;
                chain_floor <= pending_floor;
            end

            if (adopt_d) begin
                down_enable <= chain_downdate;
                down_solve <= chain_solve;
                down_floor <= chain_floor;
            end
        end
    end

    // REQUEST REGISTERS
    // A request stays here until its chain's broadcast, and the R pipeline reads
    // its operands from here again in cycles 3 and 4.
    reg        u_wait;
    reg        u_busy;
    reg [4:0]  u_col;
    reg [23:0] u_diag;
    reg [23:0] u_data;
    reg        u_identity;
    reg [4:0]  u_floor;
    reg [1:0]  u_entry;
    reg [1:0]  u_next_entry;

    reg        d_wait;
    reg        d_busy;
    reg [4:0]  d_col;
    reg [23:0] d_data;
    reg        d_identity;
    reg        d_solve;
    reg [4:0]  d_floor;
    reg [1:0]  d_entry;
    reg [1:0]  d_next_entry;
    reg [1:0]  d_g_entry;
    reg [1:0]  d_next_g_entry;

    wire arrive_u_identity = ~(adopt_u ? pending_update : chain_update);
    wire arrive_d_solve = adopt_d ? chain_solve : down_solve;

    // Store entries go round in request order, three deep, because a chain
    // runs at most two columns ahead of the next one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_next_entry <= 2'd0;
            d_next_entry <= 2'd0;
            d_next_g_entry <= 2'd0;
        end else begin
            if (arrive_u) begin
                u_next_entry <= (u_next_entry == 2'd2) ? 2'd0 : u_next_entry + 2'd1;
            end
            if (arrive_d) begin
                d_next_entry <= (d_next_entry == 2'd2) ? 2'd0 : d_next_entry + 2'd1;
            end
            if (arrive_d & arrive_d_solve) begin
                d_next_g_entry <= (d_next_g_entry == 2'd2) ? 2'd0 : d_next_g_entry + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (arrive_u) begin
            u_col <= piv_u_col;
            u_diag <= piv_u_diag;
            u_data <= piv_u_data;
            u_identity <= arrive_u_identity;
            u_floor <= adopt_u ? pending_floor : chain_floor;
            u_entry <= u_next_entry;
        end

        if (arrive_d) begin
            d_col <= piv_d_col;
            d_data <= piv_d_data;
            d_identity <= ~(adopt_d ? chain_downdate : down_enable);
            d_solve <= arrive_d_solve;
            d_floor <= adopt_d ? chain_floor : down_floor;
            d_entry <= d_next_entry;
            d_g_entry <= d_next_g_entry;
        end
    end

    // COLUMN STORES
    reg [2:0]  r1_valid;
    reg [23:0] r1_value [0:2];
    reg [2:0]  g_valid;
    reg [22:0] g_value [0:2];
    reg [4:0]  g_exponent [0:2];

    // An index of 3 reads entry 2. Only d_entry can hold 3, before the first D pivot,
    // and nothing uses its reads then.
    wire [23:0] r1_read = d_entry[1] ? r1_value[2] : r1_value[{1'b0, d_entry[0]}];
    wire        r1_ready = d_entry[1] ? r1_valid[2] : r1_valid[{1'b0, d_entry[0]}];
    wire [23:0] r1_next = d_next_entry[1] ? r1_value[2] : r1_value[{1'b0, d_next_entry[0]}];
    wire        r1_next_ready = d_next_entry[1] ? r1_valid[2] : r1_valid[{1'b0, d_next_entry[0]}];

    // R ISSUE
    // One U or D op at a time enters the R pipeline, at least 11 cycles apart, and
    // only while the shared result register is free, so no two ops meet on a
    // multiplier, a stage register or the result register.
    reg [10:0] r_stage;
    reg        r_down;
    reg        r_identity;
    reg        r_tail_down;
    reg        r_tail_identity;
    reg        rr_valid;
    reg        rr_down;
    reg [23:0] rr_cosine;
    reg [23:0] rr_sine;
    reg [4:0]  rr_shift;
    reg [1:0]  bc_select;

    // A request that waits starts ahead of the slot allocation below; one that
    // arrives in this cycle starts only if no F or score product took a
    // multiplier, which keeps the port off the allocation logic.
    wire shared_go;
    wire result_free = ~rr_valid | (bc_valid & bc_select[0]);
    wire terms_behind;
    wire r_open = result_free & ~|r_stage[9:0] & ~terms_behind;
    wire wait_u = u_wait;
    wire wait_d = d_wait & r1_ready;
    wire go_wait_u = r_open & wait_u;
    wire go_wait_d = r_open & ~wait_u & wait_d;
    wire go_new = r_open & ~wait_u & ~wait_d & ~shared_go;
    wire go_new_u = go_new & arrive_u;
    wire go_new_d = go_new & ~arrive_u & arrive_d & r1_next_ready;
    wire r_go_u = go_wait_u | go_new_u;
    wire r_go_d = go_wait_d | go_new_d;
    wire identity_go = (go_wait_u & u_identity) | (go_new_u & arrive_u_identity);
    wire r_wait_go = (go_wait_u & ~u_identity) | go_wait_d;
    wire r_go = r_wait_go | (go_new_u & ~arrive_u_identity) | go_new_d;

    wire [23:0] wait_a = wait_u ? u_diag : r1_read;
    wire [23:0] wait_v = wait_u ? u_data : d_data;
    wire        wait_identity = ~wait_u & d_identity;
    wire [23:0] new_a = arrive_u ? piv_u_diag : r1_next;
    wire        new_identity = arrive_d & ~(adopt_d ? chain_downdate : down_enable);
    wire        start_wait = wait_u | wait_d;
    wire [23:0] start_a = start_wait ? wait_a : new_a;
    wire [23:0] start_v_data = start_wait ? wait_v : (arrive_u ? piv_u_data : piv_d_data);
    wire        start_identity = r_go_d & (start_wait ? wait_identity : new_identity);
    wire [23:0] start_v = start_identity ? 24'd0 : start_v_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_wait <= 1'b0;
            u_busy <= 1'b0;
            d_wait <= 1'b0;
            d_busy <= 1'b0;
        end else begin
            u_wait <= (u_wait | arrive_u) & ~r_go_u;
            u_busy <= (u_busy | arrive_u) & ~(bc_valid & (bc_kind == KIND_U));
            d_wait <= (d_wait | arrive_d) & ~r_go_d;
            d_busy <= (d_busy | arrive_d) & ~(bc_valid & (bc_kind == KIND_D));
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_stage <= 11'd0;
            r_down <= 1'b0;
            r_identity <= 1'b0;
            r_tail_down <= 1'b0;
            r_tail_identity <= 1'b0;
        end else begin
            r_stage <= {r_stage[9:0], r_go};

            if (r_go) begin
                r_down <= r_go_d;
                r_identity <= start_identity;
            end

            if (r_stage[9]) begin
                r_tail_down <= r_down;
                r_tail_identity <= r_identity;
            end
        end
    end

    // R OPERANDS
    wire [4:0]  r_col = r_tail_down ? d_col : u_col;
    wire [1:0]  r_entry = r_tail_down ? d_g_entry : u_entry;
    wire [23:0] r_a = r_down ? r1_read : u_diag;
    wire [23:0] r_v = r_down ? (r_identity ? 24'd0 : d_data) : u_data;
    wire [4:0]  r_floor = r_down ? d_floor : u_floor;

    // C0 SIGN COUNTS
    reg [4:0] lsc_a;
    reg [4:0] lsc_v;

    always @(posedge clk) begin
        if (r_stage[0]) begin
            lsc_a <= sign_count(r_a);
            lsc_v <= sign_count(r_v);
        end
    end

    // C1 SUM OF SQUARES
    reg [48:0] x_sum;

    wire [48:0] a_square = {m2_product[47], m2_product};
    wire [48:0] v_square = {m1_product[47], m1_product};

    always @(posedge clk) begin
        if (r_stage[1]) begin
            x_sum <= r_down ? a_square - v_square : a_square + v_square;
        end
    end

    // C2 FLOOR AND NORMALIZATION
    reg [23:0] x_top;
    reg [4:0]  exponent;

    wire [53:0] x_normal = normalize_even(x_sum[47:0]);
    wire [47:0] x_shifted = x_normal[47:0];
    wire [5:0]  x_even = x_normal[53:48];
    wire [5:0]  x_zeros = x_even + {5'd0, ~x_shifted[47]};
    wire [5:0]  x_length = 6'd48 - x_zeros;
    wire [5:0]  floor_length = {r_floor, 1'b0} - 6'd1;
    wire        x_low = x_sum[48] | (x_sum[47:0] == 48'd0) | (x_length < floor_length);

    always @(posedge clk) begin
        if (r_stage[2]) begin
            if (x_low) begin
                x_top <= 24'h400000;
                exponent <= r_floor - 5'd1;
            end else begin
                x_top <= x_shifted[47:24];
                exponent <= 5'd23 - x_even[5:1];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_update <= 1'b0;
            clamp_downdate <= 1'b0;
        end else begin
            clamp_update <= r_stage[2] & x_low & ~r_down;
            clamp_downdate <= r_stage[2] & x_low & r_down & ~r_identity;
        end
    end

    // C3 SEED AND OPERAND SCALING
    reg [10:0] seed;
    reg [4:0]  scale;
    reg [4:0]  rotation_shift;

    wire [23:0] x_round = {1'b0, x_top[23:1]} + {23'd0, x_top[0]};
    wire [22:0] x_trim = x_round[23] ? 23'h7fffff : x_round[22:0];
    wire [6:0]  seed_index = {x_top[23], x_top[23] ? x_top[22:17] : x_top[21:16]};
    wire [10:0] seed_table;
    wire [21:0] seed_table_square;
    wire [5:0]  exponent_limit = 6'd32 - {1'b0, exponent};
    wire [4:0]  lsc_min = (lsc_a < lsc_v) ? lsc_a : lsc_v;
    wire [4:0]  scale_next = ({1'b0, lsc_min} < exponent_limit) ? lsc_min : exponent_limit[4:0];
    wire [23:0] a_scaled = r_a << scale_next;
    wire [23:0] v_scaled = r_v << scale;

    rot_seed seed_rom (
        .index  (seed_index),
        .seed   (seed_table),
        .square (seed_table_square)
    );

    always @(posedge clk) begin
        if (r_stage[3]) begin
            seed <= seed_table;
            scale <= scale_next;
            rotation_shift <= exponent + scale_next - 5'd1;
        end
    end

    // C5 NEWTON PRODUCT
    reg [44:0] newton_product;
    reg [23:0] a_product;

    always @(posedge clk) begin
        if (r_stage[5]) begin
            newton_product <= m1_product[44:0];
            a_product <= m2_product[34:11];
        end
    end

    // C6 SQUARE OF THE SEED ERROR
    reg [21:0] newton_square;
    reg [22:0] x_product;
    reg [23:0] v_product;

    wire [19:0]        p1_round = newton_product[44:26] + {18'd0, newton_product[25]};
    wire [19:0]        p1_offset = p1_round - 20'h20000;
    wire signed [11:0] newton_d = p1_offset[11:0];
    wire signed [23:0] newton_d_square = newton_d * newton_d;

    always @(posedge clk) begin
        if (r_stage[6]) begin
            newton_square <= newton_d_square[21:0];
            x_product <= m1_product[33:11];
            v_product <= m2_product[34:11];
        end
    end

    // C7 NEWTON STEP
    wire [46:0] h_sum = {1'b0, NEWTON_K} - {2'd0, newton_product} + {17'd0, newton_square, 8'd0} + {18'd0, newton_square, 7'd0} + (47'd1 << 21);
    wire [23:0] newton_h = h_sum[45:22];

    // C9 ROTATION RESULT
    wire [23:0] cosine_m = m1_product[46:23];
    wire [23:0] sine_m = m2_product[46:23];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rr_valid <= 1'b0;
        end else begin
            rr_valid <= (rr_valid & ~(bc_valid & bc_select[0])) | identity_go | r_stage[9];
        end
    end

    always @(posedge clk) begin
        if (identity_go) begin
            rr_down <= 1'b0;
            rr_cosine <= 24'h400000;
            rr_sine <= 24'd0;
            rr_shift <= 5'd22;
        end else if (r_stage[9]) begin
            rr_down <= r_down;
            if (r_identity) begin
                rr_cosine <= 24'h400000;
                rr_sine <= 24'd0;
                rr_shift <= 5'd22;
            end else begin
                rr_cosine <= cosine_m;
                rr_sine <= sine_m;
                rr_shift <= rotation_shift;
            end
        end
    end

    // C10 DIAGONAL AND RECIPROCAL
    wire [5:0]  root_shift = 6'd43 - {1'b0, exponent};
    wire [47:0] root_full = m1_product >> root_shift;
    wire [23:0] root = (|root_full[47:23]) ? 24'h7fffff : root_full[23:0];
    wire [24:0] reciprocal_full = m2_product[35:11];
    wire [22:0] reciprocal = (reciprocal_full > 25'h400000) ? 23'h400000 : reciprocal_full[22:0];
    wire        root_write = r_stage[10] & ~r_tail_down;
    wire        reciprocal_write = r_stage[10] & r_tail_down;
    wire [1:0]  identity_entry = u_wait ? u_entry : u_next_entry;
    wire [23:0] identity_diag = u_wait ? u_diag : piv_u_diag;

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r1_valid <= 3'd0;
            diag_valid <= 1'b0;
        end else begin
            for (entry = 0; entry < 3; entry = entry + 1) begin
                if (identity_go & (identity_entry == entry[1:0])) begin
                    r1_valid[entry] <= 1'b1;
                end else if (root_write & (r_entry == entry[1:0])) begin
                    r1_valid[entry] <= 1'b1;
                end else if (r_go_d & ((d_wait ? d_entry : d_next_entry) == entry[1:0])) begin
                    r1_valid[entry] <= 1'b0;
                end
            end

            diag_valid <= reciprocal_write;
        end
    end

    always @(posedge clk) begin
        if (identity_go) begin
            r1_value[identity_entry] <= identity_diag;
        end else if (root_write) begin
            r1_value[r_entry] <= root;
        end

        if (reciprocal_write & d_solve) begin
            g_value[r_entry] <= reciprocal;
            g_exponent[r_entry] <= exponent;
        end

        if (reciprocal_write) begin
            diag_row <= r_col;
            diag_value <= r_tail_identity ? r1_read : root;
        end
    end

    // F SLOTS
    // A slot holds the pivot b of its vector until its product is taken, then
    // y and its shift; the slots are freed by the broadcast.
    reg [2:0]  f_count;
    reg [4:0]  f_col;
    reg [4:0]  f_full;
    reg [4:0]  f_done;
    reg [23:0] f_value [0:4];
    reg [5:0]  f_exponent [0:4];
    reg [2:0]  f_pointer;
    reg        f_issued;
    reg [3:0]  term_count;
    reg        f_posted;
    reg [4:0]  t_col;
    reg [23:0] y_copy;
    reg [5:0]  y_copy_exponent;

    reg  [1:0]  f_entry;

    // SLOT ALLOCATION
    // Decided one cycle ahead from the R stages, so every multiplier input is a register.
    reg        f_issue;
    reg        f_issue_m2;
    reg [2:0]  f_issue_slot;
    reg [5:0]  f_issue_exponent;
    reg        f_return;
    reg        f_return_m2;
    reg [2:0]  f_return_slot;
    reg [5:0]  f_return_exponent;
    reg        s_issue_term;
    reg        s_issue_compare;
    reg        s_issue_m2;
    reg [6:0]  s_issue_exponent;
    reg        s_issue_first;
    reg        s_issue_last;
    reg        s_return_term;
    reg        s_return_compare;
    reg        s_return_m2;
    reg [6:0]  s_return_exponent;
    reg        s_return_first;
    reg        s_return_last;

    wire m1_r_load = r_go | r_stage[3] | r_stage[4] | r_stage[7] | r_stage[8];
    wire m2_r_load = r_go | r_stage[3] | r_stage[4] | r_stage[7] | (r_stage[8] & r_down);
    wire m1_free = ~(r_wait_go | r_stage[3] | r_stage[4] | r_stage[7] | r_stage[8]);
    wire m2_free = ~(r_wait_go | r_stage[3] | r_stage[4] | r_stage[7] | (r_stage[8] & r_down));

    // An index past the end reads the last slot or entry, but f_pointer and f_entry
    // never get there.
    wire        f_ready = f_pointer[2] ? f_full[4] : f_full[{1'b0, f_pointer[1:0]}];
    wire [23:0] f_pivot = f_pointer[2] ? f_value[4] : f_value[{1'b0, f_pointer[1:0]}];
    wire        g_ready = f_entry[1] ? g_valid[2] : g_valid[{1'b0, f_entry[0]}];
    wire [22:0] g_read = f_entry[1] ? g_value[2] : g_value[{1'b0, f_entry[0]}];
    wire [4:0]  g_read_exponent = f_entry[1] ? g_exponent[2] : g_exponent[{1'b0, f_entry[0]}];

    wire f_go = f_ready & ~f_issued & ~f_posted & g_ready & (m1_free | m2_free);
    wire f_on_m2 = ~m1_free;
    wire m1_left = m1_free & ~(f_go & ~f_on_m2);
    wire m2_left = m2_free & ~(f_go & f_on_m2);
    wire s_free = m1_left | m2_left;
    wire s_on_m2 = ~m1_left;
    wire g_consume = f_go & (f_pointer == 3'd4);

    // Terms run in the order yy, zy0, zz0, zy1, zz1 and so on, each as soon as
    // its slots hold y, so they overlap the last F products.
    wire [3:0] t_pair = term_count + 4'd1;
    wire [2:0] t_index_a = t_pair[3:1];
    wire [2:0] t_index_b = term_count[0] ? 3'd0 : t_index_a;

    // Slot 5, which t_index_a names only after the last term when nothing uses it,
    // reads slot 4.
    wire        t_done_a = t_index_a[2] ? f_done[4] : f_done[{1'b0, t_index_a[1:0]}];
    wire [23:0] t_slot_a = t_index_a[2] ? f_value[4] : f_value[{1'b0, t_index_a[1:0]}];
    wire [23:0] t_slot_b = t_index_b[2] ? f_value[4] : f_value[{1'b0, t_index_b[1:0]}];
    wire [5:0]  t_slot_exponent_a = t_index_a[2] ? f_exponent[4] : f_exponent[{1'b0, t_index_a[1:0]}];
    wire [5:0]  t_slot_exponent_b = t_index_b[2] ? f_exponent[4] : f_exponent[{1'b0, t_index_b[1:0]}];

    // The first term of a pixel waits until score has finished the last pixel.
    wire t_open = (t_col != 5'd0) | (term_count != 4'd0) | (term_ready & ~s_issue_term & ~s_return_term & ~term_valid);
    wire t_want = (f_posted | t_done_a) & (term_count != 4'd9) & t_open;
    wire t_go = t_want & s_free;
    wire c_go = ~t_want & mul_req & s_free;

    assign shared_go = f_go | t_go | c_go;

    wire [5:0] t_exponent_a = (t_index_a == 3'd0) ? y_copy_exponent : t_slot_exponent_a;
    wire [5:0] t_exponent_b = (t_index_b == 3'd0) ? y_copy_exponent : t_slot_exponent_b;
    wire [6:0] t_exponent = {1'b0, t_exponent_a} + {1'b0, t_exponent_b};

    // After the F broadcast the next column's pivots may overwrite the slots, so
    // the last four terms run from a copy of y and with priority: slot 3 is read
    // by term 6 and slot 4 by term 8 before their beats can arrive.
    assign terms_behind = f_posted;
    wire [4:0]  f_scale = sign_count(f_pivot);
    wire [5:0]  f_go_exponent = (f_pivot == 24'd0) ? 6'd63 : {1'b0, f_scale} + {1'b0, g_read_exponent};

    assign mul_grant = c_go;

    integer column;
    integer slot;
    integer position;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            g_valid <= 3'd0;
        end else begin
            for (column = 0; column < 3; column = column + 1) begin
                if (reciprocal_write & d_solve & (r_entry == column[1:0])) begin
                    g_valid[column] <= 1'b1;
                end else if (g_consume & (f_entry == column[1:0])) begin
                    g_valid[column] <= 1'b0;
                end
            end
        end
    end

    wire f_sent = bc_valid & bc_select[1];
    wire terms_end = (term_count == 4'd9) | (t_go & (term_count == 4'd8));
    wire f_done_terms = terms_end & (f_posted | f_sent);
    wire [47:0] f_product = f_return_m2 ? m2_product : m1_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_count <= 3'd0;
            f_full <= 5'd0;
            f_done <= 5'd0;
            f_pointer <= 3'd0;
            f_issued <= 1'b0;
            f_posted <= 1'b0;
            f_entry <= 2'd0;
            term_count <= 4'd0;
            f_issue <= 1'b0;
            f_return <= 1'b0;
            s_issue_term <= 1'b0;
            s_issue_compare <= 1'b0;
            s_return_term <= 1'b0;
            s_return_compare <= 1'b0;
        end else begin
            if (arrive_f) begin
                f_count <= (f_count == 3'd4) ? 3'd0 : f_count + 3'd1;
            end

            for (slot = 0; slot < 5; slot = slot + 1) begin
                if (f_sent) begin
                    f_full[slot] <= 1'b0;
                    f_done[slot] <= 1'b0;
                end else begin
                    if (arrive_f & (f_count == slot[2:0])) begin
                        f_full[slot] <= 1'b1;
                    end
                    if (f_return & (f_return_slot == slot[2:0])) begin
                        f_done[slot] <= 1'b1;
                    end
                end
            end

            if (f_go) begin
                f_pointer <= (f_pointer == 3'd4) ? 3'd0 : f_pointer + 3'd1;
            end

            if (f_sent) begin
                f_issued <= 1'b0;
            end else if (g_consume) begin
                f_issued <= 1'b1;
            end

            if (g_consume) begin
                f_entry <= (f_entry == 2'd2) ? 2'd0 : f_entry + 2'd1;
            end

            if (f_done_terms) begin
                term_count <= 4'd0;
            end else if (t_go) begin
                term_count <= term_count + 4'd1;
            end

            if (f_done_terms) begin
                f_posted <= 1'b0;
            end else if (f_sent) begin
                f_posted <= 1'b1;
            end

            f_issue <= f_go;
            f_return <= f_issue;
            s_issue_term <= t_go;
            s_issue_compare <= c_go;
            s_return_term <= s_issue_term;
            s_return_compare <= s_issue_compare;
        end
    end

    // F SLOT VALUES
    // Each slot is clocked only when a beat or a returning product fills it.
    genvar f_slot;

    generate
        for (f_slot = 0; f_slot < 5; f_slot = f_slot + 1) begin : f_slots
            localparam [2:0] SLOT = f_slot;
            wire slot_arrive = arrive_f & (f_count == SLOT);
            wire slot_clock;

            ace_clock_gate u_gate (
                .clk(clk),
                .enable(slot_arrive | (f_return & (f_return_slot == SLOT))),
                .scan_en(scan_en),
                .gclk(slot_clock)
            );

            always @(posedge slot_clock) begin
                f_value[f_slot] <= slot_arrive ? piv_f_data : f_product[45:22];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (arrive_f) begin
            f_col <= piv_f_col;
        end

        // A beat and a returning product never meet on one slot.
        for (position = 0; position < 5; position = position + 1) begin
            if (f_return & (f_return_slot == position[2:0])) begin
                f_exponent[position] <= f_return_exponent;
            end
        end

        if (f_go & (f_pointer == 3'd0)) begin
            t_col <= f_col;
        end

        if (f_return & (f_return_slot == 3'd0)) begin
            y_copy <= f_product[45:22];
            y_copy_exponent <= f_return_exponent;
        end

        if (f_go) begin
            f_issue_m2 <= f_on_m2;
            f_issue_slot <= f_pointer;
            f_issue_exponent <= f_go_exponent;
        end

        if (f_issue) begin
            f_return_m2 <= f_issue_m2;
            f_return_slot <= f_issue_slot;
            f_return_exponent <= f_issue_exponent;
        end

        if (t_go | c_go) begin
            s_issue_m2 <= s_on_m2;
        end

        if (t_go) begin
            s_issue_exponent <= t_exponent;
            s_issue_first <= (t_col == 5'd0);
            s_issue_last <= (t_col == 5'd31) & (term_count == 4'd8);
        end

        if (s_issue_term | s_issue_compare) begin
            s_return_m2 <= s_issue_m2;
        end

        if (s_issue_term) begin
            s_return_exponent <= s_issue_exponent;
            s_return_first <= s_issue_first;
            s_return_last <= s_issue_last;
        end
    end

    // SCORE PRODUCTS
    wire [47:0] s_product = s_return_m2 ? m2_product : m1_product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            mul_valid <= 1'b0;
        end else begin
            term_valid <= s_return_term;
            mul_valid <= s_return_compare;
        end
    end

    always @(posedge clk) begin
        if (s_return_term | s_return_compare) begin
            product_value <= s_product;
        end

        if (s_return_term) begin
            term_exponent <= s_return_exponent;
            term_first <= s_return_first;
            term_last <= s_return_last;
        end
    end

    // MULTIPLIERS
    wire [23:0] f_operand = f_pivot << f_scale;
    wire [23:0] g_operand = {1'b0, g_read};
    wire [23:0] t_operand_a = (t_index_a == 3'd0) ? y_copy : t_slot_a;
    wire [23:0] t_operand_b = (t_index_b == 3'd0) ? y_copy : t_slot_b;

    wire m1_f = f_go & ~f_on_m2;
    wire m2_f = f_go & f_on_m2;
    wire m1_t = t_go & ~s_on_m2;
    wire m2_t = t_go & s_on_m2;
    wire m1_c = c_go & ~s_on_m2;
    wire m2_c = c_go & s_on_m2;

    // The selects are one-hot by the slot allocation above. Operands that stay
    // from one R product to the next are not reloaded: x_trim for M1 and the
    // seed for M2 in cycle 5, H for both in cycle 9.
    wire m1_a_load = r_go | r_stage[3] | r_stage[7] | r_stage[8] | m1_f | m1_t | m1_c;
    wire m1_b_load = r_go | r_stage[3] | r_stage[4] | r_stage[7] | m1_f | m1_t | m1_c;
    wire m2_a_load = r_go | r_stage[3] | r_stage[4] | r_stage[7] | (r_stage[8] & r_down) | m2_f | m2_t | m2_c;
    wire m2_b_load = r_go | r_stage[3] | r_stage[7] | m2_f | m2_t | m2_c;

    wire [23:0] m1_a_next = ({24{r_go}} & start_v)
                          | ({24{r_stage[3]}} & {1'b0, x_trim})
                          | ({24{r_stage[7]}} & a_product)
                          | ({24{r_stage[8]}} & {1'b0, x_product})
                          | ({24{m1_f}} & f_operand)
                          | ({24{m1_t}} & t_operand_a)
                          | ({24{m1_c}} & mul_a);
    wire [23:0] m1_b_next = ({24{r_go}} & start_v)
                          | ({24{r_stage[3]}} & {2'd0, seed_table_square})
                          | ({24{r_stage[4]}} & {13'd0, seed})
                          | ({24{r_stage[7]}} & newton_h)
                          | ({24{m1_f}} & g_operand)
                          | ({24{m1_t}} & t_operand_b)
                          | ({24{m1_c}} & mul_b);
    wire [23:0] m2_a_next = ({24{r_go}} & start_a)
                          | ({24{r_stage[3]}} & a_scaled)
                          | ({24{r_stage[4]}} & v_scaled)
                          | ({24{r_stage[7]}} & v_product)
                          | ({24{r_stage[8] & r_down}} & {13'd0, seed})
                          | ({24{m2_f}} & f_operand)
                          | ({24{m2_t}} & t_operand_a)
                          | ({24{m2_c}} & mul_a);
    wire [23:0] m2_b_next = ({24{r_go}} & start_a)
                          | ({24{r_stage[3]}} & {13'd0, seed_table})
                          | ({24{r_stage[7]}} & newton_h)
                          | ({24{m2_f}} & g_operand)
                          | ({24{m2_t}} & t_operand_b)
                          | ({24{m2_c}} & mul_b);

    wire       m1_bias_on = r_stage[4] | r_stage[7] | r_stage[8] | m1_f | m1_t;
    wire [5:0] m1_bias_shift = ({6{r_stage[4]}} & 6'd10)
                             | ({6{r_stage[7]}} & 6'd22)
                             | ({6{r_stage[8]}} & (6'd42 - {1'b0, exponent}))
                             | ({6{m1_f}} & 6'd21)
                             | ({6{m1_t}} & 6'd15);
    wire       m2_bias_on = r_stage[3] | r_stage[4] | r_stage[7] | (r_stage[8] & r_down) | m2_f | m2_t;
    wire [5:0] m2_bias_shift = ({6{r_stage[3] | r_stage[4] | (r_stage[8] & r_down)}} & 6'd10)
                             | ({6{r_stage[7]}} & 6'd22)
                             | ({6{m2_f}} & 6'd21)
                             | ({6{m2_t}} & 6'd15);

    rot_mult multiplier_1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (m1_r_load | m1_f | m1_t | m1_c),
        .a_load     (m1_a_load),
        .a_next     (m1_a_next),
        .b_load     (m1_b_load),
        .b_next     (m1_b_next),
        .bias_on    (m1_bias_on),
        .bias_shift (m1_bias_shift),
        .product    (m1_product)
    );

    rot_mult multiplier_2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (m2_r_load | m2_f | m2_t | m2_c),
        .a_load     (m2_a_load),
        .a_next     (m2_a_next),
        .b_load     (m2_b_load),
        .b_next     (m2_b_next),
        .bias_on    (m2_bias_on),
        .bias_shift (m2_bias_shift),
        .product    (m2_product)
    );

    // BROADCAST
    // The F slots go out after the first five score terms, which read slots 0
    // to 2; the next column's pivots then refill the slots behind the other four.
    wire       r_offer = (rr_valid & ~(bc_valid & bc_select[0])) | identity_go | r_stage[9];
    wire       r_offer_down = identity_go ? 1'b0 : (r_stage[9] ? r_down : rr_down);
    wire       f_offer = (&f_done) & (term_count > 4'd4) & ~f_posted & ~f_sent;
    wire       bc_go_r = r_offer & (r_offer_down ? bc_ready[1] : bc_ready[0]);
    wire       bc_go_f = f_offer & bc_ready[2] & ~bc_go_r;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bc_valid <= 1'b0;
            bc_kind <= KIND_U;
            bc_select <= 2'd0;
        end else begin
            bc_valid <= bc_go_r | bc_go_f;
            bc_select <= {bc_go_f, bc_go_r};
            if (bc_go_f) begin
                bc_kind <= KIND_F;
            end else if (r_offer_down) begin
                bc_kind <= KIND_D;
            end else begin
                bc_kind <= KIND_U;
            end
        end
    end

    wire [119:0] f_data = {f_value[4], f_value[3], f_value[2], f_value[1], f_value[0]};
    wire [29:0]  f_shift = {f_exponent[4], f_exponent[3], f_exponent[2], f_exponent[1], f_exponent[0]};
    wire [4:0]   rr_col = rr_down ? d_col : u_col;

    assign bc_col = ({5{bc_select[0]}} & rr_col) | ({5{bc_select[1]}} & f_col);
    assign bc_data = ({120{bc_select[0]}} & {72'd0, rr_sine, rr_cosine}) | ({120{bc_select[1]}} & f_data);
    assign bc_shift = ({30{bc_select[0]}} & {25'd0, rr_shift}) | ({30{bc_select[1]}} & f_shift);

    assign busy = pending_valid | u_busy | d_busy | (|r_stage) | rr_valid | (|f_full) | f_posted | (term_count != 4'd0)
                | bc_valid | diag_valid | f_issue | f_return | s_issue_term | s_issue_compare | s_return_term
                | s_return_compare | term_valid | mul_valid | mul_req;

    // PROTOCOL CHECKS
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!(arrive_u & u_busy));
            assert (!(arrive_d & d_busy));
            assert (!(arrive_f & (f_count == 3'd0) & (|f_full)));
            assert (!(arrive_f & f_return & (f_count == f_return_slot)));
            assert (!(arrive_f & f_posted & (f_count == 3'd3) & ((term_count < 4'd6) | ((term_count == 4'd6) & ~t_go))));
            assert (!(arrive_f & f_posted & (f_count == 3'd4) & ~((term_count == 4'd8) & t_go)));
            assert (!(adopt_u & ~pending_valid));
            assert (!(pixel_go & pending_valid & ~adopt_u));
            assert (!(identity_go & r1_valid[identity_entry]));
            assert (!(root_write & r1_valid[r_entry]));
            assert (!(reciprocal_write & d_solve & g_valid[r_entry]));
            assert (!(r_stage[6] & (p1_offset[19:11] != 9'd0) & (p1_offset[19:11] != 9'h1ff)));
        end
    end

endmodule
