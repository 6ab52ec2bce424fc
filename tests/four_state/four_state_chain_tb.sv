// Partition four-state reset bench
`timescale 1ns/1ps

module four_state_chain_tb;

    localparam real PERIOD = 1.0;
    // Minimum core reset of the specification; the top's reset pipeline delays both edges alike, so
    // the partition pin sees the same length
    localparam integer RESET_CYCLES = 16;
    localparam integer IDLE_CYCLES = 64;
    localparam integer SHORT_BINS = 10;
    localparam integer BINS = 1584;
    localparam integer SKIP_DELAY = 4;
    localparam integer PILOT_DELAY = 8;
    localparam integer SYMBOL_LIMIT = 8920;
    localparam integer WATCHDOG_CYCLES = 20000;

    // Configuration of the processed symbol: the ring node's reset values
    localparam [2:0] TAPS = 3'd1;
    localparam [3:0] ITERATIONS = 4'd6;
    localparam [3:0] CLUSTER_LEN = 4'd3;
    localparam [6:0] CLUSTER_COUNT = 7'd32;
    localparam [9:0] CLUSTER_SPACING = 10'd24;
    localparam [9:0] CLUSTER_OFFSET = 10'd10;
    localparam integer PILOTS = 2 * CLUSTER_LEN * CLUSTER_COUNT;

    reg         core_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [31:0] fft_data = 32'd0;
    reg         fft_valid = 1'b0;
    reg         fft_first = 1'b0;
    wire [31:0] eq_data;
    wire        eq_valid;
    reg         sym_go = 1'b0;
    reg         sym_skip = 1'b0;
    reg         sym_ref = 1'b0;
    reg  [1:0]  pilot_data = 2'd0;
    reg         pilot_valid = 1'b0;
    wire        fill_end;
    wire        fill_ok;
    wire        proc_done;
    wire [31:0] phase_est_data;
    wire        phase_est_valid;
    reg  [37:0] phase_common_data = 38'd0;
    reg         phase_common_valid = 1'b0;
    reg  [2:0]  cfg_taps = 3'd0;
    reg  [3:0]  cfg_iterations = 4'd0;
    reg  [3:0]  cfg_cluster_len = 4'd0;
    reg  [6:0]  cfg_cluster_count = 7'd0;
    reg  [9:0]  cfg_cluster_spacing = 10'd0;
    reg  [9:0]  cfg_cluster_offset = 10'd0;
    wire        status_overrun;
    wire        status_short;
    wire        status_long;
    wire [3:0]  scan_out;

    pnc_chain dut (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .fft_data(fft_data),
        .fft_valid(fft_valid),
        .fft_first(fft_first),
        .eq_data(eq_data),
        .eq_valid(eq_valid),
        .sym_go(sym_go),
        .sym_skip(sym_skip),
        .sym_ref(sym_ref),
        .pilot_data(pilot_data),
        .pilot_valid(pilot_valid),
        .fill_end(fill_end),
        .fill_ok(fill_ok),
        .proc_done(proc_done),
        .phase_est_data(phase_est_data),
        .phase_est_valid(phase_est_valid),
        .phase_common_data(phase_common_data),
        .phase_common_valid(phase_common_valid),
        .cfg_taps(cfg_taps),
        .cfg_iterations(cfg_iterations),
        .cfg_cluster_len(cfg_cluster_len),
        .cfg_cluster_count(cfg_cluster_count),
        .cfg_cluster_spacing(cfg_cluster_spacing),
        .cfg_cluster_offset(cfg_cluster_offset),
        .status_overrun(status_overrun),
        .status_short(status_short),
        .status_long(status_long),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    // Control outputs: every valid, the fill and done reports, the status pulses and the scan
    // outputs, because the top samples them in every cycle without a qualifier. fill_ok is read only
    // with fill_end but is reset like the others, so it is held to the same rule. eq_data and
    // phase_est_data are data buses and are checked only while their valid is high.
    wire [11:0] control = {eq_valid, fill_end, fill_ok, proc_done, phase_est_valid, status_overrun,
                           status_short, status_long, scan_out};

    integer cycle = 0;
    reg     checking = 1'b0;
    reg     failed = 1'b0;
    integer known_from = -1;
    integer fill_ends = 0;
    integer short_pulses = 0;
    integer estimates = 0;
    integer output_bins = 0;
    integer done_pulses = 0;
    integer go_cycle = -1;

    // Return path of the combined phase, six cycles from phase_est to the partition's input register
    reg         return_valid [1:5];
    reg  [37:0] return_data [1:5];

    always #(PERIOD / 2.0) core_clk = ~core_clk;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string reason);
        if (!failed) begin
            $display("FOUR STATE FAIL cycle %0d: %s", cycle, reason);
        end
        failed = 1'b1;
        $finish;
    endtask

    // Check the control outputs in every cycle from the release of reset
    always @(negedge core_clk) begin
        if ((^control) !== 1'bx && known_from < 0) begin
            known_from = cycle;
        end
        if ((^control) === 1'bx) begin
            known_from = -1;
            if (checking) begin
                fail({$sformatf("unknown control output: eq_valid %b fill_end %b fill_ok %b proc_done %b ",
                                eq_valid, fill_end, fill_ok, proc_done),
                      $sformatf("phase_est_valid %b status %b%b%b scan_out %b", phase_est_valid, status_overrun,
                                status_short, status_long, scan_out)});
            end
        end
        if (checking && eq_valid === 1'b1 && (^eq_data) === 1'bx) begin
            fail($sformatf("eq_data %h with eq_valid high", eq_data));
        end
        if (checking && phase_est_valid === 1'b1 && (^phase_est_data) === 1'bx) begin
            fail($sformatf("phase_est_data %h with phase_est_valid high", phase_est_data));
        end
        if (checking) begin
            fill_ends = fill_ends + fill_end;
            short_pulses = short_pulses + status_short;
            estimates = estimates + phase_est_valid;
            output_bins = output_bins + eq_valid;
            done_pulses = done_pulses + proc_done;
        end
    end

    // Answer each estimate as if all eight chains had sent it
    always @(negedge core_clk) begin
        phase_common_valid <= return_valid[5];
        phase_common_data <= return_data[5];
        for (integer k = 5; k > 1; k = k - 1) begin
            return_valid[k] <= return_valid[k - 1];
            return_data[k] <= return_data[k - 1];
        end
        return_valid[1] <= checking && phase_est_valid === 1'b1;
        return_data[1] <= {phase_est_data[31:16], 3'b000, phase_est_data[15:0], 3'b000};
    end

    initial begin
        for (integer k = 1; k <= 5; k = k + 1) begin
            return_valid[k] = 1'b0;
            return_data[k] = 38'd0;
        end
    end

    // Send one symbol of the given length, a bin every cycle
    task automatic send_symbol(input integer length);
        for (integer bin = 0; bin < length; bin = bin + 1) begin
            @(negedge core_clk);
            fft_valid = 1'b1;
            fft_first = bin == 0;
            fft_data = $urandom;
        end
        @(negedge core_clk);
        fft_valid = 1'b0;
        fft_first = 1'b0;
        fft_data = 32'd0;
    endtask

    // Wait for a fill_end and check its fill_ok
    task automatic wait_fill_end(input reg expect_ok, input integer patience);
        integer limit;
        limit = cycle + patience;
        @(negedge core_clk);
        while (fill_end !== 1'b1) begin
            if (cycle > limit) begin
                fail($sformatf("no fill_end within %0d cycles", patience));
            end
            @(negedge core_clk);
        end
        if (fill_ok !== expect_ok) begin
            fail($sformatf("fill_ok %b, expected %b", fill_ok, expect_ok));
        end
        $display("cycle %0d: fill_end, fill_ok %b", cycle, fill_ok);
    endtask

    initial begin
        #(WATCHDOG_CYCLES * PERIOD);
        fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    end

    initial begin
        $display("four-state: pnc_chain, rst_n low for %0d cycles from an unknown state", RESET_CYCLES);

        // Hold reset for its minimum length, then release it between edges
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        rst_n = 1'b1;
        checking = 1'b1;
        $display("cycle %0d: reset released, control outputs known since cycle %0d", cycle, known_from);

        // Idle with every input at rest
        repeat (IDLE_CYCLES) @(negedge core_clk);
        $display("cycle %0d: %0d idle cycles with known control outputs", cycle, IDLE_CYCLES);

        // Send a short symbol, ended by the first bin of a whole one
        fork
            begin
                send_symbol(SHORT_BINS);
                send_symbol(BINS);
            end
            begin
                wait_fill_end(1'b0, SHORT_BINS + 64);
                repeat (SKIP_DELAY - 1) @(negedge core_clk);
                sym_skip = 1'b1;
                @(negedge core_clk);
                sym_skip = 1'b0;
                $display("cycle %0d: sym_skip for the short symbol", cycle);
                wait_fill_end(1'b1, BINS + 64);
            end
        join

        // Process the whole symbol as a reference symbol
        repeat (SKIP_DELAY - 1) @(negedge core_clk);
        sym_go = 1'b1;
        sym_ref = 1'b1;
        cfg_taps = TAPS;
        cfg_iterations = ITERATIONS;
        cfg_cluster_len = CLUSTER_LEN;
        cfg_cluster_count = CLUSTER_COUNT;
        cfg_cluster_spacing = CLUSTER_SPACING;
        cfg_cluster_offset = CLUSTER_OFFSET;
        go_cycle = cycle;
        @(negedge core_clk);
        sym_go = 1'b0;
        sym_ref = 1'b0;
        $display("cycle %0d: sym_go", go_cycle);

        // Broadcast the pilot codes from the eighth cycle after sym_go
        repeat (PILOT_DELAY - 1) @(negedge core_clk);
        for (integer pilot = 0; pilot < PILOTS; pilot = pilot + 1) begin
            pilot_valid = 1'b1;
            pilot_data = $urandom;
            @(negedge core_clk);
        end
        pilot_valid = 1'b0;
        pilot_data = 2'd0;
        $display("cycle %0d: %0d pilot codes sent", cycle, PILOTS);

        // Wait for the last output bin
        while (done_pulses == 0) begin
            if (cycle > go_cycle + SYMBOL_LIMIT) begin
                fail($sformatf("no proc_done %0d cycles after sym_go", SYMBOL_LIMIT));
            end
            @(negedge core_clk);
        end
        $display("cycle %0d: proc_done, %0d estimates, %0d output bins", cycle, estimates, output_bins);
        repeat (IDLE_CYCLES) @(negedge core_clk);

        // Confirm that the traffic ran as intended
        if (fill_ends != 2 || short_pulses != 1 || estimates != ITERATIONS || output_bins != BINS ||
                done_pulses != 1) begin
            fail($sformatf("traffic: %0d fill_end, %0d status_short, %0d estimates, %0d output bins, %0d proc_done",
                           fill_ends, short_pulses, estimates, output_bins, done_pulses));
        end
        $display("FOUR STATE PASS pnc_chain, control outputs known for %0d cycles after reset", cycle - RESET_CYCLES);
        $finish;
    end

endmodule
