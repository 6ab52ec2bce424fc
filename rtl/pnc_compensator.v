// Image cancellation and tap filter
module pnc_compensator #(
    parameter LEAK_TAPS = 1
) (
    input  wire                           core_clk,
    input  wire                           rst_n,
    input  wire                           test_enable,
    input  wire                           start,
    input  wire [(2*LEAK_TAPS+1)*36-1:0]  tap_w,
    input  wire [35:0]                    beta,
    output reg                            rd_req,
    output reg  [8:0]                     rd_word,
    input  wire [63:0]                    rd_lower,
    input  wire [63:0]                    rd_upper,
    output wire                           eq_valid,
    output wire [31:0]                    eq_data,
    output wire                           done
);

    localparam TAPS = 2 * LEAK_TAPS + 1;
    localparam IMAGE_WIDTH = 35;
    localparam FILTER_WIDTH = (LEAK_TAPS > 1) ? 37 : 36;
    localparam PRODUCT_ROWS = 2;
    localparam FILTER_ROWS = 2 * TAPS * PRODUCT_ROWS + 1;
    localparam FILTER_MIDDLE_ROWS = (LEAK_TAPS > 1) ? 5 : 3;
    localparam FILTER_LATENCY = 6;
    localparam Z_SHIFT = 13;
    localparam Z_BITS = FILTER_WIDTH - Z_SHIFT;

    // Slots are output bins n + L; the last L slots carry zeros past bin 1583.
    // The step count starts at -2, which covers the read latency before the first slot.
    localparam LAST_SLOT_NUMBER = 1583 + LEAK_TAPS;
    localparam LAST_STEP_NUMBER = 3167 + 2 * LEAK_TAPS;
    localparam [10:0] FIRST_EMIT_SLOT = LEAK_TAPS[10:0];
    localparam [10:0] FIRST_UPPER_SLOT = 11'd792;
    localparam [10:0] FIRST_ZERO_SLOT = 11'd1584;
    localparam [10:0] LAST_SLOT = LAST_SLOT_NUMBER[10:0];
    localparam [12:0] LAST_STEP = LAST_STEP_NUMBER[12:0];
    localparam [12:0] LAST_READ_STEP = 13'd3162;
    localparam [12:0] LEAD_IN_STEP = 13'h1ffe;
    localparam [8:0]  LAST_WORD = 9'd395;

    wire        compensator_clock;
    wire        pipe_busy;

    reg         running;
    reg  [12:0] step;
    reg         word_down;

    // Flags of each part: {last, emit, imaginary, valid}
    reg  [3:0]  operand_flags;
    reg  [15:0] operand_y;
    reg  [23:0] operand_image_c;
    reg  [23:0] operand_image_d;
    reg  [3:0]  image1_flags;
    reg  [15:0] image1_y;
    reg  [3:0]  image2_flags;
    reg  [2*IMAGE_WIDTH-1:0] image2_rows;
    reg  [3:0]  image3_flags;
    reg  [15:0] image3_value;
    reg  [15:0] ytilde_real;
    reg  [FILTER_LATENCY*4-1:0] latency_flags;

    reg  [TAPS*24-1:0] window_first;
    reg  [TAPS*24-1:0] window_second;
    reg         window_phase;
    reg  [FILTER_MIDDLE_ROWS*FILTER_WIDTH-1:0] filter2_rows;
    reg  [2*FILTER_WIDTH-1:0] filter3_rows;
    reg  [Z_BITS-1:0] filter4_sum;
    reg  [15:0] z_real;

    wire [FILTER_LATENCY-1:0] latency_valid;

    genvar d;
    generate
        for (d = 0; d < FILTER_LATENCY; d = d + 1) begin : g_latency_valid
            assign latency_valid[d] = latency_flags[4 * d];
        end
    endgenerate

    // Gate the unit while no pass runs
    assign pipe_busy = operand_flags[0] | image1_flags[0] | image2_flags[0] | image3_flags[0] | (|latency_valid);

    pnc_clock_gate u_clock_gate (
        .clock(core_clk),
        .enable(start | running | pipe_busy | ~rst_n),
        .test_enable(test_enable),
        .gated_clock(compensator_clock)
    );

    // Read sequence: lower words ascending, then upper words descending, one every four cycles
    always @(posedge compensator_clock) begin
        if (!rst_n) begin
            running <= 1'b0;
            step <= LEAD_IN_STEP;
            rd_req <= 1'b0;
            rd_word <= 9'd0;
            word_down <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            step <= LEAD_IN_STEP;
            rd_req <= 1'b1;
            rd_word <= 9'd0;
            word_down <= 1'b0;
        end else begin
            if (running) begin
                step <= step + 13'd1;
            end

            if (running && step == LAST_STEP) begin
                running <= 1'b0;
            end

            rd_req <= running && step[1:0] == 2'd1 && !step[12] && step < LAST_READ_STEP;

            if (rd_req) begin
                if (word_down) begin
                    rd_word <= rd_word - 9'd1;
                end else if (rd_word == LAST_WORD) begin
                    word_down <= 1'b1;
                end else begin
                    rd_word <= rd_word + 9'd1;
                end
            end
        end
    end

    // Select the bin and its mirror for this part
    wire [10:0] slot = step[11:1];
    wire        part = step[0];
    wire        loading = running && !step[12];
    wire        upper_slot = slot >= FIRST_UPPER_SLOT;
    wire        blank = !loading || slot >= FIRST_ZERO_SLOT;
    wire        high_bin = slot[0] ^ upper_slot;
    wire [63:0] own_word = upper_slot ? rd_upper : rd_lower;
    wire [63:0] mirror_word = upper_slot ? rd_lower : rd_upper;
    wire [31:0] own_bin = high_bin ? own_word[63:32] : own_word[31:0];
    wire [31:0] mirror_bin = high_bin ? mirror_word[63:32] : mirror_word[31:0];
    wire [15:0] image_c_data = blank ? 16'd0 : (part ? mirror_bin[15:0] : mirror_bin[31:16]);
    wire [15:0] image_d_data = blank ? 16'd0 : (part ? mirror_bin[31:16] : mirror_bin[15:0]);
    wire [23:0] image_c_digits;
    wire [23:0] image_d_digits;

    pnc_booth_encoder u_image_c_encoder (
        .data(image_c_data),
        .negate(~part),
        .digits(image_c_digits)
    );

    pnc_booth_encoder u_image_d_encoder (
        .data(image_d_data),
        .negate(1'b1),
        .digits(image_d_digits)
    );

    always @(posedge compensator_clock) begin
        if (!rst_n) begin
            operand_flags <= 4'd0;
            operand_y <= 16'd0;
            operand_image_c <= 24'd0;
            operand_image_d <= 24'd0;
        end else begin
            operand_flags <= {loading && part && slot == LAST_SLOT, slot >= FIRST_EMIT_SLOT, part, loading};
            operand_y <= blank ? 16'd0 : (part ? own_bin[15:0] : own_bin[31:16]);
            operand_image_c <= image_c_digits;
            operand_image_d <= image_d_digits;
        end
    end

    // Image products with the signs of y - beta conj(ym): real part -bI mI - bQ mQ, imaginary part bI mQ - bQ mI
    wire [PRODUCT_ROWS*IMAGE_WIDTH-1:0] image_c_rows;
    wire [PRODUCT_ROWS*IMAGE_WIDTH-1:0] image_d_rows;

    pnc_booth_multiplier #(
        .WIDTH(IMAGE_WIDTH),
        .OUT_ROWS(PRODUCT_ROWS)
    ) u_image_c (
        .core_clk(compensator_clock),
        .rst_n(rst_n),
        .coefficient(beta[35:18]),
        .digits(operand_image_c),
        .product_rows(image_c_rows)
    );

    pnc_booth_multiplier #(
        .WIDTH(IMAGE_WIDTH),
        .OUT_ROWS(PRODUCT_ROWS)
    ) u_image_d (
        .core_clk(compensator_clock),
        .rst_n(rst_n),
        .coefficient(beta[17:0]),
        .digits(operand_image_d),
        .product_rows(image_d_rows)
    );

    // Fold y and the rounding into one row: y - rnd(p, 15) = (y * 2^15 - p + 2^14 - 1) >> 15
    wire [(2*PRODUCT_ROWS+1)*IMAGE_WIDTH-1:0] image_rows;
    wire [2*IMAGE_WIDTH-1:0]                  image_reduced;

    assign image_rows = {
        {{(IMAGE_WIDTH - 31){image1_y[15]}}, image1_y, 1'b0, 14'h3fff},
        image_d_rows,
        image_c_rows
    };

    pnc_carry_save_tree #(
        .ROWS(2 * PRODUCT_ROWS + 1),
        .OUT_ROWS(2),
        .WIDTH(IMAGE_WIDTH)
    ) u_image_tree (
        .rows(image_rows),
        .reduced(image_reduced)
    );

    // Resolve the carries and saturate ytilde
    wire [IMAGE_WIDTH-16:0] image_shifted;
    wire                    image_fits = (&image_shifted[IMAGE_WIDTH-16:15]) | ~(|image_shifted[IMAGE_WIDTH-16:15]);
    wire [15:0]             image_value = image_fits ? image_shifted[15:0] : {image_shifted[IMAGE_WIDTH-16], {15{~image_shifted[IMAGE_WIDTH-16]}}};

    pnc_carry_select_adder #(
        .WIDTH(IMAGE_WIDTH),
        .SPLIT(18),
        .DROP(15)
    ) u_image_adder (
        .a(image2_rows[IMAGE_WIDTH-1:0]),
        .b(image2_rows[2*IMAGE_WIDTH-1:IMAGE_WIDTH]),
        .sum(image_shifted)
    );

    always @(posedge compensator_clock) begin
        if (!rst_n) begin
            image1_flags <= 4'd0;
            image1_y <= 16'd0;
            image2_flags <= 4'd0;
            image2_rows <= {(2 * IMAGE_WIDTH){1'b0}};
            image3_flags <= 4'd0;
            image3_value <= 16'd0;
            ytilde_real <= 16'd0;
        end else begin
            image1_flags <= operand_flags;
            image1_y <= operand_y;
            image2_flags <= image1_flags;
            image2_rows <= image_reduced;
            image3_flags <= image2_flags;
            image3_value <= image_value;
            ytilde_real <= image3_value;
        end
    end

    // Shift a whole ytilde into the window; otherwise swap the parts of every entry.
    // The second part carries negated digits in the real cycle, since it then holds tQ
    // and the real part needs -wQ tQ; this keeps the sign select off the multiplier path.
    localparam [23:0] DIGIT_SIGNS = 24'h924924;

    wire window_shift = image3_flags[0] & image3_flags[1];
    wire [TAPS*24-1:0] window_signs = {TAPS{DIGIT_SIGNS}};
    wire [23:0] ytilde_real_digits;
    wire [23:0] ytilde_imaginary_digits;

    pnc_booth_encoder u_real_encoder (
        .data(ytilde_real),
        .negate(1'b0),
        .digits(ytilde_real_digits)
    );

    pnc_booth_encoder u_imaginary_encoder (
        .data(image3_value),
        .negate(1'b0),
        .digits(ytilde_imaginary_digits)
    );

    always @(posedge compensator_clock) begin
        if (!rst_n || start) begin
            window_first <= {(TAPS * 24){1'b0}};
            window_second <= {(TAPS * 24){1'b0}};
            window_phase <= 1'b0;
        end else if (window_shift) begin
            window_first <= {window_second[(TAPS-1)*24-1:0], ytilde_real_digits};
            window_second <= {window_first[(TAPS-1)*24-1:0], ytilde_imaginary_digits} ^ window_signs;
            window_phase <= 1'b0;
        end else if (window_phase) begin
            window_first <= window_second;
            window_second <= window_first ^ window_signs;
            window_phase <= 1'b0;
        end else begin
            window_first <= window_second ^ window_signs;
            window_second <= window_first;
            window_phase <= 1'b1;
        end
    end

    // Tap products: real part wI tI - wQ tQ, imaginary part wI tQ + wQ tI
    wire [FILTER_ROWS*FILTER_WIDTH-1:0]        filter_rows;
    wire [FILTER_MIDDLE_ROWS*FILTER_WIDTH-1:0] filter_middle;
    wire [2*FILTER_WIDTH-1:0]                  filter_reduced;

    genvar i;
    generate
        for (i = 0; i < TAPS; i = i + 1) begin : g_tap
            pnc_booth_multiplier #(
                .WIDTH(FILTER_WIDTH),
                .OUT_ROWS(PRODUCT_ROWS)
            ) u_first (
                .core_clk(compensator_clock),
                .rst_n(rst_n),
                .coefficient(tap_w[i * 36 + 18 +: 18]),
                .digits(window_first[i * 24 +: 24]),
                .product_rows(filter_rows[(2 * i) * PRODUCT_ROWS * FILTER_WIDTH +: PRODUCT_ROWS * FILTER_WIDTH])
            );

            pnc_booth_multiplier #(
                .WIDTH(FILTER_WIDTH),
                .OUT_ROWS(PRODUCT_ROWS)
            ) u_second (
                .core_clk(compensator_clock),
                .rst_n(rst_n),
                .coefficient(tap_w[i * 36 +: 18]),
                .digits(window_second[i * 24 +: 24]),
                .product_rows(filter_rows[(2 * i + 1) * PRODUCT_ROWS * FILTER_WIDTH +: PRODUCT_ROWS * FILTER_WIDTH])
            );
        end
    endgenerate

    // Add the rounding constant of the final shift
    assign filter_rows[2 * TAPS * PRODUCT_ROWS * FILTER_WIDTH +: FILTER_WIDTH] = {{(FILTER_WIDTH - Z_SHIFT){1'b0}}, 1'b1, {(Z_SHIFT - 1){1'b0}}};

    pnc_carry_save_tree #(
        .ROWS(FILTER_ROWS),
        .OUT_ROWS(FILTER_MIDDLE_ROWS),
        .WIDTH(FILTER_WIDTH)
    ) u_filter_tree (
        .rows(filter_rows),
        .reduced(filter_middle)
    );

    pnc_carry_save_tree #(
        .ROWS(FILTER_MIDDLE_ROWS),
        .OUT_ROWS(2),
        .WIDTH(FILTER_WIDTH)
    ) u_filter_final_tree (
        .rows(filter2_rows),
        .reduced(filter_reduced)
    );

    // Resolve the carries
    wire [Z_BITS-1:0] filter_shifted;

    pnc_carry_select_adder #(
        .WIDTH(FILTER_WIDTH),
        .SPLIT(18),
        .DROP(Z_SHIFT)
    ) u_filter_adder (
        .a(filter3_rows[FILTER_WIDTH-1:0]),
        .b(filter3_rows[2*FILTER_WIDTH-1:FILTER_WIDTH]),
        .sum(filter_shifted)
    );

    // Saturate z after the last register; the real part waits one cycle for its imaginary part
    wire        z_fits = (&filter4_sum[Z_BITS-1:15]) | ~(|filter4_sum[Z_BITS-1:15]);
    wire [15:0] z_value = z_fits ? filter4_sum[15:0] : {filter4_sum[Z_BITS-1], {15{~filter4_sum[Z_BITS-1]}}};

    always @(posedge compensator_clock) begin
        if (!rst_n) begin
            filter2_rows <= {(FILTER_MIDDLE_ROWS * FILTER_WIDTH){1'b0}};
            filter3_rows <= {(2 * FILTER_WIDTH){1'b0}};
            filter4_sum <= {Z_BITS{1'b0}};
            z_real <= 16'd0;
            latency_flags <= {(FILTER_LATENCY * 4){1'b0}};
        end else begin
            filter2_rows <= filter_middle;
            filter3_rows <= filter_reduced;
            filter4_sum <= filter_shifted;
            z_real <= z_value;
            latency_flags <= {latency_flags[(FILTER_LATENCY-1)*4-1:0], image3_flags};
        end
    end

    // Send z when its imaginary part leaves the last stage
    wire [3:0] output_flags = latency_flags[(FILTER_LATENCY-1)*4 +: 4];

    assign eq_valid = output_flags[0] & output_flags[1] & output_flags[2];
    assign eq_data = {z_real, z_value};
    assign done = eq_valid & output_flags[3];

endmodule
