// Radix-4 sequential multiplier
module pnc_seq_mult (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        negate,
    input  wire        bias,
    input  wire [3:0]  bias_shift,
    input  wire [17:0] x_in,
    input  wire [17:0] y_in,
    output reg  [35:0] product
);

    reg  [19:0] multiplicand;
    reg  [19:0] shifter;
    reg  [21:0] partial;
    reg         carry;
    reg         negate_q;
    reg         active;
    reg  [3:0]  step;
    reg         digit_one;
    reg         digit_two;
    reg         subtract;

    wire        last = active && (step == 4'd9);

    // Recode the next digit a step ahead, 3 taken as -1 with a carry
    wire [1:0]  pair = shifter[1:0];
    wire        carry_next = pair[1] & (pair[0] | carry);
    wire [1:0]  pair_next = shifter[3:2];
    wire        next_one = pair_next[0] ^ carry_next;
    wire        next_two = (pair_next[1] & ~pair_next[0] & ~carry_next) | (~pair_next[1] & pair_next[0] & carry_next);
    wire        next_minus = pair_next[1] & (pair_next[0] ^ carry_next);
    wire        first_one = y_in[0];
    wire        first_two = y_in[1] & ~y_in[0];
    wire        first_minus = y_in[1] & y_in[0];

    // Add the selected multiple of the multiplicand, the upper half for both carries
    wire [21:0] single = {{2{multiplicand[19]}}, multiplicand};
    wire [21:0] double = {multiplicand[19], multiplicand, 1'b0};
    wire [21:0] magnitude = digit_two ? double : (digit_one ? single : 22'd0);
    wire [21:0] addend = subtract ? ~magnitude : magnitude;
    wire [11:0] sum_low = {1'b0, partial[10:0]} + {1'b0, addend[10:0]} + {11'd0, subtract};
    wire [10:0] sum_up0 = partial[21:11] + addend[21:11];
    wire [10:0] sum_up1 = partial[21:11] + addend[21:11] + 11'd1;
    wire [21:0] sum = {sum_low[11] ? sum_up1 : sum_up0, sum_low[10:0]};

    // Step through the ten digits
    always @(posedge core_clk) begin
        if (!rst_n) begin
            multiplicand <= 20'd0;
            shifter <= 20'd0;
            partial <= 22'd0;
            carry <= 1'b0;
            negate_q <= 1'b0;
            active <= 1'b0;
            step <= 4'd0;
            digit_one <= 1'b0;
            digit_two <= 1'b0;
            subtract <= 1'b0;
        end else if (start) begin
            multiplicand <= {{2{x_in[17]}}, x_in};
            shifter <= {{2{y_in[17]}}, y_in};
            partial <= bias ? (22'd16384 >> bias_shift) : 22'd0;
            carry <= 1'b0;
            negate_q <= negate;
            active <= 1'b1;
            step <= 4'd0;
            digit_one <= first_one;
            digit_two <= first_two;
            subtract <= first_minus ^ negate;
        end else if (active) begin
            shifter <= {sum[1:0], shifter[19:2]};
            partial <= {{2{sum[21]}}, sum[21:2]};
            carry <= carry_next;
            active <= !last;
            step <= step + 4'd1;
            digit_one <= next_one;
            digit_two <= next_two;
            subtract <= next_minus ^ negate_q;
        end
    end

    // Keep the product, the last carry is dropped
    always @(posedge core_clk) begin
        if (!rst_n)
            product <= 36'd0;
        else if (last)
            product <= {sum[17:0], shifter[19:2]};
    end

endmodule
