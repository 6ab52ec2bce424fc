// Sequential multiplier unit test
`timescale 1ns/1ps

module pnc_seq_mult_tb;

    localparam integer RANDOM_PAIRS = 4000;
    localparam integer WINDOW_CYCLES = 24;

    reg         core_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         start = 1'b0;
    reg         negate = 1'b0;
    reg         bias = 1'b0;
    reg  [3:0]  bias_shift = 4'd0;
    reg  [17:0] x_in = 18'd0;
    reg  [17:0] y_in = 18'd0;
    wire [35:0] product;

    integer cycle = 0;
    reg     failed = 1'b0;
    integer latency = 0;
    reg     calibrating = 1'b1;
    integer products = 0;
    integer errors = 0;
    reg [31:0] lfsr = 32'h1d2c3b4a;
    reg signed [17:0] corners [0:4];

    pnc_seq_mult dut (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .start(start),
        .negate(negate),
        .bias(bias),
        .bias_shift(bias_shift),
        .x_in(x_in),
        .y_in(y_in),
        .product(product)
    );

    always #0.5 core_clk = ~core_clk;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    function [31:0] lfsr_next(input [31:0] state);
        lfsr_next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    // Report only the first failure; $finish takes effect at the end of the time step
    task automatic fail(input string reason);
        if (!failed) begin
            $display("BENCH FAIL %s", reason);
        end
        failed = 1'b1;
        $finish;
    endtask

    // Multiply one pair with a rounding bias; the product must settle and then hold until the window ends
    task automatic multiply(input signed [17:0] x, input signed [17:0] y, input reg neg, input reg add,
                            input [3:0] add_shift);
        reg signed [35:0] expected;
        integer c;
        integer settle;
        begin
            expected = neg ? -(x * y) : x * y;
            if (add) begin
                expected = expected + (36'sd16384 >>> add_shift);
            end

            @(negedge core_clk);
            x_in = x;
            y_in = y;
            negate = neg;
            bias = add;
            bias_shift = add_shift;
            start = 1'b1;
            @(negedge core_clk);
            start = 1'b0;

            settle = -1;
            for (c = 1; c <= WINDOW_CYCLES; c = c + 1) begin
                if ($isunknown(product) || $signed(product) !== expected) begin
                    settle = -1;
                end else if (settle < 0) begin
                    settle = c;
                end
                @(negedge core_clk);
            end

            if (settle < 0) begin
                $display("mismatch: %0d * %0d negate %0d bias %0d >> %0d: expected %0d, got %0d", x, y, neg,
                         add, add_shift, expected, $signed(product));
                errors = errors + 1;
            end else if (calibrating && settle > latency) begin
                latency = settle;
            end else if (!calibrating && settle > latency) begin
                fail($sformatf("%0d * %0d settled after %0d cycles, the corner operands after %0d", x, y, settle,
                               latency));
            end
            products = products + 1;
        end
    endtask

    initial begin : run
        integer i;
        integer j;
        integer n;
        reg signed [17:0] x;
        reg signed [17:0] y;

        corners[0] = 18'sd0;
        corners[1] = 18'sd1;
        corners[2] = -18'sd1;
        corners[3] = -18'sd131072;
        corners[4] = 18'sd131071;

        // Reset
        repeat (16) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (4) @(negedge core_clk);

        // Corner operands, both signs of the result
        $display("corner pairs");
        for (n = 0; n < 2; n = n + 1) begin
            for (i = 0; i < 5; i = i + 1) begin
                for (j = 0; j < 5; j = j + 1) begin
                    multiply(corners[i], corners[j], n[0], 1'b0, 4'd0);
                end
            end
        end

        // Random pairs and biases, with a corner operand on either side now and then
        calibrating = 1'b0;
        $display("corner products settle %0d cycles after start; random pairs", latency);
        for (n = 0; n < RANDOM_PAIRS; n = n + 1) begin
            lfsr = lfsr_next(lfsr_next(lfsr));
            x = lfsr[17:0];
            lfsr = lfsr_next(lfsr_next(lfsr));
            y = lfsr[17:0];
            if (lfsr[20:18] == 3'd0) begin
                x = corners[lfsr[23:21] % 5];
            end
            if (lfsr[26:24] == 3'd0) begin
                y = corners[lfsr[29:27] % 5];
            end
            multiply(x, y, lfsr[31], lfsr[17], lfsr[3:0]);
            if (n % 1000 == 999) begin
                $display("%0d random pairs done", n + 1);
            end
        end

        if (errors != 0) begin
            fail($sformatf("%0d of %0d products wrong", errors, products));
        end
        $display("%0d products exact, all settled within %0d cycles of start", products, latency);
        if (!failed) begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1000000;
        fail("watchdog");
    end

endmodule
