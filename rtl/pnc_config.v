// Configuration registers and crossing
module pnc_config #(
    parameter LEAK_TAPS = 1
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        reg_write,
    input  wire [7:0]  reg_address,
    input  wire [15:0] reg_write_data,
    output reg  [15:0] reg_read_data,
    input  wire [4:0]  chain_status_data,
    input  wire        first_bin,
    output reg  [2:0]  live_taps,
    output reg  [3:0]  live_iterations,
    output reg  [3:0]  live_cluster_len,
    output reg  [6:0]  live_cluster_count,
    output reg  [9:0]  live_cluster_spacing,
    output reg  [9:0]  live_cluster_offset,
    output reg  [15:0] live_seed,
    output reg  [7:0]  live_combine_mask,
    output reg         live_valid
);

    localparam [2:0] DEFAULT_TAPS = 3'd1;
    localparam [3:0] DEFAULT_ITERATIONS = 4'd6;
    localparam [3:0] DEFAULT_CLUSTER_LEN = 4'd3;
    localparam [6:0] DEFAULT_CLUSTER_COUNT = 7'd32;
    localparam [9:0] DEFAULT_CLUSTER_SPACING = 10'd24;
    localparam [9:0] DEFAULT_CLUSTER_OFFSET = 10'd10;
    localparam [15:0] DEFAULT_SEED = 16'd0;
    localparam [7:0] DEFAULT_COMBINE_MASK = 8'hFF;

    localparam integer MIN_LENGTH = 2 * LEAK_TAPS + 1;
    // Below 24 observation positions the solve's ridge can leave an image
    // above -30 dBc, so such patterns are refused.
    localparam [10:0] MIN_POSITIONS = 11'd24;
    localparam [2:0] MAX_TAPS = LEAK_TAPS[2:0];
    localparam [3:0] MIN_CLUSTER_LEN = MIN_LENGTH[3:0];

    localparam [7:0] ADDRESS_COMMIT = 8'h00;
    localparam [7:0] ADDRESS_TAPS = 8'h01;
    localparam [7:0] ADDRESS_ITERATIONS = 8'h02;
    localparam [7:0] ADDRESS_CLUSTER_LEN = 8'h03;
    localparam [7:0] ADDRESS_CLUSTER_COUNT = 8'h04;
    localparam [7:0] ADDRESS_CLUSTER_SPACING = 8'h05;
    localparam [7:0] ADDRESS_CLUSTER_OFFSET = 8'h06;
    localparam [7:0] ADDRESS_SEED = 8'h07;
    localparam [7:0] ADDRESS_COMBINE_MASK = 8'h08;
    localparam [7:0] ADDRESS_STATUS = 8'h18;

    // Reset state of each domain as seen by the other
    // These synchronizers have no reset of their own, since they must keep
    // tracking the other domain while their own domain is in reset.
    wire core_running_ring;
    wire ring_running_core;

    pnc_sync #(
        .RESET_VALUE(1'b0),
        .USE_RESET(0)
    ) u_core_reset_sync (
        .clock(ring_clk),
        .rst_n(1'b1),
        .data_in(core_rst_n),
        .data_out(core_running_ring)
    );

    pnc_sync #(
        .RESET_VALUE(1'b0),
        .USE_RESET(0)
    ) u_ring_reset_sync (
        .clock(core_clk),
        .rst_n(1'b1),
        .data_in(ring_rst_n),
        .data_out(ring_running_core)
    );

    // The hold set, its valid bit, the request and acknowledge toggles and
    // their synchronizers survive a reset of either domain alone, so the
    // two toggles never disagree about an outstanding request.
    wire keep_rst_n = ring_rst_n || core_running_ring;
    wire core_keep_rst_n = core_rst_n || ring_running_core;

    // Staging set
    reg [2:0]  staged_taps;
    reg [3:0]  staged_iterations;
    reg [3:0]  staged_cluster_len;
    reg [6:0]  staged_cluster_count;
    reg [9:0]  staged_cluster_spacing;
    reg [9:0]  staged_cluster_offset;
    reg [15:0] staged_seed;
    reg [7:0]  staged_combine_mask;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            staged_taps <= DEFAULT_TAPS;
            staged_iterations <= DEFAULT_ITERATIONS;
            staged_cluster_len <= DEFAULT_CLUSTER_LEN;
            staged_cluster_count <= DEFAULT_CLUSTER_COUNT;
            staged_cluster_spacing <= DEFAULT_CLUSTER_SPACING;
            staged_cluster_offset <= DEFAULT_CLUSTER_OFFSET;
            staged_seed <= DEFAULT_SEED;
            staged_combine_mask <= DEFAULT_COMBINE_MASK;
        end else if (reg_write) begin
            case (reg_address)
                ADDRESS_TAPS: staged_taps <= reg_write_data[2:0];
                ADDRESS_ITERATIONS: staged_iterations <= reg_write_data[3:0];
                ADDRESS_CLUSTER_LEN: staged_cluster_len <= reg_write_data[3:0];
                ADDRESS_CLUSTER_COUNT: staged_cluster_count <= reg_write_data[6:0];
                ADDRESS_CLUSTER_SPACING: staged_cluster_spacing <= reg_write_data[9:0];
                ADDRESS_CLUSTER_OFFSET: staged_cluster_offset <= reg_write_data[9:0];
                ADDRESS_SEED: staged_seed <= reg_write_data;
                ADDRESS_COMBINE_MASK: staged_combine_mask <= reg_write_data[7:0];
                default: ;
            endcase
        end
    end

    // Check pilot pattern
    wire [6:0]  count_less_one = staged_cluster_count - 7'd1;
    wire [16:0] span_product = {10'd0, count_less_one} * {7'd0, staged_cluster_spacing};
    wire [17:0] span_end = {8'd0, staged_cluster_offset} + {1'b0, span_product} + {14'd0, staged_cluster_len};
    wire [10:0] pilot_count = {4'd0, staged_cluster_count} * {7'd0, staged_cluster_len};
    wire [3:0]  cluster_positions = staged_cluster_len - MIN_CLUSTER_LEN + 4'd1;
    wire [10:0] position_count = {4'd0, staged_cluster_count} * {7'd0, cluster_positions};

    wire length_ok = staged_cluster_len >= MIN_CLUSTER_LEN;
    wire count_ok = staged_cluster_count != 7'd0 && pilot_count <= 11'd128;
    wire spacing_ok = staged_cluster_spacing >= {6'd0, staged_cluster_len};
    wire span_ok = span_end <= 18'd792;
    wire taps_ok = staged_taps <= MAX_TAPS;
    wire iterations_ok = staged_iterations >= 4'd6 && staged_iterations <= 4'd12;
    wire positions_ok = position_count >= MIN_POSITIONS;
    wire pattern_ok = length_ok && count_ok && positions_ok && spacing_ok && span_ok && taps_ok && iterations_ok;

    // Commit and reissue
    reg        request_q;
    reg        hold_valid_q;
    reg        outstanding_previous_q;
    reg        refused_pending_q;
    reg        refused_pattern_q;
    reg [2:0]  hold_taps;
    reg [3:0]  hold_iterations;
    reg [3:0]  hold_cluster_len;
    reg [6:0]  hold_cluster_count;
    reg [9:0]  hold_cluster_spacing;
    reg [9:0]  hold_cluster_offset;
    reg [15:0] hold_seed;
    reg [7:0]  hold_combine_mask;

    wire acknowledge_ring;
    wire reload_ring;

    wire outstanding = request_q != acknowledge_ring;
    wire commit_write = reg_write && reg_address == ADDRESS_COMMIT && reg_write_data[0];
    wire commit_accept = commit_write && pattern_ok && !outstanding;
    wire reissue = reload_ring && hold_valid_q && !outstanding && !outstanding_previous_q;
    wire status_write = reg_write && reg_address == ADDRESS_STATUS;

    always @(posedge ring_clk) begin
        if (!keep_rst_n) begin
            request_q <= 1'b0;
            hold_valid_q <= 1'b0;
            hold_taps <= DEFAULT_TAPS;
            hold_iterations <= DEFAULT_ITERATIONS;
            hold_cluster_len <= DEFAULT_CLUSTER_LEN;
            hold_cluster_count <= DEFAULT_CLUSTER_COUNT;
            hold_cluster_spacing <= DEFAULT_CLUSTER_SPACING;
            hold_cluster_offset <= DEFAULT_CLUSTER_OFFSET;
            hold_seed <= DEFAULT_SEED;
            hold_combine_mask <= DEFAULT_COMBINE_MASK;
        end else begin
            if (commit_accept || reissue) begin
                request_q <= !request_q;
            end
            if (commit_accept) begin
                hold_valid_q <= 1'b1;
                hold_taps <= staged_taps;
                hold_iterations <= staged_iterations;
                hold_cluster_len <= staged_cluster_len;
                hold_cluster_count <= staged_cluster_count;
                hold_cluster_spacing <= staged_cluster_spacing;
                hold_cluster_offset <= staged_cluster_offset;
                hold_seed <= staged_seed;
                hold_combine_mask <= staged_combine_mask;
            end
        end
    end

    // Reissue on the reload level, not its edge: a core reset right after a
    // load may be too short for the ring side to see the level drop. Require
    // two quiet cycles because the acknowledge and the reload level cross on
    // separate synchronizers and may arrive a cycle apart.
    always @(posedge ring_clk) begin
        if (!keep_rst_n) begin
            outstanding_previous_q <= 1'b1;
        end else begin
            outstanding_previous_q <= outstanding;
        end
    end

    // Refused commit flags
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            refused_pending_q <= 1'b0;
            refused_pattern_q <= 1'b0;
        end else begin
            if (commit_write && outstanding) begin
                refused_pending_q <= 1'b1;
            end else if (status_write && reg_write_data[0]) begin
                refused_pending_q <= 1'b0;
            end
            if (commit_write && !pattern_ok) begin
                refused_pattern_q <= 1'b1;
            end else if (status_write && reg_write_data[1]) begin
                refused_pattern_q <= 1'b0;
            end
        end
    end

    // Read data
    always @(*) begin
        reg_read_data = 16'd0;
        case (reg_address)
            ADDRESS_TAPS: reg_read_data = {13'd0, staged_taps};
            ADDRESS_ITERATIONS: reg_read_data = {12'd0, staged_iterations};
            ADDRESS_CLUSTER_LEN: reg_read_data = {12'd0, staged_cluster_len};
            ADDRESS_CLUSTER_COUNT: reg_read_data = {9'd0, staged_cluster_count};
            ADDRESS_CLUSTER_SPACING: reg_read_data = {6'd0, staged_cluster_spacing};
            ADDRESS_CLUSTER_OFFSET: reg_read_data = {6'd0, staged_cluster_offset};
            ADDRESS_SEED: reg_read_data = staged_seed;
            ADDRESS_COMBINE_MASK: reg_read_data = {8'd0, staged_combine_mask};
            ADDRESS_STATUS: reg_read_data = {12'd0, hold_valid_q, outstanding, refused_pattern_q, refused_pending_q};
            default: begin
                if (reg_address[7:3] == 5'b00010) begin
                    reg_read_data = {11'd0, chain_status_data};
                end
            end
        endcase
    end

    // Cross request and acknowledge
    wire request_core;
    reg  acknowledge_q;
    reg  reload_q;

    pnc_sync #(
        .RESET_VALUE(1'b0),
        .USE_RESET(1)
    ) u_request_sync (
        .clock(core_clk),
        .rst_n(core_keep_rst_n),
        .data_in(request_q),
        .data_out(request_core)
    );

    pnc_sync #(
        .RESET_VALUE(1'b0),
        .USE_RESET(1)
    ) u_acknowledge_sync (
        .clock(ring_clk),
        .rst_n(keep_rst_n),
        .data_in(acknowledge_q),
        .data_out(acknowledge_ring)
    );

    pnc_sync #(
        .RESET_VALUE(1'b1),
        .USE_RESET(1)
    ) u_reload_sync (
        .clock(ring_clk),
        .rst_n(keep_rst_n),
        .data_in(reload_q),
        .data_out(reload_ring)
    );

    // Load live set at first bin
    // The hold set reaches the live registers without synchronizers. It is
    // stable whenever a request is pending here, so those paths need only a
    // max-delay bound.
    wire pending = request_core != acknowledge_q;

    // Hold off a load after a core reset while the ring domain is also in
    // reset: a reset of both clears the hold set, which must not be sampled
    // while it changes.
    wire load = core_rst_n && first_bin && pending && !(reload_q && !ring_running_core);

    always @(posedge core_clk) begin
        if (!core_keep_rst_n) begin
            acknowledge_q <= 1'b0;
        end else if (load) begin
            acknowledge_q <= request_core;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            reload_q <= 1'b1;
            live_valid <= 1'b0;
            live_taps <= DEFAULT_TAPS;
            live_iterations <= DEFAULT_ITERATIONS;
            live_cluster_len <= DEFAULT_CLUSTER_LEN;
            live_cluster_count <= DEFAULT_CLUSTER_COUNT;
            live_cluster_spacing <= DEFAULT_CLUSTER_SPACING;
            live_cluster_offset <= DEFAULT_CLUSTER_OFFSET;
            live_seed <= DEFAULT_SEED;
            live_combine_mask <= DEFAULT_COMBINE_MASK;
        end else if (load) begin
            reload_q <= 1'b0;
            live_valid <= hold_valid_q;
            live_taps <= hold_taps;
            live_iterations <= hold_iterations;
            live_cluster_len <= hold_cluster_len;
            live_cluster_count <= hold_cluster_count;
            live_cluster_spacing <= hold_cluster_spacing;
            live_cluster_offset <= hold_cluster_offset;
            live_seed <= hold_seed;
            live_combine_mask <= hold_combine_mask;
        end
    end

endmodule
