// Top-level four-state reset bench
`timescale 1ns/1ps

module four_state_top_tb;

    localparam real CORE_PERIOD = 1.0;
    localparam real RING_PERIOD = 10.0;
    localparam real RING_OFFSET = 0.37;
    localparam integer CORE_RESET_CYCLES = 16;
    localparam integer RING_RESET_CYCLES = 4;
    localparam integer SETTLE_CYCLES = 64;
    localparam integer SHORT_BINS = 20;
    localparam integer TAIL_CYCLES = 400;
    localparam integer WATCHDOG_CYCLES = 20000;
    localparam [3:0] NODE = 4'd1;
    localparam [7:0] COMMIT = 8'h00;
    localparam [7:0] SEED = 8'h07;
    localparam [7:0] CHAIN_STATUS = 8'h10;
    localparam [7:0] STATUS = 8'h18;

    reg          core_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg  [255:0] fft_data = 256'd0;
    reg  [7:0]   fft_valid = 8'd0;
    reg  [7:0]   fft_first = 8'd0;
    reg          fft_frame = 1'b0;
    wire [255:0] eq_data;
    wire [7:0]   eq_valid;
    reg          ring_clk = 1'b0;
    reg          ring_rst_n = 1'b0;
    reg  [15:0]  ring_in_data = 16'd0;
    reg          ring_in_valid = 1'b0;
    wire [15:0]  ring_out_data;
    wire         ring_out_valid;
    wire [19:0]  scan_out;

    pnc_top dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .fft_data(fft_data),
        .fft_valid(fft_valid),
        .fft_first(fft_first),
        .fft_frame(fft_frame),
        .eq_data(eq_data),
        .eq_valid(eq_valid),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_data(ring_in_data),
        .ring_in_valid(ring_in_valid),
        .ring_out_data(ring_out_data),
        .ring_out_valid(ring_out_valid),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(20'd0),
        .scan_out(scan_out)
    );

    // Control outputs: the equalizer valids, the whole ring output and the scan outputs. The ring
    // word counts as control because the next node parses every word as a header or a register
    // value. The scan outputs are tied low in the RTL and carry the last flop of each chain in a
    // netlist. eq_data is a data bus, and each chain's word is checked only while its valid is high.
    wire [44:0] control = {eq_valid, ring_out_valid, ring_out_data, scan_out};

    integer core_cycle = 0;
    integer ring_cycle = 0;
    reg     checking = 1'b0;
    reg     failed = 1'b0;
    integer known_from = -1;
    integer checked = 0;
    reg [15:0] read_value;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #(RING_OFFSET);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    task automatic fail(input string reason);
        if (!failed) begin
            $display("FOUR STATE FAIL cycle %0d: %s", core_cycle, reason);
        end
        failed = 1'b1;
        $finish;
    endtask

    // Check the control outputs in every core cycle from the release of reset
    always @(negedge core_clk) begin
        if ((^control) !== 1'bx && known_from < 0) begin
            known_from = core_cycle;
        end
        if ((^control) === 1'bx) begin
            known_from = -1;
            if (checking) begin
                fail($sformatf("unknown control output: eq_valid %b ring_out_valid %b ring_out_data %h scan_out %b",
                               eq_valid, ring_out_valid, ring_out_data, scan_out));
            end
        end
        for (integer chain = 0; chain < 8; chain = chain + 1) begin
            if (checking && eq_valid[chain] === 1'b1 && (^eq_data[32 * chain +: 32]) === 1'bx) begin
                fail($sformatf("chain %0d: eq_data %h with eq_valid high", chain, eq_data[32 * chain +: 32]));
            end
        end
        if (checking) begin
            checked = checked + 1;
        end
    end

    // Send one ring frame and return the word that leaves in place of its data word
    task automatic ring_frame(input reg write, input [7:0] address, input [15:0] data, output [15:0] result);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = {NODE, write, 1'b0, 2'b00, address};
        @(negedge ring_clk);
        if (ring_out_valid !== 1'b1 || ring_out_data[10] !== 1'b1) begin
            fail($sformatf("ring header left as %h, valid %b", ring_out_data, ring_out_valid));
        end
        ring_in_data = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        result = ring_out_data;
        $display("ring cycle %0d: %0s 0x%h, data word left as %h", ring_cycle, write ? "write" : "read",
                 address, result);
    endtask

    // Send the first bins of a symbol on all chains, with the frame start if asked
    task automatic send_bins(input integer count, input reg frame);
        for (integer bin = 0; bin < count; bin = bin + 1) begin
            @(negedge core_clk);
            fft_valid = 8'hff;
            fft_first = bin == 0 ? 8'hff : 8'h00;
            fft_frame = bin == 0 ? frame : 1'b0;
            for (integer chain = 0; chain < 8; chain = chain + 1) begin
                fft_data[32 * chain +: 32] = $urandom;
            end
        end
        @(negedge core_clk);
        fft_valid = 8'd0;
        fft_first = 8'd0;
        fft_frame = 1'b0;
        fft_data = 256'd0;
    endtask

    initial begin
        #(WATCHDOG_CYCLES * CORE_PERIOD);
        fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    end

    initial begin
        $display("four-state: pnc_top, both resets low for %0d ring and at least %0d core cycles from an unknown state",
                 RING_RESET_CYCLES, CORE_RESET_CYCLES);

        // Hold both resets for the longer minimum, then release them together between edges
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        while (core_cycle < CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4.0);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        checking = 1'b1;
        $display("cycle %0d: resets released after %0d core and %0d ring cycles, control outputs known since cycle %0d",
                 core_cycle, core_cycle, ring_cycle, known_from);

        // Let the internal resets release
        repeat (SETTLE_CYCLES) @(negedge core_clk);

        // Read the status, stage a seed and commit the reset configuration
        ring_frame(1'b0, STATUS, 16'd0, read_value);
        ring_frame(1'b1, SEED, 16'h1234, read_value);
        ring_frame(1'b1, COMMIT, 16'd1, read_value);

        // Send two short symbols on all chains, the first with the frame start
        send_bins(SHORT_BINS, 1'b1);
        send_bins(SHORT_BINS, 1'b0);
        send_bins(1, 1'b0);
        $display("cycle %0d: three first bins sent on all chains", core_cycle);

        // Read the flags that the short symbols raise
        repeat (TAIL_CYCLES) @(negedge core_clk);
        ring_frame(1'b0, STATUS, 16'd0, read_value);
        ring_frame(1'b0, CHAIN_STATUS, 16'd0, read_value);
        if (read_value[2] !== 1'b1) begin
            fail($sformatf("chain 0 status %h, the short-symbol flag is not set", read_value));
        end
        repeat (TAIL_CYCLES) @(negedge core_clk);

        $display("FOUR STATE PASS pnc_top, control outputs known in %0d core cycles after reset", checked);
        $finish;
    end

endmodule
