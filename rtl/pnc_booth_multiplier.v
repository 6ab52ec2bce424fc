// Radix-4 Booth multiplier stage
module pnc_booth_multiplier #(
    parameter WIDTH = 36,
    parameter OUT_ROWS = 3
) (
    input  wire                      core_clk,
    input  wire                      rst_n,
    input  wire [17:0]               coefficient,
    input  wire [23:0]               digits,
    output reg  [OUT_ROWS*WIDTH-1:0] product_rows
);

    localparam DIGITS = 8;
    localparam ROWS = DIGITS + 1;
    localparam PART_BITS = 19;

    // Sign extension folded into one constant: sext(x) = {~x[18], x[17:0]} - 2^18 for each row
    function [WIDTH-1:0] sign_constant;
        input integer digit_count;
        integer k;
        reg [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (k = 0; k < digit_count; k = k + 1) begin
                total = total - ({{(WIDTH - 1){1'b0}}, 1'b1} << (PART_BITS - 1 + 2 * k));
            end
            sign_constant = total;
        end
    endfunction

    localparam [WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

    wire [PART_BITS-1:0]      coefficient_single = {coefficient[17], coefficient};
    wire [PART_BITS-1:0]      coefficient_double = {coefficient, 1'b0};
    wire [DIGITS-1:0]         minus;
    wire [WIDTH-1:0]          correction;
    wire [ROWS*WIDTH-1:0]     rows;
    wire [OUT_ROWS*WIDTH-1:0] reduced;

    genvar k;
    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : g_digit
            wire                 single = digits[3 * k];
            wire                 double = digits[3 * k + 1];
            wire [PART_BITS-1:0] magnitude = ({PART_BITS{single}} & coefficient_single) | ({PART_BITS{double}} & coefficient_double);
            wire [PART_BITS-1:0] part = magnitude ^ {PART_BITS{minus[k]}};
            wire [WIDTH-1:0]     row = {{(WIDTH - PART_BITS){1'b0}}, ~part[PART_BITS-1], part[PART_BITS-2:0]};

            // Negate the digit by inverting the row and adding one at its lowest bit
            assign minus[k] = digits[3 * k + 2];
            assign rows[k * WIDTH +: WIDTH] = row << (2 * k);
        end

        for (k = 0; k < WIDTH; k = k + 1) begin : g_correction
            if (k % 2 == 0 && k / 2 < DIGITS) begin : g_used
                assign correction[k] = minus[k / 2];
            end else begin : g_constant
                assign correction[k] = SIGN_CONSTANT[k];
            end
        end
    endgenerate

    assign rows[DIGITS * WIDTH +: WIDTH] = correction;

    pnc_carry_save_tree #(
        .ROWS(ROWS),
        .OUT_ROWS(OUT_ROWS),
        .WIDTH(WIDTH)
    ) u_tree (
        .rows(rows),
        .reduced(reduced)
    );

    always @(posedge core_clk) begin
        if (!rst_n) begin
            product_rows <= {(OUT_ROWS * WIDTH){1'b0}};
        end else begin
            product_rows <= reduced;
        end
    end

endmodule
