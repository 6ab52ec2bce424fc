// Chain status flags
module pnc_status (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       reg_write,
    input  wire [7:0] reg_address,
    input  wire [4:0] reg_write_data,
    output wire [4:0] chain_status_data,
    input  wire [7:0] event_overrun,
    input  wire [7:0] event_misaligned_first,
    input  wire [7:0] event_short,
    input  wire [7:0] event_long,
    input  wire [7:0] event_misaligned_combine
);

    localparam FLAGS = 40;

    // Ring reset state in the core domain
    wire ring_running_core;

    pnc_sync #(
        .RESET_VALUE(1'b0),
        .USE_RESET(0)
    ) u_ring_reset_sync (
        .clock(core_clk),
        .rst_n(1'b1),
        .data_in(ring_rst_n),
        .data_out(ring_running_core)
    );

    // The flags are status registers of the ring: a ring reset clears them
    // as well as a core reset.
    wire status_rst_n = core_rst_n && ring_running_core;

    // Gather events, five flags per chain
    wire [FLAGS-1:0] events;
    wire [FLAGS-1:0] clear_mask;

    wire chain_write = reg_write && reg_address[7:3] == 5'b00010;

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_chain
            assign events[5*c] = event_overrun[c];
            assign events[5*c+1] = event_misaligned_first[c];
            assign events[5*c+2] = event_short[c];
            assign events[5*c+3] = event_long[c];
            assign events[5*c+4] = event_misaligned_combine[c];
            assign clear_mask[5*c+:5] = (chain_write && reg_address[2:0] == c) ? reg_write_data : 5'd0;
        end
    endgenerate

    // Cross each flag and its clear handshake
    wire [FLAGS-1:0] flag_ring;
    wire [FLAGS-1:0] clear_request_core;
    wire [FLAGS-1:0] clear_acknowledge_ring;
    reg  [FLAGS-1:0] flag_q;
    reg  [FLAGS-1:0] clear_request_q;
    reg  [FLAGS-1:0] clear_acknowledge_q;

    genvar i;
    generate
        for (i = 0; i < FLAGS; i = i + 1) begin : g_flag
            pnc_sync #(
                .RESET_VALUE(1'b0),
                .USE_RESET(1)
            ) u_flag_sync (
                .clock(ring_clk),
                .rst_n(ring_rst_n),
                .data_in(flag_q[i]),
                .data_out(flag_ring[i])
            );

            pnc_sync #(
                .RESET_VALUE(1'b0),
                .USE_RESET(1)
            ) u_clear_request_sync (
                .clock(core_clk),
                .rst_n(status_rst_n),
                .data_in(clear_request_q[i]),
                .data_out(clear_request_core[i])
            );

            pnc_sync #(
                .RESET_VALUE(1'b0),
                .USE_RESET(1)
            ) u_clear_acknowledge_sync (
                .clock(ring_clk),
                .rst_n(ring_rst_n),
                .data_in(clear_acknowledge_q[i]),
                .data_out(clear_acknowledge_ring[i])
            );
        end
    endgenerate

    // Request clears, four-phase per flag
    // A write of 1 while the handshake of that flag is busy is merged with
    // it; a new request starts only after the acknowledge has returned low.
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            clear_request_q <= {FLAGS{1'b0}};
        end else begin
            clear_request_q <= (clear_request_q | clear_mask) & ~clear_acknowledge_ring;
        end
    end

    // Set and clear flags
    wire [FLAGS-1:0] clear_now = clear_request_core & ~clear_acknowledge_q;

    always @(posedge core_clk) begin
        if (!status_rst_n) begin
            flag_q <= {FLAGS{1'b0}};
            clear_acknowledge_q <= {FLAGS{1'b0}};
        end else begin
            flag_q <= events | (flag_q & ~clear_now);
            clear_acknowledge_q <= clear_request_core;
        end
    end

    // Read the addressed chain
    assign chain_status_data = flag_ring[5*reg_address[2:0]+:5];

endmodule
