// Receive chain partition
module pnc_chain #(
    parameter LEAK_TAPS = 1
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [31:0] fft_data,
    input  wire        fft_valid,
    input  wire        fft_first,
    output reg  [31:0] eq_data,
    output reg         eq_valid,
    input  wire        sym_go,
    input  wire        sym_skip,
    input  wire        sym_ref,
    input  wire [1:0]  pilot_data,
    input  wire        pilot_valid,
    output reg         fill_end,
    output reg         fill_ok,
    output reg         proc_done,
    output reg  [31:0] phase_est_data,
    output reg         phase_est_valid,
    input  wire [37:0] phase_common_data,
    input  wire        phase_common_valid,
    input  wire [2:0]  cfg_taps,
    input  wire [3:0]  cfg_iterations,
    input  wire [3:0]  cfg_cluster_len,
    input  wire [6:0]  cfg_cluster_count,
    input  wire [9:0]  cfg_cluster_spacing,
    input  wire [9:0]  cfg_cluster_offset,
    output reg         status_overrun,
    output reg         status_short,
    output reg         status_long,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    localparam TAPS = 2 * LEAK_TAPS + 1;
    localparam R_WIDTH = (TAPS * (TAPS + 1) / 2) * 24;

    reg         reset_q;
    wire        local_rst_n = reset_q;
    wire        test_enable = scan_en | test_mode;

    reg  [31:0] fft_data_q;
    reg         fft_valid_q;
    reg         fft_first_q;
    reg         sym_go_q;
    reg         sym_skip_q;
    reg         sym_ref_q;
    reg  [1:0]  pilot_data_q;
    reg         pilot_valid_q;
    reg  [37:0] phase_common_data_q;
    reg         phase_common_valid_q;
    reg  [2:0]  cfg_taps_q;
    reg  [3:0]  cfg_iterations_q;
    reg  [3:0]  cfg_cluster_len_q;
    reg  [6:0]  cfg_cluster_count_q;
    reg  [9:0]  cfg_cluster_spacing_q;
    reg  [9:0]  cfg_cluster_offset_q;

    wire [2:0]  taps;
    wire [3:0]  iterations;
    wire [3:0]  cluster_len;
    wire [6:0]  cluster_count;
    wire [9:0]  cluster_spacing;
    wire [9:0]  cluster_offset;
    wire        reference;

    wire [1:0]  half_free;
    wire        fill_start;
    wire        fill_start_half;
    wire        packer_fill_end;
    wire        packer_fill_ok;
    wire        packer_fill_written;
    wire        packer_fill_half;
    wire        packer_overrun;
    wire        packer_short;
    wire        packer_long;
    wire        write_enable;
    wire        write_half;
    wire        write_side;
    wire [8:0]  write_word;
    wire [63:0] write_data;

    wire        read_half;
    wire        estimator_start;
    wire        solve_start;
    wire        compensator_start;
    wire        control_proc_done;

    wire        estimator_rd_req;
    wire [8:0]  estimator_rd_word;
    wire        compensator_rd_req;
    wire [8:0]  compensator_rd_word;
    wire [63:0] rd_lower;
    wire [63:0] rd_upper;

    wire        estimator_done;
    wire [R_WIDTH-1:0] sum_r;
    wire [TAPS*54-1:0] sum_ry;
    wire [TAPS*54-1:0] sum_s;
    wire [83:0] sum_t;
    wire [41:0] sum_g;
    wire [9:0]  sum_d;

    wire        solve_done;
    wire        est_valid;
    wire [31:0] est_data;
    wire [TAPS*36-1:0] tap_w;
    wire [35:0] beta;

    wire        compensator_done;
    wire        compensator_eq_valid;
    wire [31:0] compensator_eq_data;

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Register the reset at the pin
    always @(posedge core_clk) begin
        reset_q <= rst_n;
    end

    // Register the inputs at their pins.
    // The input registers take the pin's reset, so that a transfer in the first cycle after rst_n rises reaches logic that has just left reset.
    always @(posedge core_clk) begin
        if (!rst_n) begin
            fft_data_q <= 32'd0;
            fft_valid_q <= 1'b0;
            fft_first_q <= 1'b0;
            sym_go_q <= 1'b0;
            sym_skip_q <= 1'b0;
            sym_ref_q <= 1'b0;
            pilot_data_q <= 2'd0;
            pilot_valid_q <= 1'b0;
            phase_common_data_q <= 38'd0;
            phase_common_valid_q <= 1'b0;
            cfg_taps_q <= 3'd0;
            cfg_iterations_q <= 4'd0;
            cfg_cluster_len_q <= 4'd0;
            cfg_cluster_count_q <= 7'd0;
            cfg_cluster_spacing_q <= 10'd0;
            cfg_cluster_offset_q <= 10'd0;
        end else begin
            fft_data_q <= fft_data;
            fft_valid_q <= fft_valid;
            fft_first_q <= fft_first;
            sym_go_q <= sym_go;
            sym_skip_q <= sym_skip;
            sym_ref_q <= sym_ref;
            pilot_data_q <= pilot_data;
            pilot_valid_q <= pilot_valid;
            phase_common_data_q <= phase_common_data;
            phase_common_valid_q <= phase_common_valid;
            cfg_taps_q <= cfg_taps;
            cfg_iterations_q <= cfg_iterations;
            cfg_cluster_len_q <= cfg_cluster_len;
            cfg_cluster_count_q <= cfg_cluster_count;
            cfg_cluster_spacing_q <= cfg_cluster_spacing;
            cfg_cluster_offset_q <= cfg_cluster_offset;
        end
    end

    pnc_packer u_packer (
        .core_clk(core_clk),
        .rst_n(local_rst_n),
        .bin_valid(fft_valid_q),
        .bin_first(fft_first_q),
        .bin_data(fft_data_q),
        .half_free(half_free),
        .fill_start(fill_start),
        .fill_start_half(fill_start_half),
        .fill_end(packer_fill_end),
        .fill_ok(packer_fill_ok),
        .fill_written(packer_fill_written),
        .fill_half(packer_fill_half),
        .status_overrun(packer_overrun),
        .status_short(packer_short),
        .status_long(packer_long),
        .write_enable(write_enable),
        .write_half(write_half),
        .write_side(write_side),
        .write_word(write_word),
        .write_data(write_data)
    );

    pnc_chain_control u_control (
        .core_clk(core_clk),
        .rst_n(local_rst_n),
        .sym_go(sym_go_q),
        .sym_skip(sym_skip_q),
        .sym_ref(sym_ref_q),
        .cfg_taps(cfg_taps_q),
        .cfg_iterations(cfg_iterations_q),
        .cfg_cluster_len(cfg_cluster_len_q),
        .cfg_cluster_count(cfg_cluster_count_q),
        .cfg_cluster_spacing(cfg_cluster_spacing_q),
        .cfg_cluster_offset(cfg_cluster_offset_q),
        .fill_start(fill_start),
        .fill_start_half(fill_start_half),
        .fill_end(packer_fill_end),
        .fill_ok(packer_fill_ok),
        .fill_written(packer_fill_written),
        .fill_half(packer_fill_half),
        .estimator_done(estimator_done),
        .solve_done(solve_done),
        .compensator_done(compensator_done),
        .half_free(half_free),
        .process_half(read_half),
        .estimator_start(estimator_start),
        .solve_start(solve_start),
        .compensator_start(compensator_start),
        .proc_done(control_proc_done),
        .taps(taps),
        .iterations(iterations),
        .cluster_len(cluster_len),
        .cluster_count(cluster_count),
        .cluster_spacing(cluster_spacing),
        .cluster_offset(cluster_offset),
        .reference_symbol(reference)
    );

    // The estimator and the compensator read in different phases of a symbol
    pnc_symbol_buffer u_buffer (
        .core_clk(core_clk),
        .rst_n(local_rst_n),
        .write_enable(write_enable),
        .write_half(write_half),
        .write_side(write_side),
        .write_word(write_word),
        .write_data(write_data),
        .read_half(read_half),
        .rd_req(estimator_rd_req | compensator_rd_req),
        .rd_word(compensator_rd_req ? compensator_rd_word : estimator_rd_word),
        .rd_lower(rd_lower),
        .rd_upper(rd_upper)
    );

    pnc_estimator #(
        .LEAK_TAPS(LEAK_TAPS)
    ) u_estimator (
        .core_clk(core_clk),
        .rst_n(local_rst_n),
        .start(estimator_start),
        .cluster_len(cluster_len),
        .cluster_count(cluster_count),
        .cluster_spacing(cluster_spacing),
        .cluster_offset(cluster_offset),
        .pilot_data(pilot_data_q),
        .pilot_valid(pilot_valid_q),
        .rd_lower(rd_lower),
        .rd_upper(rd_upper),
        .rd_req(estimator_rd_req),
        .rd_word(estimator_rd_word),
        .done(estimator_done),
        .sum_r(sum_r),
        .sum_ry(sum_ry),
        .sum_s(sum_s),
        .sum_t(sum_t),
        .sum_g(sum_g),
        .sum_d(sum_d)
    );

    pnc_solve #(
        .LEAK_TAPS(LEAK_TAPS)
    ) u_solve (
        .core_clk(core_clk),
        .rst_n(local_rst_n),
        .start(solve_start),
        .taps(taps),
        .iterations(iterations),
        .reference(reference),
        .sum_r(sum_r),
        .sum_ry(sum_ry),
        .sum_s(sum_s),
        .sum_t(sum_t),
        .sum_g(sum_g),
        .sum_d(sum_d),
        .common_valid(phase_common_valid_q),
        .common_data(phase_common_data_q),
        .est_valid(est_valid),
        .est_data(est_data),
        .done(solve_done),
        .tap_w(tap_w),
        .beta(beta)
    );

    pnc_compensator #(
        .LEAK_TAPS(LEAK_TAPS)
    ) u_compensator (
        .core_clk(core_clk),
        .rst_n(local_rst_n),
        .test_enable(test_enable),
        .start(compensator_start),
        .tap_w(tap_w),
        .beta(beta),
        .rd_req(compensator_rd_req),
        .rd_word(compensator_rd_word),
        .rd_lower(rd_lower),
        .rd_upper(rd_upper),
        .eq_valid(compensator_eq_valid),
        .eq_data(compensator_eq_data),
        .done(compensator_done)
    );

    // Register the outputs at their pins
    always @(posedge core_clk) begin
        if (!local_rst_n) begin
            eq_data <= 32'd0;
            eq_valid <= 1'b0;
            fill_end <= 1'b0;
            fill_ok <= 1'b0;
            proc_done <= 1'b0;
            phase_est_data <= 32'd0;
            phase_est_valid <= 1'b0;
            status_overrun <= 1'b0;
            status_short <= 1'b0;
            status_long <= 1'b0;
        end else begin
            eq_data <= compensator_eq_data;
            eq_valid <= compensator_eq_valid;
            fill_end <= packer_fill_end;
            fill_ok <= packer_fill_ok;
            proc_done <= control_proc_done;
            phase_est_data <= est_data;
            phase_est_valid <= est_valid;
            status_overrun <= packer_overrun;
            status_short <= packer_short;
            status_long <= packer_long;
        end
    end

endmodule
