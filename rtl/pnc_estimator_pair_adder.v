// Estimator skewed sum and difference
module pnc_estimator_pair_adder (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [15:0] in_phase,
    input  wire [15:0] quadrature,
    output wire [16:0] sum,
    output wire [16:0] difference
);

    // Both outputs leave skewed: bits 5:0 one cycle after the inputs, bits
    // 11:6 one cycle later and bits 16:12 one more cycle later, so that no
    // carry chain is longer than six bits.
    reg [5:0]  sum_low;
    reg [5:0]  difference_low;
    reg        sum_low_carry;
    reg        difference_low_carry;
    reg [9:0]  in_phase_upper;
    reg [9:0]  quadrature_upper;
    reg [5:0]  sum_middle;
    reg [5:0]  difference_middle;
    reg        sum_middle_carry;
    reg        difference_middle_carry;
    reg [3:0]  in_phase_top;
    reg [3:0]  quadrature_top;
    reg [4:0]  sum_high;
    reg [4:0]  difference_high;

    // Add the low slices
    wire [6:0] sum_low_total        = {1'b0, in_phase[5:0]} + {1'b0, quadrature[5:0]};
    wire [6:0] difference_low_total = {1'b0, in_phase[5:0]} + {1'b0, ~quadrature[5:0]} + 7'd1;

    // Add the middle slices
    wire [6:0] sum_middle_total = {1'b0, in_phase_upper[5:0]} + {1'b0, quadrature_upper[5:0]} +
                                  {6'd0, sum_low_carry};
    wire [6:0] difference_middle_total = {1'b0, in_phase_upper[5:0]} + {1'b0, ~quadrature_upper[5:0]} +
                                         {6'd0, difference_low_carry};

    // Add the sign-extended top slices
    wire [4:0] in_phase_extended   = {in_phase_top[3], in_phase_top};
    wire [4:0] quadrature_extended = {quadrature_top[3], quadrature_top};
    wire [4:0] sum_high_total        = in_phase_extended + quadrature_extended + {4'd0, sum_middle_carry};
    wire [4:0] difference_high_total = in_phase_extended + ~quadrature_extended +
                                       {4'd0, difference_middle_carry};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            sum_low                 <= 6'd0;
            difference_low          <= 6'd0;
            sum_low_carry           <= 1'b0;
            difference_low_carry    <= 1'b0;
            in_phase_upper          <= 10'd0;
            quadrature_upper        <= 10'd0;
            sum_middle              <= 6'd0;
            difference_middle       <= 6'd0;
            sum_middle_carry        <= 1'b0;
            difference_middle_carry <= 1'b0;
            in_phase_top            <= 4'd0;
            quadrature_top          <= 4'd0;
            sum_high                <= 5'd0;
            difference_high         <= 5'd0;
        end else begin
            sum_low                 <= sum_low_total[5:0];
            difference_low          <= difference_low_total[5:0];
            sum_low_carry           <= sum_low_total[6];
            difference_low_carry    <= difference_low_total[6];
            in_phase_upper          <= in_phase[15:6];
            quadrature_upper        <= quadrature[15:6];
            sum_middle              <= sum_middle_total[5:0];
            difference_middle       <= difference_middle_total[5:0];
            sum_middle_carry        <= sum_middle_total[6];
            difference_middle_carry <= difference_middle_total[6];
            in_phase_top            <= in_phase_upper[9:6];
            quadrature_top          <= quadrature_upper[9:6];
            sum_high                <= sum_high_total;
            difference_high         <= difference_high_total;
        end
    end

    assign sum        = {sum_high, sum_middle, sum_low};
    assign difference = {difference_high, difference_middle, difference_low};

endmodule
