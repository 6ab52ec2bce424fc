// Estimator two-product Booth multiplier
module pnc_estimator_dot_product #(
    parameter WIDTH = 40
) (
    input  wire               core_clk,
    input  wire               rst_n,
    input  wire [15:0]        multiplicand_first,
    input  wire [15:0]        multiplier_first,
    input  wire [15:0]        multiplicand_second,
    input  wire [15:0]        multiplier_second,
    input  wire               negate_second,
    output reg  [2*WIDTH-1:0] rows
);

    // Each product contributes 2^16 (4^8 - 1) / 3 too much through its inverted
    // sign bits, so one constant row takes 2 * 0x5555 << 16 off modulo 2^WIDTH.
    localparam [WIDTH-1:0] SIGN_OFFSET = {WIDTH{1'b0}} - {{(WIDTH-32){1'b0}}, 32'hAAAA_0000};

    localparam ROW_COUNT = 18;

    reg [15:0] multiplicand_first_reg;
    reg [15:0] multiplicand_second_reg;
    reg [7:0]  digit_one_first;
    reg [7:0]  digit_two_first;
    reg [7:0]  digit_negative_first;
    reg [7:0]  digit_one_second;
    reg [7:0]  digit_two_second;
    reg [7:0]  digit_negative_second;

    wire [16:0] multiplier_first_ext  = {multiplier_first, 1'b0};
    wire [16:0] multiplier_second_ext = {multiplier_second, 1'b0};
    wire [7:0]  one_first;
    wire [7:0]  two_first;
    wire [7:0]  negative_first;
    wire [7:0]  one_second;
    wire [7:0]  two_second;
    wire [7:0]  negative_second;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : encode
            wire [2:0] bits_first  = multiplier_first_ext[2*digit +: 3];
            wire [2:0] bits_second = multiplier_second_ext[2*digit +: 3];

            // Recode radix-4 digits
            assign one_first[digit]       = bits_first[1] ^ bits_first[0];
            assign two_first[digit]       = (bits_first == 3'b100) | (bits_first == 3'b011);
            assign negative_first[digit]  = bits_first[2];
            assign one_second[digit]      = bits_second[1] ^ bits_second[0];
            assign two_second[digit]      = (bits_second == 3'b100) | (bits_second == 3'b011);
            assign negative_second[digit] = bits_second[2] ^ negate_second;
        end
    endgenerate

    // Register operands and digits
    always @(posedge core_clk) begin
        if (!rst_n) begin
            multiplicand_first_reg  <= 16'd0;
            multiplicand_second_reg <= 16'd0;
            digit_one_first         <= 8'd0;
            digit_two_first         <= 8'd0;
            digit_negative_first    <= 8'd0;
            digit_one_second        <= 8'd0;
            digit_two_second        <= 8'd0;
            digit_negative_second   <= 8'd0;
        end else begin
            multiplicand_first_reg  <= multiplicand_first;
            multiplicand_second_reg <= multiplicand_second;
            digit_one_first         <= one_first;
            digit_two_first         <= two_first;
            digit_negative_first    <= negative_first;
            digit_one_second        <= one_second;
            digit_two_second        <= two_second;
            digit_negative_second   <= negative_second;
        end
    end

    wire [ROW_COUNT*WIDTH-1:0] partial_rows;
    wire [WIDTH-1:0]           negative_row_first;
    wire [WIDTH-1:0]           negative_row_second;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : select
            wire [16:0] magnitude_first;
            wire [16:0] magnitude_second;
            wire [16:0] value_first;
            wire [16:0] value_second;

            // Select 0, a or 2a and apply the digit sign
            assign magnitude_first  = ({17{digit_one_first[digit]}} &
                                       {multiplicand_first_reg[15], multiplicand_first_reg}) |
                                      ({17{digit_two_first[digit]}} & {multiplicand_first_reg, 1'b0});
            assign magnitude_second = ({17{digit_one_second[digit]}} &
                                       {multiplicand_second_reg[15], multiplicand_second_reg}) |
                                      ({17{digit_two_second[digit]}} & {multiplicand_second_reg, 1'b0});
            assign value_first  = magnitude_first ^ {17{digit_negative_first[digit]}};
            assign value_second = magnitude_second ^ {17{digit_negative_second[digit]}};

            // Place the rows with inverted sign bits
            assign partial_rows[digit*WIDTH +: WIDTH] =
                {{(WIDTH-17){1'b0}}, ~value_first[16], value_first[15:0]} << (2 * digit);
            assign partial_rows[(digit+8)*WIDTH +: WIDTH] =
                {{(WIDTH-17){1'b0}}, ~value_second[16], value_second[15:0]} << (2 * digit);

            // Add one for each negative digit
            assign negative_row_first[2*digit]      = digit_negative_first[digit];
            assign negative_row_first[2*digit+1]    = 1'b0;
            assign negative_row_second[2*digit]     = digit_negative_second[digit];
            assign negative_row_second[2*digit+1]   = 1'b0;
        end
    endgenerate

    assign negative_row_first[WIDTH-1:16]  = SIGN_OFFSET[WIDTH-1:16];
    assign negative_row_second[WIDTH-1:16] = {(WIDTH-16){1'b0}};

    assign partial_rows[16*WIDTH +: WIDTH] = negative_row_first;
    assign partial_rows[17*WIDTH +: WIDTH] = negative_row_second;

    // Reduce to six rows and register
    wire [6*WIDTH-1:0] first_rows;
    reg  [6*WIDTH-1:0] first_rows_reg;

    pnc_carry_save_tree #(
        .ROWS     (ROW_COUNT),
        .OUT_ROWS (6),
        .WIDTH    (WIDTH)
    ) u_first_compressor (
        .rows    (partial_rows),
        .reduced (first_rows)
    );

    always @(posedge core_clk) begin
        if (!rst_n)
            first_rows_reg <= {6*WIDTH{1'b0}};
        else
            first_rows_reg <= first_rows;
    end

    // Reduce to a sum row and a carry row and register
    wire [2*WIDTH-1:0] second_rows;

    pnc_carry_save_tree #(
        .ROWS     (6),
        .OUT_ROWS (2),
        .WIDTH    (WIDTH)
    ) u_second_compressor (
        .rows    (first_rows_reg),
        .reduced (second_rows)
    );

    always @(posedge core_clk) begin
        if (!rst_n)
            rows <= {2*WIDTH{1'b0}};
        else
            rows <= second_rows;
    end

endmodule
