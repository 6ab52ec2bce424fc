// Ping-pong symbol buffer
module pnc_symbol_buffer (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        write_enable,
    input  wire        write_half,
    input  wire        write_side,
    input  wire [8:0]  write_word,
    input  wire [63:0] write_data,
    input  wire        read_half,
    input  wire        rd_req,
    input  wire [8:0]  rd_word,
    output reg  [63:0] rd_lower,
    output reg  [63:0] rd_upper
);

    wire [8*64-1:0] macro_data;
    wire [7:0]      write_select;
    wire [7:0]      read_select;
    wire [15:0]     address;

    reg             read_pending;
    reg             read_select_half;
    reg             read_select_bank;

    // Decode the macro selects; macro index is {half, side, bank}
    genvar h;
    genvar m;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_half
            localparam [0:0] HALF = h;

            assign address[h * 8 +: 8] = (write_enable && write_half == HALF) ? write_word[7:0] : rd_word[7:0];
        end

        for (m = 0; m < 8; m = m + 1) begin : g_select
            localparam [2:0] INDEX = m;

            assign write_select[m] = write_enable && write_half == INDEX[2] && write_side == INDEX[1] && write_word[8] == INDEX[0];
            assign read_select[m] = rd_req && read_half == INDEX[2] && rd_word[8] == INDEX[0];
        end
    endgenerate

    pnc_sram_256x64 u_buf_h0_s0_b0 (
        .clk(core_clk),
        .enable(write_select[0] | read_select[0]),
        .write(write_select[0]),
        .address(address[7:0]),
        .write_data(write_data),
        .read_data(macro_data[63:0])
    );

    pnc_sram_256x64 u_buf_h0_s0_b1 (
        .clk(core_clk),
        .enable(write_select[1] | read_select[1]),
        .write(write_select[1]),
        .address(address[7:0]),
        .write_data(write_data),
        .read_data(macro_data[127:64])
    );

    pnc_sram_256x64 u_buf_h0_s1_b0 (
        .clk(core_clk),
        .enable(write_select[2] | read_select[2]),
        .write(write_select[2]),
        .address(address[7:0]),
        .write_data(write_data),
        .read_data(macro_data[191:128])
    );

    pnc_sram_256x64 u_buf_h0_s1_b1 (
        .clk(core_clk),
        .enable(write_select[3] | read_select[3]),
        .write(write_select[3]),
        .address(address[7:0]),
        .write_data(write_data),
        .read_data(macro_data[255:192])
    );

    pnc_sram_256x64 u_buf_h1_s0_b0 (
        .clk(core_clk),
        .enable(write_select[4] | read_select[4]),
        .write(write_select[4]),
        .address(address[15:8]),
        .write_data(write_data),
        .read_data(macro_data[319:256])
    );

    pnc_sram_256x64 u_buf_h1_s0_b1 (
        .clk(core_clk),
        .enable(write_select[5] | read_select[5]),
        .write(write_select[5]),
        .address(address[15:8]),
        .write_data(write_data),
        .read_data(macro_data[383:320])
    );

    pnc_sram_256x64 u_buf_h1_s1_b0 (
        .clk(core_clk),
        .enable(write_select[6] | read_select[6]),
        .write(write_select[6]),
        .address(address[15:8]),
        .write_data(write_data),
        .read_data(macro_data[447:384])
    );

    pnc_sram_256x64 u_buf_h1_s1_b1 (
        .clk(core_clk),
        .enable(write_select[7] | read_select[7]),
        .write(write_select[7]),
        .address(address[15:8]),
        .write_data(write_data),
        .read_data(macro_data[511:448])
    );

    // Remember which macros answer in the next cycle
    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_select_half <= 1'b0;
            read_select_bank <= 1'b0;
        end else begin
            read_pending <= rd_req;
            read_select_half <= read_half;
            read_select_bank <= rd_word[8];
        end
    end

    // Read registers load only in the cycle after a read
    wire [2:0] lower_index = {read_select_half, 1'b0, read_select_bank};
    wire [2:0] upper_index = {read_select_half, 1'b1, read_select_bank};

    always @(posedge core_clk) begin
        if (!rst_n) begin
            rd_lower <= 64'd0;
            rd_upper <= 64'd0;
        end else if (read_pending) begin
            rd_lower <= macro_data[lower_index * 64 +: 64];
            rd_upper <= macro_data[upper_index * 64 +: 64];
        end
    end

endmodule
