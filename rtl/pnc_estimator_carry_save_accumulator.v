// Estimator carry-save accumulator
module pnc_estimator_carry_save_accumulator #(
    parameter WIDTH      = 40,
    parameter INPUT_ROWS = 4,
    parameter CHUNK      = 14
) (
    input  wire                        core_clk,
    input  wire                        rst_n,
    input  wire                        clear,
    input  wire                        enable,
    input  wire [INPUT_ROWS*WIDTH-1:0] rows_in,
    output wire [WIDTH-1:0]            total
);

    localparam CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

    reg  [WIDTH-1:0] partial_sum;
    reg  [WIDTH-1:0] partial_carry;
    wire [2*WIDTH-1:0] merged_rows;
    wire [WIDTH-1:0] resolved_sum;
    wire [WIDTH-1:0] resolved_carry;

    // Merge the new rows into the stored pair
    pnc_carry_save_tree #(
        .ROWS     (INPUT_ROWS + 2),
        .OUT_ROWS (2),
        .WIDTH    (WIDTH)
    ) u_compressor (
        .rows    ({rows_in, partial_carry, partial_sum}),
        .reduced (merged_rows)
    );

    // Propagate carries one chunk per cycle while idle
    wire [CHUNKS-2:0] chunk_carry;

    assign resolved_carry[0] = 1'b0;

    genvar chunk;
    generate
        for (chunk = 0; chunk < CHUNKS; chunk = chunk + 1) begin : resolve
            localparam LOW  = chunk * CHUNK;
            localparam SIZE = (WIDTH - LOW < CHUNK) ? WIDTH - LOW : CHUNK;

            if (chunk < CHUNKS - 1) begin : inner
                assign {chunk_carry[chunk], resolved_sum[LOW +: SIZE]} =
                    {1'b0, partial_sum[LOW +: SIZE]} + {1'b0, partial_carry[LOW +: SIZE]};
                assign resolved_carry[LOW + SIZE] = chunk_carry[chunk];
            end else begin : top
                assign resolved_sum[LOW +: SIZE] = partial_sum[LOW +: SIZE] + partial_carry[LOW +: SIZE];
            end

            if (SIZE > 1) begin : clear_bits
                assign resolved_carry[LOW+1 +: SIZE-1] = {(SIZE-1){1'b0}};
            end
        end
    endgenerate

    // Accumulate or resolve
    always @(posedge core_clk) begin
        if (!rst_n || clear) begin
            partial_sum   <= {WIDTH{1'b0}};
            partial_carry <= {WIDTH{1'b0}};
        end else if (enable) begin
            partial_sum   <= merged_rows[WIDTH-1:0];
            partial_carry <= merged_rows[2*WIDTH-1:WIDTH];
        end else begin
            partial_sum   <= resolved_sum;
            partial_carry <= resolved_carry;
        end
    end

    assign total = partial_sum;

endmodule
