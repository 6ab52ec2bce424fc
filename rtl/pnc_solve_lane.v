// Solve result lane
module pnc_solve_lane (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        take,
    input  wire [17:0] raw,
    input  wire [2:0]  op,
    input  wire [2:0]  constant,
    input  wire [4:0]  shift,
    input  wire [17:0] partner,
    input  wire [17:0] operand,
    output reg  [17:0] result,
    output reg         write,
    output wire        more
);

    // Operation 3 subtracts from a constant, as 4 does before halving
    localparam OP_NONE  = 3'd0;
    localparam OP_PASS  = 3'd1;
    localparam OP_SUBR  = 3'd2;
    localparam OP_HALF  = 3'd4;
    localparam OP_ADD   = 3'd5;
    localparam OP_EST   = 3'd6;
    localparam OP_SCALE = 3'd7;

    reg  [17:0] value;
    reg         value_ok;
    reg  [18:0] first;
    reg  [18:0] second;
    reg         carry_in;
    reg  [18:0] held;
    reg         held_ok;
    reg         held_halve;

    wire        later = (op != OP_NONE) && (op != OP_PASS);

    assign more = (take || value_ok) && later;

    // Select the constant of a subtraction
    reg  [17:0] konst;
    always @* begin
        case (constant)
            3'd1:    konst = 18'd65536;
            3'd2:    konst = 18'd92521;
            3'd3:    konst = 18'd72090;
            3'd4:    konst = 18'd98304;
            default: konst = 18'd0;
        endcase
    end

    // Prepare the adder terms as the value arrives
    wire [17:0] first_in = (op == OP_ADD) ? partner : ((op == OP_SUBR) ? operand : konst);
    wire [18:0] second_in = (op == OP_ADD) ? {raw[17], raw} : ~{raw[17], raw};

    // Add and clamp, the upper part for both carries
    wire [9:0]  total_low = {1'b0, first[8:0]} + {1'b0, second[8:0]} + {9'd0, carry_in};
    wire [9:0]  total_up0 = first[18:9] + second[18:9];
    wire [9:0]  total_up1 = first[18:9] + second[18:9] + 10'd1;
    wire [18:0] total = {total_low[9] ? total_up1 : total_up0, total_low[8:0]};
    wire        total_over = (total[18:17] == 2'b01);
    wire        total_under = (total[18:17] == 2'b10);
    wire [17:0] total_sat = total_over ? 18'h1ffff : (total_under ? 18'h20000 : total[17:0]);

    // Round by 4 and clamp to 16 bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] quarter_sum = {value[17], value} + 19'd2;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [16:0] quarter = quarter_sum[18:2];
    wire        quarter_high = (quarter[16:15] == 2'b01);
    wire        quarter_low = (quarter[16:15] == 2'b10);
    wire [15:0] quarter_sat = quarter_high ? 16'h7fff : (quarter_low ? 16'h8000 : quarter[15:0]);

    // Shift as the value arrives, left or right keeping one bit to round
    wire [4:0]  right_less = 5'd31 - shift;
    wire [17:0] left_in = raw << shift;
    wire [17:0] right_in = $signed(raw) >>> right_less;
    reg  [17:0] shifted;

    // A left shift by s fits when the s bits below the sign all equal it
    reg  [15:0] sign_run;
    integer     b;
    always @* begin
        sign_run[0] = 1'b1;
        for (b = 1; b < 16; b = b + 1)
            sign_run[b] = sign_run[b-1] && (value[17-b] == value[17]);
    end
    wire        left_fit = sign_run[shift[3:0]];

    // Round or clamp the shifted value
    wire [17:0] left_sat = value[17] ? 18'h20000 : 18'h1ffff;
    wire [17:0] left_value = left_fit ? shifted : left_sat;
    wire [18:0] right_rounded = {shifted[17], shifted} + 19'd1;

    // Write a passed value at once, any other from the held register, halved where due
    always @* begin
        if (held_ok) begin
            result = held_halve ? held[18:1] : held[17:0];
            write = 1'b1;
        end else begin
            result = raw;
            write = take && (op == OP_PASS);
        end
    end

    // Hold the value and the result
    always @(posedge core_clk) begin
        if (!rst_n) begin
            value <= 18'd0;
            value_ok <= 1'b0;
            shifted <= 18'd0;
            first <= 19'd0;
            second <= 19'd0;
            carry_in <= 1'b0;
            held <= 19'd0;
            held_ok <= 1'b0;
            held_halve <= 1'b0;
        end else begin
            value_ok <= take && later;
            held_ok <= value_ok && later;
            if (take) begin
                value <= raw;
                shifted <= shift[4] ? right_in : left_in;
                first <= {first_in[17], first_in};
                second <= second_in;
                carry_in <= (op != OP_ADD);
            end
            if (value_ok) begin
                held_halve <= (op == OP_HALF) || ((op == OP_SCALE) && shift[4]);
                if ((op == OP_SCALE) && shift[4])
                    held <= right_rounded;
                else if (op == OP_SCALE)
                    held <= {left_value[17], left_value};
                else if (op == OP_EST)
                    held <= {{3{quarter_sat[15]}}, quarter_sat};
                else
                    held <= {total_sat[17], total_sat};
            end
        end
    end

endmodule
