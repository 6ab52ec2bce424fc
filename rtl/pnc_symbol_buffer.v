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

    wire [63:0] read_data [0:7];

    reg  read_pending;
    reg  read_bank;
    reg  read_half_q;

    // Decode the macro selects
    wire write_h0_s0_b0 = write_enable & (write_half == 1'b0) & (write_side == 1'b0) & (write_word[8] == 1'b0);
    wire read_h0_s0_b0 = rd_req & (read_half == 1'b0) & (rd_word[8] == 1'b0);
    wire write_h0_s0_b1 = write_enable & (write_half == 1'b0) & (write_side == 1'b0) & (write_word[8] == 1'b1);
    wire read_h0_s0_b1 = rd_req & (read_half == 1'b0) & (rd_word[8] == 1'b1);
    wire write_h0_s1_b0 = write_enable & (write_half == 1'b0) & (write_side == 1'b1) & (write_word[8] == 1'b0);
    wire read_h0_s1_b0 = rd_req & (read_half == 1'b0) & (rd_word[8] == 1'b0);
    wire write_h0_s1_b1 = write_enable & (write_half == 1'b0) & (write_side == 1'b1) & (write_word[8] == 1'b1);
    wire read_h0_s1_b1 = rd_req & (read_half == 1'b0) & (rd_word[8] == 1'b1);
    wire write_h1_s0_b0 = write_enable & (write_half == 1'b1) & (write_side == 1'b0) & (write_word[8] == 1'b0);
    wire read_h1_s0_b0 = rd_req & (read_half == 1'b1) & (rd_word[8] == 1'b0);
    wire write_h1_s0_b1 = write_enable & (write_half == 1'b1) & (write_side == 1'b0) & (write_word[8] == 1'b1);
    wire read_h1_s0_b1 = rd_req & (read_half == 1'b1) & (rd_word[8] == 1'b1);
    wire write_h1_s1_b0 = write_enable & (write_half == 1'b1) & (write_side == 1'b1) & (write_word[8] == 1'b0);
    wire read_h1_s1_b0 = rd_req & (read_half == 1'b1) & (rd_word[8] == 1'b0);
    wire write_h1_s1_b1 = write_enable & (write_half == 1'b1) & (write_side == 1'b1) & (write_word[8] == 1'b1);
    wire read_h1_s1_b1 = rd_req & (read_half == 1'b1) & (rd_word[8] == 1'b1);

    pnc_sram_256x64 u_buf_h0_s0_b0 (
        .clk        (core_clk),
        .enable     (write_h0_s0_b0 | read_h0_s0_b0),
        .write      (write_h0_s0_b0),
        .address    (write_h0_s0_b0 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[0])
    );

    pnc_sram_256x64 u_buf_h0_s0_b1 (
        .clk        (core_clk),
        .enable     (write_h0_s0_b1 | read_h0_s0_b1),
        .write      (write_h0_s0_b1),
        .address    (write_h0_s0_b1 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[1])
    );

    pnc_sram_256x64 u_buf_h0_s1_b0 (
        .clk        (core_clk),
        .enable     (write_h0_s1_b0 | read_h0_s1_b0),
        .write      (write_h0_s1_b0),
        .address    (write_h0_s1_b0 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[2])
    );

    pnc_sram_256x64 u_buf_h0_s1_b1 (
        .clk        (core_clk),
        .enable     (write_h0_s1_b1 | read_h0_s1_b1),
        .write      (write_h0_s1_b1),
        .address    (write_h0_s1_b1 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[3])
    );

    pnc_sram_256x64 u_buf_h1_s0_b0 (
        .clk        (core_clk),
        .enable     (write_h1_s0_b0 | read_h1_s0_b0),
        .write      (write_h1_s0_b0),
        .address    (write_h1_s0_b0 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[4])
    );

    pnc_sram_256x64 u_buf_h1_s0_b1 (
        .clk        (core_clk),
        .enable     (write_h1_s0_b1 | read_h1_s0_b1),
        .write      (write_h1_s0_b1),
        .address    (write_h1_s0_b1 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[5])
    );

    pnc_sram_256x64 u_buf_h1_s1_b0 (
        .clk        (core_clk),
        .enable     (write_h1_s1_b0 | read_h1_s1_b0),
        .write      (write_h1_s1_b0),
        .address    (write_h1_s1_b0 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[6])
    );

    pnc_sram_256x64 u_buf_h1_s1_b1 (
        .clk        (core_clk),
        .enable     (write_h1_s1_b1 | read_h1_s1_b1),
        .write      (write_h1_s1_b1),
        .address    (write_h1_s1_b1 ? write_word[7:0] : rd_word[7:0]),
        .write_data (write_data),
        .read_data  (read_data[7])
    );


    // Remember the bank of the read in flight
    always @(posedge core_clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_bank <= 1'b0;
            read_half_q <= 1'b0;
        end else begin
            read_pending <= rd_req;
            read_bank <= rd_word[8];
            read_half_q <= read_half;
        end
    end

    // Register the read right after the bank select
    always @(posedge core_clk) begin
        if (!rst_n) begin
            rd_lower <= 64'd0;
            rd_upper <= 64'd0;
        end else if (read_pending) begin
            rd_lower <= read_bank ? read_data[{read_half_q, 2'b01}] : read_data[{read_half_q, 2'b00}];
            rd_upper <= read_bank ? read_data[{read_half_q, 2'b11}] : read_data[{read_half_q, 2'b10}];
        end
    end

endmodule
