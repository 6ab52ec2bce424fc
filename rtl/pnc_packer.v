// Input packer
module pnc_packer (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        bin_valid,
    input  wire        bin_first,
    input  wire [31:0] bin_data,
    input  wire        target_free,
    input  wire        target_half,
    output wire        accept,
    output reg         fill_end,
    output reg         fill_ok,
    output reg         fill_written,
    output reg         fill_half,
    output reg         write_enable,
    output reg         write_half,
    output reg         write_side,
    output reg  [8:0]  write_word,
    output reg  [63:0] write_data,
    output reg         overrun,
    output reg         short_symbol,
    output reg         long_symbol
);

    localparam [10:0] LAST_BIN = 11'd1583;
    localparam [10:0] FIRST_UPPER = 11'd792;

    reg        open;
    reg        writing;
    reg        half;
    reg        long_flagged;
    reg [10:0] count;
    reg [31:0] first_of_pair;

    wire        first_bin = bin_valid & bin_first;
    wire        next_bin = bin_valid & ~bin_first & open;
    wire [10:0] bin_number = first_bin ? 11'd0 : count;
    wire        upper = bin_number >= FIRST_UPPER;
    wire [10:0] mirror = LAST_BIN - bin_number;
    wire [10:0] side_index = upper ? mirror : bin_number;
    wire        store_bin = first_bin ? target_free : (next_bin & writing);

    assign accept = first_bin & target_free;

    // Count bins and track the open symbol
    always @(posedge core_clk) begin
        if (!rst_n) begin
            open <= 1'b0;
            writing <= 1'b0;
            half <= 1'b0;
            long_flagged <= 1'b0;
            count <= 11'd0;
        end else if (first_bin) begin
            open <= 1'b1;
            writing <= target_free;
            half <= target_free ? target_half : half;
            long_flagged <= 1'b0;
            count <= 11'd1;
        end else if (next_bin) begin
            open <= count != LAST_BIN;
            count <= count + 11'd1;
        end else if (bin_valid & ~open & (count == LAST_BIN + 11'd1)) begin
            long_flagged <= 1'b1;
        end
    end

    // Report the end of each symbol
    always @(posedge core_clk) begin
        if (!rst_n) begin
            fill_end <= 1'b0;
            fill_ok <= 1'b0;
            fill_written <= 1'b0;
            fill_half <= 1'b0;
            overrun <= 1'b0;
            short_symbol <= 1'b0;
            long_symbol <= 1'b0;
        end else begin
            fill_end <= (first_bin & open) | (next_bin & (count == LAST_BIN));
            fill_ok <= next_bin & (count == LAST_BIN) & writing;
            fill_written <= writing;
            fill_half <= half;
            overrun <= first_bin & ~target_free;
            short_symbol <= first_bin & open;
            long_symbol <= bin_valid & ~bin_first & ~open & (count == LAST_BIN + 11'd1) & ~long_flagged;
        end
    end

    // Pair bins into words
    always @(posedge core_clk) begin
        if (!rst_n) begin
            first_of_pair <= 32'd0;
            write_enable <= 1'b0;
            write_half <= 1'b0;
            write_side <= 1'b0;
            write_word <= 9'd0;
            write_data <= 64'd0;
        end else begin
            if (store_bin & ~bin_number[0])
                first_of_pair <= bin_data;
            write_enable <= store_bin & bin_number[0];
            if (store_bin & bin_number[0]) begin
                write_half <= first_bin ? target_half : half;
                write_side <= upper;
                write_word <= side_index[9:1];
                write_data <= upper ? {first_of_pair, bin_data} : {bin_data, first_of_pair};
            end
        end
    end

endmodule
