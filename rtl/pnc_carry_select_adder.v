// Carry-select adder, low bits dropped
module pnc_carry_select_adder #(
    parameter WIDTH = 36,
    parameter SPLIT = 18,
    parameter DROP = 15
) (
    input  wire [WIDTH-1:0]      a,
    input  wire [WIDTH-1:0]      b,
    output wire [WIDTH-DROP-1:0] sum
);

    wire                     low_carry;
    wire [SPLIT-DROP-1:0]    low_kept;
    wire [DROP-1:0]          low_dropped_unused;
    wire [WIDTH-SPLIT-1:0]   high_plain = a[WIDTH-1:SPLIT] + b[WIDTH-1:SPLIT];
    wire [WIDTH-SPLIT-1:0]   high_inverted = ~a[WIDTH-1:SPLIT] + ~b[WIDTH-1:SPLIT];

    assign {low_carry, low_kept, low_dropped_unused} = {1'b0, a[SPLIT-1:0]} + {1'b0, b[SPLIT-1:0]};

    // Select the upper half by the low carry; ~(~a + ~b) is a + b + 1
    assign sum = {low_carry ? ~high_inverted : high_plain, low_kept};

endmodule
