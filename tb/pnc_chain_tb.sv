// Partition testbench
`timescale 1ns/1ps

module pnc_chain_tb;

    // Iteration loop: five registers from the estimate to the combined vector at the pins, so the
    // input register holds it six cycles after phase_est loads. The top bench keeps a copy of the
    // partition's own share of an iteration to derive the top's round trip; this bench fails when
    // the RTL no longer gives it.
    localparam integer ROUND_TRIP = 6;
    localparam integer CHAIN_ITERATION_CYCLES = 263;

    // Symbol and case sizes
    localparam integer BINS = 1584;
    localparam integer SLOT = 8920;
    localparam integer CASES = 8;
    localparam integer CASE_SLOTS = 4;
    localparam integer CASE_SYMBOLS = CASES * CASE_SLOTS;
    localparam integer PARAM_WORDS = 16;
    localparam integer PILOT_WORDS = 256;
    localparam integer EST_WORDS = 12;
    localparam [31:0] NO_PARAM = 32'hffffffff;

    // Bench timing
    localparam integer RESET_CYCLES = 16;
    localparam integer GO_DELAY = 4;
    localparam integer PILOT_DELAY = 8;
    localparam integer EVENT_LIMIT = 64;
    localparam integer SYMBOL_LIMIT = 8920;
    localparam integer MIN_ITERATIONS = 6;
    localparam integer WATCHDOG_CYCLES = 120000;

    // Cycles after proc_done until the compensator's gate has closed and eq_data holds
    localparam integer HOLD_SETTLE = 8;

    // Cases
    localparam integer BASIC = 0;
    localparam integer FULL = 1;
    localparam integer CFGMIX = 2;
    localparam integer REFPHASE = 3;
    localparam integer EXTREME = 4;
    localparam integer ZERO = 5;
    localparam integer QUADRATURE = 6;
    localparam integer LOW = 7;

    // Bin timing in a slot
    localparam integer PACKED = 0;
    localparam integer SPREAD = 1;
    localparam integer ALTERNATE = 2;
    localparam integer SCATTER = 3;

    // Symbol kinds
    localparam integer WHOLE = 0;
    localparam integer SHORT = 1;
    localparam integer DROPPED = 2;
    localparam integer CUT = 3;

    typedef struct packed {
        logic [31:0] id;
        logic        ok;
        logic [31:0] ready;
    } entry_t;

    typedef struct packed {
        logic [31:0] first;
        logic [31:0] last;
    } window_t;

    reg failed = 1'b0;

    // Ports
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

    // Case data
    reg [31:0] case_bins [0:CASE_SYMBOLS*BINS-1];
    reg [31:0] case_out [0:CASE_SYMBOLS*BINS-1];
    reg [31:0] case_est [0:CASE_SYMBOLS*EST_WORDS-1];
    reg [31:0] case_params [0:CASE_SYMBOLS*PARAM_WORDS-1];
    reg [3:0]  case_pilots [0:CASE_SYMBOLS*PILOT_WORDS-1];
    string     case_names [0:CASES-1];
    integer    case_symbols [0:CASES-1];

    // Run state shared by the scenario and the monitor
    string  test = "";
    real    period_ns = 1.0;
    integer cycle = 0;
    reg     noise = 1'b0;
    reg     idle_pulses = 1'b0;
    reg     hold_go = 1'b0;
    reg     short_open = 1'b0;
    integer expected_processed = 0;

    entry_t  sent_q[$];
    integer  end_q[$];
    entry_t  resolved_q[$];
    window_t overrun_q[$];
    window_t short_q[$];
    window_t long_q[$];

    // Monitor state
    reg     rst_seen = 1'b0;
    reg     active = 1'b0;
    integer active_id = 0;
    integer active_iterations = 0;
    integer go_cycle = 0;
    integer done_cycle = -1000;
    integer bins_seen = 0;
    integer iterations_seen = 0;
    integer last_eq_cycle = 0;
    integer last_est_cycle = 0;
    integer first_est_cycle = 0;
    integer pilots_left = 0;
    integer pilot_index = 0;
    integer pilot_start = 0;
    reg        holding = 1'b1;
    reg [31:0] held = 32'd0;
    reg [18:0] others_i = 19'd0;
    reg [18:0] others_q = 19'd0;
    reg        return_valid [1:4];
    reg [37:0] return_data [1:4];

    // Results
    integer processed = 0;
    integer skipped = 0;
    integer fill_ends = 0;
    integer overruns = 0;
    integer shorts = 0;
    integer longs = 0;
    integer iteration_period = -1;
    integer fewest_iterations = 1000;
    integer most_symbol_cycles = 0;
    integer timing_keys = 0;
    reg [63:0] timing_key [0:15];
    integer timing_cycles [0:15];
    integer timing_first_est [0:15];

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

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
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

    function automatic [63:0] config_key(input integer id);
        integer w;
        begin
            config_key = 64'd0;
            for (w = 0; w < 6; w = w + 1) begin
                config_key = {config_key[53:0], 10'd0} | {54'd0, case_params[id * PARAM_WORDS + w][9:0]};
            end
        end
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
            $readmemh({folder, "symbols.hex"}, case_bins, base * BINS);
            $readmemh({folder, "out.hex"}, case_out, base * BINS);
            $readmemh({folder, "est.hex"}, case_est, base * EST_WORDS);
            $readmemh({folder, "params.hex"}, case_params, base * PARAM_WORDS);
            $readmemh({folder, "pilots.hex"}, case_pilots, base * PILOT_WORDS);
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
                load_case(BASIC, "chain_basic_l2");
            end else begin
                load_case(BASIC, "chain_basic");
            end
            load_case(FULL, "chain_full");
            load_case(CFGMIX, "chain_cfgmix");
            load_case(REFPHASE, "chain_refphase");
            load_case(EXTREME, "chain_extreme");
            load_case(ZERO, "chain_zero");
            load_case(QUADRATURE, "chain_quadrature");
            load_case(LOW, "chain_low");
        end
    endtask

    // Scenario steps; scenario code drives inputs on the falling edge so that no
    // change races the rising edge at which the design samples them

    task automatic wait_cycle(input integer target);
        while (cycle < target) begin
            @(negedge core_clk);
        end
    endtask

    task automatic drive_idle;
        fft_valid <= 1'b0;
        fft_first <= noise ? $urandom_range(0, 1) : 1'b0;
        fft_data <= noise ? $urandom : 32'd0;
    endtask

    function automatic integer next_offset(input integer mode, input integer n, input integer length,
                                           input integer previous);
        integer latest;
        begin
            latest = SLOT - (length - n);
            case (mode)
                SPREAD: next_offset = n * (SLOT - 1) / (BINS - 1);
                ALTERNATE: next_offset = 2 * n;
                SCATTER: next_offset = (n == 0) ? 0 : previous + 1 + $urandom_range(0, 8);
                default: next_offset = n;
            endcase
            if (mode != PACKED && length > BINS) begin
                next_offset = n;
            end
            if (next_offset > latest && n > 0) begin
                next_offset = latest;
            end
        end
    endfunction

    // Send one symbol, first bin in the current cycle
    task automatic send_symbol(input integer id, input integer mode, input integer length, input integer kind);
        integer start;
        integer t;
        integer n;
        integer offset;
        entry_t entry;
        window_t window;
        begin
            start = cycle;

            // Close an open short symbol at this first bin
            if (short_open) begin
                end_q.push_back(start);
                window.first = start;
                window.last = start + EVENT_LIMIT;
                short_q.push_back(window);
                short_open = 1'b0;
            end

            entry.id = id;
            entry.ok = (kind == WHOLE) && length >= BINS;
            entry.ready = 0;
            sent_q.push_back(entry);
            if (kind == DROPPED) begin
                window.first = start;
                window.last = start + SLOT + EVENT_LIMIT;
                overrun_q.push_back(window);
            end
            if (entry.ok && id >= 0) begin
                expected_processed = expected_processed + 1;
            end

            n = 0;
            t = start;
            offset = next_offset(mode, 0, length, 0);
            while (n < length) begin
                if (t - start == offset) begin
                    fft_valid <= 1'b1;
                    fft_first <= (n == 0);
                    if (id >= 0 && n < BINS) begin
                        fft_data <= case_bins[id * BINS + n];
                    end else begin
                        fft_data <= $urandom;
                    end
                    if (n == BINS - 1 && kind != CUT) begin
                        end_q.push_back(t);
                    end
                    if (n == BINS && kind != CUT) begin
                        window.first = t;
                        window.last = t + length - BINS + EVENT_LIMIT;
                        long_q.push_back(window);
                    end
                    n = n + 1;
                    offset = next_offset(mode, n, length, offset);
                end else begin
                    drive_idle();
                end
                @(negedge core_clk);
                t = t + 1;
            end
            drive_idle();

            if (length < BINS && kind != CUT) begin
                short_open = 1'b1;
            end
        end
    endtask

    // Send symbols of one case, one a slot
    task automatic send_case(input integer number, input integer mode, inout integer slot);
        integer s;
        begin
            for (s = 0; s < case_symbols[number]; s = s + 1) begin
                wait_cycle(slot);
                $display("cycle %0d: sending %s", cycle, symbol_name(symbol_id(number, s)));
                send_symbol(symbol_id(number, s), mode, BINS, WHOLE);
                slot = slot + SLOT;
            end
        end
    endtask

    task automatic send_one(input integer id, input integer mode, input integer length, input integer kind,
                            inout integer slot);
        begin
            wait_cycle(slot);
            if (id >= 0) begin
                $display("cycle %0d: sending %s, %0d bins", cycle, symbol_name(id), length);
            end else begin
                $display("cycle %0d: sending filler, %0d bins", cycle, length);
            end
            send_symbol(id, mode, length, kind);
            slot = slot + SLOT;
        end
    endtask

    // Hold rst_n low for the given cycles, from the current one
    task automatic apply_reset(input integer cycles);
        begin
            $display("cycle %0d: rst_n low for %0d cycles", cycle, cycles);
            rst_n <= 1'b0;
            drive_idle();
            repeat (cycles) @(negedge core_clk);
            rst_n <= 1'b1;
            short_open = 1'b0;
        end
    endtask

    // Wait until every sent symbol is resolved and processed
    task automatic drain(input integer limit);
        integer waited;
        begin
            waited = 0;
            while (sent_q.size() != 0 || resolved_q.size() != 0 || active || pilots_left != 0 ||
                   overrun_q.size() != 0 || short_q.size() != 0 || long_q.size() != 0) begin
                @(negedge core_clk);
                waited = waited + 1;
                if (waited > limit) begin
                    fail($sformatf("drain: %0d sent, %0d resolved, active %0d after %0d cycles",
                                   sent_q.size(), resolved_q.size(), active, limit));
                end
            end
            repeat (EVENT_LIMIT) @(negedge core_clk);
        end
    endtask

    // Wait until the processed symbol has sent some output bins
    task automatic wait_output(input integer count, input integer limit);
        integer waited;
        begin
            waited = 0;
            while (!(active && bins_seen >= count)) begin
                @(negedge core_clk);
                waited = waited + 1;
                if (waited > limit) begin
                    fail($sformatf("no output bin %0d within %0d cycles", count, limit));
                end
            end
        end
    endtask

    // Monitor and sequencer
    always @(posedge core_clk) begin : monitor
        reg go_now;
        reg skip_now;
        entry_t entry;
        integer symbol_cycles;
        integer k;
        integer found;
        reg [31:0] expected;
        reg signed [19:0] sum_i;
        reg signed [19:0] sum_q;

        if (rst_n !== 1'b1) begin
            // Flush on entry to reset
            if (!rst_seen) begin
                sent_q.delete();
                end_q.delete();
                resolved_q.delete();
                overrun_q.delete();
                short_q.delete();
                long_q.delete();
                active = 1'b0;
                pilots_left = 0;
                done_cycle = -1000;
            end
            rst_seen = 1'b1;
            holding = 1'b1;
            held = 32'd0;
            for (k = 1; k <= 4; k = k + 1) begin
                return_valid[k] = 1'b0;
                return_data[k] = 38'd0;
            end
            sym_go <= 1'b0;
            sym_skip <= 1'b0;
            sym_ref <= 1'b0;
            pilot_valid <= 1'b0;
            phase_common_valid <= 1'b0;
        end else begin
            rst_seen = 1'b0;

            // Outputs are never unknown
            if ($isunknown({eq_valid, phase_est_valid, fill_end, proc_done, status_overrun, status_short,
                            status_long})) begin
                fail($sformatf("cycle %0d: unknown control output", cycle));
            end

            // Symbol ends
            if (fill_end) begin
                if (sent_q.size() == 0) begin
                    fail($sformatf("cycle %0d: fill_end with no symbol sent", cycle));
                end
                if (end_q.size() == 0 || end_q[0] > cycle) begin
                    fail($sformatf("cycle %0d: fill_end before the symbol ended", cycle));
                end
                if ($isunknown(fill_ok)) begin
                    fail($sformatf("cycle %0d: fill_ok unknown", cycle));
                end
                entry = sent_q.pop_front();
                void'(end_q.pop_front());
                if (fill_ok !== entry.ok) begin
                    fail($sformatf("cycle %0d: fill_ok %0d, expected %0d", cycle, fill_ok, entry.ok));
                end
                entry.ready = cycle + GO_DELAY;
                resolved_q.push_back(entry);
                fill_ends = fill_ends + 1;
            end
            if (end_q.size() != 0 && cycle > end_q[0] + EVENT_LIMIT) begin
                fail($sformatf("cycle %0d: no fill_end for the symbol that ended in cycle %0d", cycle, end_q[0]));
            end

            // Status pulses
            if (status_overrun) begin
                if (overrun_q.size() == 0 || overrun_q[0].first > cycle) begin
                    fail($sformatf("cycle %0d: unexpected status_overrun", cycle));
                end
                void'(overrun_q.pop_front());
                overruns = overruns + 1;
            end
            if (overrun_q.size() != 0 && cycle > overrun_q[0].last) begin
                fail($sformatf("cycle %0d: no status_overrun for the symbol from cycle %0d", cycle,
                               overrun_q[0].first));
            end
            if (status_short) begin
                if (short_q.size() == 0 || short_q[0].first > cycle) begin
                    fail($sformatf("cycle %0d: unexpected status_short", cycle));
                end
                void'(short_q.pop_front());
                shorts = shorts + 1;
            end
            if (short_q.size() != 0 && cycle > short_q[0].last) begin
                fail($sformatf("cycle %0d: no status_short for the symbol ended in cycle %0d", cycle,
                               short_q[0].first));
            end
            if (status_long) begin
                if (long_q.size() == 0 || long_q[0].first > cycle) begin
                    fail($sformatf("cycle %0d: unexpected status_long", cycle));
                end
                void'(long_q.pop_front());
                longs = longs + 1;
            end
            if (long_q.size() != 0 && cycle > long_q[0].last) begin
                fail($sformatf("cycle %0d: no status_long for the extra bins from cycle %0d", cycle,
                               long_q[0].first));
            end

            // Between passes eq_data holds, and after a reset it holds zero
            if (holding && eq_data !== held) begin
                fail($sformatf("cycle %0d: eq_data %s while idle, held %s", cycle, bin_text(eq_data), bin_text(held)));
            end
            if (!holding && cycle == done_cycle + HOLD_SETTLE) begin
                holding = 1'b1;
                held = eq_data;
            end

            // Phase estimates
            if (phase_est_valid) begin
                if (!active) begin
                    fail($sformatf("cycle %0d: phase_est_valid with no symbol in process", cycle));
                end
                if (iterations_seen >= active_iterations) begin
                    fail($sformatf("cycle %0d: %s: more than %0d estimates", cycle, symbol_name(active_id),
                                   active_iterations));
                end
                expected = case_est[active_id * EST_WORDS + iterations_seen];
                if (phase_est_data !== expected) begin
                    fail($sformatf("cycle %0d: %s iteration %0d: phase_est %s, expected %s", cycle,
                                   symbol_name(active_id), iterations_seen + 1, bin_text(phase_est_data),
                                   bin_text(expected)));
                end
                if (iterations_seen == 0) begin
                    first_est_cycle = cycle;
                end else if (iteration_period < 0) begin
                    iteration_period = cycle - last_est_cycle;
                    $display("cycle %0d: iteration period %0d cycles", cycle, iteration_period);
                end else if (cycle - last_est_cycle != iteration_period) begin
                    fail($sformatf("cycle %0d: %s iteration %0d: period %0d cycles, earlier %0d", cycle,
                                   symbol_name(active_id), iterations_seen + 1, cycle - last_est_cycle,
                                   iteration_period));
                end
                last_est_cycle = cycle;
                iterations_seen = iterations_seen + 1;
                if (iterations_seen == active_iterations) begin
                    holding = 1'b0;
                end
            end

            // Output bins
            if (eq_valid) begin
                if (!active) begin
                    fail($sformatf("cycle %0d: eq_valid with no symbol in process", cycle));
                end
                if (bins_seen >= BINS) begin
                    fail($sformatf("cycle %0d: %s: more than %0d output bins", cycle, symbol_name(active_id), BINS));
                end
                if (iterations_seen != active_iterations) begin
                    fail($sformatf("cycle %0d: %s: output after %0d of %0d iterations", cycle,
                                   symbol_name(active_id), iterations_seen, active_iterations));
                end
                if (bins_seen > 0 && cycle - last_eq_cycle != 2) begin
                    fail($sformatf("cycle %0d: %s bin %0d: %0d cycles after the previous bin", cycle,
                                   symbol_name(active_id), bins_seen, cycle - last_eq_cycle));
                end
                expected = case_out[active_id * BINS + bins_seen];
                if (eq_data !== expected) begin
                    fail($sformatf("cycle %0d: %s bin %0d: eq_data %s, expected %s", cycle, symbol_name(active_id),
                                   bins_seen, bin_text(eq_data), bin_text(expected)));
                end
                last_eq_cycle = cycle;
                bins_seen = bins_seen + 1;
            end

            // End of processing
            if (proc_done) begin
                if (!active) begin
                    fail($sformatf("cycle %0d: proc_done with no symbol in process", cycle));
                end
                if (bins_seen != BINS) begin
                    fail($sformatf("cycle %0d: %s: proc_done after %0d bins", cycle, symbol_name(active_id),
                                   bins_seen));
                end
                symbol_cycles = last_eq_cycle - go_cycle;
                if (symbol_cycles > SYMBOL_LIMIT) begin
                    fail($sformatf("%s took %0d cycles", symbol_name(active_id), symbol_cycles));
                end
                if (active_iterations < fewest_iterations) begin
                    fewest_iterations = active_iterations;
                end
                if (symbol_cycles > most_symbol_cycles) begin
                    most_symbol_cycles = symbol_cycles;
                end

                // Same configuration, same latencies
                found = -1;
                for (k = 0; k < timing_keys; k = k + 1) begin
                    if (timing_key[k] == config_key(active_id)) begin
                        found = k;
                    end
                end
                if (found < 0 && timing_keys < 16) begin
                    timing_key[timing_keys] = config_key(active_id);
                    timing_cycles[timing_keys] = symbol_cycles;
                    timing_first_est[timing_keys] = first_est_cycle - go_cycle;
                    timing_keys = timing_keys + 1;
                end else if (found >= 0) begin
                    if (timing_cycles[found] != symbol_cycles ||
                        timing_first_est[found] != first_est_cycle - go_cycle) begin
                        fail($sformatf("%s: %0d symbol cycles and first estimate after %0d, earlier %0d and %0d",
                                       symbol_name(active_id), symbol_cycles, first_est_cycle - go_cycle,
                                       timing_cycles[found], timing_first_est[found]));
                    end
                end

                $display("cycle %0d: %s done, %0d bins and %0d iterations match, %0d cycles from sym_go", cycle,
                         symbol_name(active_id), bins_seen, iterations_seen, symbol_cycles);
                active = 1'b0;
                done_cycle = cycle;
                processed = processed + 1;
            end
            if (active && cycle - go_cycle > SYMBOL_LIMIT + EVENT_LIMIT) begin
                fail($sformatf("cycle %0d: %s not done %0d cycles after sym_go", cycle, symbol_name(active_id),
                               cycle - go_cycle));
            end

            // Combined vector, five registers after the estimate
            if (return_valid[4]) begin
                phase_common_valid <= 1'b1;
                phase_common_data <= return_data[4];
            end else begin
                phase_common_valid <= idle_pulses && !active && resolved_q.size() == 0 && ($urandom_range(0, 15) == 0);
                phase_common_data <= noise ? {$urandom, $urandom} : 38'd0;
            end
            for (k = 4; k >= 2; k = k - 1) begin
                return_valid[k] = return_valid[k - 1];
                return_data[k] = return_data[k - 1];
            end
            sum_i = {{4{phase_est_data[31]}}, phase_est_data[31:16]} + {others_i[18], others_i};
            sum_q = {{4{phase_est_data[15]}}, phase_est_data[15:0]} + {others_q[18], others_q};
            return_valid[1] = phase_est_valid;
            return_data[1] = {sum_i[18:0], sum_q[18:0]};

            // Pilot broadcast
            if (pilots_left > 0 && cycle + 1 >= pilot_start) begin
                pilot_valid <= 1'b1;
                pilot_data <= case_pilots[active_id * PILOT_WORDS + pilot_index][1:0];
                pilot_index = pilot_index + 1;
                pilots_left = pilots_left - 1;
            end else begin
                pilot_valid <= idle_pulses && !active && pilots_left == 0 && resolved_q.size() == 0 &&
                               ($urandom_range(0, 15) == 0);
                pilot_data <= noise ? $urandom_range(0, 3) : 2'd0;
            end

            // Go or skip for the oldest resolved symbol
            go_now = 1'b0;
            skip_now = 1'b0;
            if (resolved_q.size() != 0 && cycle + 1 >= resolved_q[0].ready) begin
                if (!resolved_q[0].ok) begin
                    skip_now = 1'b1;
                end else if (!active && !hold_go && cycle + 1 >= done_cycle + GO_DELAY) begin
                    go_now = 1'b1;
                end
            end
            sym_go <= go_now;
            sym_skip <= skip_now;
            if (skip_now) begin
                entry = resolved_q.pop_front();
                skipped = skipped + 1;
                $display("cycle %0d: sym_skip", cycle + 1);
            end
            if (go_now) begin
                entry = resolved_q.pop_front();
                active = 1'b1;
                active_id = entry.id;
                active_iterations = param(entry.id, 1);
                go_cycle = cycle + 1;
                bins_seen = 0;
                iterations_seen = 0;
                pilot_index = 0;
                pilot_start = cycle + 1 + PILOT_DELAY;
                pilots_left = param(entry.id, 9);
                others_i = param(entry.id, 7);
                others_q = param(entry.id, 8);
                sym_ref <= param(entry.id, 6);
                cfg_taps <= param(entry.id, 0);
                cfg_iterations <= param(entry.id, 1);
                cfg_cluster_len <= param(entry.id, 2);
                cfg_cluster_count <= param(entry.id, 3);
                cfg_cluster_spacing <= param(entry.id, 4);
                cfg_cluster_offset <= param(entry.id, 5);
                if (param(entry.id, 6) != 0) begin
                    $display("cycle %0d: sym_go %s, reference symbol", cycle + 1, symbol_name(entry.id));
                end else begin
                    $display("cycle %0d: sym_go %s", cycle + 1, symbol_name(entry.id));
                end
            end else if (!noise) begin
                sym_ref <= 1'b0;
            end else begin
                sym_ref <= $urandom_range(0, 1);
                cfg_taps <= $urandom;
                cfg_iterations <= $urandom;
                cfg_cluster_len <= $urandom;
                cfg_cluster_count <= $urandom;
                cfg_cluster_spacing <= $urandom;
                cfg_cluster_offset <= $urandom;
            end
        end
    end

    // Runs

    task automatic run_basic;
        integer slot;
        begin
            slot = cycle;
            send_case(BASIC, PACKED, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_full;
        integer slot;
        begin
            slot = cycle;
            send_case(FULL, ALTERNATE, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_cfgmix;
        integer slot;
        begin
            noise = 1'b1;
            idle_pulses = 1'b1;
            slot = cycle;
            send_case(CFGMIX, SCATTER, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_refphase;
        integer slot;
        begin
            slot = cycle;
            send_case(REFPHASE, PACKED, slot);
            send_case(ZERO, SCATTER, slot);
            send_case(QUADRATURE, ALTERNATE, slot);
            send_case(LOW, PACKED, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_extreme;
        integer slot;
        begin
            slot = cycle;
            send_case(EXTREME, PACKED, slot);
            send_one(symbol_id(BASIC, 0), PACKED, BINS, WHOLE, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_workload;
        integer slot;
        begin
            noise = 1'b1;
            slot = cycle;
            send_case(FULL, SPREAD, slot);
            send_case(FULL, SPREAD, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_spread;
        integer slot;
        integer round;
        integer s;
        begin
            noise = 1'b1;
            slot = cycle;
            for (round = 0; round < 2; round = round + 1) begin
                for (s = 0; s < case_symbols[FULL]; s = s + 1) begin
                    send_one(symbol_id(FULL, s), (round * 3 + s) % 2 ? PACKED : SPREAD, BINS, WHOLE, slot);
                end
            end
            drain(2 * SLOT);
        end
    endtask

    task automatic run_skip;
        integer slot;
        begin
            slot = cycle;
            send_one(symbol_id(BASIC, 0), PACKED, BINS, WHOLE, slot);
            send_one(-1, PACKED, 700, SHORT, slot);
            send_one(symbol_id(BASIC, 1), PACKED, BINS, WHOLE, slot);

            // Hold the sequencer so that the third symbol finds no free half
            hold_go = 1'b1;
            send_one(symbol_id(BASIC, 2), PACKED, BINS, WHOLE, slot);
            send_one(symbol_id(BASIC, 3), PACKED, BINS, DROPPED, slot);
            hold_go = 1'b0;

            // Leave a slot for the two held symbols to drain
            slot = slot + SLOT;

            send_one(symbol_id(BASIC, 3), SPREAD, BINS, WHOLE, slot);
            drain(3 * SLOT);
        end
    endtask

    task automatic run_long;
        integer slot;
        begin
            noise = 1'b1;
            slot = cycle;
            send_one(symbol_id(BASIC, 0), PACKED, BINS + 40, WHOLE, slot);
            send_one(symbol_id(BASIC, 1), ALTERNATE, BINS, WHOLE, slot);
            send_one(symbol_id(BASIC, 2), PACKED, BINS + 3000, WHOLE, slot);
            send_one(symbol_id(BASIC, 3), PACKED, BINS + 1, WHOLE, slot);
            drain(2 * SLOT);
        end
    endtask

    task automatic run_reset;
        integer slot;
        begin
            noise = 1'b1;
            slot = cycle;
            send_one(symbol_id(BASIC, 0), PACKED, BINS, WHOLE, slot);
            send_one(symbol_id(BASIC, 1), SPREAD, BINS, WHOLE, slot);

            // Reset while the second symbol iterates and the third fills
            send_one(symbol_id(BASIC, 2), PACKED, 1000, CUT, slot);
            expected_processed = expected_processed - 1;
            apply_reset(RESET_CYCLES);
            $display("cycle %0d: first cycle after reset", cycle);
            slot = cycle;
            send_one(symbol_id(REFPHASE, 0), PACKED, BINS, WHOLE, slot);

            // Reset again while its output bins leave
            wait_output(600, 2 * SLOT);
            expected_processed = expected_processed - 1;
            apply_reset(RESET_CYCLES);
            $display("cycle %0d: first cycle after reset", cycle);
            slot = cycle;
            send_case(REFPHASE, PACKED, slot);
            drain(2 * SLOT);
        end
    endtask

    initial begin : scenario
        if (!$value$plusargs("test=%s", test)) begin
            test = "basic";
        end
        $display("pnc_chain_tb: test %s", test);
        load_cases();

        // Reset from whatever state the design starts in
        repeat (RESET_CYCLES) @(negedge core_clk);
        rst_n <= 1'b1;
        $display("cycle %0d: reset released", cycle);

        case (test)
            "basic": run_basic();
            "full": run_full();
            "cfgmix": run_cfgmix();
            "refphase": run_refphase();
            "extreme": run_extreme();
            "workload": run_workload();
            "spread": run_spread();
            "skip": run_skip();
            "long": run_long();
            "reset": run_reset();
            "basic_l2": run_basic();
            default: fail($sformatf("unknown test %s", test));
        endcase

        // Totals
        if (processed != expected_processed) begin
            fail($sformatf("%0d symbols processed, expected %0d", processed, expected_processed));
        end
        if (fewest_iterations < MIN_ITERATIONS) begin
            fail($sformatf("only %0d iterations in a symbol", fewest_iterations));
        end
        if (test == "basic_l2") begin
            $display("iteration period %0d cycles at LEAK_TAPS = 2, %0d inside the partition", iteration_period,
                     iteration_period - ROUND_TRIP);
        end else if (iteration_period - ROUND_TRIP != CHAIN_ITERATION_CYCLES) begin
            fail($sformatf("iteration period %0d cycles: %0d inside the partition, the top bench assumes %0d",
                           iteration_period, iteration_period - ROUND_TRIP, CHAIN_ITERATION_CYCLES));
        end
        $display("%0d symbols processed, %0d skipped, %0d fill_end, status pulses: %0d overrun, %0d short, %0d long",
                 processed, skipped, fill_ends, overruns, shorts, longs);
        if (!failed) begin
            $display("FIGURE iterations_per_symbol %0d", fewest_iterations);
            $display("FIGURE symbol_cycles %0d", most_symbol_cycles);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
