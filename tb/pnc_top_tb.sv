// Top-level testbench
`timescale 1ns/1ps

module pnc_top_tb;

    // Partition cycles in one iteration besides the combine; the partition bench measures it and
    // fails when the RTL no longer gives this value. It holds for LEAK_TAPS = 1 only.
    localparam integer CHAIN_ITERATION_CYCLES = 263;

    // Symbol and case sizes
    localparam integer CHAINS = 8;
    localparam integer BINS = 1584;
    localparam integer SLOT = 8920;
    localparam integer CASES = 4;
    localparam integer CASE_SLOTS = 4;
    localparam integer CASE_SYMBOLS = CASES * CASE_SLOTS;
    localparam integer PARAM_WORDS = 16;
    localparam integer MAX_BINS = 4096;
    localparam [31:0] NO_PARAM = 32'hffffffff;

    // Bench timing
    localparam real RING_PERIOD = 10.0;
    localparam integer CORE_RESET_CYCLES = 16;
    localparam real RING_RESET_NS = 40.0;
    localparam integer RING_SETTLE = 6;
    localparam integer STICKY_WAIT = 12;
    localparam integer SYMBOL_LIMIT = 8920;
    localparam integer MIN_ITERATIONS = 6;
    localparam integer ROUND_TRIP_LIMIT = 11;
    localparam integer OUTPUT_LIMIT = 2 * SLOT;
    localparam integer EXPECTATIONS = 128;
    localparam integer PROBE_DELAY = 5;
    localparam integer WATCHDOG_CYCLES = 300000;

    // Counting the first core clock edge that samples core_rst_n low as edge 1, the outputs read
    // zero from edge 8 on: two synchronizer stages, the distribution register, two partition reset
    // registers and the column register take edges 1 to 6, and the output registers clear at edge 7.
    // All eight chains take the same path.
    localparam integer RESET_QUIET_EDGES = 8;

    // Symbol index wrap: one-bin symbols from a frame start, one every few cycles
    localparam integer FRAME_SYMBOLS = 1120;
    localparam integer ONE_BIN_GAP = 16;

    // Clear against an event of the same flag. The event's first bin is driven at the first falling
    // core edge after the offset's rising edge, counted from the falling ring edge that presents the
    // data word, and sets the flag at the fourth rising edge after that (edge register, the
    // sequencer's input register, sequencer, flag). The clear acts at the third rising core edge after
    // the ring edge that takes the data word (two synchronizer stages, then the flag). With the
    // bench's clock phases both fall on the same edge at offset 4.
    localparam integer SWEEP_OFFSETS = 10;
    localparam integer SAME_CYCLE_OFFSET = 4;

    // Second clear of the same flag, its data word a gap of ring cycles after the first one's. Three is
    // the closest that two frames allow. The acknowledge returns six ring cycles after the first data
    // word, so gaps 3 to 5 are merged with the first clear and gaps 6 and 7 start a new one.
    localparam integer MERGE_GAP_FIRST = 3;
    localparam integer MERGE_GAP_LAST = 5;
    localparam integer NEW_CLEAR_GAP_FIRST = 6;
    localparam integer NEW_CLEAR_GAP_LAST = 7;

    // Symbols that follow each other closely, and the wait for outputs that must not come
    localparam integer CLOSE_SLOT = 1700;
    localparam integer LAG_WAIT = 5000;
    localparam integer RESET_SETTLE = 40;

    // Cases
    localparam integer BASIC = 0;
    localparam integer MASK = 1;
    localparam integer CFGMIX = 2;
    localparam integer EDGE = 3;

    // Bin timing in a slot
    localparam integer PACKED = 0;
    localparam integer SPREAD = 1;
    localparam integer ALTERNATE = 2;
    localparam integer SCATTER = 3;

    // Ring registers
    localparam [7:0] COMMIT = 8'h00;
    localparam [7:0] TAPS = 8'h01;
    localparam [7:0] ITERATIONS = 8'h02;
    localparam [7:0] CLUSTER_LEN = 8'h03;
    localparam [7:0] CLUSTER_COUNT = 8'h04;
    localparam [7:0] CLUSTER_SPACING = 8'h05;
    localparam [7:0] CLUSTER_OFFSET = 8'h06;
    localparam [7:0] SEED = 8'h07;
    localparam [7:0] COMBINE_MASK = 8'h08;
    localparam [7:0] CHAIN_STATUS = 8'h10;
    localparam [7:0] STATUS = 8'h18;
    localparam [3:0] NODE = 4'd1;

    // Status bits
    localparam [15:0] OVERRUN = 16'h01;
    localparam [15:0] MISALIGNED_FIRST = 16'h02;
    localparam [15:0] SHORT = 16'h04;
    localparam [15:0] LONG = 16'h08;
    localparam [15:0] ALL_FLAGS = 16'h1f;
    localparam [15:0] REFUSED_PENDING = 16'h01;
    localparam [15:0] REFUSED_PATTERN = 16'h02;
    localparam [15:0] PENDING = 16'h04;
    localparam [15:0] HOLD_VALID = 16'h08;

    reg failed = 1'b0;

    // Ports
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

    // Case data
    reg [31:0] case_bins [0:CASE_SYMBOLS*CHAINS*BINS-1];
    reg [31:0] case_out [0:CASE_SYMBOLS*CHAINS*BINS-1];
    reg [31:0] case_params [0:CASE_SYMBOLS*PARAM_WORDS-1];
    string     case_names [0:CASES-1];
    integer    case_symbols [0:CASES-1];

    // Run state
    string  test = "";
    real    period_ns = 1.0;
    integer core_cycle = 0;
    integer ring_cycle = 0;
    reg     noise = 1'b1;
    reg     driving = 1'b0;
    reg     cut = 1'b0;
    integer opt_length [0:CHAINS-1];
    integer opt_delay [0:CHAINS-1];
    integer last_first_cycle = 0;
    integer ring_keep = 0;
    real    frame_data_time = 0.0;
    reg     core_in_reset = 1'b1;
    integer reset_edges = 0;
    reg     outputs_quiet = 1'b1;
    integer ring_quiet = 0;

    // Expected symbols and output progress
    integer exp_count = 0;
    integer exp_id [0:EXPECTATIONS-1];
    integer exp_end [0:EXPECTATIONS-1];
    integer exp_last_out [0:EXPECTATIONS-1];
    integer exp_chains_done [0:EXPECTATIONS-1];
    integer chain_pos [0:CHAINS-1];
    integer chain_bins [0:CHAINS-1];
    integer processed = 0;

    // Figures
    integer fewest_iterations = 1000;
    integer most_symbol_cycles = 0;
    integer latency_basic = -1;
    integer latency_mask = -1;
    reg     measure = 1'b0;

    // Clocks
    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 1.0;
        end
        forever begin
            #(period_ns / 2.0);
            core_clk = ~core_clk;
        end
    end

    initial begin
        #0.37;
        forever begin
            #(RING_PERIOD / 2.0);
            ring_clk = ~ring_clk;
        end
    end

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
    end

    // Watchdog
    initial begin
        #1;
        #(WATCHDOG_CYCLES * period_ns);
        fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    end

    // Report only the first failure; $finish takes effect at the end of the time step
    task automatic fail(input string reason);
        if (!failed) begin
            $display("BENCH FAIL %s", reason);
        end
        failed = 1'b1;
        $finish;
    endtask

    function automatic integer symbol_id(input integer number, input integer symbol);
        symbol_id = number * CASE_SLOTS + symbol;
    endfunction

    function automatic integer param(input integer id, input integer word);
        param = case_params[id * PARAM_WORDS + word];
    endfunction

    function automatic string symbol_name(input integer id);
        symbol_name = $sformatf("%s symbol %0d", case_names[id / CASE_SLOTS], id % CASE_SLOTS);
    endfunction

    function automatic string bin_text(input [31:0] word);
        bin_text = $sformatf("(%0d, %0d)", $signed(word[31:16]), $signed(word[15:0]));
    endfunction

    // Load the cases
    task automatic load_case(input integer number, input string name);
        string folder;
        integer base;
        integer s;
        begin
            folder = {"tests/cases/", name, "/"};
            base = number * CASE_SLOTS;
            case_names[number] = name;
            $readmemh({folder, "symbols.hex"}, case_bins, base * CHAINS * BINS);
            $readmemh({folder, "out.hex"}, case_out, base * CHAINS * BINS);
            $readmemh({folder, "params.hex"}, case_params, base * PARAM_WORDS);
            case_symbols[number] = 0;
            for (s = 0; s < CASE_SLOTS; s = s + 1) begin
                if (case_params[(base + s) * PARAM_WORDS] !== NO_PARAM) begin
                    case_symbols[number] = s + 1;
                end
            end
            if (case_symbols[number] == 0) begin
                fail($sformatf("case %s has no symbols", name));
            end
            $display("case %s: %0d symbols", name, case_symbols[number]);
        end
    endtask

    task automatic load_cases;
        integer i;
        begin
            for (i = 0; i < CASE_SYMBOLS * PARAM_WORDS; i = i + 1) begin
                case_params[i] = NO_PARAM;
            end
            if (test == "basic_l2") begin
                load_case(BASIC, "top_basic_l2");
            end else begin
                load_case(BASIC, "top_basic");
            end
            load_case(MASK, "top_mask");
            load_case(CFGMIX, "top_cfgmix");
            load_case(EDGE, "top_edge");
        end
    endtask

    // Core side steps; scenario code drives inputs on the falling edge so that no
    // change races the rising edge at which the design samples them

    task automatic wait_core(input integer target);
        while (core_cycle < target) begin
            @(negedge core_clk);
        end
    endtask

    task automatic idle_core(input integer cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic clear_options;
        integer c;
        for (c = 0; c < CHAINS; c = c + 1) begin
            opt_length[c] = BINS;
            opt_delay[c] = 0;
        end
    endtask

    task automatic drive_idle;
        integer c;
        begin
            fft_valid = 8'd0;
            fft_first = noise ? $urandom : 8'd0;
            fft_frame = noise ? $urandom_range(0, 1) : 1'b0;
            for (c = 0; c < CHAINS; c = c + 1) begin
                fft_data[32 * c +: 32] = noise ? $urandom : 32'd0;
            end
        end
    endtask

    // Drive one symbol on all chains from the current cycle
    task automatic drive_symbol(input integer id, input integer mode, input reg frame, input integer entry);
        integer offsets [0:MAX_BINS-1];
        integer length [0:CHAINS-1];
        integer delay [0:CHAINS-1];
        integer count [0:CHAINS-1];
        integer longest;
        integer start;
        integer t;
        integer c;
        integer n;
        integer last;
        integer left;
        reg chain0_first;
        begin
            driving = 1'b1;
            longest = 0;
            for (c = 0; c < CHAINS; c = c + 1) begin
                length[c] = opt_length[c];
                delay[c] = opt_delay[c];
                count[c] = 0;
                if (length[c] > longest) begin
                    longest = length[c];
                end
            end

            // Bin offsets shared by the chains
            for (n = 0; n < longest; n = n + 1) begin
                if (n >= BINS || mode == PACKED) begin
                    offsets[n] = (n == 0) ? 0 : offsets[n - 1] + 1;
                end else if (mode == SPREAD) begin
                    offsets[n] = n * (SLOT - 1) / (BINS - 1);
                end else if (mode == ALTERNATE) begin
                    offsets[n] = 2 * n;
                end else begin
                    offsets[n] = (n == 0) ? 0 : offsets[n - 1] + 1 + $urandom_range(0, 8);
                    if (offsets[n] > SLOT - 8 - (BINS - n)) begin
                        offsets[n] = offsets[n - 1] + 1;
                    end
                end
            end

            start = core_cycle;
            t = start;
            last = start;
            left = 1;
            while (left != 0 && !cut) begin
                drive_idle();
                chain0_first = 1'b0;
                left = 0;
                for (c = 0; c < CHAINS; c = c + 1) begin
                    n = count[c];
                    if (n < length[c]) begin
                        left = 1;
                        if (offsets[n] + delay[c] == t - start) begin
                            fft_valid[c] = 1'b1;
                            fft_first[c] = (n == 0);
                            if (id >= 0 && n < BINS) begin
                                fft_data[32 * c +: 32] = case_bins[(id * CHAINS + c) * BINS + n];
                            end
                            if (n == 0 && c == 0) begin
                                chain0_first = 1'b1;
                            end
                            count[c] = n + 1;
                            last = t;
                        end
                    end
                end
                if (chain0_first) begin
                    fft_frame = frame;
                    last_first_cycle = t;
                end
                if (left != 0) begin
                    @(negedge core_clk);
                    t = t + 1;
                end
            end
            drive_idle();
            fft_first = 8'd0;
            if (entry >= 0) begin
                exp_end[entry] = last;
            end
            if (longest >= BINS && !cut) begin
                outputs_quiet = 1'b0;
            end
            driving = 1'b0;
        end
    endtask

    // Expect a symbol at the outputs of all chains
    function automatic integer expect_symbol(input integer id);
        integer e;
        begin
            if (exp_count >= EXPECTATIONS) begin
                $display("BENCH FAIL too many expected symbols");
                $finish;
            end
            e = exp_count;
            exp_id[e] = id;
            exp_end[e] = -1;
            exp_last_out[e] = 0;
            exp_chains_done[e] = 0;
            exp_count = exp_count + 1;
            expect_symbol = e;
        end
    endfunction

    // Start a symbol at the given cycle, in the background
    task automatic start_symbol(input integer slot, input integer id, input integer mode, input reg frame,
                                input reg processed_symbol);
        integer entry;
        string name;
        begin
            while (driving) begin
                @(negedge core_clk);
            end
            wait_core(slot);
            entry = processed_symbol ? expect_symbol(id) : -1;
            name = (id >= 0) ? symbol_name(id) : "filler";
            if (frame) begin
                name = {name, " with frame start"};
            end
            if (!processed_symbol) begin
                name = {name, ", not to be processed"};
            end
            $display("cycle %0d: sending %s", core_cycle, name);
            fork
                drive_symbol(id, mode, frame, entry);
            join_none
            @(negedge core_clk);
            clear_options();
        end
    endtask

    task automatic start_later(input integer slot, input integer id, input integer mode, input reg frame,
                               input reg processed_symbol);
        fork
            start_symbol(slot, id, mode, frame, processed_symbol);
        join_none
    endtask

    // Send symbols of one case, one a slot, the first with the frame start
    task automatic send_case(input integer number, input integer mode, inout integer slot);
        integer s;
        begin
            for (s = 0; s < case_symbols[number]; s = s + 1) begin
                start_symbol(slot, symbol_id(number, s), mode, s == 0, 1'b1);
                slot = slot + SLOT;
            end
        end
    endtask

    // Wait until every expected symbol has left all chains
    task automatic drain(input integer limit);
        integer waited;
        integer c;
        reg busy;
        begin
            waited = 0;
            busy = 1'b1;
            while (busy) begin
                busy = driving;
                for (c = 0; c < CHAINS; c = c + 1) begin
                    if (chain_pos[c] != exp_count) begin
                        busy = 1'b1;
                    end
                end
                if (busy) begin
                    @(negedge core_clk);
                    waited = waited + 1;
                    if (waited > limit) begin
                        fail($sformatf("drain: chain 0 at %0d of %0d expected symbols after %0d cycles",
                                       chain_pos[0], exp_count, limit));
                    end
                end
            end
        end
    endtask

    // Wait until chain 0 has sent some bins of the last expected symbol
    task automatic wait_output(input integer count, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (!(chain_pos[0] == exp_count - 1 && chain_bins[0] >= count)) begin
                @(negedge core_clk);
                waited = waited + 1;
                if (waited > limit) begin
                    fail($sformatf("no output bin %0d within %0d cycles", count, limit));
                end
            end
        end
    endtask

    // A first bin on one chain alone
    task automatic lone_first(input integer chain);
        begin
            while (driving) begin
                @(negedge core_clk);
            end
            driving = 1'b1;
            drive_idle();
            fft_valid[chain] = 1'b1;
            fft_first[chain] = 1'b1;
            fft_frame = 1'b0;
            @(negedge core_clk);
            drive_idle();
            fft_first = 8'd0;
            driving = 1'b0;
        end
    endtask

    // One-bin symbols on all chains, the first with the frame start; each ends the one before short
    task automatic send_one_bin_symbols(input integer count, input reg frame);
        integer k;
        begin
            while (driving) begin
                @(negedge core_clk);
            end
            driving = 1'b1;
            $display("cycle %0d: %0d one-bin symbols, one every %0d cycles", core_cycle, count, ONE_BIN_GAP);
            for (k = 0; k < count; k = k + 1) begin
                drive_idle();
                fft_valid = 8'hff;
                fft_first = 8'hff;
                fft_frame = frame && k == 0;
                last_first_cycle = core_cycle;
                @(negedge core_clk);
                drive_idle();
                fft_first = 8'd0;
                repeat (ONE_BIN_GAP - 1) @(negedge core_clk);
            end
            driving = 1'b0;
        end
    endtask

    // Output monitor
    always @(posedge core_clk) begin : outputs
        integer c;
        integer e;
        integer oldest;
        integer latency;
        reg [31:0] expected;

        if (core_rst_n !== 1'b1) begin
            // Drop symbols in flight on entry to reset
            if (!core_in_reset) begin
                for (c = 0; c < CHAINS; c = c + 1) begin
                    chain_pos[c] = exp_count;
                    chain_bins[c] = 0;
                end
                reset_edges = 0;
            end
            core_in_reset = 1'b1;
            outputs_quiet = 1'b1;
            reset_edges = reset_edges + 1;

            // The reset reaches the outputs of every chain in the same cycle
            if (reset_edges >= RESET_QUIET_EDGES && (eq_valid !== 8'd0 || eq_data !== 256'd0)) begin
                fail($sformatf("cycle %0d: outputs not zero %0d cycles into reset: eq_valid %b", core_cycle,
                               reset_edges, eq_valid));
            end
        end else begin
            core_in_reset = 1'b0;
            if ($isunknown(eq_valid)) begin
                fail($sformatf("cycle %0d: eq_valid unknown", core_cycle));
            end

            // Every register has reset, so the outputs stay zero until a whole symbol has arrived
            if (outputs_quiet && (eq_valid !== 8'd0 || eq_data !== 256'd0)) begin
                fail($sformatf("cycle %0d: outputs not zero after reset before any symbol: eq_valid %b", core_cycle,
                               eq_valid));
            end
            oldest = exp_count;
            for (c = 0; c < CHAINS; c = c + 1) begin
                if (eq_valid[c]) begin
                    if (chain_pos[c] >= exp_count) begin
                        fail($sformatf("cycle %0d: chain %0d: output bin with no symbol expected", core_cycle, c));
                    end
                    e = chain_pos[c];
                    expected = case_out[(exp_id[e] * CHAINS + c) * BINS + chain_bins[c]];
                    if (eq_data[32 * c +: 32] !== expected) begin
                        fail($sformatf("cycle %0d: %s chain %0d bin %0d: eq_data %s, expected %s", core_cycle,
                                       symbol_name(exp_id[e]), c, chain_bins[c], bin_text(eq_data[32 * c +: 32]),
                                       bin_text(expected)));
                    end
                    chain_bins[c] = chain_bins[c] + 1;
                    if (chain_bins[c] == BINS) begin
                        chain_bins[c] = 0;
                        chain_pos[c] = e + 1;
                        exp_chains_done[e] = exp_chains_done[e] + 1;
                        if (core_cycle > exp_last_out[e]) begin
                            exp_last_out[e] = core_cycle;
                        end

                        // Symbol complete in all chains
                        if (exp_chains_done[e] == CHAINS) begin
                            latency = exp_last_out[e] - exp_end[e];
                            processed = processed + 1;
                            if (param(exp_id[e], 1) < fewest_iterations) begin
                                fewest_iterations = param(exp_id[e], 1);
                            end
                            $display("cycle %0d: %s matches in all chains, last bin %0d cycles after its last input",
                                     core_cycle, symbol_name(exp_id[e]), latency);
                            if (measure) begin
                                if (latency > most_symbol_cycles) begin
                                    most_symbol_cycles = latency;
                                end
                                if (exp_id[e] / CASE_SLOTS == BASIC) begin
                                    if (latency_basic >= 0 && latency != latency_basic) begin
                                        fail($sformatf("%s: latency %0d, earlier %0d", symbol_name(exp_id[e]),
                                                       latency, latency_basic));
                                    end
                                    latency_basic = latency;
                                end
                                if (exp_id[e] / CASE_SLOTS == MASK) begin
                                    if (latency_mask >= 0 && latency != latency_mask) begin
                                        fail($sformatf("%s: latency %0d, earlier %0d", symbol_name(exp_id[e]),
                                                       latency, latency_mask));
                                    end
                                    latency_mask = latency;
                                end
                            end
                        end
                    end
                end
                if (chain_pos[c] < oldest) begin
                    oldest = chain_pos[c];
                end
            end

            // Every expected symbol leaves in time
            if (oldest < exp_count && exp_end[oldest] >= 0 && core_cycle > exp_end[oldest] + OUTPUT_LIMIT) begin
                fail($sformatf("cycle %0d: %s has not left all chains %0d cycles after its last input", core_cycle,
                               symbol_name(exp_id[oldest]), OUTPUT_LIMIT));
            end
        end
    end

`ifdef PNC_PARTITION_PINS
    // Combine round trip at the partition pins. Only the pnc_chain port names are used, so the
    // probe works as well with the partitions as netlists. Sign-off builds the bench without
    // PNC_PARTITION_PINS, since its mutant runs flatten the design and its rules keep the bench
    // out of dut.
    wire [7:0] pin_est_valid = {dut.u_chain7.phase_est_valid, dut.u_chain6.phase_est_valid,
                                dut.u_chain5.phase_est_valid, dut.u_chain4.phase_est_valid,
                                dut.u_chain3.phase_est_valid, dut.u_chain2.phase_est_valid,
                                dut.u_chain1.phase_est_valid, dut.u_chain0.phase_est_valid};
    wire [7:0] pin_common_valid = {dut.u_chain7.phase_common_valid, dut.u_chain6.phase_common_valid,
                                   dut.u_chain5.phase_common_valid, dut.u_chain4.phase_common_valid,
                                   dut.u_chain3.phase_common_valid, dut.u_chain2.phase_common_valid,
                                   dut.u_chain1.phase_common_valid, dut.u_chain0.phase_common_valid};

    integer    est_cycle = -1;
    reg [7:0]  est_before = 8'd0;
    reg [7:0]  common_seen = 8'd0;
    integer    pin_round_trip = -1;
    integer    pin_round_trips = 0;

    // The partition's input register loads the combined vector at the edge that first sees it at
    // the pin, so the round trip counts that edge minus the edge that first sees the estimate,
    // plus one for the phase_est register, which loaded an edge before its pin went high.
    always @(posedge core_clk) begin : combine_probe
        integer round_trip;
        if (core_rst_n !== 1'b1) begin
            est_cycle = -1;
            common_seen = 8'd0;
            est_before = 8'd0;
        end else begin
            if ($isunknown(pin_est_valid) || $isunknown(pin_common_valid)) begin
                fail($sformatf("cycle %0d: phase_est_valid %b, phase_common_valid %b at the partition pins",
                               core_cycle, pin_est_valid, pin_common_valid));
            end

            // Estimate rises
            if ((pin_est_valid & ~est_before) != 8'd0) begin
                if (est_cycle >= 0) begin
                    fail($sformatf("cycle %0d: phase_est_valid rose again before the combined phase of cycle %0d",
                                   core_cycle, est_cycle));
                end
                est_cycle = core_cycle;
                common_seen = 8'd0;
            end
            est_before = pin_est_valid;

            // Combined phase at all eight partitions
            if (est_cycle >= 0) begin
                common_seen = common_seen | pin_common_valid;
                round_trip = core_cycle - est_cycle + 1;
                if (common_seen == 8'hff) begin
                    if (round_trip > ROUND_TRIP_LIMIT) begin
                        fail($sformatf("cycle %0d: combine round trip %0d cycles", core_cycle, round_trip));
                    end
                    if (pin_round_trip >= 0 && round_trip != pin_round_trip) begin
                        fail($sformatf("cycle %0d: combine round trip %0d cycles, earlier %0d", core_cycle, round_trip,
                                       pin_round_trip));
                    end
                    pin_round_trip = round_trip;
                    pin_round_trips = pin_round_trips + 1;
                    est_cycle = -1;
                end else if (round_trip > ROUND_TRIP_LIMIT) begin
                    fail($sformatf("cycle %0d: combined phase at partitions %b only, %0d cycles after phase_est",
                                   core_cycle, common_seen, round_trip));
                end
            end
        end
    end
`endif

    // Ring words leave one cycle after they arrive
    reg ring_in_before = 1'b0;
    always @(posedge ring_clk) begin : ring_monitor
        if (ring_rst_n !== 1'b1) begin
            ring_quiet = RING_SETTLE;
        end else if (ring_quiet > 0) begin
            ring_quiet = ring_quiet - 1;
        end else if (ring_out_valid !== ring_in_before) begin
            fail($sformatf("ring cycle %0d: ring_out_valid %b, a word arrived in the cycle before: %b", ring_cycle,
                           ring_out_valid, ring_in_before));
        end
        ring_in_before = ring_in_valid && ring_rst_n;
    end

    // Ring side steps

    task automatic idle_ring(input integer cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    // One frame; returns the data word that left the node
    task automatic ring_frame(input [3:0] node, input reg write, input [7:0] address, input [15:0] data,
                              output [15:0] answer);
        reg [15:0] header;
        reg [15:0] header_out;
        begin
            header = {node, write, 1'b0, ring_keep[1:0], address};
            ring_keep = ring_keep + 1;
            header_out = header | ((node == NODE) ? 16'h0400 : 16'h0000);

            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data = header;
            @(negedge ring_clk);
            ring_in_data = data;
            frame_data_time = $realtime + RING_PERIOD / 2.0;
            if (ring_out_valid !== 1'b1 || ring_out_data !== header_out) begin
                fail($sformatf("ring frame %h: header left as %h (valid %b), expected %h", header, ring_out_data,
                               ring_out_valid, header_out));
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data = noise ? $urandom : 16'd0;
            if (ring_out_valid !== 1'b1 || $isunknown(ring_out_data)) begin
                fail($sformatf("ring frame %h: no data word left", header));
            end
            answer = ring_out_data;
            if ((write || node != NODE) && answer !== data) begin
                fail($sformatf("ring frame %h: data %h left as %h", header, data, answer));
            end
        end
    endtask

    task automatic ring_write(input [7:0] address, input [15:0] data);
        reg [15:0] answer;
        ring_frame(NODE, 1'b1, address, data, answer);
    endtask

    task automatic ring_read(input [7:0] address, output [15:0] data);
        ring_frame(NODE, 1'b0, address, 16'hdead, data);
    endtask

    task automatic expect_register(input [7:0] address, input [15:0] value);
        reg [15:0] data;
        begin
            ring_read(address, data);
            if (data !== value) begin
                fail($sformatf("ring cycle %0d: register %h reads %h, expected %h", ring_cycle, address, data, value));
            end
        end
    endtask

    task automatic expect_chain_status(input [15:0] value);
        integer c;
        for (c = 0; c < CHAINS; c = c + 1) begin
            expect_register(CHAIN_STATUS + c, value);
        end
    endtask

    // Write a case symbol's set into the staging registers
    task automatic stage(input integer id);
        begin
            ring_write(TAPS, param(id, 0));
            ring_write(ITERATIONS, param(id, 1));
            ring_write(CLUSTER_LEN, param(id, 2));
            ring_write(CLUSTER_COUNT, param(id, 3));
            ring_write(CLUSTER_SPACING, param(id, 4));
            ring_write(CLUSTER_OFFSET, param(id, 5));
            ring_write(SEED, param(id, 8));
            ring_write(COMBINE_MASK, param(id, 7));
        end
    endtask

    task automatic expect_staged(input integer id);
        begin
            expect_register(TAPS, param(id, 0));
            expect_register(ITERATIONS, param(id, 1));
            expect_register(CLUSTER_LEN, param(id, 2));
            expect_register(CLUSTER_COUNT, param(id, 3));
            expect_register(CLUSTER_SPACING, param(id, 4));
            expect_register(CLUSTER_OFFSET, param(id, 5));
            expect_register(SEED, param(id, 8));
            expect_register(COMBINE_MASK, param(id, 7));
        end
    endtask

    task automatic expect_staging_reset;
        begin
            expect_register(TAPS, 16'd1);
            expect_register(ITERATIONS, 16'd6);
            expect_register(CLUSTER_LEN, 16'd3);
            expect_register(CLUSTER_COUNT, 16'd32);
            expect_register(CLUSTER_SPACING, 16'd24);
            expect_register(CLUSTER_OFFSET, 16'd10);
            expect_register(SEED, 16'd0);
            expect_register(COMBINE_MASK, 16'h00ff);
        end
    endtask

    task automatic commit;
        begin
            $display("ring cycle %0d: commit", ring_cycle);
            ring_write(COMMIT, 16'd1);
        end
    endtask

    // Poll until the request has been acknowledged
    task automatic wait_not_pending(input integer limit);
        reg [15:0] data;
        integer polls;
        begin
            polls = 0;
            ring_read(STATUS, data);
            while (data & PENDING) begin
                polls = polls + 1;
                if (polls > limit) begin
                    fail($sformatf("ring cycle %0d: update still pending", ring_cycle));
                end
                idle_ring(4);
                ring_read(STATUS, data);
            end
        end
    endtask

    // Clear sticky bits and check they read back clear
    task automatic clear_sticky(input [7:0] address, input [15:0] bits, input [15:0] remaining);
        begin
            ring_write(address, bits);
            idle_ring(STICKY_WAIT);
            expect_register(address, remaining);
        end
    endtask

    // Resets

    task automatic core_reset;
        begin
            @(negedge core_clk);
            #(period_ns * 0.2);
            $display("cycle %0d: core_rst_n low for %0d cycles", core_cycle, CORE_RESET_CYCLES);
            cut = 1'b1;
            core_rst_n = 1'b0;
            drive_idle();
            #(CORE_RESET_CYCLES * period_ns);
            core_rst_n = 1'b1;
            cut = 1'b0;
            first_bin_access();
        end
    endtask

    task automatic ring_reset;
        begin
            @(negedge ring_clk);
            #1.0;
            $display("ring cycle %0d: ring_rst_n low for %0.0f ns", ring_cycle, RING_RESET_NS);
            ring_rst_n = 1'b0;
            #(RING_RESET_NS);
            ring_rst_n = 1'b1;
            ring_access();
        end
    endtask

    task automatic both_reset;
        begin
            @(negedge core_clk);
            #(period_ns * 0.2);
            $display("cycle %0d: core_rst_n and ring_rst_n low for %0.0f ns", core_cycle, RING_RESET_NS);
            cut = 1'b1;
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            drive_idle();
            #(RING_RESET_NS);
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            cut = 1'b0;
            fork
                first_bin_access();
                ring_access();
            join
        end
    endtask

    // A first bin on every chain, sampled by the first edge after reset
    task automatic first_bin_access;
        integer c;
        begin
            while (driving) begin
                #(period_ns * 0.1);
            end
            fft_valid = 8'hff;
            fft_first = 8'hff;
            fft_frame = 1'b1;
            for (c = 0; c < CHAINS; c = c + 1) begin
                fft_data[32 * c +: 32] = $urandom;
            end
            @(negedge core_clk);
            drive_idle();
            fft_first = 8'd0;
        end
    endtask

    // A seed write, sampled by the first ring edge after reset
    task automatic ring_access;
        begin
            ring_in_valid = 1'b1;
            ring_in_data = {NODE, 1'b1, 3'b000, SEED};
            @(negedge ring_clk);
            ring_in_data = 16'h5a5a;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            idle_ring(RING_SETTLE);
        end
    endtask

    // Start from both resets, then the given set committed
    task automatic start_run(input integer id);
        begin
            #(RING_RESET_NS);
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            fork
                first_bin_access();
                ring_access();
            join
            $display("cycle %0d: resets released", core_cycle);
            expect_register(SEED, 16'd0);
            expect_register(STATUS, 16'd0);
            if (id >= 0) begin
                stage(id);
                commit();
                expect_register(STATUS, HOLD_VALID | PENDING);
            end
        end
    endtask

    // Final checks of a run
    task automatic finish_run(input integer expected_processed);
        begin
            if (processed != expected_processed) begin
                fail($sformatf("%0d symbols processed, expected %0d", processed, expected_processed));
            end
            if (fewest_iterations < MIN_ITERATIONS) begin
                fail($sformatf("only %0d iterations in a symbol", fewest_iterations));
            end
            $display("%0d symbols processed and matched in all chains", processed);
            if (!failed) begin
                $display("BENCH PASS");
            end
            $finish;
        end
    endtask

    // Runs

    task automatic run_basic;
        reg [15:0] data;
        integer slot;
        begin
            start_run(-1);

            // Reset values, an unknown address and frames for another node
            expect_staging_reset();
            expect_register(COMMIT, 16'd0);
            expect_register(8'h09, 16'd0);
            ring_write(8'h09, 16'h1234);
            expect_register(8'h09, 16'd0);
            ring_frame(4'd2, 1'b0, SEED, 16'hbeef, data);
            ring_frame(4'd2, 1'b1, SEED, 16'hcafe, data);
            expect_register(SEED, 16'd0);
            expect_chain_status(16'd0);

            // Staged values read back
            stage(symbol_id(BASIC, 0));
            expect_staged(symbol_id(BASIC, 0));
            expect_register(STATUS, 16'd0);
            commit();
            expect_register(STATUS, HOLD_VALID | PENDING);
            expect_register(COMMIT, 16'd0);

            slot = core_cycle + 200;
            start_later(slot, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b1);
            wait_core(slot + 10);
            wait_not_pending(20);
            expect_register(STATUS, HOLD_VALID);
            start_symbol(slot + SLOT, symbol_id(BASIC, 1), SCATTER, 1'b0, 1'b1);
            start_symbol(slot + 2 * SLOT, symbol_id(BASIC, 2), ALTERNATE, 1'b0, 1'b1);
            drain(3 * SLOT);

            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);
            finish_run(3);
        end
    endtask

    task automatic run_mask;
        integer slot;
        begin
            start_run(symbol_id(MASK, 0));
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(MASK, 0), SPREAD, 1'b1, 1'b1);
            start_symbol(slot + SLOT, symbol_id(MASK, 1), PACKED, 1'b0, 1'b1);
            start_symbol(slot + 2 * SLOT, symbol_id(MASK, 2), SPREAD, 1'b0, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);
            finish_run(3);
        end
    endtask

    task automatic run_cfgmix;
        integer slot;
        integer s;
        begin
            start_run(symbol_id(CFGMIX, 0));

            // Staging writes and a refused commit while the first request is pending
            stage(symbol_id(CFGMIX, 1));
            commit();
            idle_ring(4);
            expect_register(STATUS, HOLD_VALID | PENDING | REFUSED_PENDING);

            slot = core_cycle + 100;
            start_later(slot, symbol_id(CFGMIX, 0), PACKED, 1'b1, 1'b1);
            wait_core(slot + 10);
            wait_not_pending(20);
            expect_register(STATUS, HOLD_VALID | REFUSED_PENDING);
            commit();
            clear_sticky(STATUS, REFUSED_PENDING, HOLD_VALID | PENDING);

            slot = slot + SLOT;
            start_later(slot, symbol_id(CFGMIX, 1), ALTERNATE, 1'b0, 1'b1);
            wait_core(slot + 10);
            wait_not_pending(20);

            // Patterns outside the limits are refused
            ring_write(TAPS, 16'd2);
            commit();
            idle_ring(4);
            expect_register(STATUS, HOLD_VALID | REFUSED_PATTERN);
            ring_write(TAPS, 16'd0);
            ring_write(CLUSTER_LEN, 16'd2);
            commit();
            ring_write(CLUSTER_LEN, 16'd4);
            ring_write(CLUSTER_COUNT, 16'd33);
            commit();
            ring_write(CLUSTER_COUNT, 16'd32);
            ring_write(CLUSTER_SPACING, 16'd3);
            commit();
            ring_write(CLUSTER_SPACING, 16'd4);
            ring_write(CLUSTER_OFFSET, 16'd665);
            commit();
            ring_write(CLUSTER_OFFSET, 16'd300);
            ring_write(ITERATIONS, 16'd13);
            commit();
            ring_write(ITERATIONS, 16'd5);
            commit();
            ring_write(ITERATIONS, 16'd11);

            // Too few observation positions
            clear_sticky(STATUS, REFUSED_PATTERN, HOLD_VALID);
            ring_write(CLUSTER_LEN, 16'd3);
            ring_write(CLUSTER_COUNT, 16'd4);
            commit();
            idle_ring(4);
            expect_register(STATUS, HOLD_VALID | REFUSED_PATTERN);
            clear_sticky(STATUS, REFUSED_PATTERN, HOLD_VALID);
            ring_write(CLUSTER_COUNT, 16'd23);
            commit();
            ring_write(CLUSTER_LEN, 16'd4);
            ring_write(CLUSTER_COUNT, 16'd32);

            expect_staged(symbol_id(CFGMIX, 1));
            idle_ring(4);
            expect_register(STATUS, HOLD_VALID | REFUSED_PATTERN);
            clear_sticky(STATUS, REFUSED_PATTERN, HOLD_VALID);

            stage(symbol_id(CFGMIX, 2));
            commit();
            expect_register(STATUS, HOLD_VALID | PENDING);

            // Staging writes throughout the copy at the next first bin
            slot = slot + SLOT;
            start_later(slot, symbol_id(CFGMIX, 2), ALTERNATE, 1'b0, 1'b1);
            wait_core(slot - 400);
            for (s = 0; s < 3; s = s + 1) begin
                stage(symbol_id(CFGMIX, 3));
            end
            wait_not_pending(20);
            expect_staged(symbol_id(CFGMIX, 3));
            commit();

            slot = slot + SLOT;
            start_symbol(slot, symbol_id(CFGMIX, 3), PACKED, 1'b0, 1'b1);
            drain(3 * SLOT);
            wait_not_pending(20);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);
            finish_run(4);
        end
    endtask

    task automatic run_workload;
        integer slot;
        integer period;
        integer round_trip;
        begin
            start_run(symbol_id(BASIC, 0));
            measure = 1'b1;
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), SPREAD, 1'b1, 1'b1);
            start_symbol(slot + SLOT, symbol_id(BASIC, 1), SPREAD, 1'b0, 1'b1);

            // Commit the second set after the last first bin, then reset the core alone
            wait_core(last_first_cycle + 10);
            wait_not_pending(20);
            stage(symbol_id(MASK, 0));
            commit();
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            core_reset();
            idle_core(400);
            expect_register(STATUS, HOLD_VALID | PENDING);
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(MASK, 0), SPREAD, 1'b1, 1'b1);
            start_symbol(slot + SLOT, symbol_id(MASK, 1), SPREAD, 1'b0, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);

            // Iteration period from the latency at 12 and at 6 iterations
            if (latency_basic < 0 || latency_mask < 0) begin
                fail("no latency measured");
            end
            period = (latency_mask - latency_basic) / 6;
            if (period * 6 != latency_mask - latency_basic) begin
                fail($sformatf("latency grows by %0d cycles over six iterations", latency_mask - latency_basic));
            end
            round_trip = period - CHAIN_ITERATION_CYCLES;
            $display("iteration period %0d cycles, %0d of them inside the partition", period, CHAIN_ITERATION_CYCLES);
            $display("combine round trip from the iteration period: %0d cycles", round_trip);
            if (round_trip > ROUND_TRIP_LIMIT) begin
                fail($sformatf("combine round trip %0d cycles", round_trip));
            end
`ifdef PNC_PARTITION_PINS
            // The iteration period is the partition's share plus the round trip, so both must agree
            $display("combine round trip at the partition pins: %0d cycles in each of %0d iterations", pin_round_trip,
                     pin_round_trips);
            if (pin_round_trips == 0) begin
                fail("no combine round trip seen at the partition pins");
            end
            if (pin_round_trip != round_trip) begin
                fail($sformatf("combine round trip %0d cycles at the partition pins, %0d from the iteration period",
                               pin_round_trip, round_trip));
            end
            round_trip = pin_round_trip;
`endif
            if (most_symbol_cycles > SYMBOL_LIMIT) begin
                fail($sformatf("a symbol took %0d cycles", most_symbol_cycles));
            end
            if (!failed) begin
                $display("FIGURE iterations_per_symbol %0d", fewest_iterations);
                $display("FIGURE symbol_cycles %0d", most_symbol_cycles);
                $display("FIGURE combine_round_trip_cycles %0d", round_trip);
            end
            finish_run(4);
        end
    endtask

    task automatic run_short;
        integer slot;
        integer c;
        reg [15:0] flags;
        reg [15:0] first_clear;
        begin
            start_run(symbol_id(BASIC, 0));
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b1);

            // Chain 5 short: skipped in all chains
            opt_length[5] = 1000;
            start_symbol(slot + SLOT, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b0);

            // Chains 1 to 7 a cycle late and every chain long: flagged and still processed
            for (c = 0; c < CHAINS; c = c + 1) begin
                opt_delay[c] = (c == 0) ? 0 : 1;
                opt_length[c] = BINS + 10 * (c + 1);
            end
            start_symbol(slot + 2 * SLOT, symbol_id(BASIC, 2), PACKED, 1'b0, 1'b1);
            drain(3 * SLOT);

            // A one-bin symbol on every chain, ended short by the next
            send_one_bin_symbols(2, 1'b0);
            idle_core(100);

            // Sticky flags of every chain, one bit cleared and then the rest
            expect_register(CHAIN_STATUS + 5, SHORT | LONG | MISALIGNED_FIRST);
            clear_sticky(CHAIN_STATUS + 5, 16'd0, SHORT | LONG | MISALIGNED_FIRST);
            for (c = 0; c < CHAINS; c = c + 1) begin
                flags = SHORT | LONG | ((c == 0) ? 16'd0 : MISALIGNED_FIRST);
                first_clear = (c % 3 == 0) ? LONG : ((c % 3 == 1) ? MISALIGNED_FIRST : SHORT);
                expect_register(CHAIN_STATUS + c, flags);
                clear_sticky(CHAIN_STATUS + c, first_clear, flags & ~first_clear);
                clear_sticky(CHAIN_STATUS + c, ALL_FLAGS, 16'd0);
            end
            expect_chain_status(16'd0);
            finish_run(2);
        end
    endtask

    task automatic run_status;
        integer slot;
        integer c;
        integer k;
        reg kept [0:SWEEP_OFFSETS-1];
        begin
            start_run(symbol_id(BASIC, 0));

            // Symbols too close: the third finds no free half in any chain
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b1);
            start_symbol(slot + 1700, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b1);
            start_symbol(slot + 3400, symbol_id(BASIC, 2), PACKED, 1'b0, 1'b0);
            start_symbol(slot + 2 * SLOT, symbol_id(BASIC, 3), PACKED, 1'b0, 1'b1);
            drain(3 * SLOT);

            expect_chain_status(OVERRUN);
            expect_chain_status(OVERRUN);
            clear_sticky(CHAIN_STATUS + 2, OVERRUN, 16'd0);
            expect_register(CHAIN_STATUS + 1, OVERRUN);
            for (c = 0; c < CHAINS; c = c + 1) begin
                ring_write(CHAIN_STATUS + c, 16'h001f);
            end
            idle_ring(STICKY_WAIT);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);

            // Chain 5 four reports ahead: every aligned symbol meets an older chain 5 report
            for (k = 0; k < 4; k = k + 1) begin
                lone_first(5);
                idle_core(10);
            end
            slot = core_cycle + 100;
            for (k = 0; k < 5; k = k + 1) begin
                start_symbol(slot + k * CLOSE_SLOT, -1, PACKED, 1'b0, 1'b0);
            end
            wait_core(slot + 4 * CLOSE_SLOT + BINS + LAG_WAIT);
            for (c = 0; c < CHAINS; c = c + 1) begin
                expect_register(CHAIN_STATUS + c, (c == 5) ? (OVERRUN | MISALIGNED_FIRST | SHORT) : 16'd0);
            end
            core_reset();
            idle_core(RESET_SETTLE);

            // Sweep an event of the same flag across a clear, which acts at SAME_CYCLE_OFFSET
            for (k = 0; k < SWEEP_OFFSETS; k = k + 1) begin
                clear_against_event(k, kept[k]);
            end
            for (k = 0; k < SWEEP_OFFSETS; k = k + 1) begin
                if (kept[k] && k < SAME_CYCLE_OFFSET) begin
                    fail($sformatf("event at offset %0d before the clear: the flag was not cleared", k));
                end
                if (!kept[k] && k >= SAME_CYCLE_OFFSET) begin
                    fail($sformatf("event at offset %0d, not before the clear: the event was lost", k));
                end
            end
            if (!failed) begin
                $display("events from offset %0d on outlast the clear", SAME_CYCLE_OFFSET);
            end

            // A second clear before the acknowledge is merged with the first, so a later event stays
            for (k = MERGE_GAP_FIRST; k <= MERGE_GAP_LAST; k = k + 1) begin
                second_clear(k, 1'b1);
            end
            if (!failed) begin
                $display("second clears %0d to %0d ring cycles after the first are merged", MERGE_GAP_FIRST,
                         MERGE_GAP_LAST);
            end

            // A second clear after the acknowledge starts a new one and clears the later event
            for (k = NEW_CLEAR_GAP_FIRST; k <= NEW_CLEAR_GAP_LAST; k = k + 1) begin
                second_clear(k, 1'b0);
            end
            if (!failed) begin
                $display("second clears %0d to %0d ring cycles after the first start a new clear",
                         NEW_CLEAR_GAP_FIRST, NEW_CLEAR_GAP_LAST);
            end

            // A clear after the handshake has ended acts again
            lone_first(4);
            idle_ring(RING_SETTLE);
            expect_register(CHAIN_STATUS + 4, MISALIGNED_FIRST);
            lone_first(4);
            idle_ring(RING_SETTLE);
            clear_sticky(CHAIN_STATUS + 4, MISALIGNED_FIRST, SHORT);
            clear_sticky(CHAIN_STATUS + 4, ALL_FLAGS, 16'd0);
            core_reset();
            idle_core(RESET_SETTLE);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID | PENDING);
            finish_run(3);
        end
    endtask

    // Clear the misaligned-first flag of chain 4 with a new event at an offset from the write
    task automatic clear_against_event(input integer offset, output reg kept);
        reg [15:0] data;
        begin
            lone_first(4);
            idle_ring(RING_SETTLE);
            frame_data_time = 0.0;
            fork
                ring_write(CHAIN_STATUS + 4, MISALIGNED_FIRST);
                begin
                    wait (frame_data_time > 0.0);
                    repeat (offset) @(posedge core_clk);
                    @(negedge core_clk);
                    lone_first(4);
                end
            join
            idle_ring(STICKY_WAIT);
            ring_read(CHAIN_STATUS + 4, data);
            if ((data & ~MISALIGNED_FIRST) !== SHORT) begin
                fail($sformatf("ring cycle %0d: chain 4 status %h, expected short and perhaps misaligned", ring_cycle,
                               data));
            end
            kept = data[1];
            if (kept) begin
                $display("event offset %0d: flag kept", offset);
            end else begin
                $display("event offset %0d: flag cleared", offset);
            end
            core_reset();
            idle_core(RESET_SETTLE);
        end
    endtask

    // Clear the misaligned-first flag of chain 4, raise it again by an event one ring cycle after the
    // clear's data word, and write the clear again with its data word a gap of ring cycles after the first.
    // A merged second clear leaves the flag set, and one that starts a new clear leaves only short.
    task automatic second_clear(input integer gap, input reg merged);
        reg [15:0] data;
        reg [15:0] expected;
        begin
            expected = merged ? (MISALIGNED_FIRST | SHORT) : SHORT;
            lone_first(4);
            idle_ring(RING_SETTLE);
            frame_data_time = 0.0;
            fork
                ring_write(CHAIN_STATUS + 4, MISALIGNED_FIRST);
                begin
                    wait (frame_data_time > 0.0);
                    #(frame_data_time - $realtime + RING_PERIOD);
                    @(negedge core_clk);
                    lone_first(4);
                end
            join

            // The join falls after the falling ring edge that follows the data word
            idle_ring(gap - 3);
            ring_write(CHAIN_STATUS + 4, MISALIGNED_FIRST);
            idle_ring(STICKY_WAIT);
            ring_read(CHAIN_STATUS + 4, data);
            if (data !== expected) begin
                fail($sformatf("ring cycle %0d: second clear at gap %0d: chain 4 status %h, expected %h", ring_cycle,
                               gap, data, expected));
            end else if (merged) begin
                $display("second clear %0d ring cycles after the first: merged", gap);
            end else begin
                $display("second clear %0d ring cycles after the first: new clear", gap);
            end
            core_reset();
            idle_core(RESET_SETTLE);
        end
    endtask

    task automatic run_core_reset;
        integer slot;
        begin
            start_run(symbol_id(BASIC, 0));

            // Core reset after one commit, while a symbol iterates and the next fills
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), SPREAD, 1'b1, 1'b1);
            start_later(slot + SLOT, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b0);
            wait_core(slot + SLOT + 900);
            core_reset();
            idle_core(400);
            expect_register(STATUS, HOLD_VALID | PENDING);

            // No frame start since the reset: skipped, but its first bin takes the request
            slot = core_cycle + 100;
            start_later(slot, symbol_id(BASIC, 3), PACKED, 1'b0, 1'b0);
            wait_core(slot + 10);
            wait_not_pending(20);
            start_symbol(slot + SLOT, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b1);
            start_symbol(slot + 2 * SLOT, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);

            // Second commit taken at a first bin, then a core reset while that symbol fills
            stage(symbol_id(MASK, 0));
            commit();
            slot = core_cycle + 100;
            start_later(slot, symbol_id(BASIC, 2), PACKED, 1'b0, 1'b0);
            wait_core(slot + 10);
            wait_not_pending(20);
            wait_core(slot + 1200);
            core_reset();
            idle_core(400);
            expect_register(STATUS, HOLD_VALID | PENDING);
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(MASK, 0), PACKED, 1'b1, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);

            // Core reset while output bins leave
            slot = core_cycle + 100;
            start_later(slot, symbol_id(MASK, 1), PACKED, 1'b0, 1'b1);
            wait_output(300, 2 * SLOT);
            core_reset();
            idle_core(400);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID | PENDING);
            finish_run(3);
        end
    endtask

    task automatic run_ring_reset;
        integer slot;
        begin
            // Ring reset after one commit, with other values staged but not committed
            start_run(symbol_id(BASIC, 0));
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), SPREAD, 1'b1, 1'b1);
            start_later(slot + SLOT, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b1);
            stage(symbol_id(MASK, 0));
            wait_core(slot + SLOT + 500);
            ring_reset();
            expect_staging_reset();
            expect_register(STATUS, HOLD_VALID);
            expect_chain_status(16'd0);
            start_symbol(slot + 2 * SLOT, symbol_id(BASIC, 2), SCATTER, 1'b0, 1'b1);
            drain(3 * SLOT);

            // Again after a second commit, taken by a new frame start, while that symbol fills
            stage(symbol_id(BASIC, 0));
            commit();
            slot = core_cycle + 100;
            start_later(slot, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b1);
            wait_core(slot + 10);
            wait_not_pending(20);
            stage(symbol_id(MASK, 0));
            wait_core(slot + 1200);
            ring_reset();
            expect_staging_reset();
            expect_register(STATUS, HOLD_VALID);
            drain(3 * SLOT);

            // The hold set survives and reloads after a core reset
            core_reset();
            idle_core(400);
            expect_register(STATUS, HOLD_VALID | PENDING);
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            finish_run(5);
        end
    endtask

    task automatic run_both_reset;
        integer slot;
        begin
            start_run(symbol_id(BASIC, 0));

            // Both resets while a symbol iterates and the next fills
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), SPREAD, 1'b1, 1'b1);
            start_later(slot + SLOT, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b0);
            wait_core(slot + SLOT + 900);
            both_reset();
            expect_staging_reset();
            expect_register(STATUS, 16'd0);
            expect_chain_status(16'd0);

            // A frame start with no set is not processed
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), PACKED, 1'b1, 1'b0);
            idle_core(400);
            stage(symbol_id(MASK, 0));
            commit();
            slot = slot + SLOT;
            start_symbol(slot, symbol_id(MASK, 0), PACKED, 1'b1, 1'b1);
            start_symbol(slot + SLOT, symbol_id(MASK, 1), PACKED, 1'b0, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);
            finish_run(2);
        end
    endtask

    // Reset at an offset from a commit, with a one-bin symbol to take the request
    task automatic transfer_reset(input integer id, input integer offset, input reg core, input reg check_status);
        reg [15:0] answer;
        integer slot;
        begin
            wait_not_pending(40);
            stage(id);
            frame_data_time = 0.0;
            fork
                begin
                    wait (frame_data_time > 0.0);
                    #(frame_data_time - $realtime);
                    if (core) begin
                        repeat (offset) @(posedge core_clk);
                        core_reset();
                    end else begin
                        repeat (offset) @(posedge ring_clk);
                        ring_reset();
                    end
                end
                begin
                    wait (frame_data_time > 0.0);
                    #(frame_data_time - $realtime);
                    repeat (PROBE_DELAY) @(posedge core_clk);
                    @(negedge core_clk);
                    if (core_rst_n) begin
                        opt_length[0] = 1;
                        opt_length[1] = 1;
                        opt_length[2] = 1;
                        opt_length[3] = 1;
                        opt_length[4] = 1;
                        opt_length[5] = 1;
                        opt_length[6] = 1;
                        opt_length[7] = 1;
                        start_symbol(core_cycle, -1, PACKED, 1'b0, 1'b0);
                    end
                end
                ring_frame(NODE, 1'b1, COMMIT, 16'd1, answer);
            join
            idle_core(400);
            slot = core_cycle + 20;
            start_symbol(slot, id, PACKED, 1'b1, 1'b1);
            wait_core(slot + 10);
            wait_not_pending(40);
            drain(2 * SLOT);

            // The first bin right after the reset started no symbol
            if (check_status) begin
                expect_chain_status(16'd0);
            end
        end
    endtask

    task automatic run_transfer_reset;
        integer offsets [0:9];
        integer n;
        integer id;
        begin
            // Core cycles through the crossing and the copy, then one a ring cycle for the acknowledge
            for (n = 0; n < 8; n = n + 1) begin
                offsets[n] = n;
            end
            offsets[8] = 12;
            offsets[9] = 25;

            start_run(-1);
            for (n = 0; n < 10; n = n + 1) begin
                id = (n % 2) ? symbol_id(MASK, 0) : symbol_id(BASIC, 0);
                $display("core reset %0d cycles after the commit", offsets[n]);
                transfer_reset(id, offsets[n], 1'b1, offsets[n] < PROBE_DELAY);
            end

            // The last set stays live, so its first symbol repeats with the same reference
            for (n = 0; n < 2; n = n + 1) begin
                $display("ring reset %0d ring cycles after the commit", n);
                transfer_reset(id, n, 1'b0, 1'b0);
            end
            expect_register(STATUS, HOLD_VALID);
            finish_run(12);
        end
    endtask

    task automatic run_edge;
        integer slot;
        begin
            start_run(symbol_id(EDGE, 0));

            // One-bin symbols from a frame start, so that the next symbol index wraps to 0
            send_one_bin_symbols(FRAME_SYMBOLS, 1'b1);
            wait_not_pending(20);
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(EDGE, 0), PACKED, 1'b0, 1'b1);
            start_symbol(slot + SLOT, symbol_id(EDGE, 1), ALTERNATE, 1'b0, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(SHORT);
            expect_register(STATUS, HOLD_VALID);
            finish_run(2);
        end
    endtask

    // Needs a build with LEAK_TAPS = 2 in pnc_top and pnc_chain; any other build refuses the set
    task automatic run_basic_l2;
        integer slot;
        begin
            start_run(symbol_id(BASIC, 0));
            slot = core_cycle + 100;
            start_symbol(slot, symbol_id(BASIC, 0), SPREAD, 1'b1, 1'b1);
            start_symbol(slot + SLOT, symbol_id(BASIC, 1), PACKED, 1'b0, 1'b1);
            start_symbol(slot + 2 * SLOT, symbol_id(BASIC, 2), SCATTER, 1'b0, 1'b1);
            start_symbol(slot + 3 * SLOT, symbol_id(BASIC, 3), ALTERNATE, 1'b0, 1'b1);
            drain(3 * SLOT);
            expect_chain_status(16'd0);
            expect_register(STATUS, HOLD_VALID);
`ifdef PNC_PARTITION_PINS
            $display("combine round trip at the partition pins: %0d cycles in each of %0d iterations", pin_round_trip,
                     pin_round_trips);
`endif
            finish_run(4);
        end
    endtask

    initial begin : scenario
        integer c;
        if (!$value$plusargs("test=%s", test)) begin
            test = "basic";
        end
        $display("pnc_top_tb: test %s", test);
        for (c = 0; c < CHAINS; c = c + 1) begin
            chain_pos[c] = 0;
            chain_bins[c] = 0;
        end
        clear_options();
        load_cases();

        case (test)
            "basic": run_basic();
            "mask": run_mask();
            "cfgmix": run_cfgmix();
            "workload": run_workload();
            "short": run_short();
            "status": run_status();
            "core_reset": run_core_reset();
            "ring_reset": run_ring_reset();
            "both_reset": run_both_reset();
            "transfer_reset": run_transfer_reset();
            "edge": run_edge();
            "basic_l2": run_basic_l2();
            default: fail($sformatf("unknown test %s", test));
        endcase
    end

endmodule
