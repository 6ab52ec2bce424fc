// Solve normalisation shifter
module pnc_solve_norm (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire        fix,
    input  wire        even,
    input  wire        polar,
    input  wire [18:0] value_i,
    input  wire [18:0] value_q,
    output wire        busy,
    output reg  [17:0] polar_i,
    output reg  [17:0] polar_q,
    output reg  [4:0]  polar_shift,
    output reg         polar_zero,
    output reg  [17:0] unit,
    output reg  [4:0]  unit_shift
);

    reg         valid0;
    reg         fix0;
    reg         even0;
    reg         polar0;
    reg  [18:0] value_i0;
    reg  [18:0] value_q0;

    reg         valid1;
    reg         even1;
    reg         polar1;
    reg  [18:0] part_i1;
    reg  [18:0] part_q1;
    reg  [18:0] mag1;

    reg         valid2;
    reg         polar2;
    reg  [18:0] part_i2;
    reg  [18:0] part_q2;
    reg  [4:0]  shift2;
    reg         zero2;

    assign busy = valid0 | valid1 | valid2;

    // Take a non-positive real value as 1
    wire        low_value = value_i0[18] | (value_i0 == 19'd0);
    wire [18:0] real_i = low_value ? 19'd1 : value_i0;
    wire [18:0] in_i = fix0 ? real_i : value_i0;
    wire [18:0] in_q = fix0 ? 19'd0 : value_q0;
    wire [18:0] abs_i = value_i0[18] ? (~value_i0 + 19'd1) : value_i0;
    wire [18:0] abs_q = value_q0[18] ? (~value_q0 + 19'd1) : value_q0;
    wire [18:0] mag_in = fix0 ? real_i : (abs_i | abs_q);

    // Find the leading one of the larger part
    reg  [4:0]  lead;
    integer     b;
    always @* begin
        lead = 5'd0;
        for (b = 0; b < 19; b = b + 1)
            if (mag1[b])
                lead = b[4:0];
    end

    wire [4:0]  shift_any = 5'd14 - lead;
    wire [4:0]  shift_even = shift_any - {4'd0, shift_any[0]};

    // Apply the shift to both parts
    wire [4:0]  right = 5'd0 - shift2;
    // Only the low bits of a normalised part are kept
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] wide_i = {{14{part_i2[18]}}, part_i2} << shift2;
    wire [32:0] wide_q = {{14{part_q2[18]}}, part_q2} << shift2;
    wire [18:0] down_i = $signed(part_i2) >>> right;
    wire [18:0] down_q = $signed(part_q2) >>> right;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [17:0] shifted_i = shift2[4] ? down_i[17:0] : wide_i[17:0];
    wire [17:0] shifted_q = shift2[4] ? down_q[17:0] : wide_q[17:0];

    // Capture the input
    always @(posedge core_clk) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
            fix0 <= 1'b0;
            even0 <= 1'b0;
            polar0 <= 1'b0;
            value_i0 <= 19'd0;
            value_q0 <= 19'd0;
        end else begin
            valid0 <= load;
            if (load) begin
                fix0 <= fix;
                even0 <= even;
                polar0 <= polar;
                value_i0 <= value_i;
                value_q0 <= value_q;
            end
        end
    end

    // Capture the magnitude
    always @(posedge core_clk) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            even1 <= 1'b0;
            polar1 <= 1'b0;
            part_i1 <= 19'd0;
            part_q1 <= 19'd0;
            mag1 <= 19'd0;
        end else begin
            valid1 <= valid0;
            if (valid0) begin
                even1 <= even0;
                polar1 <= polar0;
                part_i1 <= in_i;
                part_q1 <= in_q;
                mag1 <= mag_in;
            end
        end
    end

    // Register the shift
    always @(posedge core_clk) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
            polar2 <= 1'b0;
            part_i2 <= 19'd0;
            part_q2 <= 19'd0;
            shift2 <= 5'd0;
            zero2 <= 1'b0;
        end else begin
            valid2 <= valid1;
            if (valid1) begin
                polar2 <= polar1;
                part_i2 <= part_i1;
                part_q2 <= part_q1;
                shift2 <= even1 ? shift_even : shift_any;
                zero2 <= (mag1 == 19'd0);
            end
        end
    end

    // Load the polar or the unit outputs
    always @(posedge core_clk) begin
        if (!rst_n) begin
            polar_i <= 18'd0;
            polar_q <= 18'd0;
            polar_shift <= 5'd0;
            polar_zero <= 1'b0;
            unit <= 18'd0;
            unit_shift <= 5'd0;
        end else if (valid2) begin
            if (polar2) begin
                polar_i <= shifted_i;
                polar_q <= shifted_q;
                polar_shift <= shift2;
                polar_zero <= zero2;
            end else begin
                unit <= shifted_i;
                unit_shift <= shift2;
            end
        end
    end

endmodule
