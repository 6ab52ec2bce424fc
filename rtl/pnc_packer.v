// Input packer
module pnc_packer (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        bin_valid,
    input  wire        bin_first,
    input  wire [31:0] bin_data,
    input  wire [1:0]  half_free,
    output wire        fill_start,
    output wire        fill_start_half,
    output wire        fill_end,
    output wire        fill_ok,
    output wire        fill_written,
    output wire        fill_half,
    output wire        status_overrun,
    output wire        status_short,
    output wire        status_long,
    output reg         write_enable,
    output reg         write_half,
    output reg         write_side,
    output reg  [8:0]  write_word,
    output reg  [63:0] write_data
);

    localparam [10:0] FIRST_UPPER_BIN = 11'd792;
    localparam [10:0] LAST_BIN = 11'd1583;
    localparam [8:0]  MIRROR_BASE = 9'd279;

    reg  [10:0] bin_count;
    reg         counting;
    reg         writing;
    reg         current_half;
    reg         last_half;
    reg         long_armed;
    reg  [31:0] pair_data;

    // Classify the bin; a first bin always starts a symbol at bin 0
    wire        first = bin_valid & bin_first;
    wire        take = bin_valid & (bin_first | counting);
    wire        target_half = ~last_half;
    wire        accept = half_free[target_half];
    wire        symbol_writing = bin_first ? accept : writing;
    wire        symbol_half = bin_first ? target_half : current_half;
    wire        second_of_pair = ~bin_first & bin_count[0];
    wire        upper_bin = ~bin_first & (bin_count >= FIRST_UPPER_BIN);
    wire        last_bin = take & ~bin_first & (bin_count == LAST_BIN);
    wire        word_write = take & second_of_pair & symbol_writing;

    // Word index: ascending pairs in the lower sideband, descending in the upper; 791 - p is 279 - p modulo 512
    wire [8:0]  word_index = upper_bin ? MIRROR_BASE - bin_count[9:1] : bin_count[9:1];

    assign fill_start = first & accept;
    assign fill_start_half = target_half;
    assign fill_end = (first & counting) | last_bin;
    assign fill_ok = last_bin & writing;
    assign fill_written = writing;
    assign fill_half = current_half;
    assign status_overrun = first & ~accept;
    assign status_short = first & counting;
    assign status_long = bin_valid & ~bin_first & ~counting & long_armed;

    // Track the symbol in progress
    always @(posedge core_clk) begin
        if (!rst_n) begin
            bin_count <= 11'd0;
            counting <= 1'b0;
            writing <= 1'b0;
            current_half <= 1'b0;
            last_half <= 1'b1;
            long_armed <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            if (take) begin
                bin_count <= bin_first ? 11'd1 : bin_count + 11'd1;
                counting <= ~last_bin;
                writing <= symbol_writing;
                current_half <= symbol_half;
            end

            if (fill_start) begin
                last_half <= target_half;
            end

            if (last_bin) begin
                long_armed <= 1'b1;
            end else if (first | status_long) begin
                long_armed <= 1'b0;
            end

            write_enable <= word_write;
        end
    end

    // Hold the first bin of each pair
    always @(posedge core_clk) begin
        if (!rst_n) begin
            pair_data <= 32'd0;
        end else if (take & ~second_of_pair) begin
            pair_data <= bin_data;
        end
    end

    // Pack the pair: the even sideband index goes to bits 31:0, so the upper sideband swaps the bins
    always @(posedge core_clk) begin
        if (!rst_n) begin
            write_half <= 1'b0;
            write_side <= 1'b0;
            write_word <= 9'd0;
            write_data <= 64'd0;
        end else if (word_write) begin
            write_half <= symbol_half;
            write_side <= upper_bin;
            write_word <= word_index;
            write_data <= upper_bin ? {pair_data, bin_data} : {bin_data, pair_data};
        end
    end

endmodule
