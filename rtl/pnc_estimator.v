// Pilot estimator
module pnc_estimator #(
    parameter LEAK_TAPS = 1
) (
    input  wire                                                   core_clk,
    input  wire                                                   rst_n,
    input  wire                                                   start,
    input  wire [3:0]                                             cluster_len,
    input  wire [6:0]                                             cluster_count,
    input  wire [9:0]                                             cluster_spacing,
    input  wire [9:0]                                             cluster_offset,
    input  wire [1:0]                                             pilot_data,
    input  wire                                                   pilot_valid,
    input  wire [63:0]                                            rd_lower,
    input  wire [63:0]                                            rd_upper,
    output reg                                                    rd_req,
    output reg  [8:0]                                             rd_word,
    output reg                                                    done,
    output wire [((2*LEAK_TAPS+1)*(2*LEAK_TAPS+2)/2)*24-1:0]      sum_r,
    output wire [(2*LEAK_TAPS+1)*54-1:0]                          sum_ry,
    output wire [(2*LEAK_TAPS+1)*54-1:0]                          sum_s,
    output wire [83:0]                                            sum_t,
    output wire [41:0]                                            sum_g,
    output wire [9:0]                                             sum_d
);

    localparam TAPS           = 2 * LEAK_TAPS + 1;
    localparam WINDOW         = 4 * LEAK_TAPS + 1;
    localparam PRODUCT_WIDTH  = 40;

    localparam [31:0] CENTER_LAG = LEAK_TAPS;
    localparam [31:0] FULL_INDEX = 2 * LEAK_TAPS;

    // The last G term reaches its accumulator eight cycles after the last pilot
    // value and six carry-resolve steps follow, so done comes after fourteen.
    localparam [3:0] FINISH_DELAY = 4'd13;
    localparam       RESOLVE_CHUNK = 7;

    // Pilot position tracking
    reg        active;
    reg        upper_phase;
    reg  [3:0] position_index;
    reg  [6:0] clusters_left;
    reg  [9:0] center_index;
    reg  [9:0] cluster_base;
    reg  [9:0] next_cluster_base;

    wire accept      = pilot_valid & active;
    wire window_full = position_index >= FULL_INDEX[3:0];
    wire cluster_end = (position_index + 4'd1) == cluster_len;
    wire last_value  = accept & upper_phase & cluster_end & (clusters_left == 7'd0);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            active         <= 1'b0;
            upper_phase    <= 1'b0;
            position_index <= 4'd0;
            clusters_left  <= 7'd0;
            center_index   <= 10'd0;
            cluster_base   <= 10'd0;
        end else if (start) begin
            active         <= 1'b1;
            upper_phase    <= 1'b0;
            position_index <= 4'd0;
            clusters_left  <= cluster_count - 7'd1;
            center_index   <= cluster_offset - CENTER_LAG[9:0];
            cluster_base   <= cluster_offset - CENTER_LAG[9:0];
        end else if (accept) begin
            upper_phase <= ~upper_phase;

            // Step to the next position after its upper value
            if (upper_phase) begin
                if (cluster_end) begin
                    position_index <= 4'd0;
                    clusters_left  <= clusters_left - 7'd1;
                    center_index   <= next_cluster_base;
                    cluster_base   <= next_cluster_base;
                end else begin
                    position_index <= position_index + 4'd1;
                    center_index   <= center_index + 10'd1;
                end
            end

            if (last_value)
                active <= 1'b0;
        end
    end

    // Look ahead to the next cluster in two five-bit steps; the result is
    // needed no earlier than six cycles after the base changes.
    reg       next_base_carry;
    reg [4:0] next_base_low;

    wire [5:0] next_low_total  = {1'b0, cluster_base[4:0]} + {1'b0, cluster_spacing[4:0]};
    wire [4:0] next_high_total = cluster_base[9:5] + cluster_spacing[9:5] + {4'd0, next_base_carry};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            next_base_carry   <= 1'b0;
            next_base_low     <= 5'd0;
            next_cluster_base <= 10'd0;
        end else begin
            next_base_carry   <= next_low_total[5];
            next_base_low     <= next_low_total[4:0];
            next_cluster_base <= {next_high_total, next_base_low};
        end
    end

    // Pilot window, newest value in entry 0
    reg [2*WINDOW-1:0] pilot_window;

    always @(posedge core_clk) begin
        if (!rst_n)
            pilot_window <= {2*WINDOW{1'b0}};
        else if (accept)
            pilot_window <= {pilot_window[2*WINDOW-3:0], pilot_data};
    end

    // Issue the center read when a lower window completes; rd_req also marks
    // the lower observation
    reg read_half;
    reg upper_ready;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            rd_req      <= 1'b0;
            rd_word     <= 9'd0;
            read_half   <= 1'b0;
            upper_ready <= 1'b0;
        end else begin
            rd_req      <= accept & ~upper_phase & window_full & ~start;
            upper_ready <= accept & upper_phase & window_full & ~start;
            if (accept & ~upper_phase & window_full) begin
                rd_word   <= center_index[9:1];
                read_half <= center_index[0];
            end
        end
    end

    // Order the window as a[l] from l = -L
    wire [2*TAPS-1:0] lower_codes;
    wire [2*TAPS-1:0] upper_codes;

    genvar tap;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : order
            assign lower_codes[2*tap +: 2] = pilot_window[4*tap +: 2];
            assign upper_codes[2*tap +: 2] = pilot_window[(8*LEAK_TAPS - 4*tap) +: 2];
        end
    endgenerate

    // Carry the codes to the accumulators
    reg [2*TAPS-1:0] tap_code;
    reg [2*TAPS-1:0] tap_code_delayed;
    reg [2*TAPS-1:0] tap_code_aligned;
    reg              code_valid;
    reg              code_valid_delayed;
    reg              code_valid_aligned;
    reg [7:0]        position_count;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            tap_code           <= {2*TAPS{1'b0}};
            tap_code_delayed   <= {2*TAPS{1'b0}};
            tap_code_aligned   <= {2*TAPS{1'b0}};
            code_valid         <= 1'b0;
            code_valid_delayed <= 1'b0;
            code_valid_aligned <= 1'b0;
            position_count     <= 8'd0;
        end else begin
            tap_code           <= upper_ready ? upper_codes : lower_codes;
            tap_code_delayed   <= tap_code;
            tap_code_aligned   <= tap_code_delayed;
            code_valid         <= (rd_req | upper_ready) & ~start;
            code_valid_delayed <= code_valid & ~start;
            code_valid_aligned <= code_valid_delayed & ~start;
            if (start)
                position_count <= 8'd0;
            else if (rd_req)
                position_count <= position_count + 8'd1;
        end
    end

    // Decode the sign controls of each tap, one copy per accumulator slice
    reg [3*TAPS-1:0] mixed_signs;
    reg [3*TAPS-1:0] matched_signs;
    reg [3*TAPS-1:0] negative_in_phase;
    reg [3*TAPS-1:0] negative_quadrature;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : control
            wire [1:0] code    = tap_code_aligned[2*tap +: 2];
            wire       use_tap = code_valid_aligned & ~start;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    mixed_signs[3*tap +: 3]         <= 3'd0;
                    matched_signs[3*tap +: 3]       <= 3'd0;
                    negative_in_phase[3*tap +: 3]   <= 3'd0;
                    negative_quadrature[3*tap +: 3] <= 3'd0;
                end else begin
                    mixed_signs[3*tap +: 3]         <= {mixed_signs[3*tap +: 2],
                                                        use_tap & (code[1] ^ code[0])};
                    matched_signs[3*tap +: 3]       <= {matched_signs[3*tap +: 2],
                                                        use_tap & ~(code[1] ^ code[0])};
                    negative_in_phase[3*tap +: 3]   <= {negative_in_phase[3*tap +: 2],
                                                        use_tap & code[1]};
                    negative_quadrature[3*tap +: 3] <= {negative_quadrature[3*tap +: 2],
                                                        use_tap & ~code[0]};
                end
            end
        end
    endgenerate

    // Follow the read through the buffer
    reg        read_pending;
    reg        read_arriving;
    reg        half_pending;
    reg        half_arriving;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_pending  <= 1'b0;
            read_arriving <= 1'b0;
            half_pending  <= 1'b0;
            half_arriving <= 1'b0;
        end else begin
            read_pending  <= rd_req & ~start;
            read_arriving <= read_pending & ~start;
            half_pending  <= read_half;
            half_arriving <= half_pending;
        end
    end

    // Hold the two bins, swapped on the second cycle. The upper observation
    // takes its codes one value after the lower one and its bins one cycle
    // after, which holds because the broadcast has no gaps.
    reg [31:0] bin_y;
    reg [31:0] bin_m;
    reg        bin_fresh;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            bin_y     <= 32'd0;
            bin_m     <= 32'd0;
            bin_fresh <= 1'b0;
        end else begin
            bin_fresh <= read_arriving & ~start;
            if (read_arriving) begin
                bin_y <= half_arriving ? rd_lower[63:32] : rd_lower[31:0];
                bin_m <= half_arriving ? rd_upper[63:32] : rd_upper[31:0];
            end else begin
                bin_y <= bin_m;
                bin_m <= bin_y;
            end
        end
    end

    wire [15:0] y_in_phase   = bin_y[31:16];
    wire [15:0] y_quadrature = bin_y[15:0];
    wire [15:0] m_in_phase   = bin_m[31:16];
    wire [15:0] m_quadrature = bin_m[15:0];

    // Form the sums and differences of the parts
    wire [16:0] y_sum;
    wire [16:0] y_difference;
    wire [16:0] m_sum;
    wire [16:0] m_difference;

    pnc_estimator_pair_adder u_y_pair (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .in_phase   (y_in_phase),
        .quadrature (y_quadrature),
        .sum        (y_sum),
        .difference (y_difference)
    );

    pnc_estimator_pair_adder u_m_pair (
        .core_clk   (core_clk),
        .rst_n      (rst_n),
        .in_phase   (m_in_phase),
        .quadrature (m_quadrature),
        .sum        (m_sum),
        .difference (m_difference)
    );

    // Accumulate RY and S. With a = (1 - 2 p1) + j (1 - 2 p0), each part of
    // conj(a) y and conj(a) conj(ym) is plus or minus the sum or difference of
    // the two parts of the bin.
    wire [25:0] ry_real [0:TAPS-1];
    wire [25:0] ry_imag [0:TAPS-1];
    wire [25:0] s_real  [0:TAPS-1];
    wire [25:0] s_imag  [0:TAPS-1];

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : pilot_sums
            pnc_estimator_split_accumulator u_ry_real (
                .core_clk          (core_clk),
                .rst_n             (rst_n),
                .clear             (start),
                .select_sum        (matched_signs[3*tap +: 3]),
                .select_difference (mixed_signs[3*tap +: 3]),
                .negate            (negative_in_phase[3*tap +: 3]),
                .sum_value         (y_sum),
                .difference_value  (y_difference),
                .total             (ry_real[tap])
            );

            pnc_estimator_split_accumulator u_ry_imag (
                .core_clk          (core_clk),
                .rst_n             (rst_n),
                .clear             (start),
                .select_sum        (mixed_signs[3*tap +: 3]),
                .select_difference (matched_signs[3*tap +: 3]),
                .negate            (negative_quadrature[3*tap +: 3]),
                .sum_value         (y_sum),
                .difference_value  (y_difference),
                .total             (ry_imag[tap])
            );

            pnc_estimator_split_accumulator u_s_real (
                .core_clk          (core_clk),
                .rst_n             (rst_n),
                .clear             (start),
                .select_sum        (mixed_signs[3*tap +: 3]),
                .select_difference (matched_signs[3*tap +: 3]),
                .negate            (negative_in_phase[3*tap +: 3]),
                .sum_value         (m_sum),
                .difference_value  (m_difference),
                .total             (s_real[tap])
            );

            pnc_estimator_split_accumulator u_s_imag (
                .core_clk          (core_clk),
                .rst_n             (rst_n),
                .clear             (start),
                .select_sum        (matched_signs[3*tap +: 3]),
                .select_difference (mixed_signs[3*tap +: 3]),
                .negate            (negative_quadrature[3*tap +: 3]),
                .sum_value         (m_sum),
                .difference_value  (m_difference),
                .total             (s_imag[tap])
            );
        end
    endgenerate

    // Route the complex multiplier operands
    wire cross_term = bin_fresh;

    wire [2*PRODUCT_WIDTH-1:0] real_rows;
    wire [2*PRODUCT_WIDTH-1:0] imag_rows;

    pnc_estimator_dot_product #(
        .WIDTH (PRODUCT_WIDTH)
    ) u_real_product (
        .core_clk            (core_clk),
        .rst_n               (rst_n),
        .multiplicand_first  (y_in_phase),
        .multiplier_first    (cross_term ? m_in_phase : y_in_phase),
        .multiplicand_second (y_quadrature),
        .multiplier_second   (cross_term ? m_quadrature : y_quadrature),
        .negate_second       (cross_term),
        .rows                (real_rows)
    );

    pnc_estimator_dot_product #(
        .WIDTH (PRODUCT_WIDTH)
    ) u_imag_product (
        .core_clk            (core_clk),
        .rst_n               (rst_n),
        .multiplicand_first  (cross_term ? y_in_phase : m_in_phase),
        .multiplier_first    (cross_term ? m_quadrature : m_in_phase),
        .multiplicand_second (cross_term ? y_quadrature : m_quadrature),
        .multiplier_second   (cross_term ? m_in_phase : m_quadrature),
        .negate_second       (1'b0),
        .rows                (imag_rows)
    );

    // Mark products as cross terms or squares
    reg product_cross;
    reg first_cross;
    reg rows_cross;
    reg rows_square;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            product_cross <= 1'b0;
            first_cross   <= 1'b0;
            rows_cross    <= 1'b0;
            rows_square   <= 1'b0;
        end else begin
            product_cross <= bin_fresh & ~start;
            first_cross   <= product_cross & ~start;
            rows_cross    <= first_cross & ~start;
            rows_square   <= rows_cross & ~start;
        end
    end

    // Accumulate T and G
    wire [PRODUCT_WIDTH-1:0] t_real;
    wire [PRODUCT_WIDTH-1:0] t_imag;
    wire [PRODUCT_WIDTH-1:0] g_total;

    pnc_estimator_carry_save_accumulator #(
        .WIDTH      (PRODUCT_WIDTH),
        .INPUT_ROWS (2),
        .CHUNK      (RESOLVE_CHUNK)
    ) u_t_real (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .clear    (start),
        .enable   (rows_cross),
        .rows_in  (real_rows),
        .total    (t_real)
    );

    pnc_estimator_carry_save_accumulator #(
        .WIDTH      (PRODUCT_WIDTH),
        .INPUT_ROWS (2),
        .CHUNK      (RESOLVE_CHUNK)
    ) u_t_imag (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .clear    (start),
        .enable   (rows_cross),
        .rows_in  (imag_rows),
        .total    (t_imag)
    );

    pnc_estimator_carry_save_accumulator #(
        .WIDTH      (PRODUCT_WIDTH),
        .INPUT_ROWS (4),
        .CHUNK      (RESOLVE_CHUNK)
    ) u_g (
        .core_clk (core_clk),
        .rst_n    (rst_n),
        .clear    (start),
        .enable   (rows_square),
        .rows_in  ({imag_rows, real_rows}),
        .total    (g_total)
    );

    // Signal the end a fixed time after the last value
    reg [3:0] finish_count;

    always @(posedge core_clk) begin
        if (!rst_n || start) begin
            finish_count <= 4'd0;
            done         <= 1'b0;
        end else begin
            done <= finish_count == 4'd1;
            if (last_value)
                finish_count <= FINISH_DELAY;
            else if (finish_count != 4'd0)
                finish_count <= finish_count - 4'd1;
        end
    end

    // Count conj(a[l]) a[l'] in units of two and pack R. The diagonal is
    // |a|^2 = 2 for every observation and so equals D.
    genvar other;
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : row
            localparam ROW_BASE = tap * TAPS - tap * (tap - 1) / 2;

            assign sum_r[ROW_BASE*24 +: 24] = {2'b00, sum_d, 12'd0};

            for (other = tap + 1; other < TAPS; other = other + 1) begin : column
                wire [1:0] first           = tap_code[2*tap +: 2];
                wire [1:0] second          = tap_code[2*other +: 2];
                wire       in_phase_flip   = first[1] ^ second[1];
                wire       quadrature_flip = first[0] ^ second[0];
                wire       rising_cross    = first[0] ^ second[1];
                wire       falling_cross   = first[1] ^ second[0];
                reg        real_up;
                reg        real_down;
                reg        imag_up;
                reg        imag_down;
                reg  [9:0] real_count;
                reg  [9:0] imag_count;

                always @(posedge core_clk) begin
                    if (!rst_n || start) begin
                        real_up    <= 1'b0;
                        real_down  <= 1'b0;
                        imag_up    <= 1'b0;
                        imag_down  <= 1'b0;
                        real_count <= 10'd0;
                        imag_count <= 10'd0;
                    end else begin
                        real_up    <= code_valid & ~in_phase_flip & ~quadrature_flip;
                        real_down  <= code_valid & in_phase_flip & quadrature_flip;
                        imag_up    <= code_valid & rising_cross & ~falling_cross;
                        imag_down  <= code_valid & ~rising_cross & falling_cross;
                        real_count <= real_count + {{9{real_down}}, real_up | real_down};
                        imag_count <= imag_count + {{9{imag_down}}, imag_up | imag_down};
                    end
                end

                assign sum_r[(ROW_BASE+other-tap)*24 +: 24] =
                    {real_count[9], real_count, 1'b0, imag_count[9], imag_count, 1'b0};
            end
        end
    endgenerate

    // Pack the remaining sums
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : pack
            assign sum_ry[tap*54 +: 54] = {ry_real[tap][25], ry_real[tap], ry_imag[tap][25], ry_imag[tap]};
            assign sum_s[tap*54 +: 54]  = {s_real[tap][25], s_real[tap], s_imag[tap][25], s_imag[tap]};
        end
    endgenerate

    // Both observations of a position give y ym = Yl Yu, so T is twice the sum
    assign sum_t = {t_real[PRODUCT_WIDTH-1], t_real, 1'b0, t_imag[PRODUCT_WIDTH-1], t_imag, 1'b0};
    assign sum_g = {2'b00, g_total};
    assign sum_d = {position_count, 2'b00};

endmodule
