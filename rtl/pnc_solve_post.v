// Solve product rounding and result lanes
module pnc_solve_post #(
    parameter TAG = 11
) (
    input  wire           core_clk,
    input  wire           rst_n,
    input  wire           issue,
    input  wire [1:0]     issue_lanes,
    input  wire [1:0]     issue_pair,
    input  wire [11:0]    issue_op,
    input  wire [11:0]    issue_constant,
    input  wire [9:0]     issue_shift,
    input  wire [1:0]     issue_image,
    input  wire [3:0]     image_shift,
    input  wire [4*TAG-1:0] issue_tag,
    input  wire [5:0]     issue_operand_cell,
    input  wire [35:0]    product0,
    input  wire [35:0]    product1,
    input  wire [35:0]    product2,
    input  wire [35:0]    product3,
    input  wire [17:0]    operand_a,
    input  wire [17:0]    operand_b,
    output reg  [4*TAG-1:0] tag,
    output reg  [5:0]     operand_cell,
    output wire [3:0]     write,
    output wire [71:0]    result,
    output wire           done_a,
    output wire           done_b
);

    reg  [3:0]       flight;
    reg  [1:0]       wait_lanes;
    reg  [1:0]       wait_pair;
    reg  [11:0]      wait_op;
    reg  [11:0]      wait_constant;
    reg  [9:0]       wait_shift;
    reg  [1:0]       wait_image;
    reg  [4*TAG-1:0] wait_tag;
    reg  [5:0]       wait_operand_cell;

    reg  [1:0]       lanes;
    reg  [1:0]       pair;
    reg  [11:0]      op;
    reg  [11:0]      constant;
    reg  [9:0]       shift;
    reg  [1:0]       image;
    reg              go;
    reg              pair_go;
    reg  [17:0]      operand_a_q;
    reg  [17:0]      operand_b_q;
    reg              carry_a;
    reg              carry_b;
    reg  [21:0]      high_a;
    reg  [21:0]      high_b;
    reg  [21:0]      high_a1;
    reg  [21:0]      high_b1;

    wire [3:0]       more;

    // Clamp a rounded product to the solve word
    function [17:0] clamp;
        input [21:0] v;
        begin
            if (v[21:17] == {5{v[21]}})
                clamp = v[17:0];
            else if (v[21])
                clamp = 18'h20000;
            else
                clamp = 18'h1ffff;
        end
    endfunction

    // Clamp a shifted pair sum to the width of the lane input
    function [21:0] wide_clamp;
        input [36:0] v;
        begin
            if (v[36:21] == {16{v[36]}})
                wide_clamp = v[21:0];
            else if (v[36])
                wide_clamp = 22'h200000;
            else
                wide_clamp = 22'h1fffff;
        end
    endfunction

    // Hold the issued round until its products are ready
    always @(posedge core_clk) begin
        if (!rst_n) begin
            flight <= 4'd0;
            wait_lanes <= 2'd0;
            wait_pair <= 2'd0;
            wait_op <= 12'd0;
            wait_constant <= 12'd0;
            wait_shift <= 10'd0;
            wait_image <= 2'd0;
            wait_tag <= {4*TAG{1'b0}};
            wait_operand_cell <= 6'd0;
        end else if (issue) begin
            flight <= 4'd10;
            wait_lanes <= issue_lanes;
            wait_pair <= issue_pair;
            wait_op <= issue_op;
            wait_constant <= issue_constant;
            wait_shift <= issue_shift;
            wait_image <= issue_image;
            wait_tag <= issue_tag;
            wait_operand_cell <= issue_operand_cell;
        end else if (flight != 4'd0) begin
            flight <= flight - 4'd1;
        end
    end

    // Move the round to the result lanes in the last multiplier step
    always @(posedge core_clk) begin
        if (!rst_n) begin
            lanes <= 2'd0;
            pair <= 2'd0;
            op <= 12'd0;
            constant <= 12'd0;
            shift <= 10'd0;
            image <= 2'd0;
            tag <= {4*TAG{1'b0}};
            operand_cell <= 6'd0;
            go <= 1'b0;
        end else begin
            go <= (flight == 4'd1);
            if (flight == 4'd1) begin
                lanes <= wait_lanes;
                pair <= wait_pair;
                op <= wait_op;
                constant <= wait_constant;
                shift <= wait_shift;
                image <= wait_image;
                tag <= wait_tag;
                operand_cell <= wait_operand_cell;
            end
        end
    end

    // Add the product pairs of complex rounds, the upper part for both carries
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] low_a = {1'b0, product0[14:0]} + {1'b0, product1[14:0]};
    wire [15:0] low_b = {1'b0, product2[14:0]} + {1'b0, product3[14:0]};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [21:0] upper0 = {product0[35], product0[35:15]};
    wire [21:0] upper1 = {product1[35], product1[35:15]};
    wire [21:0] upper2 = {product2[35], product2[35:15]};
    wire [21:0] upper3 = {product3[35], product3[35:15]};

    // Round the image terms at 2^(15 - k), the multipliers having added half of that
    wire [36:0] full_a = {product0[35], product0} + {product1[35], product1};
    wire [36:0] full_b = {product2[35], product2} + {product3[35], product3};
    wire [3:0]  image_right = 4'd15 - image_shift;
    wire [36:0] image_full_a = $signed(full_a) >>> image_right;
    wire [36:0] image_full_b = $signed(full_b) >>> image_right;
    wire [21:0] image_a = wide_clamp(image_full_a);
    wire [21:0] image_b = wide_clamp(image_full_b);

    always @(posedge core_clk) begin
        if (!rst_n) begin
            pair_go <= 1'b0;
            operand_a_q <= 18'd0;
            operand_b_q <= 18'd0;
            carry_a <= 1'b0;
            carry_b <= 1'b0;
            high_a <= 22'd0;
            high_b <= 22'd0;
            high_a1 <= 22'd0;
            high_b1 <= 22'd0;
        end else begin
            pair_go <= go && (pair != 2'd0);
            if (go) begin
                operand_a_q <= operand_a;
                operand_b_q <= operand_b;
                carry_a <= !image[0] && low_a[15];
                carry_b <= !image[1] && low_b[15];
                high_a <= image[0] ? image_a : upper0 + upper1;
                high_b <= image[1] ? image_b : upper2 + upper3;
                high_a1 <= upper0 + upper1 + 22'd1;
                high_b1 <= upper2 + upper3 + 22'd1;
            end
        end
    end

    wire [21:0] sum_a = carry_a ? high_a1 : high_a;
    wire [21:0] sum_b = carry_b ? high_b1 : high_b;

    // Feed the lanes at the first stage of their round
    wire        take_a = lanes[0] && (pair[0] ? pair_go : go);
    wire        take_b = lanes[1] && (pair[1] ? pair_go : go);
    wire [17:0] raw0 = pair[0] ? clamp(sum_a) : clamp({product0[35], product0[35:15]});
    wire [17:0] raw1 = clamp({product1[35], product1[35:15]});
    wire [17:0] raw2 = clamp({product2[35], product2[35:15]});
    wire [17:0] raw3 = pair[1] ? clamp(sum_b) : clamp({product3[35], product3[35:15]});

    pnc_solve_lane u_lane0 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .take(take_a),
        .raw(raw0),
        .op(op[2:0]),
        .constant(constant[2:0]),
        .shift(shift[4:0]),
        .partner(raw1),
        .operand(operand_a_q),
        .result(result[17:0]),
        .write(write[0]),
        .more(more[0])
    );

    pnc_solve_lane u_lane1 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .take(take_a),
        .raw(raw1),
        .op(op[5:3]),
        .constant(constant[5:3]),
        .shift(shift[4:0]),
        .partner(raw0),
        .operand(18'd0),
        .result(result[35:18]),
        .write(write[1]),
        .more(more[1])
    );

    pnc_solve_lane u_lane2 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .take(take_b),
        .raw(raw2),
        .op(op[8:6]),
        .constant(constant[8:6]),
        .shift(shift[9:5]),
        .partner(raw3),
        .operand(18'd0),
        .result(result[53:36]),
        .write(write[2]),
        .more(more[2])
    );

    pnc_solve_lane u_lane3 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .take(take_b),
        .raw(raw3),
        .op(op[11:9]),
        .constant(constant[11:9]),
        .shift(shift[9:5]),
        .partner(raw2),
        .operand(operand_b_q),
        .result(result[71:54]),
        .write(write[3]),
        .more(more[3])
    );

    // Report a lane once its last value is written
    assign done_a = (write[0] || write[1]) && !more[0] && !more[1];
    assign done_b = (write[2] || write[3]) && !more[2] && !more[3];

endmodule
