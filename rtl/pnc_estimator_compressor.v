// Estimator carry-save row compressor
module pnc_estimator_compressor #(
    parameter WIDTH       = 40,
    parameter INPUT_ROWS  = 6,
    parameter OUTPUT_ROWS = 2
) (
    input  wire [INPUT_ROWS*WIDTH-1:0]  rows_in,
    output wire [OUTPUT_ROWS*WIDTH-1:0] rows_out
);

    // Count the full adder groups of one level
    function integer groups_for;
        input integer row_count;
        integer by_three;
        begin
            by_three = row_count / 3;
            if (row_count - OUTPUT_ROWS < by_three)
                groups_for = row_count - OUTPUT_ROWS;
            else
                groups_for = by_three;
        end
    endfunction

    // Count the rows entering a level
    function integer rows_at;
        input integer level;
        integer row_count;
        integer i;
        begin
            row_count = INPUT_ROWS;
            for (i = 0; i < level; i = i + 1)
                row_count = row_count - groups_for(row_count);
            rows_at = row_count;
        end
    endfunction

    // Count the levels down to the output rows
    function integer level_count;
        input integer first_rows;
        integer row_count;
        integer levels;
        begin
            row_count = first_rows;
            for (levels = 0; row_count > OUTPUT_ROWS; levels = levels + 1)
                row_count = row_count - groups_for(row_count);
            level_count = levels;
        end
    endfunction

    // Locate the first row of a level in the flat row store
    function integer offset_of;
        input integer level;
        integer offset;
        integer i;
        begin
            offset = 0;
            for (i = 0; i < level; i = i + 1)
                offset = offset + rows_at(i);
            offset_of = offset;
        end
    endfunction

    localparam LEVELS     = level_count(INPUT_ROWS);
    localparam TOTAL_ROWS = offset_of(LEVELS) + OUTPUT_ROWS;

    wire [TOTAL_ROWS*WIDTH-1:0] row_store;

    assign row_store[INPUT_ROWS*WIDTH-1:0] = rows_in;

    genvar level;
    genvar group;
    genvar row;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam ROWS   = rows_at(level);
            localparam GROUPS = groups_for(ROWS);
            localparam BASE   = offset_of(level);
            localparam NEXT   = offset_of(level + 1);

            // Add three rows into a sum row and a carry row
            for (group = 0; group < GROUPS; group = group + 1) begin : adder
                wire [WIDTH-1:0] first  = row_store[(BASE + 3 * group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] second = row_store[(BASE + 3 * group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] third  = row_store[(BASE + 3 * group + 2) * WIDTH +: WIDTH];
                wire [WIDTH-2:0] low_first  = first[WIDTH-2:0];
                wire [WIDTH-2:0] low_second = second[WIDTH-2:0];
                wire [WIDTH-2:0] low_third  = third[WIDTH-2:0];

                // Drop the carry out of the top bit, the sums are modulo 2^WIDTH
                wire [WIDTH-2:0] carry = (low_first & low_second) | (low_first & low_third) |
                                         (low_second & low_third);

                assign row_store[(NEXT + 2 * group) * WIDTH +: WIDTH]     = first ^ second ^ third;
                assign row_store[(NEXT + 2 * group + 1) * WIDTH +: WIDTH] = {carry, 1'b0};
            end

            // Pass the remaining rows down
            for (row = 3 * GROUPS; row < ROWS; row = row + 1) begin : pass
                assign row_store[(NEXT + 2 * GROUPS + row - 3 * GROUPS) * WIDTH +: WIDTH] =
                    row_store[(BASE + row) * WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign rows_out = row_store[offset_of(LEVELS)*WIDTH +: OUTPUT_ROWS*WIDTH];

endmodule
