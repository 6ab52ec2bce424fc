// Partition control
module pnc_chain_control (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       sym_go,
    input  wire       sym_skip,
    input  wire       sym_ref,
    input  wire [2:0] cfg_taps,
    input  wire [3:0] cfg_iterations,
    input  wire [3:0] cfg_cluster_len,
    input  wire [6:0] cfg_cluster_count,
    input  wire [9:0] cfg_cluster_spacing,
    input  wire [9:0] cfg_cluster_offset,
    input  wire       fill_start,
    input  wire       fill_start_half,
    input  wire       fill_end,
    input  wire       fill_ok,
    input  wire       fill_written,
    input  wire       fill_half,
    input  wire       estimator_done,
    input  wire       solve_done,
    input  wire       compensator_done,
    output wire [1:0] half_free,
    output reg        process_half,
    output reg        estimator_start,
    output reg        solve_start,
    output reg        compensator_start,
    output wire       proc_done,
    output reg  [2:0] taps,
    output reg  [3:0] iterations,
    output reg  [3:0] cluster_len,
    output reg  [6:0] cluster_count,
    output reg  [9:0] cluster_spacing,
    output reg  [9:0] cluster_offset,
    output reg        reference_symbol
);

    localparam [1:0] HALF_FREE = 2'd0;
    localparam [1:0] HALF_FILLING = 2'd1;
    localparam [1:0] HALF_FULL = 2'd2;
    localparam [1:0] HALF_BUSY = 2'd3;
    localparam [3:0] QUEUE_DEPTH = 4'd8;

    reg  [1:0]  half_state0;
    reg  [1:0]  half_state1;
    reg  [7:0]  queue_whole;
    reg  [7:0]  queue_has_half;
    reg  [7:0]  queue_half;
    reg  [2:0]  read_pointer;
    reg  [2:0]  write_pointer;
    reg  [3:0]  queue_count;
    reg         processing;

    // One queue entry per reported symbol: written whole, has a half, which half
    wire        head_whole = queue_whole[read_pointer];
    wire        head_has_half = queue_has_half[read_pointer];
    wire        head_half = queue_half[read_pointer];
    wire        queue_empty = queue_count == 4'd0;
    wire        queue_full = queue_count == QUEUE_DEPTH;
    wire        pop = (sym_go | sym_skip) & ~queue_empty;
    wire        go_accept = sym_go & ~queue_empty & head_whole & ~processing;
    wire        release_head = pop & head_has_half & ~go_accept;

    // A symbol reported while the queue is full is lost; free its half so that it cannot block the buffer
    wire        push = fill_end & (~queue_full | pop);
    wire        push_lost = fill_end & ~push;

    assign half_free[0] = half_state0 == HALF_FREE;
    assign half_free[1] = half_state1 == HALF_FREE;
    assign proc_done = compensator_done & processing;

    // Half states
    always @(posedge core_clk) begin
        if (!rst_n) begin
            half_state0 <= HALF_FREE;
        end else if (fill_start && !fill_start_half) begin
            half_state0 <= HALF_FILLING;
        end else if (fill_end && fill_written && !fill_half) begin
            half_state0 <= push_lost ? HALF_FREE : HALF_FULL;
        end else if (go_accept && !head_half) begin
            half_state0 <= HALF_BUSY;
        end else if (release_head && !head_half) begin
            half_state0 <= HALF_FREE;
        end else if (proc_done && !process_half) begin
            half_state0 <= HALF_FREE;
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            half_state1 <= HALF_FREE;
        end else if (fill_start && fill_start_half) begin
            half_state1 <= HALF_FILLING;
        end else if (fill_end && fill_written && fill_half) begin
            half_state1 <= push_lost ? HALF_FREE : HALF_FULL;
        end else if (go_accept && head_half) begin
            half_state1 <= HALF_BUSY;
        end else if (release_head && head_half) begin
            half_state1 <= HALF_FREE;
        end else if (proc_done && process_half) begin
            half_state1 <= HALF_FREE;
        end
    end

    // Symbol queue
    always @(posedge core_clk) begin
        if (!rst_n) begin
            queue_whole <= 8'd0;
            queue_has_half <= 8'd0;
            queue_half <= 8'd0;
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (push) begin
                queue_whole[write_pointer] <= fill_ok;
                queue_has_half[write_pointer] <= fill_written;
                queue_half[write_pointer] <= fill_half;
                write_pointer <= write_pointer + 3'd1;
            end

            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end

            if (push && !pop) begin
                queue_count <= queue_count + 4'd1;
            end else if (pop && !push) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    // Processing sequence: estimator, solve, compensator
    always @(posedge core_clk) begin
        if (!rst_n) begin
            processing <= 1'b0;
            process_half <= 1'b0;
            estimator_start <= 1'b0;
            solve_start <= 1'b0;
            compensator_start <= 1'b0;
        end else begin
            if (go_accept) begin
                processing <= 1'b1;
                process_half <= head_half;
            end else if (proc_done) begin
                processing <= 1'b0;
            end

            estimator_start <= go_accept;
            solve_start <= estimator_done & processing;
            compensator_start <= solve_done & processing;
        end
    end

    // Latch the configuration at sym_go
    always @(posedge core_clk) begin
        if (!rst_n) begin
            taps <= 3'd0;
            iterations <= 4'd0;
            cluster_len <= 4'd0;
            cluster_count <= 7'd0;
            cluster_spacing <= 10'd0;
            cluster_offset <= 10'd0;
            reference_symbol <= 1'b0;
        end else if (go_accept) begin
            taps <= cfg_taps;
            iterations <= cfg_iterations;
            cluster_len <= cfg_cluster_len;
            cluster_count <= cfg_cluster_count;
            cluster_spacing <= cfg_cluster_spacing;
            cluster_offset <= cfg_cluster_offset;
            reference_symbol <= sym_ref;
        end
    end

endmodule
