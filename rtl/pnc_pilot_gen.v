// Pilot reference generator
module pnc_pilot_gen (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        fill_start,
    input  wire        fill_slot,
    input  wire [15:0] fill_seed,
    input  wire [10:0] fill_index,
    input  wire        broadcast_start,
    input  wire        broadcast_slot,
    input  wire [3:0]  broadcast_cluster_len,
    input  wire [6:0]  broadcast_cluster_count,
    output wire [1:0]  value_data,
    output wire        value_valid,
    output wire        broadcast_busy,
    output wire [1:0]  broadcast_done
);

    // Eight sequence bits a step: 200 steps reach N_C = 1600, then 64 rows
    localparam [8:0] WARMUP_STEPS = 9'd200;
    localparam [8:0] LAST_STEP = 9'd263;

    // Send the first value eight cycles after sym_go, so that every partition
    // has started its estimator pass before the value arrives.
    localparam [3:0] BROADCAST_GAP = 4'd6;

    reg [30:0]  x1_q;
    reg [30:0]  x2_q;
    reg [8:0]   step_q;
    reg         fill_active_q;
    reg         fill_slot_q;
    reg [511:0] store0_q;
    reg [511:0] store1_q;

    reg         broadcast_wait_q;
    reg         broadcast_run_q;
    reg         broadcast_slot_q;
    reg [3:0]   gap_q;
    reg [3:0]   cluster_len_q;
    reg [6:0]   cluster_count_q;
    reg [6:0]   position_count_q;
    reg [6:0]   last_position_q;
    reg [7:0]   value_q;

    wire [30:0] x1_next;
    wire [30:0] x2_next;
    wire [7:0]  gold_row;
    wire        write_row;
    wire        read_shift;
    wire        shift0;
    wire        shift1;
    wire [7:0]  read_row;
    wire [6:0]  position_count;
    wire        last_value;

    // Advance both sequences by eight bits
    assign x1_next = {x1_q[10:3] ^ x1_q[7:0], x1_q[30:8]};
    assign x2_next = {x2_q[10:3] ^ x2_q[9:2] ^ x2_q[8:1] ^ x2_q[7:0], x2_q[30:8]};

    // Bit i of a row is c(8m + i)
    assign gold_row = x1_q[7:0] ^ x2_q[7:0];

    // Run the fill; a new first bin restarts it, and the symbol it cuts off
    // ended short and will be skipped.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            x1_q <= 31'd0;
            x2_q <= 31'd0;
            step_q <= 9'd0;
            fill_active_q <= 1'b0;
            fill_slot_q <= 1'b0;
        end else if (fill_start) begin
            x1_q <= 31'd1;
            x2_q <= {4'd0, fill_seed, fill_index};
            step_q <= 9'd0;
            fill_active_q <= 1'b1;
            fill_slot_q <= fill_slot;
        end else if (fill_active_q) begin
            x1_q <= x1_next;
            x2_q <= x2_next;
            step_q <= step_q + 1'b1;
            if (step_q == LAST_STEP) begin
                fill_active_q <= 1'b0;
            end
        end
    end

    assign write_row = fill_active_q & (step_q >= WARMUP_STEPS);

    // Shift rows in during the fill and out during the broadcast
    assign read_shift = broadcast_run_q & (value_q[1:0] == 2'd3);
    assign shift0 = (write_row & ~fill_slot_q) | (read_shift & ~broadcast_slot_q);
    assign shift1 = (write_row & fill_slot_q) | (read_shift & broadcast_slot_q);

    // Shift each store only while it fills or broadcasts
    always @(posedge core_clk) begin
        if (!rst_n) begin
            store0_q <= 512'd0;
        end else if (shift0) begin
            store0_q <= {gold_row, store0_q[511:8]};
        end
    end

    always @(posedge core_clk) begin
        if (!rst_n) begin
            store1_q <= 512'd0;
        end else if (shift1) begin
            store1_q <= {gold_row, store1_q[511:8]};
        end
    end

    // Count pilot values during the gap; a committed pattern has at most 128
    // positions, so 128 wraps to 0 and its last position still comes out as 127.
    assign position_count = cluster_len_q * cluster_count_q;
    assign last_value = (value_q == {last_position_q, 1'b1});

    always @(posedge core_clk) begin
        if (!rst_n) begin
            broadcast_wait_q <= 1'b0;
            broadcast_run_q <= 1'b0;
            broadcast_slot_q <= 1'b0;
            gap_q <= 4'd0;
            cluster_len_q <= 4'd0;
            cluster_count_q <= 7'd0;
            position_count_q <= 7'd0;
            last_position_q <= 7'd0;
            value_q <= 8'd0;
        end else if (broadcast_start) begin
            broadcast_wait_q <= 1'b1;
            broadcast_slot_q <= broadcast_slot;
            gap_q <= BROADCAST_GAP;
            cluster_len_q <= broadcast_cluster_len;
            cluster_count_q <= broadcast_cluster_count;
            value_q <= 8'd0;
        end else if (broadcast_wait_q) begin
            position_count_q <= position_count;
            last_position_q <= position_count_q - 1'b1;
            gap_q <= gap_q - 1'b1;
            if (gap_q == 4'd0) begin
                broadcast_wait_q <= 1'b0;
                broadcast_run_q <= 1'b1;
            end
        end else if (broadcast_run_q) begin
            value_q <= value_q + 1'b1;
            if (last_value) begin
                broadcast_run_q <= 1'b0;
            end
        end
    end

    // Read value v from row 0: code bit 1 is c(2v), bit 0 is c(2v + 1)
    assign read_row = broadcast_slot_q ? store1_q[7:0] : store0_q[7:0];
    assign value_data = {read_row[{value_q[1:0], 1'b0}], read_row[{value_q[1:0], 1'b1}]};
    assign value_valid = broadcast_run_q;
    assign broadcast_busy = broadcast_wait_q | broadcast_run_q;
    assign broadcast_done[0] = broadcast_run_q & last_value & ~broadcast_slot_q;
    assign broadcast_done[1] = broadcast_run_q & last_value & broadcast_slot_q;

endmodule
