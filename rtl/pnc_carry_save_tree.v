// Carry-save adder tree
module pnc_carry_save_tree #(
    parameter ROWS = 9,
    parameter OUT_ROWS = 2,
    parameter WIDTH = 36
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    // Count the 3:2 groups of a level, stopping at OUT_ROWS rows
    function integer groups_for;
        input integer row_count;
        begin
            if (row_count - OUT_ROWS < row_count / 3)
                groups_for = row_count - OUT_ROWS;
            else
                groups_for = row_count / 3;
        end
    endfunction

    // Count the rows entering a level
    function integer rows_at;
        input integer level;
        integer row_count;
        integer i;
        begin
            row_count = ROWS;
            for (i = 0; i < level; i = i + 1)
                row_count = row_count - groups_for(row_count);
            rows_at = row_count;
        end
    endfunction

    // Count the levels down to OUT_ROWS rows. OUT_ROWS must be 2 or more,
    // because with one output row this loop never ends.
    function integer level_count;
        input integer first_rows;
        integer row_count;
        integer levels;
        begin
            row_count = first_rows;
            for (levels = 0; row_count > OUT_ROWS; levels = levels + 1)
                row_count = row_count - groups_for(row_count);
            level_count = levels;
        end
    endfunction

    // Locate the first row of a level in the row store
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

    localparam LEVELS = level_count(ROWS);
    localparam LAST_ROWS = rows_at(LEVELS);
    localparam LAST_BASE = offset_of(LEVELS);

    wire [(LAST_BASE+LAST_ROWS)*WIDTH-1:0] store;

    assign store[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_ROWS = rows_at(level);
            localparam GROUPS = groups_for(IN_ROWS);
            localparam IN_BASE = offset_of(level);
            localparam OUT_BASE = offset_of(level + 1);

            // Compress each group of three rows into a sum row and a carry row
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = store[(IN_BASE + 3 * group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = store[(IN_BASE + 3 * group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = store[(IN_BASE + 3 * group + 2) * WIDTH +: WIDTH];

                // Drop the carry out of the top bit because every sum is modulo 2^WIDTH
                wire [WIDTH-2:0] carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

                assign store[(OUT_BASE + 2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
                assign store[(OUT_BASE + 2 * group + 1) * WIDTH +: WIDTH] = {carry, 1'b0};
            end

            // Pass the leftover rows down
            for (rest = 3 * GROUPS; rest < IN_ROWS; rest = rest + 1) begin : g_rest
                assign store[(OUT_BASE + 2 * GROUPS + rest - 3 * GROUPS) * WIDTH +: WIDTH] = store[(IN_BASE + rest) * WIDTH +: WIDTH];
            end
        end

        // Fill up with zero rows when fewer than OUT_ROWS rows came in
        if (LAST_ROWS < OUT_ROWS) begin : g_pad
            assign reduced = {{((OUT_ROWS - LAST_ROWS) * WIDTH){1'b0}}, store[LAST_BASE*WIDTH +: LAST_ROWS*WIDTH]};
        end else begin : g_exact
            assign reduced = store[LAST_BASE*WIDTH +: OUT_ROWS*WIDTH];
        end
    endgenerate

endmodule
