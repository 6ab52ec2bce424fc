// Symbol sequencer
module pnc_sequencer (
    input  wire        core_clk,
    input  wire        rst_n,

    input  wire [7:0]  fft_valid,
    input  wire [7:0]  fft_first,
    input  wire        fft_frame,
    output wire        first_bin,

    input  wire [2:0]  live_taps,
    input  wire [3:0]  live_iterations,
    input  wire [3:0]  live_cluster_len,
    input  wire [6:0]  live_cluster_count,
    input  wire [9:0]  live_cluster_spacing,
    input  wire [9:0]  live_cluster_offset,
    input  wire [15:0] live_seed,
    input  wire [7:0]  live_combine_mask,
    input  wire        live_valid,

    input  wire [7:0]  fill_end,
    input  wire [7:0]  fill_ok,
    input  wire [7:0]  proc_done,

    output reg  [7:0]  misaligned_first,
    output reg         sym_go,
    output reg         sym_skip,
    output reg         sym_ref,
    output reg  [2:0]  cfg_taps,
    output reg  [3:0]  cfg_iterations,
    output reg  [3:0]  cfg_cluster_len,
    output reg  [6:0]  cfg_cluster_count,
    output reg  [9:0]  cfg_cluster_spacing,
    output reg  [9:0]  cfg_cluster_offset,
    output reg  [1:0]  pilot_data,
    output reg         pilot_valid,
    output reg  [7:0]  combine_mask
);

    localparam [10:0] LAST_INDEX = 11'd1119;
    localparam        REPORT_DEPTH = 8;
    localparam        REPORT_COUNT_WIDTH = 4;
    localparam        RECORD_DEPTH = 16;
    localparam        RECORD_COUNT_WIDTH = 5;

    reg  [10:0] symbol_index_q;
    reg         frame_seen_q;
    reg         bind_q;
    reg         last_slot_q;
    reg         resolve_slot_q;
    reg         go_slot_q;
    reg         go_waiting_q;
    reg         reference_pending_q;
    reg  [7:0]  done_waiting_q;
    reg  [1:0]  slot_busy_q;
    reg  [1:0]  slot_eligible_q;
    reg  [45:0] slot0_set_q;
    reg  [45:0] slot1_set_q;

    wire [7:0]  first_bins;
    wire [45:0] live_set;
    wire [45:0] go_set;
    wire [2:0]  go_taps;
    wire [3:0]  go_iterations;
    wire [3:0]  go_cluster_len;
    wire [6:0]  go_cluster_count;
    wire [9:0]  go_cluster_spacing;
    wire [9:0]  go_cluster_offset;
    wire [7:0]  go_combine_mask;
    wire        bind_target;
    wire        target_busy;
    wire        record_space;
    wire        bind_record;
    wire        bind_take;
    wire [7:0]  report_ready;
    wire [7:0]  report_ok;
    wire        record_ready;
    wire        record_slotted;
    wire        resolvable;
    wire        resolve_eligible;
    wire        resolve_go;
    wire        skip_free;
    wire        go_issue;
    wire [1:0]  pilot_value;
    wire        pilot_value_valid;
    wire        broadcast_busy;
    wire [1:0]  broadcast_done;

    wire        frame_flag;

    // Register the first flags of the west stage beside the sequencer, so
    // that the flags cross the die in a cycle of their own and the symbol
    // logic and its clock gates start from a local register. Everything the
    // sequencer does follows the west stage by two cycles instead of one.
    pnc_pipe #(
        .WIDTH(9),
        .DEPTH(1)
    ) u_flag_stage (
        .clock(core_clk),
        .rst_n(rst_n),
        .data_in({fft_frame, fft_valid & fft_first}),
        .data_out({frame_flag, first_bins})
    );

    assign first_bin = first_bins[0];

    // Flag first bins that differ from chain 0
    always @(posedge core_clk) begin
        if (!rst_n) begin
            misaligned_first <= 8'd0;
        end else begin
            misaligned_first <= first_bins ^ {8{first_bins[0]}};
        end
    end

    // Count symbols and note frame starts
    always @(posedge core_clk) begin
        if (!rst_n) begin
            symbol_index_q <= 11'd0;
            frame_seen_q <= 1'b0;
            bind_q <= 1'b0;
        end else begin
            bind_q <= first_bin;
            if (first_bin) begin
                if (frame_flag) begin
                    symbol_index_q <= 11'd0;
                    frame_seen_q <= 1'b1;
                end else if (symbol_index_q == LAST_INDEX) begin
                    symbol_index_q <= 11'd0;
                end else begin
                    symbol_index_q <= symbol_index_q + 1'b1;
                end
            end
        end
    end

    // Bind the live set one cycle after the first bin, as the live set updates.
    // A symbol whose target slot is still taken gets none and is skipped, as a
    // partition drops a symbol whose target half is taken.
    assign live_set = {live_taps, live_iterations, live_cluster_len, live_cluster_count,
                       live_cluster_spacing, live_cluster_offset, live_combine_mask};
    assign bind_target = ~last_slot_q;
    assign target_busy = bind_target ? slot_busy_q[1] : slot_busy_q[0];
    assign bind_record = bind_q & record_space;
    assign bind_take = bind_record & ~target_busy;

    // Record per symbol whether it holds a slot
    pnc_sequencer_queue #(
        .DEPTH(RECORD_DEPTH),
        .COUNT_WIDTH(RECORD_COUNT_WIDTH)
    ) u_record_queue (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .push(bind_q),
        .push_data(bind_take),
        .pop(resolvable),
        .ready(record_ready),
        .head(record_slotted),
        .space(record_space)
    );

    // Queue the fill reports of every chain. A report into a full queue is
    // lost; a stream within the symbol rate never has more than two pending.
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_report
            pnc_sequencer_queue #(
                .DEPTH(REPORT_DEPTH),
                .COUNT_WIDTH(REPORT_COUNT_WIDTH)
            ) u_report_queue (
                .core_clk(core_clk),
                .rst_n(rst_n),
                .push(fill_end[c]),
                .push_data(fill_ok[c]),
                .pop(resolvable),
                .ready(report_ready[c]),
                .head(report_ok[c]),
                .space()
            );
        end
    endgenerate

    // Resolve the oldest symbol once all eight chains reported it
    assign resolvable = (&report_ready) & record_ready & ~go_waiting_q;
    assign resolve_eligible = resolve_slot_q ? slot_eligible_q[1] : slot_eligible_q[0];
    assign resolve_go = (&report_ok) & record_slotted & resolve_eligible;
    assign skip_free = resolvable & ~resolve_go & record_slotted;

    // Issue sym_go once every chain finished the previous processed symbol
    assign go_issue = go_waiting_q & ~(|done_waiting_q) & ~broadcast_busy;
    assign go_set = go_slot_q ? slot1_set_q : slot0_set_q;
    assign {go_taps, go_iterations, go_cluster_len, go_cluster_count,
            go_cluster_spacing, go_cluster_offset, go_combine_mask} = go_set;

    // Hold slots from the first bin to the skip or the end of the broadcast
    always @(posedge core_clk) begin
        if (!rst_n) begin
            last_slot_q <= 1'b1;
            resolve_slot_q <= 1'b0;
            slot_busy_q <= 2'b00;
            slot_eligible_q <= 2'b00;
            slot0_set_q <= 46'd0;
            slot1_set_q <= 46'd0;
        end else begin
            if (bind_take) begin
                last_slot_q <= bind_target;
            end
            if (resolvable && record_slotted) begin
                resolve_slot_q <= ~resolve_slot_q;
            end
            if (bind_take && !bind_target) begin
                slot_busy_q[0] <= 1'b1;
                slot_eligible_q[0] <= live_valid & frame_seen_q;
                slot0_set_q <= live_set;
            end else if ((skip_free && !resolve_slot_q) || broadcast_done[0]) begin
                slot_busy_q[0] <= 1'b0;
            end
            if (bind_take && bind_target) begin
                slot_busy_q[1] <= 1'b1;
                slot_eligible_q[1] <= live_valid & frame_seen_q;
                slot1_set_q <= live_set;
            end else if ((skip_free && resolve_slot_q) || broadcast_done[1]) begin
                slot_busy_q[1] <= 1'b0;
            end
        end
    end

    // Track the processed symbol
    always @(posedge core_clk) begin
        if (!rst_n) begin
            go_waiting_q <= 1'b0;
            go_slot_q <= 1'b0;
            reference_pending_q <= 1'b1;
            done_waiting_q <= 8'd0;
        end else begin
            if (resolvable && resolve_go) begin
                go_waiting_q <= 1'b1;
                go_slot_q <= resolve_slot_q;
            end else if (go_issue) begin
                go_waiting_q <= 1'b0;
            end
            if (go_issue) begin
                reference_pending_q <= 1'b0;
                done_waiting_q <= 8'hff;
            end else begin
                done_waiting_q <= done_waiting_q & ~proc_done;
            end
        end
    end

    // Generate and broadcast the pilot values
    pnc_pilot_gen u_pilot_gen (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .fill_start(bind_take),
        .fill_slot(bind_target),
        .fill_seed(live_seed),
        .fill_index(symbol_index_q),
        .broadcast_start(go_issue),
        .broadcast_slot(go_slot_q),
        .broadcast_cluster_len(go_cluster_len),
        .broadcast_cluster_count(go_cluster_count),
        .value_data(pilot_value),
        .value_valid(pilot_value_valid),
        .broadcast_busy(broadcast_busy),
        .broadcast_done(broadcast_done)
    );

    // Register the broadcast
    always @(posedge core_clk) begin
        if (!rst_n) begin
            sym_go <= 1'b0;
            sym_skip <= 1'b0;
            sym_ref <= 1'b0;
            cfg_taps <= 3'd0;
            cfg_iterations <= 4'd0;
            cfg_cluster_len <= 4'd0;
            cfg_cluster_count <= 7'd0;
            cfg_cluster_spacing <= 10'd0;
            cfg_cluster_offset <= 10'd0;
            combine_mask <= 8'd0;
            pilot_data <= 2'd0;
            pilot_valid <= 1'b0;
        end else begin
            sym_go <= go_issue;
            sym_skip <= resolvable & ~resolve_go;
            sym_ref <= go_issue & reference_pending_q;
            if (go_issue) begin
                cfg_taps <= go_taps;
                cfg_iterations <= go_iterations;
                cfg_cluster_len <= go_cluster_len;
                cfg_cluster_count <= go_cluster_count;
                cfg_cluster_spacing <= go_cluster_spacing;
                cfg_cluster_offset <= go_cluster_offset;
                combine_mask <= go_combine_mask;
            end
            pilot_data <= pilot_value;
            pilot_valid <= pilot_value_valid;
        end
    end

endmodule
