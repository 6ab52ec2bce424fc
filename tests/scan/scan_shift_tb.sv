// Scan shift flush bench
`timescale 1ns/1ps

module scan_shift_tb;

    // CHAINS, CYCLES, SEED, LENGTH and INVERTED come from the run script
    `include "scan_params.svh"

    localparam real HALF_PERIOD = 5.0;
    localparam integer PROGRESS_CYCLES = 1000;
    localparam integer MIN_COMPARED = 64;

    reg               core_clk = 1'b0;
    reg  [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    bit  [CHAINS-1:0] sent [CYCLES];
    bit  [CHAINS-1:0] seen [CYCLES];
    bit  [31:0]       state = SEED;
    integer           broken = 0;

`ifdef SCAN_TOP
    reg ring_clk = 1'b0;

    // Hold both resets off and every functional input idle
    pnc_top dut (
        .core_clk(core_clk),
        .core_rst_n(1'b1),
        .fft_data(256'd0),
        .fft_valid(8'd0),
        .fft_first(8'd0),
        .fft_frame(1'b0),
        .eq_data(),
        .eq_valid(),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b1),
        .ring_in_data(16'd0),
        .ring_in_valid(1'b0),
        .ring_out_data(),
        .ring_out_valid(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Pulse both clocks together at the shift period
    always #(HALF_PERIOD) begin
        core_clk = ~core_clk;
        ring_clk = ~ring_clk;
    end
`else
    pnc_chain dut (
        .core_clk(core_clk),
        .rst_n(1'b1),
        .fft_data(32'd0),
        .fft_valid(1'b0),
        .fft_first(1'b0),
        .eq_data(),
        .eq_valid(),
        .sym_go(1'b0),
        .sym_skip(1'b0),
        .sym_ref(1'b0),
        .pilot_data(2'd0),
        .pilot_valid(1'b0),
        .fill_end(),
        .fill_ok(),
        .proc_done(),
        .phase_est_data(),
        .phase_est_valid(),
        .phase_common_data(38'd0),
        .phase_common_valid(1'b0),
        .cfg_taps(3'd0),
        .cfg_iterations(4'd0),
        .cfg_cluster_len(4'd0),
        .cfg_cluster_count(7'd0),
        .cfg_cluster_spacing(10'd0),
        .cfg_cluster_offset(10'd0),
        .status_overrun(),
        .status_short(),
        .status_long(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #(HALF_PERIOD) core_clk = ~core_clk;
`endif

    // Step a xorshift generator, so the pattern does not depend on the simulator
    function automatic bit [31:0] next_state(input bit [31:0] value);
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // Count the cycles in which chain c breaks out = in delayed by length, inverted as given
    function automatic integer mismatches(input integer c, input integer length, input bit inverted);
        integer count = 0;
        for (integer t = length; t < CYCLES; t = t + 1) begin
            if (seen[t][c] != (sent[t - length][c] ^ inverted)) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    // Find the first delay and polarity that explain a chain's whole output
    task automatic observe(input integer c, output integer length, output bit inverted);
        length = -1;
        inverted = 1'b0;
        for (integer d = 0; d <= CYCLES - MIN_COMPARED && length < 0; d = d + 1) begin
            for (integer p = 0; p < 2 && length < 0; p = p + 1) begin
                bit consistent = 1'b1;
                for (integer t = d; t < CYCLES && consistent; t = t + 1) begin
                    consistent = seen[t][c] == (sent[t - d][c] ^ p[0]);
                end
                if (consistent) begin
                    length = d;
                    inverted = p[0];
                end
            end
        end
    endtask

    // Report one chain
    task automatic judge(input integer c);
        integer errors;
        integer found_length;
        bit     found_inverted;
        integer ones = 0;

        errors = mismatches(c, LENGTH[c], INVERTED[c]);
        if (errors == 0) begin
            $display("chain %0d: PASS length %0d, %0s, %0d bits compared", c, LENGTH[c],
                     INVERTED[c] ? "inverted" : "not inverted", CYCLES - LENGTH[c]);
            return;
        end

        broken = broken + 1;
        observe(c, found_length, found_inverted);
        for (integer t = LENGTH[c]; t < CYCLES; t = t + 1) begin
            ones = ones + seen[t][c];
        end
        if (found_length >= 0) begin
            $display("chain %0d: FAIL expected length %0d %0s, observed length %0d %0s (%0d of %0d bits wrong)",
                     c, LENGTH[c], INVERTED[c] ? "inverted" : "not inverted", found_length,
                     found_inverted ? "inverted" : "not inverted", errors, CYCLES - LENGTH[c]);
        end else begin
            $display("chain %0d: FAIL expected length %0d %0s, no delay fits (%0d of %0d bits wrong, %0d ones)",
                     c, LENGTH[c], INVERTED[c] ? "inverted" : "not inverted", errors, CYCLES - LENGTH[c], ones);
        end
    endtask

    initial begin
        $display("shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, 2.0 * HALF_PERIOD);

        // Shift a new random bit into every chain each cycle and sample the outputs before the next edge
        for (integer cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge core_clk);
            for (integer c = 0; c < CHAINS; c = c + 1) begin
                state = next_state(state);
                sent[cycle][c] = state[7];
            end
            scan_in = sent[cycle];
            #(HALF_PERIOD - 1.0);
            seen[cycle] = scan_out;
            if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
                $display("shift: cycle %0d of %0d", cycle + 1, CYCLES);
            end
        end

        for (integer c = 0; c < CHAINS; c = c + 1) begin
            judge(c);
        end
        if (broken == 0) begin
            $display("SCAN PASS %0d chains", CHAINS);
        end else begin
            $display("SCAN FAIL %0d of %0d chains broken", broken, CHAINS);
        end
        $finish;
    end

endmodule
