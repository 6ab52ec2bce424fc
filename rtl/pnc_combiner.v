// Phase combiner
module pnc_combiner (
    input  wire         core_clk,
    input  wire         rst_n,
    input  wire [7:0]   combine_mask,
    input  wire [255:0] phase_est_data,
    input  wire [7:0]   phase_est_valid,
    output reg  [37:0]  phase_common_data,
    output reg          phase_common_valid,
    output reg  [7:0]   misaligned_combine
);

    reg  [67:0] column_i_q;
    reg  [67:0] column_q_q;
    reg  [3:0]  column_valid_q;
    reg  [35:0] pair_i_q;
    reg  [35:0] pair_q_q;
    reg  [1:0]  pair_valid_q;
    reg  [18:0] total_i_q;
    reg  [18:0] total_q_q;
    reg         total_valid_q;

    wire [3:0]  valid_count;
    wire        count_low;
    wire        count_high;

    // Cycle 1: estimates gated by valid and mask, registered under each column
    reg  [255:0] gated_q;
    reg  [7:0]   gated_valid_q;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            gated_q <= 256'd0;
            gated_valid_q <= 8'd0;
        end else begin
            gated_q <= phase_est_data & {{32{combine_mask[7] & phase_est_valid[7]}}, {32{combine_mask[6] & phase_est_valid[6]}},
                                         {32{combine_mask[5] & phase_est_valid[5]}}, {32{combine_mask[4] & phase_est_valid[4]}},
                                         {32{combine_mask[3] & phase_est_valid[3]}}, {32{combine_mask[2] & phase_est_valid[2]}},
                                         {32{combine_mask[1] & phase_est_valid[1]}}, {32{combine_mask[0] & phase_est_valid[0]}}};
            gated_valid_q <= phase_est_valid;
        end
    end

    // Cycle 2: column sums of the top and bottom partitions
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            wire [15:0] top_i = gated_q[32*c+16 +: 16];
            wire [15:0] top_q = gated_q[32*c +: 16];
            wire [15:0] bottom_i = gated_q[32*(c+4)+16 +: 16];
            wire [15:0] bottom_q = gated_q[32*(c+4) +: 16];

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    column_i_q[17*c +: 17] <= 17'd0;
                    column_q_q[17*c +: 17] <= 17'd0;
                    column_valid_q[c] <= 1'b0;
                end else begin
                    column_i_q[17*c +: 17] <= {top_i[15], top_i} + {bottom_i[15], bottom_i};
                    column_q_q[17*c +: 17] <= {top_q[15], top_q} + {bottom_q[15], bottom_q};
                    column_valid_q[c] <= gated_valid_q[c] | gated_valid_q[c+4];
                end
            end
        end
    endgenerate

    // Cycle 3: sums of columns 0 + 1 and 2 + 3
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pair
            wire [16:0] left_i;
            wire [16:0] left_q;
            wire [16:0] right_i;
            wire [16:0] right_q;

            assign left_i = column_i_q[34*p +: 17];
            assign left_q = column_q_q[34*p +: 17];
            assign right_i = column_i_q[34*p+17 +: 17];
            assign right_q = column_q_q[34*p+17 +: 17];

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    pair_i_q[18*p +: 18] <= 18'd0;
                    pair_q_q[18*p +: 18] <= 18'd0;
                    pair_valid_q[p] <= 1'b0;
                end else begin
                    pair_i_q[18*p +: 18] <= {left_i[16], left_i} + {right_i[16], right_i};
                    pair_q_q[18*p +: 18] <= {left_q[16], left_q} + {right_q[16], right_q};
                    pair_valid_q[p] <= column_valid_q[2*p] | column_valid_q[2*p+1];
                end
            end
        end
    endgenerate

    // Cycle 4: total, cycle 5: output register
    always @(posedge core_clk) begin
        if (!rst_n) begin
            total_i_q <= 19'd0;
            total_q_q <= 19'd0;
            total_valid_q <= 1'b0;
            phase_common_data <= 38'd0;
            phase_common_valid <= 1'b0;
        end else begin
            total_i_q <= {pair_i_q[17], pair_i_q[17:0]} + {pair_i_q[35], pair_i_q[35:18]};
            total_q_q <= {pair_q_q[17], pair_q_q[17:0]} + {pair_q_q[35], pair_q_q[35:18]};
            total_valid_q <= pair_valid_q[0] | pair_valid_q[1];
            phase_common_data <= {total_i_q, total_q_q};
            phase_common_valid <= total_valid_q;
        end
    end

    // Count the valids registered with the gated estimates
    assign valid_count = {3'd0, gated_valid_q[0]} + {3'd0, gated_valid_q[1]} + {3'd0, gated_valid_q[2]}
                       + {3'd0, gated_valid_q[3]} + {3'd0, gated_valid_q[4]} + {3'd0, gated_valid_q[5]}
                       + {3'd0, gated_valid_q[6]} + {3'd0, gated_valid_q[7]};
    assign count_low = (valid_count <= 4'd4);
    assign count_high = (valid_count >= 4'd4);

    // Flag a chain whose valid differs from the majority of the other seven
    always @(posedge core_clk) begin
        if (!rst_n) begin
            misaligned_combine <= 8'd0;
        end else begin
            misaligned_combine <= (gated_valid_q & {8{count_low}}) | (~gated_valid_q & {8{count_high}});
        end
    end

endmodule
