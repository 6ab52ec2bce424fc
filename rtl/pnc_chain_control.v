// Partition symbol control
module pnc_chain_control (
    input  wire core_clk,
    input  wire rst_n,
    input  wire accept,
    input  wire fill_end,
    input  wire fill_written,
    input  wire fill_half,
    input  wire sym_go,
    input  wire sym_skip,
    input  wire estimator_done,
    input  wire solve_done,
    input  wire compensator_done,
    output wire target_free,
    output wire target_half,
    output reg  read_half,
    output reg  estimator_start,
    output reg  solve_start,
    output reg  compensator_start,
    output reg  proc_done
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] BUSY = 2'd3;

    reg [1:0] half_state [0:1];
    reg       last_half;

    reg [7:0] queue_written;
    reg [7:0] queue_half;
    reg [2:0] queue_read;
    reg [2:0] queue_write;

    wire pop = sym_go | sym_skip;
    wire head_written = queue_written[queue_read];
    wire head_half = queue_half[queue_read];

    assign target_half = ~last_half;
    assign target_free = half_state[target_half] == FREE;

    // Track the state of each half
    integer index;
    always @(posedge core_clk) begin
        if (!rst_n) begin
            half_state[0] <= FREE;
            half_state[1] <= FREE;
            last_half <= 1'b1;
            read_half <= 1'b0;
        end else begin
            for (index = 0; index < 2; index = index + 1) begin
                if (accept && target_half == index[0])
                    half_state[index] <= FILLING;
                else if (fill_end && fill_written && fill_half == index[0])
                    half_state[index] <= FULL;
                else if (sym_go && head_half == index[0])
                    half_state[index] <= BUSY;
                else if (sym_skip && head_written && head_half == index[0])
                    half_state[index] <= FREE;
                else if (compensator_done && read_half == index[0])
                    half_state[index] <= FREE;
            end
            if (accept)
                last_half <= target_half;
            if (sym_go)
                read_half <= head_half;
        end
    end

    // Queue the reported symbols in order
    always @(posedge core_clk) begin
        if (!rst_n) begin
            queue_written <= 8'd0;
            queue_half <= 8'd0;
            queue_read <= 3'd0;
            queue_write <= 3'd0;
        end else begin
            if (fill_end) begin
                queue_written[queue_write] <= fill_written;
                queue_half[queue_write] <= fill_half;
                queue_write <= queue_write + 3'd1;
            end
            if (pop)
                queue_read <= queue_read + 3'd1;
        end
    end

    // Start the units in turn
    always @(posedge core_clk) begin
        if (!rst_n) begin
            estimator_start <= 1'b0;
            solve_start <= 1'b0;
            compensator_start <= 1'b0;
            proc_done <= 1'b0;
        end else begin
            estimator_start <= sym_go;
            solve_start <= estimator_done;
            compensator_start <= solve_done;
            proc_done <= compensator_done;
        end
    end

endmodule
