// Radix-4 Booth digit encoder
module pnc_booth_encoder (
    input  wire [15:0] data,
    input  wire        negate,
    output wire [23:0] digits
);

    wire [16:0] data_bits = {data, 1'b0};

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_digit
            wire bit_high = data_bits[2 * k + 2];
            wire bit_middle = data_bits[2 * k + 1];
            wire bit_low = data_bits[2 * k];

            // Pack each digit as {negative, double, single}
            assign digits[3 * k] = bit_middle ^ bit_low;
            assign digits[3 * k + 1] = (bit_high & ~bit_middle & ~bit_low) | (~bit_high & bit_middle & bit_low);
            assign digits[3 * k + 2] = bit_high ^ negate;
        end
    endgenerate

endmodule
