// Partition solve unit
module pnc_solve #(
    parameter LEAK_TAPS = 1
) (
    input  wire                                  core_clk,
    input  wire                                  rst_n,
    input  wire                                  start,
    input  wire [2:0]                            taps,
    input  wire [3:0]                            iterations,
    // The port name is fixed by the partition; Verilator notes it only for its C++ model
    /* verilator lint_off SYMRSVDWORD */
    input  wire                                  reference,
    /* verilator lint_on SYMRSVDWORD */
    input  wire [((2*LEAK_TAPS+1)*(2*LEAK_TAPS+2)/2)*24-1:0] sum_r,
    input  wire [(2*LEAK_TAPS+1)*54-1:0]         sum_ry,
    input  wire [(2*LEAK_TAPS+1)*54-1:0]         sum_s,
    // Bit 0 of T and G never reaches t and g
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [83:0]                           sum_t,
    input  wire [41:0]                           sum_g,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [9:0]                            sum_d,
    input  wire                                  common_valid,
    input  wire [37:0]                           common_data,
    output reg                                   est_valid,
    output reg  [31:0]                           est_data,
    output reg                                   done,
    output wire [(2*LEAK_TAPS+1)*36-1:0]         tap_w,
    output wire [35:0]                           beta
);

    localparam L = LEAK_TAPS;
    localparam N = 2 * L + 1;
    localparam COLS = N + 2;
    localparam CELLS = N * COLS;
    localparam PAIRS = N * (N + 1) / 2;
    localparam CONV = (PAIRS > 2 * N + 2) ? PAIRS : 2 * N + 2;
    localparam FULL_JOBS = 2 * L - 1;
    localparam SIDE_JOBS = 2 * N;
    localparam TAG = 11;

    localparam integer LAST = N - 1;
    localparam integer SIDE_TAPS = 2 * L;
    localparam integer SIDE_LAST = 2 * L - 1;
    localparam integer T_INDEX = 2 * N;
    localparam integer G_INDEX = 2 * N + 1;
    localparam integer CONV_END = CONV + 2;
    localparam integer FULL_END = FULL_JOBS - 1;

    // Sized forms of the loop limits
    localparam [2:0] L_TAP = L[2:0];
    localparam [2:0] N_COL = N[2:0];
    localparam [2:0] S_COL = COLS[2:0] - 3'd1;
    localparam [2:0] LAST_ROW = LAST[2:0];
    localparam [2:0] LAST_SIDE_TAP = SIDE_LAST[2:0];
    localparam [3:0] TWO_L = SIDE_TAPS[3:0];
    localparam [4:0] N_STEP = N[4:0];
    localparam [4:0] S_END = T_INDEX[4:0];
    localparam [4:0] T_STEP = T_INDEX[4:0];
    localparam [4:0] G_STEP = G_INDEX[4:0];
    localparam [4:0] PAIR_STEPS = PAIRS[4:0];
    localparam [4:0] CONV_LAST = CONV_END[4:0];
    localparam [4:0] CONV_STEPS = CONV[4:0];
    localparam [3:0] FULL_LAST = FULL_END[3:0];
    localparam [3:0] SIDE_COUNT = SIDE_JOBS[3:0];
    localparam [5:0] ROW_CELLS = COLS[5:0];

    // Sequencer states
    localparam ST_IDLE     = 6'd0;
    localparam ST_CONV     = 6'd1;
    localparam ST_PIV_NORM = 6'd2;
    localparam ST_REC_INIT = 6'd3;
    localparam ST_REC_E    = 6'd4;
    localparam ST_REC_X    = 6'd5;
    localparam ST_REC_END  = 6'd6;
    localparam ST_SCALE    = 6'd7;
    localparam ST_ELIM     = 6'd8;
    localparam ST_ELIM_END = 6'd9;
    localparam ST_PRE_NORM = 6'd10;
    localparam ST_PH_Q     = 6'd11;
    localparam ST_PH_QN    = 6'd12;
    localparam ST_RS_INIT  = 6'd13;
    localparam ST_RS_A     = 6'd14;
    localparam ST_RS_B     = 6'd15;
    localparam ST_RS_Y     = 6'd16;
    localparam ST_PH_F     = 6'd17;
    localparam ST_PH_END   = 6'd18;
    localparam ST_IT_C     = 6'd19;
    localparam ST_IT_EST   = 6'd20;
    localparam ST_IT_BULK  = 6'd21;
    localparam ST_IT_WAIT  = 6'd22;
    localparam ST_IT_W     = 6'd23;
    localparam ST_IT_C0    = 6'd24;
    localparam ST_IT_P6    = 6'd25;
    localparam ST_IT_ACC   = 6'd26;
    localparam ST_IT_BETA  = 6'd27;
    localparam ST_IT_END   = 6'd28;
    localparam ST_T_Q      = 6'd29;
    localparam ST_T_QN     = 6'd30;
    localparam ST_T_WL     = 6'd31;
    localparam ST_T_WV     = 6'd32;
    localparam ST_T_WI     = 6'd33;
    localparam ST_T_END    = 6'd34;

    // Result destinations
    localparam D_NONE = 4'd0;
    localparam D_E    = 4'd1;
    localparam D_X    = 4'd2;
    localparam D_T    = 4'd3;
    localparam D_Q    = 4'd4;
    localparam D_C    = 4'd5;
    localparam D_P6   = 4'd6;
    localparam D_BETA = 4'd7;
    localparam D_REF  = 4'd8;
    localparam D_P    = 4'd9;
    localparam D_W    = 4'd10;
    localparam D_M    = 4'd11;
    localparam D_EST  = 4'd12;

    // Result lane operations
    localparam OP_NONE  = 3'd0;
    localparam OP_PASS  = 3'd1;
    localparam OP_SUBR  = 3'd2;
    localparam OP_SUBK  = 3'd3;
    localparam OP_HALF  = 3'd4;
    localparam OP_ADD   = 3'd5;
    localparam OP_EST   = 3'd6;
    localparam OP_SCALE = 3'd7;

    // Constants of the lane subtractors
    localparam K_ZERO  = 3'd0;
    localparam K_65536 = 3'd1;
    localparam K_92521 = 3'd2;
    localparam K_72090 = 3'd3;
    localparam K_98304 = 3'd4;

    localparam [17:0] C_61682 = 18'd61682;
    localparam [17:0] C_40960 = 18'd40960;
    localparam [17:0] C_ONE   = 18'd32768;

    // Clamp to the solve word
    function [17:0] sat18;
        input [27:0] v;
        begin
            if (v[27:17] == {11{v[27]}})
                sat18 = v[17:0];
            else if (v[27])
                sat18 = 18'h20000;
            else
                sat18 = 18'h1ffff;
        end
    endfunction

    // Build a result tag
    function [TAG-1:0] make_tag;
        input [3:0] dest;
        input [2:0] row;
        input [2:0] col;
        input       part;
        begin
            make_tag = {dest, row, col, part};
        end
    endfunction

    // Find the result lanes that write one register part, among those that can
    function [3:0] lane_hits;
        input [4*TAG-1:0] tags;
        input [3:0]       writes;
        input [3:0]       sources;
        input [3:0]       dest;
        input [2:0]       row;
        input [2:0]       col;
        input             part;
        input             use_row;
        input             use_col;
        integer           v;
        begin
            for (v = 0; v < 4; v = v + 1)
                lane_hits[v] = sources[v] && writes[v]
                    && (tags[v*TAG+7 +: 4] == dest)
                    && (!use_row || (tags[v*TAG+4 +: 3] == row))
                    && (!use_col || (tags[v*TAG+1 +: 3] == col))
                    && (tags[v*TAG] == part);
        end
    endfunction

    // Take the first hitting lane
    function [17:0] lane_pick;
        input [3:0]  hits;
        input [71:0] results;
        begin
            if (hits[0])
                lane_pick = results[17:0];
            else if (hits[1])
                lane_pick = results[35:18];
            else if (hits[2])
                lane_pick = results[53:36];
            else if (hits[3])
                lane_pick = results[71:54];
            else
                lane_pick = 18'd0;
        end
    endfunction

    // Sequencer registers
    wire        issue;
    reg  [5:0]  state;
    reg  [2:0]  pivot;
    reg  [2:0]  row;
    reg  [2:0]  col;
    reg  [1:0]  count;
    reg  [3:0]  iteration;
    reg  [3:0]  job;
    reg         job_part;
    reg  [3:0]  side;
    reg  [4:0]  conv_step;
    reg  [2:0]  pair_row;
    reg  [2:0]  pair_col;
    reg  [2:0]  acc_step;
    reg  [2:0]  tap_step;
    reg         taps_mode;
    reg         prechain;
    reg         first_round;
    reg  [3:0]  exponent;
    reg  [3:0]  image_shift;
    reg  [3:0]  timer;
    reg  [1:0]  pending_a;
    reg  [1:0]  pending_b;
    reg         common_wait;
    reg         common_have;
    reg  [37:0] common_q;

    // Scalars
    reg  [17:0] chain_x0;
    reg  [17:0] chain_x1;
    reg  [17:0] chain_t0;
    reg  [17:0] chain_t1;
    reg  [17:0] chain_q0;
    reg  [17:0] chain_q1;
    reg  [17:0] beta_i;
    reg  [17:0] beta_q;
    reg  [17:0] ref_i;
    reg  [17:0] ref_q;
    reg  [17:0] phasor_i;
    reg  [17:0] phasor_q;
    reg  [17:0] w_i;
    reg  [17:0] w_q;
    reg  [17:0] magnitude;
    reg  [17:0] acc_i;
    reg  [17:0] acc_q;
    reg  [17:0] p6_hold_i;
    reg  [17:0] p6_hold_q;
    reg  [17:0] target_i;
    reg  [17:0] target_q;
    reg  [17:0] gain;
    reg  [17:0] gain_recip;
    reg  [4:0]  gain_shift;

    // Register banks, flattened
    wire [CELLS*18-1:0] mat_i;
    wire [CELLS*18-1:0] mat_q;
    wire [N*18-1:0]     bs_i;
    wire [N*18-1:0]     bs_q;
    wire [N*18-1:0]     c_i;
    wire [N*18-1:0]     c_q;
    wire [N*18-1:0]     p6_i;
    wire [N*18-1:0]     p6_q;

    // Post unit interface
    wire [4*TAG-1:0]    post_tag;
    wire [3:0]          post_write;
    wire [71:0]         post_result;
    wire                post_done_a;
    wire                post_done_b;

    // Normaliser outputs
    wire                norm_busy0;
    wire                norm_busy1;
    wire [17:0]         polar_i0;
    wire [17:0]         polar_q0;
    // The magnitude, and so the polar shift, is taken of chain 1 only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4:0]          polar_shift0;
    /* verilator lint_on UNUSEDSIGNAL */
    wire                polar_zero0;
    wire [17:0]         unit0;
    wire [4:0]          unit_shift0;
    wire [17:0]         polar_i1;
    wire [17:0]         polar_q1;
    wire [4:0]          polar_shift1;
    wire                polar_zero1;
    wire [17:0]         unit1;
    wire [4:0]          unit_shift1;

    wire idle_a = (pending_a == 2'd0);
    wire idle_all = (pending_a == 2'd0) && (pending_b == 2'd0);
    wire free = (timer == 4'd0);

    // Tap activity
    wire [7:0] tap_on;
    genvar gi;
    generate
        for (gi = N; gi < 8; gi = gi + 1) begin : g_tap_none
            assign tap_on[gi] = 1'b0;
        end
        for (gi = 0; gi < N; gi = gi + 1) begin : g_tap_on
            localparam integer GAP = (gi < L) ? L - gi : gi - L;
            localparam [2:0] DISTANCE = GAP[2:0];
            if (gi == L) begin : g_centre
                assign tap_on[gi] = 1'b1;
            end else begin : g_side
                assign tap_on[gi] = (taps >= DISTANCE);
            end
        end
    endgenerate

    // Job list: c for the side taps, then their image terms. The first 2L - 1 jobs run
    // as full rounds before the combined vector arrives, the rest as halves on lane B
    // beside the square-root chains. A half is fetched as soon as the previous round
    // issues, so an image term must come at least three halves after its own c.
    wire       job_p6 = (job >= TWO_L);
    wire [2:0] job_rel = job_p6 ? job[2:0] - TWO_L[2:0] : job[2:0];
    wire [2:0] job_tap = (job_rel < L_TAP) ? job_rel : job_rel + 3'd1;
    wire [2:0] tap_index = (tap_step < L_TAP) ? tap_step : tap_step + 3'd1;
    wire       side_on = !prechain && (side < SIDE_COUNT);

    // Register file read indices
    reg  [2:0] era_row;
    reg  [2:0] era_col;
    reg  [2:0] erb_row;
    reg  [2:0] erb_col;
    reg  [2:0] c_index;
    reg  [2:0] bs_index;

    always @* begin
        era_row = 3'd0;
        era_col = 3'd0;
        erb_row = 3'd0;
        erb_col = 3'd0;
        c_index = L_TAP;
        bs_index = L_TAP;
        case (state)
            ST_ELIM: begin
                era_row = row;
                era_col = pivot;
                erb_row = pivot;
                erb_col = col;
            end
            ST_SCALE: begin
                era_row = pivot;
                era_col = col;
                erb_row = pivot;
                erb_col = (col == S_COL) ? col : col + 3'd1;
            end
            ST_PIV_NORM: begin
                era_row = pivot;
                era_col = pivot;
            end
            ST_PRE_NORM: begin
                era_row = L_TAP;
                era_col = N_COL;
            end
            ST_IT_C: begin
                erb_row = L_TAP;
                erb_col = S_COL;
            end
            ST_T_WV, ST_T_WI: begin
                c_index = tap_index;
            end
            ST_IT_BULK, ST_RS_INIT, ST_RS_A, ST_RS_B, ST_RS_Y: begin
                erb_row = job_tap;
                erb_col = S_COL;
                c_index = job_p6 ? job_tap : L_TAP;
                bs_index = job_tap;
            end
            default: begin
                c_index = L_TAP;
            end
        endcase
    end

    wire [5:0]  era_cell = {3'd0, era_row} * ROW_CELLS + {3'd0, era_col};
    wire [5:0]  erb_cell = {3'd0, erb_row} * ROW_CELLS + {3'd0, erb_col};

    // Register the read indices; they lag the cycle after the state or a counter moves
    reg  [5:0]  era_cell_q;
    reg  [5:0]  erb_cell_q;
    reg  [2:0]  c_index_q;
    reg  [2:0]  bs_index_q;
    reg  [5:0]  state_q;
    reg         issue_q;
    wire        index_fresh = (state_q == state) && !issue_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            era_cell_q <= 6'd0;
            erb_cell_q <= 6'd0;
            c_index_q <= 3'd0;
            bs_index_q <= 3'd0;
            state_q <= ST_IDLE;
            issue_q <= 1'b0;
        end else begin
            era_cell_q <= era_cell;
            erb_cell_q <= erb_cell;
            c_index_q <= c_index;
            bs_index_q <= bs_index;
            state_q <= state;
            issue_q <= issue;
        end
    end

    wire [17:0] era_i = mat_i[era_cell_q*18 +: 18];
    wire [17:0] era_q = mat_q[era_cell_q*18 +: 18];
    wire [17:0] erb_i = mat_i[erb_cell_q*18 +: 18];
    wire [17:0] erb_q = mat_q[erb_cell_q*18 +: 18];
    wire [17:0] cr_i = c_i[c_index_q*18 +: 18];
    wire [17:0] cr_q = c_q[c_index_q*18 +: 18];
    wire [17:0] bsr_i = bs_i[bs_index_q*18 +: 18];
    wire [17:0] bsr_q = bs_q[bs_index_q*18 +: 18];

    // Post read port, the operand of a subtracting lane
    wire [5:0]  erp_cell;
    wire [17:0] erp_i = mat_i[erp_cell*18 +: 18];
    wire [17:0] erp_q = mat_q[erp_cell*18 +: 18];
    wire [17:0] operand_a = erp_i;
    wire [17:0] operand_b = post_tag[3*TAG] ? erp_q : erp_i;

    // Complex operands of the product rounds, fetched a cycle before issue
    reg  [17:0] fetch_a_i;
    reg  [17:0] fetch_a_q;
    reg  [17:0] fetch_b_i;
    reg  [17:0] fetch_b_q;
    reg  [17:0] a_i;
    reg  [17:0] a_q;
    reg  [17:0] b_i;
    reg  [17:0] b_q;
    reg  [17:0] fetch_r;
    reg  [17:0] r_value;
    reg         conj_a;
    reg         conj_b;

    always @* begin
        fetch_a_i = beta_i;
        fetch_a_q = beta_q;
        fetch_b_i = erb_i;
        fetch_b_q = erb_q;
        fetch_r = chain_x0;
        conj_a = 1'b0;
        conj_b = 1'b0;
        case (state)
            ST_ELIM, ST_SCALE, ST_PIV_NORM, ST_PRE_NORM: begin
                fetch_a_i = era_i;
                fetch_a_q = era_q;
            end
            ST_IT_EST: begin
                fetch_a_i = cr_i;
                fetch_a_q = cr_q;
                fetch_b_i = ref_i;
                fetch_b_q = ref_q;
                conj_b = 1'b1;
            end
            ST_IT_W: begin
                fetch_a_i = phasor_i;
                fetch_a_q = phasor_q;
                fetch_b_i = ref_i;
                fetch_b_q = ref_q;
            end
            ST_IT_C0: begin
                fetch_a_i = w_i;
                fetch_a_q = w_q;
                fetch_r = magnitude;
            end
            ST_IT_P6: begin
                fetch_a_i = bsr_i;
                fetch_a_q = bsr_q;
                fetch_b_i = cr_i;
                fetch_b_q = cr_q;
                conj_a = 1'b1;
            end
            ST_IT_BETA: begin
                fetch_a_i = acc_i;
                fetch_a_q = acc_q;
                fetch_r = gain_recip;
            end
            ST_T_WL: begin
                fetch_a_i = w_i;
                fetch_a_q = w_q;
            end
            ST_T_Q: begin
                fetch_a_i = cr_i;
                fetch_a_q = cr_q;
                fetch_b_i = cr_i;
                fetch_b_q = cr_q;
            end
            ST_T_WV, ST_T_WI: begin
                fetch_a_i = cr_i;
                fetch_a_q = cr_q;
                fetch_b_i = w_i;
                fetch_b_q = w_q;
            end
            ST_IT_BULK, ST_RS_INIT, ST_RS_A, ST_RS_B, ST_RS_Y: begin
                if (job_p6) begin
                    fetch_a_i = bsr_i;
                    fetch_a_q = bsr_q;
                    fetch_b_i = cr_i;
                    fetch_b_q = cr_q;
                    conj_a = 1'b1;
                end
            end
            default: begin
                conj_a = 1'b0;
            end
        endcase
    end

    // Round issue: slot operands and result lane set-up
    reg              round;
    reg              fetch_ready;
    reg              issue_ready;
    reg              fetched;
    reg  [3:0]       plan_slot_on;
    reg  [2:0]       plan_pick_x0;
    reg  [2:0]       plan_pick_y0;
    reg  [2:0]       plan_pick_x1;
    reg  [2:0]       plan_pick_y1;
    reg  [2:0]       plan_pick_x2;
    reg  [2:0]       plan_pick_y2;
    reg  [2:0]       plan_pick_x3;
    reg  [2:0]       plan_pick_y3;
    reg  [3:0]       plan_slot_neg;
    reg  [3:0]       plan_slot_bias;
    reg  [1:0]       plan_lanes;
    reg  [1:0]       plan_lane_pair;
    reg  [11:0]      plan_lane_op;
    reg  [11:0]      plan_lane_constant;
    reg  [9:0]       plan_lane_shift;
    reg  [4*TAG-1:0] plan_lane_tag;

    // Slot operand sources
    localparam X_A = 3'd0;
    localparam X_B = 3'd1;
    localparam X_K = 3'd2;
    localparam X_U = 3'd3;
    localparam X_X = 3'd4;
    localparam X_P = 3'd5;
    localparam X_Q = 3'd6;
    localparam Y_B   = 3'd0;
    localparam Y_BX  = 3'd1;
    localparam Y_R   = 3'd2;
    localparam Y_U   = 3'd3;
    localparam Y_X   = 3'd4;
    localparam Y_T   = 3'd5;
    localparam Y_P   = 3'd6;
    // Code 7 is chain 0 x on slot 1 and the constant one on slots 2 and 3
    localparam Y_X0  = 3'd7;
    localparam Y_ONE = 3'd7;

    // Chain 1 takes recip(g) beside the first pivot, and mag(c0) beside phasor(V)
    wire chain1_recip = (pivot == 3'd0) && !taps_mode;
    wire chain1_polar = !prechain;
    wire [4:0] half_shift0 = {unit_shift0[4], unit_shift0[4:1]};
    wire [4:0] half_shift1 = {unit_shift1[4], unit_shift1[4:1]};
    wire [4:0] mag_shift1 = half_shift1 - polar_shift1;
    wire [4:0] tap_shift = unit_shift0 - 5'd3;
    wire [3:0] job_dest = job_p6 ? D_P6 : D_C;
    wire [2:0] job_op = job_p6 ? OP_PASS : OP_SUBR;

    // Set lane B to one part of the current job
    task side_half;
        input part;
        begin
            plan_slot_on[3:2] = 2'b11;
            plan_lanes[1] = 1'b1;
            plan_lane_pair[1] = 1'b1;
            plan_slot_bias[2] = 1'b1;
            plan_pick_x2 = X_A;
            plan_pick_x3 = X_A;
            if (!part) begin
                plan_pick_y2 = Y_B;
                plan_pick_y3 = Y_B;
                plan_slot_neg[3] = !(conj_a ^ conj_b);
            end else begin
                plan_pick_y2 = Y_BX;
                plan_pick_y3 = Y_BX;
                plan_slot_neg[2] = conj_b;
                plan_slot_neg[3] = conj_a;
            end
            plan_lane_op[11:9] = job_op;
            plan_lane_tag[3*TAG +: TAG] = make_tag(job_dest, job_tap, N_COL, part);
        end
    endtask

    // Set all four slots to one complex product
    task full_cmul;
        input [2:0] op;
        input [3:0] dest;
        input [2:0] index_row;
        input [2:0] index_col;
        begin
            plan_slot_on = 4'b1111;
            plan_lanes = 2'b11;
            plan_lane_pair = 2'b11;
            plan_slot_bias = 4'b0101;
            plan_pick_x0 = X_A;
            plan_pick_y0 = Y_B;
            plan_pick_x1 = X_A;
            plan_pick_y1 = Y_B;
            plan_pick_x2 = X_A;
            plan_pick_y2 = Y_BX;
            plan_pick_x3 = X_A;
            plan_pick_y3 = Y_BX;
            plan_slot_neg = {conj_a, conj_b, !(conj_a ^ conj_b), 1'b0};
            plan_lane_op = {op, OP_NONE, OP_NONE, op};
            plan_lane_tag = {make_tag(dest, index_row, index_col, 1'b1), {TAG{1'b0}},
                        {TAG{1'b0}}, make_tag(dest, index_row, index_col, 1'b0)};
        end
    endtask

    // Set lane A to a complex value times a real
    task real_times;
        input [2:0] op;
        input [3:0] dest;
        input [2:0] index_row;
        input [2:0] index_col;
        begin
            plan_slot_on[1:0] = 2'b11;
            plan_lanes[0] = 1'b1;
            plan_slot_bias[1:0] = 2'b11;
            plan_pick_x0 = X_A;
            plan_pick_y0 = Y_R;
            plan_pick_x1 = X_A;
            plan_pick_y1 = Y_R;
            plan_lane_op[5:0] = {op, op};
            plan_lane_tag[2*TAG-1:0] = {make_tag(dest, index_row, index_col, 1'b1),
                                   make_tag(dest, index_row, index_col, 1'b0)};
        end
    endtask

    // Set the chain slots, one per active chain
    task chain_step;
        input [2:0]  pick_x;
        input [2:0]  pick_y;
        input        second;
        input [2:0]  op;
        input [2:0]  constant;
        input [3:0]  dest;
        begin
            plan_slot_on[1:0] = {second, 1'b1};
            plan_lanes[0] = 1'b1;
            plan_slot_bias[1:0] = 2'b11;
            plan_pick_x0 = pick_x;
            plan_pick_y0 = pick_y;
            plan_pick_x1 = pick_x;
            plan_pick_y1 = pick_y;
            plan_lane_op[5:0] = {second ? op : OP_NONE, op};
            plan_lane_constant[5:0] = {constant, constant};
            plan_lane_tag[2*TAG-1:0] = {make_tag(dest, 3'd0, 3'd0, 1'b1), make_tag(dest, 3'd0, 3'd0, 1'b0)};
        end
    endtask

    always @* begin
        issue_ready = 1'b0;
        fetch_ready = 1'b1;
        round = 1'b1;
        plan_slot_on = 4'b0000;
        plan_pick_x0 = X_A;
        plan_pick_y0 = Y_B;
        plan_pick_x1 = X_A;
        plan_pick_y1 = Y_B;
        plan_pick_x2 = X_A;
        plan_pick_y2 = Y_B;
        plan_pick_x3 = X_A;
        plan_pick_y3 = Y_B;
        plan_slot_neg = 4'b0000;
        plan_slot_bias = 4'b0000;
        plan_lanes = 2'b00;
        plan_lane_pair = 2'b00;
        plan_lane_op = {4{OP_NONE}};
        plan_lane_constant = {4{K_ZERO}};
        plan_lane_shift = 10'd0;
        plan_lane_tag = {4*TAG{1'b0}};
        case (state)
            ST_REC_INIT: begin
                issue_ready = !norm_busy0 && !norm_busy1 && idle_a;
                chain_step(X_K, Y_U, chain1_recip, OP_SUBK, K_92521, D_X);
            end
            ST_REC_E: begin
                issue_ready = idle_a;
                chain_step(X_U, Y_X, chain1_recip, OP_SUBK, K_65536, D_T);
            end
            ST_REC_X: begin
                issue_ready = idle_a;
                chain_step(X_X, Y_T, chain1_recip, OP_PASS, K_ZERO, D_X);
            end
            ST_SCALE: begin
                issue_ready = free;
                plan_lane_shift = {unit_shift0, unit_shift0};
                real_times(OP_SCALE, D_E, pivot, col);
                if (col != S_COL) begin
                    plan_slot_on[3:2] = 2'b11;
                    plan_lanes[1] = 1'b1;
                    plan_slot_bias[3:2] = 2'b11;
                    plan_pick_x2 = X_B;
                    plan_pick_y2 = Y_R;
                    plan_pick_x3 = X_B;
                    plan_pick_y3 = Y_R;
                    plan_lane_op[11:6] = {OP_SCALE, OP_SCALE};
                    plan_lane_tag[4*TAG-1:2*TAG] = {make_tag(D_E, pivot, col + 3'd1, 1'b1),
                                               make_tag(D_E, pivot, col + 3'd1, 1'b0)};
                end
            end
            ST_ELIM: begin
                fetch_ready = !first_round || idle_all;
                issue_ready = free;
                full_cmul(OP_SUBR, D_E, row, col);
            end
            ST_PH_Q: begin
                issue_ready = !norm_busy0 && !norm_busy1 && free;
                plan_slot_on = {chain1_polar, chain1_polar, 2'b11};
                plan_lanes = {chain1_polar, 1'b1};
                plan_slot_bias = 4'b1111;
                plan_pick_x0 = X_P;
                plan_pick_y0 = Y_P;
                plan_pick_x1 = X_P;
                plan_pick_y1 = Y_P;
                plan_pick_x2 = X_P;
                plan_pick_y2 = Y_P;
                plan_pick_x3 = X_P;
                plan_pick_y3 = Y_P;
                plan_lane_op = {OP_NONE, chain1_polar ? OP_ADD : OP_NONE, OP_NONE, OP_ADD};
                plan_lane_tag = {{TAG{1'b0}}, make_tag(D_Q, 3'd0, 3'd0, 1'b1),
                            {TAG{1'b0}}, make_tag(D_Q, 3'd0, 3'd0, 1'b0)};
            end
            ST_RS_INIT: begin
                issue_ready = !norm_busy0 && !norm_busy1;
                chain_step(X_K, Y_U, chain1_polar, OP_SUBK, K_72090, D_X);
                if (side_on)
                    side_half(job_part);
            end
            ST_RS_A: begin
                issue_ready = idle_a;
                chain_step(X_X, Y_X, chain1_polar, OP_PASS, K_ZERO, D_T);
                if (side_on)
                    side_half(job_part);
            end
            ST_RS_B: begin
                issue_ready = idle_a;
                chain_step(X_U, Y_T, chain1_polar, OP_HALF, K_98304, D_T);
                if (side_on)
                    side_half(job_part);
            end
            ST_RS_Y: begin
                issue_ready = idle_a;
                chain_step(X_X, Y_T, chain1_polar, OP_PASS, K_ZERO, D_X);
                if (side_on)
                    side_half(job_part);
            end
            ST_PH_F: begin
                issue_ready = idle_a;
                plan_slot_on = {1'b0, chain1_polar, 2'b11};
                plan_lanes = {chain1_polar, 1'b1};
                plan_slot_bias = 4'b0111;
                plan_pick_x0 = X_P;
                plan_pick_y0 = Y_X;
                plan_pick_x1 = X_P;
                plan_pick_y1 = Y_X0;
                plan_pick_x2 = X_Q;
                plan_pick_y2 = Y_X;
                plan_lane_op = {OP_NONE, chain1_polar ? OP_SCALE : OP_NONE, OP_SCALE, OP_SCALE};
                plan_lane_shift = {mag_shift1, half_shift0};
                if (!prechain)
                    plan_lane_tag[2*TAG-1:0] = {make_tag(D_P, 3'd0, 3'd0, 1'b1), make_tag(D_P, 3'd0, 3'd0, 1'b0)};
                else if (reference)
                    plan_lane_tag[2*TAG-1:0] = {make_tag(D_REF, 3'd0, 3'd0, 1'b1), make_tag(D_REF, 3'd0, 3'd0, 1'b0)};
                else
                    plan_lane_tag[2*TAG-1:0] = {make_tag(D_NONE, 3'd0, 3'd0, 1'b1), make_tag(D_NONE, 3'd0, 3'd0, 1'b0)};
                plan_lane_tag[2*TAG +: TAG] = make_tag(D_M, 3'd0, 3'd0, 1'b0);
            end
            ST_IT_C: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                full_cmul(OP_SUBR, D_C, L_TAP, N_COL);
            end
            ST_IT_EST: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                full_cmul(OP_EST, D_EST, 3'd0, 3'd0);
            end
            ST_IT_BULK: begin
                issue_ready = free;
                full_cmul(job_op, job_dest, job_tap, N_COL);
            end
            ST_IT_W: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                full_cmul(OP_PASS, D_W, 3'd0, 3'd0);
            end
            ST_IT_C0: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                real_times(OP_PASS, D_C, L_TAP, 3'd0);
            end
            ST_IT_P6: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                full_cmul(OP_PASS, D_P6, L_TAP, 3'd0);
            end
            ST_IT_BETA: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                plan_lane_shift = {gain_shift, gain_shift};
                real_times(OP_SCALE, D_BETA, 3'd0, 3'd0);
            end
            ST_T_Q: begin
                fetch_ready = idle_all;
                issue_ready = 1'b1;
                plan_slot_on = 4'b1111;
                plan_lanes = 2'b11;
                plan_slot_bias = 4'b1111;
                plan_pick_x0 = X_A;
                plan_pick_y0 = Y_B;
                plan_pick_x1 = X_A;
                plan_pick_y1 = Y_B;
                plan_pick_x2 = X_A;
                plan_pick_y2 = Y_ONE;
                plan_pick_x3 = X_A;
                plan_pick_y3 = Y_ONE;
                plan_lane_op = {OP_SUBK, OP_PASS, OP_NONE, OP_ADD};
                plan_lane_tag = {make_tag(D_W, 3'd0, 3'd0, 1'b1), make_tag(D_W, 3'd0, 3'd0, 1'b0),
                            {TAG{1'b0}}, make_tag(D_Q, 3'd0, 3'd0, 1'b0)};
            end
            ST_T_WL: begin
                issue_ready = idle_a;
                plan_lane_shift = {tap_shift, tap_shift};
                real_times(OP_SCALE, D_C, L_TAP, 3'd0);
                plan_slot_on[3:2] = 2'b11;
                plan_lanes[1] = 1'b1;
                plan_slot_bias[3:2] = 2'b11;
                plan_pick_x2 = X_A;
                plan_pick_y2 = Y_R;
                plan_pick_x3 = X_A;
                plan_pick_y3 = Y_R;
                plan_lane_op[11:6] = {OP_SCALE, OP_SCALE};
                plan_lane_tag[4*TAG-1:2*TAG] = {make_tag(D_W, 3'd0, 3'd0, 1'b1), make_tag(D_W, 3'd0, 3'd0, 1'b0)};
            end
            ST_T_WV: begin
                fetch_ready = !first_round || idle_all;
                issue_ready = free;
                plan_lane_shift = {5'd3, 5'd3};
                full_cmul(OP_SCALE, D_C, tap_index, 3'd0);
            end
            ST_T_WI: begin
                fetch_ready = !first_round || idle_all;
                issue_ready = free;
                full_cmul(OP_SUBK, D_C, tap_index, 3'd0);
            end
            default: begin
                round = 1'b0;
            end
        endcase
    end

    // Fetch the operands, then issue the round a cycle or more later
    wire norm_fetch = (state == ST_PIV_NORM) || (state == ST_PRE_NORM);
    wire fetch = !fetched && index_fresh && ((round && fetch_ready) || norm_fetch);
    assign issue = round && fetched && issue_ready;

    // Round set-up, held from fetch to issue
    reg  [3:0]       slot_on;
    reg  [2:0]       pick_x0;
    reg  [2:0]       pick_y0;
    reg  [2:0]       pick_x1;
    reg  [2:0]       pick_y1;
    reg  [2:0]       pick_x2;
    reg  [2:0]       pick_y2;
    reg  [2:0]       pick_x3;
    reg  [2:0]       pick_y3;
    reg  [3:0]       slot_neg;
    reg  [3:0]       slot_bias;
    reg  [1:0]       lanes;
    reg  [1:0]       lane_pair;
    reg  [11:0]      lane_op;
    reg  [11:0]      lane_constant;
    reg  [9:0]       lane_shift;
    reg  [4*TAG-1:0] lane_tag;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            slot_on <= {4{1'b0}};
            pick_x0 <= {3{1'b0}};
            pick_y0 <= {3{1'b0}};
            pick_x1 <= {3{1'b0}};
            pick_y1 <= {3{1'b0}};
            pick_x2 <= {3{1'b0}};
            pick_y2 <= {3{1'b0}};
            pick_x3 <= {3{1'b0}};
            pick_y3 <= {3{1'b0}};
            slot_neg <= {4{1'b0}};
            slot_bias <= {4{1'b0}};
            lanes <= {2{1'b0}};
            lane_pair <= {2{1'b0}};
            lane_op <= {12{1'b0}};
            lane_constant <= {12{1'b0}};
            lane_shift <= {10{1'b0}};
            lane_tag <= {4*TAG{1'b0}};
        end else if (fetch) begin
                slot_on <= plan_slot_on;
                pick_x0 <= plan_pick_x0;
                pick_y0 <= plan_pick_y0;
                pick_x1 <= plan_pick_x1;
                pick_y1 <= plan_pick_y1;
                pick_x2 <= plan_pick_x2;
                pick_y2 <= plan_pick_y2;
                pick_x3 <= plan_pick_x3;
                pick_y3 <= plan_pick_y3;
                slot_neg <= plan_slot_neg;
                slot_bias <= plan_slot_bias;
                lanes <= plan_lanes;
                lane_pair <= plan_lane_pair;
                lane_op <= plan_lane_op;
                lane_constant <= plan_lane_constant;
                lane_shift <= plan_lane_shift;
                lane_tag <= plan_lane_tag;
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            fetched <= 1'b0;
            a_i <= 18'd0;
            a_q <= 18'd0;
            b_i <= 18'd0;
            b_q <= 18'd0;
            r_value <= 18'd0;
        end else begin
            if (fetch)
                fetched <= 1'b1;
            else if (issue || norm_fetch)
                fetched <= 1'b0;
            if (fetch) begin
                a_i <= fetch_a_i;
                a_q <= fetch_a_q;
                b_i <= fetch_b_i;
                b_q <= fetch_b_q;
                r_value <= fetch_r;
            end
        end
    end

    // Slot operand multiplexers
    wire [17:0] chain_constant = (state == ST_RS_INIT) ? C_40960 : C_61682;
    reg  [17:0] x0;
    reg  [17:0] y0;
    reg  [17:0] x1;
    reg  [17:0] y1;
    reg  [17:0] x2;
    reg  [17:0] y2;
    reg  [17:0] x3;
    reg  [17:0] y3;

    always @* begin
        case (pick_x0)
            X_K:     x0 = chain_constant;
            X_U:     x0 = unit0;
            X_X:     x0 = chain_x0;
            X_P:     x0 = polar_i0;
            default: x0 = a_i;
        endcase
        case (pick_y0)
            Y_R:     y0 = r_value;
            Y_U:     y0 = unit0;
            Y_X:     y0 = chain_x0;
            Y_T:     y0 = chain_t0;
            Y_P:     y0 = polar_i0;
            default: y0 = b_i;
        endcase
        case (pick_x1)
            X_K:     x1 = chain_constant;
            X_U:     x1 = unit1;
            X_X:     x1 = chain_x1;
            X_P:     x1 = polar_q0;
            default: x1 = a_q;
        endcase
        case (pick_y1)
            Y_R:     y1 = r_value;
            Y_U:     y1 = unit1;
            Y_X:     y1 = chain_x1;
            Y_T:     y1 = chain_t1;
            Y_P:     y1 = polar_q0;
            Y_X0:    y1 = chain_x0;
            default: y1 = b_q;
        endcase
        case (pick_x2)
            X_B:     x2 = b_i;
            X_P:     x2 = polar_i1;
            X_Q:     x2 = chain_q1;
            default: x2 = a_i;
        endcase
        case (pick_y2)
            Y_BX:    y2 = b_q;
            Y_R:     y2 = r_value;
            Y_X:     y2 = chain_x1;
            Y_P:     y2 = polar_i1;
            Y_ONE:   y2 = C_ONE;
            default: y2 = b_i;
        endcase
        case (pick_x3)
            X_B:     x3 = b_q;
            X_P:     x3 = polar_q1;
            default: x3 = a_q;
        endcase
        case (pick_y3)
            Y_BX:    y3 = b_i;
            Y_R:     y3 = r_value;
            Y_P:     y3 = polar_q1;
            Y_ONE:   y3 = C_ONE;
            default: y3 = b_q;
        endcase
    end

    // Matrix cell that lane 3 subtracts from
    wire [5:0]  issue_operand_cell = {3'd0, lane_tag[3*TAG+4 +: 3]} * ROW_CELLS + {3'd0, lane_tag[3*TAG+1 +: 3]};

    // Image terms of step 6, rounded at 2^(15 - k)
    wire        image_lane_a = (lane_tag[7 +: 4] == D_P6);
    wire        image_lane_b = (lane_tag[3*TAG+7 +: 4] == D_P6);

    // Multipliers
    wire [35:0] product0;
    wire [35:0] product1;
    wire [35:0] product2;
    wire [35:0] product3;

    pnc_seq_mult u_mult0 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .start(issue && slot_on[0]),
        .negate(slot_neg[0]),
        .bias(slot_bias[0]),
        .bias_shift(image_lane_a ? image_shift : 4'd0),
        .x_in(x0),
        .y_in(y0),
        .product(product0)
    );

    pnc_seq_mult u_mult1 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .start(issue && slot_on[1]),
        .negate(slot_neg[1]),
        .bias(slot_bias[1]),
        .bias_shift(image_lane_a ? image_shift : 4'd0),
        .x_in(x1),
        .y_in(y1),
        .product(product1)
    );

    pnc_seq_mult u_mult2 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .start(issue && slot_on[2]),
        .negate(slot_neg[2]),
        .bias(slot_bias[2]),
        .bias_shift(image_lane_b ? image_shift : 4'd0),
        .x_in(x2),
        .y_in(y2),
        .product(product2)
    );

    pnc_seq_mult u_mult3 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .start(issue && slot_on[3]),
        .negate(slot_neg[3]),
        .bias(slot_bias[3]),
        .bias_shift(image_lane_b ? image_shift : 4'd0),
        .x_in(x3),
        .y_in(y3),
        .product(product3)
    );

    pnc_solve_post #(
        .TAG(TAG)
    ) u_post (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .issue(issue),
        .issue_lanes(lanes),
        .issue_pair(lane_pair),
        .issue_op(lane_op),
        .issue_constant(lane_constant),
        .issue_shift(lane_shift),
        .issue_image({image_lane_b, image_lane_a}),
        .image_shift(image_shift),
        .issue_tag(lane_tag),
        .issue_operand_cell(issue_operand_cell),
        .product0(product0),
        .product1(product1),
        .product2(product2),
        .product3(product3),
        .operand_a(operand_a),
        .operand_b(operand_b),
        .tag(post_tag),
        .operand_cell(erp_cell),
        .write(post_write),
        .result(post_result),
        .done_a(post_done_a),
        .done_b(post_done_b)
    );

    // Normalisers, one per chain
    reg         norm_load0;
    reg         norm_fix0;
    reg         norm_even0;
    reg         norm_polar0;
    reg  [18:0] norm_in_i0;
    reg  [18:0] norm_in_q0;
    reg         norm_load1;
    reg         norm_fix1;
    reg         norm_even1;
    reg         norm_polar1;
    reg  [18:0] norm_in_i1;
    reg  [18:0] norm_in_q1;

    always @* begin
        norm_load0 = 1'b0;
        norm_fix0 = 1'b1;
        norm_even0 = 1'b0;
        norm_polar0 = 1'b0;
        norm_in_i0 = {chain_q0[17], chain_q0};
        norm_in_q0 = 19'd0;
        norm_load1 = 1'b0;
        norm_fix1 = 1'b1;
        norm_even1 = 1'b0;
        norm_polar1 = 1'b0;
        norm_in_i1 = {chain_q1[17], chain_q1};
        norm_in_q1 = 19'd0;
        case (state)
            ST_PIV_NORM: begin
                norm_load0 = fetched;
                norm_in_i0 = {a_i[17], a_i};
                norm_load1 = fetched && chain1_recip;
                norm_in_i1 = {gain[17], gain};
            end
            ST_PRE_NORM: begin
                norm_load0 = fetched;
                norm_fix0 = 1'b0;
                norm_polar0 = 1'b1;
                norm_in_i0 = {a_i[17], a_i};
                norm_in_q0 = {a_q[17], a_q};
            end
            ST_IT_WAIT: begin
                norm_load0 = common_have;
                norm_fix0 = 1'b0;
                norm_polar0 = 1'b1;
                norm_in_i0 = common_q[37:19];
                norm_in_q0 = common_q[18:0];
            end
            ST_IT_EST: begin
                norm_load1 = issue;
                norm_fix1 = 1'b0;
                norm_polar1 = 1'b1;
                norm_in_i1 = {a_i[17], a_i};
                norm_in_q1 = {a_q[17], a_q};
            end
            ST_PH_QN: begin
                norm_load0 = idle_all;
                norm_even0 = 1'b1;
                norm_load1 = idle_all && chain1_polar;
                norm_even1 = 1'b1;
            end
            ST_T_QN: begin
                norm_load0 = idle_all;
            end
            default: begin
                norm_load0 = 1'b0;
            end
        endcase
    end

    pnc_solve_norm u_norm0 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .load(norm_load0),
        .fix(norm_fix0),
        .even(norm_even0),
        .polar(norm_polar0),
        .value_i(norm_in_i0),
        .value_q(norm_in_q0),
        .busy(norm_busy0),
        .polar_i(polar_i0),
        .polar_q(polar_q0),
        .polar_shift(polar_shift0),
        .polar_zero(polar_zero0),
        .unit(unit0),
        .unit_shift(unit_shift0)
    );

    pnc_solve_norm u_norm1 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .load(norm_load1),
        .fix(norm_fix1),
        .even(norm_even1),
        .polar(norm_polar1),
        .value_i(norm_in_i1),
        .value_q(norm_in_q1),
        .busy(norm_busy1),
        .polar_i(polar_i1),
        .polar_q(polar_q1),
        .polar_shift(polar_shift1),
        .polar_zero(polar_zero1),
        .unit(unit1),
        .unit_shift(unit_shift1)
    );

    // Conversion of the estimator sums: select, shift, add the ridge, clamp
    wire        conv_on = (state == ST_CONV);
    wire        conv_select = conv_on && (conv_step < CONV_STEPS);
    wire        conv_pair = conv_select && (conv_step < PAIR_STEPS);
    wire [3:0]  pair_step = conv_pair ? conv_step[3:0] : 4'd0;
    wire [23:0] r_entry = sum_r[pair_step*24 +: 24];
    wire [2:0]  s_row = conv_step[2:0] - N_COL;
    wire [53:0] ry_entry = sum_ry[conv_step[2:0]*54 +: 54];
    wire [53:0] s_entry = sum_s[s_row*54 +: 54];
    reg  [27:0] rhs_in_i;
    reg  [27:0] rhs_in_q;

    // Take T and G down by 15 - k; the choice of k leaves them below 2^(15 + e)
    wire [3:0]  image_right = 4'd15 - image_shift;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [41:0] scaled_t_i = $signed(sum_t[83:42]) >>> image_right;
    wire [41:0] scaled_t_q = $signed(sum_t[41:0]) >>> image_right;
    wire [41:0] scaled_g = sum_g >> image_right;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [2:0]  rhs_in_row;
    reg  [2:0]  rhs_in_col;
    reg         rhs_in_matrix;

    always @* begin
        rhs_in_i = 28'd0;
        rhs_in_q = 28'd0;
        rhs_in_row = 3'd0;
        rhs_in_col = N_COL;
        rhs_in_matrix = 1'b0;
        if (conv_step < N_STEP) begin
            rhs_in_i = {ry_entry[53], ry_entry[53:27]};
            rhs_in_q = {ry_entry[26], ry_entry[26:0]};
            rhs_in_row = conv_step[2:0];
            rhs_in_col = N_COL;
            rhs_in_matrix = 1'b1;
        end else if (conv_step < S_END) begin
            rhs_in_i = {s_entry[53], s_entry[53:27]};
            rhs_in_q = {s_entry[26], s_entry[26:0]};
            rhs_in_row = s_row;
            rhs_in_col = S_COL;
            rhs_in_matrix = 1'b1;
        end else if (conv_step == T_STEP) begin
            rhs_in_i = scaled_t_i[27:0];
            rhs_in_q = scaled_t_q[27:0];
        end else begin
            rhs_in_i = scaled_g[27:0];
        end
    end

    // Conversion pipeline registers, one set per stage
    reg  [2:0]  conv_valid;
    reg  [2:0]  conv_is_pair;
    reg  [2:0]  conv_is_matrix;
    reg  [2:0]  conv_is_target;
    reg  [2:0]  conv_is_gain;
    reg  [8:0]  conv_row;
    reg  [8:0]  conv_col;
    reg  [8:0]  conv_rhs_row;
    reg  [8:0]  conv_rhs_col;
    reg  [23:0] stage_r;
    reg  [27:0] stage_rhs_i;
    reg  [27:0] stage_rhs_q;
    reg  [27:0] shifted_r_i;
    reg  [27:0] shifted_r_q;
    reg  [27:0] shifted_rhs_i;
    reg  [27:0] shifted_rhs_q;
    reg  [27:0] ridge_r_i;
    reg  [27:0] ridge_r_q;
    reg  [27:0] ridge_rhs_i;
    reg  [27:0] ridge_rhs_q;

    wire [3:0]  left = 4'd15 - exponent;
    wire        ridge_diag = (conv_row[5:3] == conv_col[5:3]);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            conv_valid <= 3'd0;
            conv_is_pair <= 3'd0;
            conv_is_matrix <= 3'd0;
            conv_is_target <= 3'd0;
            conv_is_gain <= 3'd0;
            conv_row <= 9'd0;
            conv_col <= 9'd0;
            conv_rhs_row <= 9'd0;
            conv_rhs_col <= 9'd0;
            stage_r <= 24'd0;
            stage_rhs_i <= 28'd0;
            stage_rhs_q <= 28'd0;
            shifted_r_i <= 28'd0;
            shifted_r_q <= 28'd0;
            shifted_rhs_i <= 28'd0;
            shifted_rhs_q <= 28'd0;
            ridge_r_i <= 28'd0;
            ridge_r_q <= 28'd0;
            ridge_rhs_i <= 28'd0;
            ridge_rhs_q <= 28'd0;
        end else begin
            conv_valid <= {conv_valid[1:0], conv_select};
            conv_is_pair <= {conv_is_pair[1:0], conv_pair};
            conv_is_matrix <= {conv_is_matrix[1:0], conv_select && rhs_in_matrix};
            conv_is_target <= {conv_is_target[1:0], conv_select && (conv_step == T_STEP)};
            conv_is_gain <= {conv_is_gain[1:0], conv_select && (conv_step == G_STEP)};
            conv_row <= {conv_row[5:0], pair_row};
            conv_col <= {conv_col[5:0], pair_col};
            conv_rhs_row <= {conv_rhs_row[5:0], rhs_in_row};
            conv_rhs_col <= {conv_rhs_col[5:0], rhs_in_col};
            stage_r <= r_entry;
            stage_rhs_i <= rhs_in_i;
            stage_rhs_q <= rhs_in_q;
            shifted_r_i <= {{16{stage_r[23]}}, stage_r[23:12]} << left;
            shifted_r_q <= {{16{stage_r[11]}}, stage_r[11:0]} << left;
            shifted_rhs_i <= $signed(stage_rhs_i) >>> exponent;
            shifted_rhs_q <= $signed(stage_rhs_q) >>> exponent;
            ridge_r_i <= shifted_r_i + (ridge_diag ? 28'd128 : 28'd0);
            ridge_r_q <= shifted_r_q;
            ridge_rhs_i <= shifted_rhs_i;
            ridge_rhs_q <= shifted_rhs_q;
        end
    end

    // Write stage
    wire [2:0]  pair_row_out = conv_row[8:6];
    wire [2:0]  pair_col_out = conv_col[8:6];
    wire [2:0]  rhs_row = conv_rhs_row[8:6];
    wire [2:0]  rhs_col = conv_rhs_col[8:6];
    wire        pair_write = conv_valid[2] && conv_is_pair[2];
    wire        pair_on = tap_on[pair_row_out] && tap_on[pair_col_out];
    wire        pair_diag = (pair_row_out == pair_col_out);
    wire [17:0] conv_a_i = pair_on ? sat18(ridge_r_i) : (pair_diag ? C_ONE : 18'd0);
    wire [17:0] conv_a_q = pair_on ? sat18(ridge_r_q) : 18'd0;
    wire [17:0] conv_b_q = pair_on ? sat18(28'd0 - ridge_r_q) : 18'd0;
    wire        rhs_matrix = conv_is_matrix[2];
    wire        rhs_on = tap_on[rhs_row];
    wire [17:0] rhs_i = (rhs_matrix && !rhs_on) ? 18'd0 : sat18(ridge_rhs_i);
    wire [17:0] rhs_q = (rhs_matrix && !rhs_on) ? 18'd0 : sat18(ridge_rhs_q);
    wire        rhs_write = conv_valid[2] && rhs_matrix;

    // Bit length of the diagonal sum
    reg  [3:0]  length;
    integer     lb;
    always @* begin
        length = 4'd0;
        for (lb = 0; lb < 10; lb = lb + 1)
            if (sum_d[lb])
                length = lb[3:0] + 4'd1;
    end

    // Bit length of G, and the image shift k that keeps g below 2^15
    reg  [5:0]  gain_length;
    integer     gb;
    always @* begin
        gain_length = 6'd0;
        for (gb = 0; gb < 42; gb = gb + 1)
            if (sum_g[gb])
                gain_length = gb[5:0] + 6'd1;
    end
    wire [7:0]  image_room = 8'd30 + {4'd0, length} - {2'd0, gain_length};
    wire [3:0]  image_start = image_room[7] ? 4'd0 : ((image_room > 8'd14) ? 4'd14 : image_room[3:0]);

    // Matrix bank with its right-hand sides
    genvar ge;
    generate
        for (ge = 0; ge < CELLS; ge = ge + 1) begin : g_cell
            localparam integer ROW_INDEX = ge / COLS;
            localparam integer COL_INDEX = ge % COLS;
            localparam [2:0] ROW = ROW_INDEX[2:0];
            localparam [2:0] COL = COL_INDEX[2:0];
            reg  [17:0] part_i;
            reg  [17:0] part_q;
            wire [3:0]  hit_i = lane_hits(post_tag, post_write, 4'b0101, D_E, ROW, COL, 1'b0, 1'b1, 1'b1);
            wire [3:0]  hit_q = lane_hits(post_tag, post_write, 4'b1010, D_E, ROW, COL, 1'b1, 1'b1, 1'b1);
            localparam UPPER = (COL_INDEX < N) && (ROW_INDEX <= COL_INDEX);
            localparam LOWER = (COL_INDEX < N) && (ROW_INDEX > COL_INDEX);
            localparam RIGHT = (COL_INDEX >= N);
            wire        conv_a = UPPER && pair_write && (pair_row_out == ROW) && (pair_col_out == COL);
            wire        conv_b = LOWER && pair_write && (pair_col_out == ROW) && (pair_row_out == COL);
            wire        conv_c = RIGHT && rhs_write && (rhs_row == ROW) && (rhs_col == COL);

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    part_i <= 18'd0;
                    part_q <= 18'd0;
                end else if (conv_a) begin
                    part_i <= conv_a_i;
                    part_q <= conv_a_q;
                end else if (conv_b) begin
                    part_i <= conv_a_i;
                    part_q <= conv_b_q;
                end else if (conv_c) begin
                    part_i <= rhs_i;
                    part_q <= rhs_q;
                end else begin
                    if (hit_i != 4'd0)
                        part_i <= lane_pick(hit_i, post_result);
                    if (hit_q != 4'd0)
                        part_q <= lane_pick(hit_q, post_result);
                end
            end

            assign mat_i[ge*18 +: 18] = part_i;
            assign mat_q[ge*18 +: 18] = part_q;
        end
    endgenerate

    // Tap banks: bs, c (the taps after the last step) and the image terms
    generate
        for (gi = 0; gi < N; gi = gi + 1) begin : g_tap
            localparam integer TAP_INDEX = gi;
            localparam [2:0] TAP = TAP_INDEX[2:0];
            reg  [17:0] bs_part_i;
            reg  [17:0] bs_part_q;
            reg  [17:0] c_part_i;
            reg  [17:0] c_part_q;
            reg  [17:0] p6_part_i;
            reg  [17:0] p6_part_q;
            wire [3:0]  c_hit_i = lane_hits(post_tag, post_write, 4'b1001, D_C, TAP, 3'd0, 1'b0, 1'b1, 1'b0);
            wire [3:0]  c_hit_q = lane_hits(post_tag, post_write, 4'b1010, D_C, TAP, 3'd0, 1'b1, 1'b1, 1'b0);
            wire [3:0]  p6_hit_i = lane_hits(post_tag, post_write, 4'b1001, D_P6, TAP, 3'd0, 1'b0, 1'b1, 1'b0);
            wire [3:0]  p6_hit_q = lane_hits(post_tag, post_write, 4'b1000, D_P6, TAP, 3'd0, 1'b1, 1'b1, 1'b0);
            wire        bs_write = rhs_write && (rhs_col == S_COL) && (rhs_row == TAP);

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    bs_part_i <= 18'd0;
                    bs_part_q <= 18'd0;
                end else if (bs_write) begin
                    bs_part_i <= rhs_i;
                    bs_part_q <= rhs_q;
                end
            end

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    c_part_i <= 18'd0;
                    c_part_q <= 18'd0;
                end else begin
                    if (c_hit_i != 4'd0)
                        c_part_i <= lane_pick(c_hit_i, post_result);
                    if (c_hit_q != 4'd0)
                        c_part_q <= lane_pick(c_hit_q, post_result);
                end
            end

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    p6_part_i <= 18'd0;
                    p6_part_q <= 18'd0;
                end else begin
                    if (p6_hit_i != 4'd0)
                        p6_part_i <= lane_pick(p6_hit_i, post_result);
                    if (p6_hit_q != 4'd0)
                        p6_part_q <= lane_pick(p6_hit_q, post_result);
                end
            end

            assign bs_i[gi*18 +: 18] = bs_part_i;
            assign bs_q[gi*18 +: 18] = bs_part_q;
            assign c_i[gi*18 +: 18] = c_part_i;
            assign c_q[gi*18 +: 18] = c_part_q;
            assign p6_i[gi*18 +: 18] = p6_part_i;
            assign p6_q[gi*18 +: 18] = p6_part_q;
            assign tap_w[gi*36 +: 36] = {c_part_i, c_part_q};
        end
    endgenerate

    assign beta = {beta_i, beta_q};

    // Scalar destinations
    wire [3:0] hit_x0 = lane_hits(post_tag, post_write, 4'b0001, D_X, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_x1 = lane_hits(post_tag, post_write, 4'b0010, D_X, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_t0 = lane_hits(post_tag, post_write, 4'b0001, D_T, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_t1 = lane_hits(post_tag, post_write, 4'b0010, D_T, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_q0 = lane_hits(post_tag, post_write, 4'b0001, D_Q, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_q1 = lane_hits(post_tag, post_write, 4'b0100, D_Q, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_beta_i = lane_hits(post_tag, post_write, 4'b0001, D_BETA, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_beta_q = lane_hits(post_tag, post_write, 4'b0010, D_BETA, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_ref_i = lane_hits(post_tag, post_write, 4'b0001, D_REF, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_ref_q = lane_hits(post_tag, post_write, 4'b0010, D_REF, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_p_i = lane_hits(post_tag, post_write, 4'b0001, D_P, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_p_q = lane_hits(post_tag, post_write, 4'b0010, D_P, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_w_i = lane_hits(post_tag, post_write, 4'b0101, D_W, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_w_q = lane_hits(post_tag, post_write, 4'b1000, D_W, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);
    wire [3:0] hit_m = lane_hits(post_tag, post_write, 4'b0100, D_M, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_est_i = lane_hits(post_tag, post_write, 4'b0001, D_EST, 3'd0, 3'd0, 1'b0, 1'b0, 1'b0);
    wire [3:0] hit_est_q = lane_hits(post_tag, post_write, 4'b1000, D_EST, 3'd0, 3'd0, 1'b1, 1'b0, 1'b0);

    // Chain registers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            chain_x0 <= 18'd0;
            chain_x1 <= 18'd0;
            chain_t0 <= 18'd0;
            chain_t1 <= 18'd0;
            chain_q0 <= 18'd0;
            chain_q1 <= 18'd0;
        end else begin
            if (hit_x0 != 4'd0)
                chain_x0 <= lane_pick(hit_x0, post_result);
            if (hit_x1 != 4'd0)
                chain_x1 <= lane_pick(hit_x1, post_result);
            if (hit_t0 != 4'd0)
                chain_t0 <= lane_pick(hit_t0, post_result);
            if (hit_t1 != 4'd0)
                chain_t1 <= lane_pick(hit_t1, post_result);
            if (hit_q0 != 4'd0)
                chain_q0 <= lane_pick(hit_q0, post_result);
            if (hit_q1 != 4'd0)
                chain_q1 <= lane_pick(hit_q1, post_result);
        end
    end

    // Iteration scalars; a zero vector has the phasor (1, 0) and no magnitude
    always @(posedge core_clk) begin
        if (!rst_n) begin
            beta_i <= 18'd0;
            beta_q <= 18'd0;
            phasor_i <= 18'd0;
            phasor_q <= 18'd0;
            w_i <= 18'd0;
            w_q <= 18'd0;
            magnitude <= 18'd0;
        end else begin
            if (conv_on) begin
                beta_i <= 18'd0;
                beta_q <= 18'd0;
            end else begin
                if (hit_beta_i != 4'd0)
                    beta_i <= lane_pick(hit_beta_i, post_result);
                if (hit_beta_q != 4'd0)
                    beta_q <= lane_pick(hit_beta_q, post_result);
            end
            if (hit_p_i != 4'd0)
                phasor_i <= polar_zero0 ? C_ONE : lane_pick(hit_p_i, post_result);
            if (hit_p_q != 4'd0)
                phasor_q <= polar_zero0 ? 18'd0 : lane_pick(hit_p_q, post_result);
            if (hit_w_i != 4'd0)
                w_i <= lane_pick(hit_w_i, post_result);
            if (hit_w_q != 4'd0)
                w_q <= lane_pick(hit_w_q, post_result);
            if (hit_m != 4'd0)
                magnitude <= polar_zero1 ? 18'd0 : lane_pick(hit_m, post_result);
        end
    end

    // Reference phasor, kept across symbols
    always @(posedge core_clk) begin
        if (!rst_n) begin
            ref_i <= C_ONE;
            ref_q <= 18'd0;
        end else begin
            if (hit_ref_i != 4'd0)
                ref_i <= polar_zero0 ? C_ONE : lane_pick(hit_ref_i, post_result);
            if (hit_ref_q != 4'd0)
                ref_q <= polar_zero0 ? 18'd0 : lane_pick(hit_ref_q, post_result);
        end
    end

    // Phase estimate port
    // The estimate lanes carry 16-bit values with their sign extended
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] est_pick_i = lane_pick(hit_est_i, post_result);
    wire [17:0] est_pick_q = lane_pick(hit_est_q, post_result);
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge core_clk) begin
        if (!rst_n) begin
            est_data <= 32'd0;
            est_valid <= 1'b0;
        end else begin
            est_valid <= (hit_est_i != 4'd0);
            if (hit_est_i != 4'd0)
                est_data[31:16] <= est_pick_i[15:0];
            if (hit_est_q != 4'd0)
                est_data[15:0] <= est_pick_q[15:0];
        end
    end

    // Conversion targets and the image accumulator
    wire [2:0]  p6_index = (acc_step == N_COL) ? 3'd0 : acc_step;
    wire [17:0] p6_read_i = p6_i[p6_index*18 +: 18];
    wire [17:0] p6_read_q = p6_q[p6_index*18 +: 18];
    wire [27:0] acc_diff_i = {{10{acc_i[17]}}, acc_i} - {{10{p6_hold_i[17]}}, p6_hold_i};
    wire [27:0] acc_diff_q = {{10{acc_q[17]}}, acc_q} - {{10{p6_hold_q[17]}}, p6_hold_q};
    wire        acc_run = (state == ST_IT_ACC) && idle_all;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            target_i <= 18'd0;
            target_q <= 18'd0;
            gain <= 18'd0;
            acc_i <= 18'd0;
            acc_q <= 18'd0;
            p6_hold_i <= 18'd0;
            p6_hold_q <= 18'd0;
        end else begin
            if (conv_valid[2] && conv_is_target[2]) begin
                target_i <= rhs_i;
                target_q <= rhs_q;
            end
            if (conv_valid[2] && conv_is_gain[2])
                gain <= rhs_i;
            if (acc_run) begin
                p6_hold_i <= p6_read_i;
                p6_hold_q <= p6_read_q;
            end
            if (acc_run && (acc_step == 3'd0)) begin
                acc_i <= target_i;
                acc_q <= target_q;
            end else if (acc_run) begin
                acc_i <= sat18(acc_diff_i);
                acc_q <= sat18(acc_diff_q);
            end
        end
    end

    // Issue timing and outstanding lanes
    always @(posedge core_clk) begin
        if (!rst_n) begin
            timer <= 4'd0;
            pending_a <= 2'd0;
            pending_b <= 2'd0;
        end else begin
            if (issue)
                timer <= 4'd9;
            else if (timer != 4'd0)
                timer <= timer - 4'd1;
            pending_a <= pending_a + {1'b0, issue && lanes[0]} - {1'b0, post_done_a};
            pending_b <= pending_b + {1'b0, issue && lanes[1]} - {1'b0, post_done_b};
        end
    end

    // Combined vector, taken only while an iteration waits for it
    always @(posedge core_clk) begin
        if (!rst_n) begin
            common_wait <= 1'b0;
            common_have <= 1'b0;
            common_q <= 38'd0;
        end else begin
            if ((state == ST_IT_EST) && issue)
                common_wait <= 1'b1;
            else if (common_wait && common_valid)
                common_wait <= 1'b0;
            if (common_wait && common_valid) begin
                common_have <= 1'b1;
                common_q <= common_data;
            end else if ((state == ST_IT_WAIT) && common_have) begin
                common_have <= 1'b0;
            end
        end
    end

    // Sequencer
    always @(posedge core_clk) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            pivot <= 3'd0;
            row <= 3'd0;
            col <= 3'd0;
            count <= 2'd0;
            iteration <= 4'd0;
            job <= 4'd0;
            job_part <= 1'b0;
            side <= 4'd0;
            conv_step <= 5'd0;
            pair_row <= 3'd0;
            pair_col <= 3'd0;
            acc_step <= 3'd0;
            tap_step <= 3'd0;
            taps_mode <= 1'b0;
            prechain <= 1'b0;
            first_round <= 1'b0;
            exponent <= 4'd0;
            image_shift <= 4'd0;
            gain_recip <= 18'd0;
            gain_shift <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                ST_IDLE: begin
                    if (start) begin
                        exponent <= length;
                        image_shift <= image_start;
                        conv_step <= 5'd0;
                        pair_row <= 3'd0;
                        pair_col <= 3'd0;
                        state <= ST_CONV;
                    end
                end
                ST_CONV: begin
                    conv_step <= conv_step + 5'd1;
                    if (pair_col == LAST_ROW) begin
                        pair_row <= pair_row + 3'd1;
                        pair_col <= pair_row + 3'd1;
                    end else begin
                        pair_col <= pair_col + 3'd1;
                    end
                    if (conv_step == CONV_LAST) begin
                        pivot <= 3'd0;
                        taps_mode <= 1'b0;
                        state <= ST_PIV_NORM;
                    end
                end
                ST_PIV_NORM: begin
                    if (fetched)
                        state <= ST_REC_INIT;
                end
                ST_REC_INIT: begin
                    if (issue) begin
                        count <= 2'd0;
                        state <= ST_REC_E;
                    end
                end
                ST_REC_E: begin
                    if (issue)
                        state <= ST_REC_X;
                end
                ST_REC_X: begin
                    if (issue) begin
                        count <= count + 2'd1;
                        state <= (count == 2'd2) ? ST_REC_END : ST_REC_E;
                    end
                end
                ST_REC_END: begin
                    if (idle_a) begin
                        if (taps_mode) begin
                            state <= ST_T_WL;
                        end else begin
                            if (pivot == 3'd0) begin
                                gain_recip <= chain_x1;
                                gain_shift <= unit_shift1;
                            end
                            col <= pivot + 3'd1;
                            state <= ST_SCALE;
                        end
                    end
                end
                ST_SCALE: begin
                    if (issue) begin
                        col <= col + 3'd2;
                        if ({1'b0, col} + 4'd2 > {1'b0, S_COL}) begin
                            row <= (pivot == 3'd0) ? 3'd1 : 3'd0;
                            col <= pivot + 3'd1;
                            first_round <= 1'b1;
                            state <= ST_ELIM;
                        end
                    end
                end
                ST_ELIM: begin
                    if (issue) begin
                        first_round <= 1'b0;
                        if (col == S_COL) begin
                            col <= pivot + 3'd1;
                            if (row + 3'd1 == pivot)
                                row <= row + 3'd2;
                            else
                                row <= row + 3'd1;
                            if ((row == LAST_ROW) || ((row + 3'd1 == LAST_ROW) && (pivot == LAST_ROW)))
                                state <= ST_ELIM_END;
                        end else begin
                            col <= col + 3'd1;
                        end
                    end
                end
                ST_ELIM_END: begin
                    if (idle_all) begin
                        if (pivot == LAST_ROW) begin
                            // Take phasor(cy[L]) now: with beta at 0 it is the first iteration's
                            // phasor(c0), which a reference symbol needs before its estimate.
                            prechain <= 1'b1;
                            state <= ST_PRE_NORM;
                        end else begin
                            pivot <= pivot + 3'd1;
                            state <= ST_PIV_NORM;
                        end
                    end
                end
                ST_PRE_NORM: begin
                    if (fetched)
                        state <= ST_PH_Q;
                end
                ST_PH_Q: begin
                    if (issue)
                        state <= ST_PH_QN;
                end
                ST_PH_QN: begin
                    if (idle_all)
                        state <= ST_RS_INIT;
                end
                ST_RS_INIT, ST_RS_A, ST_RS_B, ST_RS_Y: begin
                    if (issue) begin
                        if (side_on) begin
                            side <= side + 4'd1;
                            job_part <= !job_part;
                            if (job_part)
                                job <= job + 4'd1;
                        end
                        case (state)
                            ST_RS_INIT: begin
                                count <= 2'd0;
                                state <= ST_RS_A;
                            end
                            ST_RS_A: begin
                                state <= ST_RS_B;
                            end
                            ST_RS_B: begin
                                state <= ST_RS_Y;
                            end
                            default: begin
                                count <= count + 2'd1;
                                state <= (count == 2'd2) ? ST_PH_F : ST_RS_A;
                            end
                        endcase
                    end
                end
                ST_PH_F: begin
                    if (issue)
                        state <= ST_PH_END;
                end
                ST_PH_END: begin
                    if (idle_all) begin
                        if (prechain) begin
                            prechain <= 1'b0;
                            iteration <= 4'd0;
                            state <= ST_IT_C;
                        end else begin
                            state <= ST_IT_W;
                        end
                    end
                end
                ST_IT_C: begin
                    if (issue) begin
                        job <= 4'd0;
                        job_part <= 1'b0;
                        side <= 4'd0;
                        state <= ST_IT_EST;
                    end
                end
                ST_IT_EST: begin
                    if (issue)
                        state <= ST_IT_BULK;
                end
                ST_IT_BULK: begin
                    if (issue) begin
                        job <= job + 4'd1;
                        if (job == FULL_LAST)
                            state <= ST_IT_WAIT;
                    end
                end
                ST_IT_WAIT: begin
                    if (common_have)
                        state <= ST_PH_Q;
                end
                ST_IT_W: begin
                    if (issue)
                        state <= ST_IT_C0;
                end
                ST_IT_C0: begin
                    if (issue)
                        state <= ST_IT_P6;
                end
                ST_IT_P6: begin
                    if (issue) begin
                        acc_step <= 3'd0;
                        state <= ST_IT_ACC;
                    end
                end
                ST_IT_ACC: begin
                    if (idle_all) begin
                        acc_step <= acc_step + 3'd1;
                        if (acc_step == N_COL)
                            state <= ST_IT_BETA;
                    end
                end
                ST_IT_BETA: begin
                    if (issue)
                        state <= ST_IT_END;
                end
                ST_IT_END: begin
                    if (idle_all) begin
                        iteration <= iteration + 4'd1;
                        if (iteration + 4'd1 >= iterations)
                            state <= ST_T_Q;
                        else
                            state <= ST_IT_C;
                    end
                end
                ST_T_Q: begin
                    if (issue)
                        state <= ST_T_QN;
                end
                ST_T_QN: begin
                    if (idle_all) begin
                        taps_mode <= 1'b1;
                        state <= ST_REC_INIT;
                    end
                end
                ST_T_WL: begin
                    if (issue) begin
                        tap_step <= 3'd0;
                        first_round <= 1'b1;
                        state <= ST_T_WV;
                    end
                end
                ST_T_WV: begin
                    if (issue) begin
                        first_round <= 1'b0;
                        tap_step <= tap_step + 3'd1;
                        if (tap_step == LAST_SIDE_TAP) begin
                            tap_step <= 3'd0;
                            first_round <= 1'b1;
                            state <= ST_T_WI;
                        end
                    end
                end
                ST_T_WI: begin
                    if (issue) begin
                        first_round <= 1'b0;
                        tap_step <= tap_step + 3'd1;
                        if (tap_step == LAST_SIDE_TAP)
                            state <= ST_T_END;
                    end
                end
                ST_T_END: begin
                    if (idle_all) begin
                        done <= 1'b1;
                        state <= ST_IDLE;
                    end
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

endmodule
