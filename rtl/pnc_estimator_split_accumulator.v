// Estimator split accumulator
module pnc_estimator_split_accumulator (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire [2:0]  select_sum,
    input  wire [2:0]  select_difference,
    input  wire [2:0]  negate,
    input  wire [16:0] sum_value,
    input  wire [16:0] difference_value,
    output wire [25:0] total
);

    // The values arrive skewed as the pair adder leaves them, and control bit
    // k belongs to slice k, so slice k of one term is added one cycle after
    // slice k - 1. The two sign-extension slices follow in the same way.
    reg [5:0] slice_low;
    reg [5:0] slice_middle;
    reg [4:0] slice_high;
    reg [4:0] extension_low;
    reg [3:0] extension_high;
    reg       carry_low;
    reg       carry_middle;
    reg       carry_high;
    reg       carry_extension;
    reg       sign_low;
    reg       sign_high;

    // Select and invert each slice of the term
    wire [5:0] term_low    = (({6{select_sum[0]}} & sum_value[5:0]) |
                              ({6{select_difference[0]}} & difference_value[5:0])) ^ {6{negate[0]}};
    wire [5:0] term_middle = (({6{select_sum[1]}} & sum_value[11:6]) |
                              ({6{select_difference[1]}} & difference_value[11:6])) ^ {6{negate[1]}};
    wire [4:0] term_high   = (({5{select_sum[2]}} & sum_value[16:12]) |
                              ({5{select_difference[2]}} & difference_value[16:12])) ^ {5{negate[2]}};

    // Add the slices, the negation carry entering the lowest
    wire [6:0] low_total       = {1'b0, slice_low} + {1'b0, term_low} + {6'd0, negate[0]};
    wire [6:0] middle_total    = {1'b0, slice_middle} + {1'b0, term_middle} + {6'd0, carry_low};
    wire [5:0] high_total      = {1'b0, slice_high} + {1'b0, term_high} + {5'd0, carry_middle};
    wire [5:0] extension_total = {1'b0, extension_low} + {1'b0, {5{sign_low}}} + {5'd0, carry_high};
    wire [3:0] top_total       = extension_high + {4{sign_high}} + {3'd0, carry_extension};

    always @(posedge core_clk) begin
        if (!rst_n || clear) begin
            slice_low       <= 6'd0;
            slice_middle    <= 6'd0;
            slice_high      <= 5'd0;
            extension_low   <= 5'd0;
            extension_high  <= 4'd0;
            carry_low       <= 1'b0;
            carry_middle    <= 1'b0;
            carry_high      <= 1'b0;
            carry_extension <= 1'b0;
            sign_low        <= 1'b0;
            sign_high       <= 1'b0;
        end else begin
            slice_low       <= low_total[5:0];
            carry_low       <= low_total[6];
            slice_middle    <= middle_total[5:0];
            carry_middle    <= middle_total[6];
            slice_high      <= high_total[4:0];
            carry_high      <= high_total[5];
            sign_low        <= term_high[4];
            extension_low   <= extension_total[4:0];
            carry_extension <= extension_total[5];
            sign_high       <= sign_low;
            extension_high  <= top_total;
        end
    end

    assign total = {extension_high, extension_low, slice_high, slice_middle, slice_low};

endmodule
