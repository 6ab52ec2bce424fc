// Two-stage synchronizer
module pnc_sync #(
    parameter RESET_VALUE = 1'b0,
    parameter USE_RESET = 1
) (
    input  wire clock,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clock) begin
        if (USE_RESET != 0 && !rst_n) begin
            stage1_q <= RESET_VALUE;
            stage2_q <= RESET_VALUE;
        end else begin
            stage1_q <= data_in;
            stage2_q <= stage1_q;
        end
    end

    assign data_out = stage2_q;

endmodule
