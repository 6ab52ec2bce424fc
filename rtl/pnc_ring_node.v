// Register ring node
module pnc_ring_node #(
    parameter [3:0] RING_NODE = 4'd1
) (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire [15:0] ring_in_data,
    input  wire        ring_in_valid,
    output reg  [15:0] ring_out_data,
    output reg         ring_out_valid,
    output wire        reg_write,
    output wire [7:0]  reg_address,
    output wire [15:0] reg_write_data,
    input  wire [15:0] reg_read_data
);

    reg       header_q;
    reg       hit_q;
    reg       write_q;
    reg [7:0] address_q;

    wire header_word = ring_in_valid && !header_q;
    wire data_word = ring_in_valid && header_q;
    wire node_match = ring_in_data[15:12] == RING_NODE;

    // Track frame position
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            header_q <= 1'b0;
            hit_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= 8'd0;
        end else begin
            header_q <= header_word;
            if (header_word) begin
                hit_q <= node_match;
                write_q <= ring_in_data[11];
            end
            if (header_word && node_match) begin
                address_q <= ring_in_data[7:0];
            end
        end
    end

    // Register access
    assign reg_write = rst_n && data_word && hit_q && write_q;
    assign reg_address = address_q;
    assign reg_write_data = ring_in_data;

    // Forward words
    always @(posedge ring_clk) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (header_word && node_match) begin
                ring_out_data <= {ring_in_data[15:11], 1'b1, ring_in_data[9:0]};
            end else if (data_word && hit_q && !write_q) begin
                ring_out_data <= reg_read_data;
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

endmodule
