// -----------------------------------------------------------------------------
// divider_phase_tb.sv  Divider phase after each kind of reset release
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module divider_phase_tb;

    // =========================================================================
    // Clocks
    // =========================================================================

    // aclk toggles on clk rising edges from the same process, so that both
    // edges fall in one time step as they do at the chip's divider.
    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        forever begin
            #4.25;
            clk  = 1'b1;
            aclk = ~aclk;
            #4.25;
            clk = 1'b0;
        end
    end

    initial begin
        forever begin
            #20.0;
            scan_clk = ~scan_clk;
        end
    end

    // =========================================================================
    // Device
    // =========================================================================

    logic       scan_mode = 1'b0;
    logic       rst_n = 1'b1;
    logic       aresetn = 1'b1;
    logic       clk_root;
    logic       clk_div2;
    logic       clk_div4;
    logic       aclk_root;
    logic       rst_clk_n;
    logic       rst_div2_n;
    logic       rst_div4_n;
    logic       rst_aclk_n;
    logic       srst_clk_n;
    logic       srst_aclk_n;
    logic       core_ready;
    logic       core_ready_aclk;
    logic [1:0] phase;

    sqm_clkrst dut (
        .clk             (clk),
        .aclk            (aclk),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .rst_n           (rst_n),
        .aresetn         (aresetn),
        .clk_root        (clk_root),
        .clk_div2        (clk_div2),
        .clk_div4        (clk_div4),
        .aclk_root       (aclk_root),
        .rst_clk_n       (rst_clk_n),
        .rst_div2_n      (rst_div2_n),
        .rst_div4_n      (rst_div4_n),
        .rst_aclk_n      (rst_aclk_n),
        .srst_clk_n      (srst_clk_n),
        .srst_aclk_n     (srst_aclk_n),
        .core_ready      (core_ready),
        .core_ready_aclk (core_ready_aclk),
        .phase           (phase)
    );

    // =========================================================================
    // Edge counters
    // =========================================================================

    int div2_rises = 0;
    int div4_rises = 0;

    always @(posedge clk_div2) begin
        div2_rises = div2_rises + 1;
    end

    always @(posedge clk_div4) begin
        div4_rises = div4_rises + 1;
    end

    // =========================================================================
    // Checks
    // =========================================================================

    int  errors = 0;
    int  releases = 0;
    bit  bad_edge = 1'b0;
    bit  seen_aclk_high = 1'b0;
    bit  seen_aclk_low = 1'b0;

    task automatic check(input string name, input int got, input int expected);
        if (got != expected) begin
            errors = errors + 1;
            $display("MISMATCH release %0d: %s is %0d, expected %0d at %0t", releases, name, got, expected, $time);
        end
    endtask

    // Follow the first 24 clk edges after the divider leaves reset. After
    // edge n, clk_div2 has risen (n + 1) / 2 times and clk_div4 (n + 3) / 4
    // times, and the phase counter holds n mod 4.
    task automatic follow_release(input string label);
        int expected_div4;

        @(posedge rst_clk_n);
        releases = releases + 1;
        div2_rises = 0;
        div4_rises = 0;

        // aclk toggled at the clk edge that released the divider
        if (aclk) begin
            seen_aclk_high = 1'b1;
        end else begin
            seen_aclk_low = 1'b1;
        end
        $display("release %0d (%s): aclk %0d at the releasing clk edge", releases, label, aclk);

        #1.0;
        check("clk_div2 before the first edge", int'(clk_div2), 0);
        check("clk_div4 before the first edge", int'(clk_div4), 0);

        for (int n = 1; n <= 24; n++) begin
            @(posedge clk);
            #0.5;
            expected_div4 = ((n - 1) % 4) < 2 ? 1 : 0;
            if (bad_edge && releases == 1 && n == 3) begin
                expected_div4 = 1 - expected_div4;
            end
            check("clk_div2 level", int'(clk_div2), n % 2);
            check("clk_div4 level", int'(clk_div4), expected_div4);
            check("clk_div2 rises", div2_rises, (n + 1) / 2);
            check("clk_div4 rises", div4_rises, (n + 3) / 4);
            check("phase", int'(phase), n % 4);
            check("div2_q", int'(dut.div2_q), int'(phase[0]));
            check("div4_q", int'(dut.div4_q), int'(phase[0] ^ phase[1]));
        end
    endtask

    task automatic pulse_reset(input int low_cycles, input real offset_ns);
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        #(offset_ns);
        rst_n = 1'b1;
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        if ($test$plusargs("bad_edge")) begin
            bad_edge = 1'b1;
        end

        #1.0;
        rst_n   = 1'b0;
        aresetn = 1'b0;
        repeat (4) @(posedge clk);
        aresetn = 1'b1;

        // Release one clk period apart, so that both aclk parities are seen
        fork
            pulse_reset(16, 1.0);
            follow_release("after power-up");
        join
        fork
            pulse_reset(16, 1.0);
            follow_release("first offset");
        join
        fork
            pulse_reset(17, 1.0);
            follow_release("one clk later");
        join
        fork
            pulse_reset(20, 6.0);
            follow_release("late in the cycle");
        join

        // Shift mode with rst_n high, then a reset after leaving it
        @(posedge clk);
        scan_mode = 1'b1;
        repeat (10) @(posedge scan_clk);
        #1.0;
        check("clk_div2 follows scan_clk", int'(clk_div2), int'(scan_clk));
        check("rst_clk_n forced in shift mode", int'(rst_clk_n), 1);
        #3.0;
        scan_mode = 1'b0;
        fork
            pulse_reset(16, 1.0);
            follow_release("after shift mode");
        join

        // rst_n applied during shift mode and released after leaving it
        @(posedge clk);
        scan_mode = 1'b1;
        repeat (4) @(posedge scan_clk);
        rst_n = 1'b0;
        repeat (4) @(posedge scan_clk);
        #7.0;
        scan_mode = 1'b0;
        fork
            pulse_reset(17, 2.0);
            follow_release("reset across shift exit");
        join

        // Core ready follows 16 clk edges after the release
        repeat (20) @(posedge clk);
        check("core_ready", int'(core_ready), 1);
        check("core_ready_aclk", int'(core_ready_aclk), 1);

        if (!seen_aclk_high || !seen_aclk_low) begin
            errors = errors + 1;
            $display("MISMATCH only one aclk parity was released");
        end

        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("%0d mismatches", errors);
            $display("FAIL");
        end
        $finish(0);
    end

    initial begin
        #100000;
        $display("timeout");
        $display("FAIL");
        $finish(0);
    end

endmodule
