// Carry-save adder tree
module pnc_carry_save_tree #(
    parameter ROWS = 9,
    parameter OUT_ROWS = 2,
    parameter WIDTH = 36
) (
    input  wire [ROWS*WIDTH-1:0]     rows,
    output wire [OUT_ROWS*WIDTH-1:0] reduced
);

    // Rows left after a number of 3:2 levels
    function integer rows_after;
        input integer levels;
        integer remaining;
        integer i;
        begin
            remaining = ROWS;
            for (i = 0; i < levels; i = i + 1) begin
                remaining = remaining - remaining / 3;
            end
            rows_after = remaining;
        end
    endfunction

    // Levels until at most OUT_ROWS rows are left
    function integer level_count;
        input integer row_total;
        integer remaining;
        integer levels;
        integer i;
        begin
            remaining = row_total;
            levels = 0;
            for (i = 0; i < 64; i = i + 1) begin
                if (remaining > OUT_ROWS) begin
                    remaining = remaining - remaining / 3;
                    levels = levels + 1;
                end
            end
            level_count = levels;
        end
    endfunction

    // Start of a level in the flattened row store
    function integer level_base;
        input integer level;
        integer total;
        integer i;
        begin
            total = 0;
            for (i = 0; i < level; i = i + 1) begin
                total = total + rows_after(i) * WIDTH;
            end
            level_base = total;
        end
    endfunction

    localparam LEVELS = level_count(ROWS);
    localparam LAST_ROWS = rows_after(LEVELS);
    localparam STORE_BITS = level_base(LEVELS + 1);

    wire [STORE_BITS-1:0] store;

    assign store[ROWS*WIDTH-1:0] = rows;

    genvar level;
    genvar group;
    genvar rest;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            localparam IN_BASE = level_base(level);
            localparam OUT_BASE = level_base(level + 1);
            localparam IN_ROWS = rows_after(level);
            localparam GROUPS = IN_ROWS / 3;

            // Compress each group of three rows into two
            for (group = 0; group < GROUPS; group = group + 1) begin : g_group
                wire [WIDTH-1:0] a = store[IN_BASE + (3 * group) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] b = store[IN_BASE + (3 * group + 1) * WIDTH +: WIDTH];
                wire [WIDTH-1:0] c = store[IN_BASE + (3 * group + 2) * WIDTH +: WIDTH];

                assign store[OUT_BASE + (2 * group) * WIDTH +: WIDTH] = a ^ b ^ c;
                assign store[OUT_BASE + (2 * group + 1) * WIDTH +: WIDTH] =
                    {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            // Pass the leftover rows down
            for (rest = 3 * GROUPS; rest < IN_ROWS; rest = rest + 1) begin : g_rest
                assign store[OUT_BASE + (2 * GROUPS + rest - 3 * GROUPS) * WIDTH +: WIDTH] =
                    store[IN_BASE + rest * WIDTH +: WIDTH];
            end
        end

        // Fill up with zero rows when the last level went below OUT_ROWS
        if (LAST_ROWS < OUT_ROWS) begin : g_pad
            assign reduced = {{((OUT_ROWS - LAST_ROWS) * WIDTH){1'b0}}, store[level_base(LEVELS) +: LAST_ROWS * WIDTH]};
        end else begin : g_exact
            assign reduced = store[level_base(LEVELS) +: OUT_ROWS * WIDTH];
        end
    endgenerate

endmodule
