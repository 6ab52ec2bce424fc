// One-bit report queue
module pnc_sequencer_queue #(
    parameter DEPTH = 8,
    parameter COUNT_WIDTH = 4
) (
    input  wire core_clk,
    input  wire rst_n,
    input  wire push,
    input  wire push_data,
    input  wire pop,
    output wire ready,
    output wire head,
    output wire space
);

    localparam [COUNT_WIDTH-1:0] FULL_COUNT = DEPTH;

    reg [DEPTH-1:0]       entry_q;
    reg [COUNT_WIDTH-1:0] count_q;

    wire                   take;
    wire                   store;
    wire [COUNT_WIDTH-1:0] write_position;
    wire [DEPTH-1:0]       shifted;

    assign ready = (count_q != {COUNT_WIDTH{1'b0}});
    assign head = entry_q[0];

    // A push into a full queue is taken only with a pop in the same cycle
    assign take = pop & ready;
    assign space = (count_q != FULL_COUNT) | take;
    assign store = push & space;

    assign write_position = take ? count_q - 1'b1 : count_q;
    assign shifted = {1'b0, entry_q[DEPTH-1:1]};

    // Shift on pop, write behind the last entry
    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : g_entry
            localparam [COUNT_WIDTH-1:0] POSITION = k;

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    entry_q[k] <= 1'b0;
                end else if (store && write_position == POSITION) begin
                    entry_q[k] <= push_data;
                end else if (take) begin
                    entry_q[k] <= shifted[k];
                end
            end
        end
    endgenerate

    // Count entries
    always @(posedge core_clk) begin
        if (!rst_n) begin
            count_q <= {COUNT_WIDTH{1'b0}};
        end else if (store && !take) begin
            count_q <= count_q + 1'b1;
        end else if (take && !store) begin
            count_q <= count_q - 1'b1;
        end
    end

endmodule
