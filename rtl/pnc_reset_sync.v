// Reset synchronizer and distribution
module pnc_reset_sync #(
    parameter DISTRIBUTION_STAGES = 3
) (
    input  wire clock,
    input  wire reset_in_n,
    output wire rst_n
);

    wire synchronized_n;

    // The synchronizer flops have no reset: they sample the raw reset input,
    // which is the only way a synchronous-reset design can see it.
    pnc_sync #(
        .RESET_VALUE(1'b0),
        .USE_RESET(0)
    ) u_sync (
        .clock(clock),
        .rst_n(1'b1),
        .data_in(reset_in_n),
        .data_out(synchronized_n)
    );

    generate
        if (DISTRIBUTION_STAGES == 0) begin : g_direct
            assign rst_n = synchronized_n;
        end else if (DISTRIBUTION_STAGES == 1) begin : g_single
            reg distribution_q;

            always @(posedge clock) begin
                if (!synchronized_n) begin
                    distribution_q <= 1'b0;
                end else begin
                    distribution_q <= 1'b1;
                end
            end

            assign rst_n = distribution_q;
        end else begin : g_chain
            reg [DISTRIBUTION_STAGES-1:0] distribution_q;

            // Assert on all stages at once, release one stage a cycle
            always @(posedge clock) begin
                if (!synchronized_n) begin
                    distribution_q <= {DISTRIBUTION_STAGES{1'b0}};
                end else begin
                    distribution_q <= {distribution_q[DISTRIBUTION_STAGES-2:0], 1'b1};
                end
            end

            assign rst_n = distribution_q[DISTRIBUTION_STAGES-1];
        end
    endgenerate

endmodule
