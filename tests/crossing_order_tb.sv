// -----------------------------------------------------------------------------
// crossing_order_tb.sv  Sampling order at shared clk and divided-clock edges
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module crossing_order_tb;

    // =========================================================================
    // Clocks
    // =========================================================================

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

    // =========================================================================
    // Device
    // =========================================================================

    logic       scan_mode = 1'b0;
    logic       rst_n = 1'b0;
    logic       aresetn = 1'b0;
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
    // Crossing registers
    // =========================================================================

    // A count on clk, and a register on each divided clock that takes it, as
    // the design's clk to clk_div2 and clk_div4 crossings do.
    logic [7:0] source_q;
    logic [7:0] div2_sink_q;
    logic [7:0] div4_sink_q;

    always_ff @(posedge clk_root or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            source_q <= '0;
        end else begin
            source_q <= source_q + 8'd1;
        end
    end

    always_ff @(posedge clk_div2) begin
        div2_sink_q <= source_q;
    end

    always_ff @(posedge clk_div4) begin
        div4_sink_q <= source_q;
    end

    // =========================================================================
    // Checks
    // =========================================================================

    // The value before each clk edge is taken in the middle of the cycle, away
    // from any edge, so that the reference itself has no race.
    logic [7:0] before_edge;
    int         errors = 0;
    int         div2_checks = 0;
    int         div4_checks = 0;

    always @(negedge clk) begin
        before_edge = source_q;
    end

    always @(posedge clk_div2) begin
        automatic logic [7:0] expected = before_edge;
        #1.0;
        div2_checks = div2_checks + 1;
        if (div2_sink_q !== expected) begin
            errors = errors + 1;
            $display("ORDER clk_div2 register took %0d at %0t, the clk register held %0d before the edge",
                div2_sink_q, $time - 1.0, expected);
        end
    end

    always @(posedge clk_div4) begin
        automatic logic [7:0] expected = before_edge;
        #1.0;
        div4_checks = div4_checks + 1;
        if (div4_sink_q !== expected) begin
            errors = errors + 1;
            $display("ORDER clk_div4 register took %0d at %0t, the clk register held %0d before the edge",
                div4_sink_q, $time - 1.0, expected);
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        repeat (4) @(posedge clk);
        aresetn = 1'b1;
        repeat (16) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        repeat (200) @(posedge clk);
        #2.0;

        $display("%0d clk_div2 and %0d clk_div4 edges checked, %0d errors", div2_checks, div4_checks, errors);
        if (errors == 0 && div2_checks >= 90 && div4_checks >= 45) begin
            $display("PASS");
        end else begin
            $display("FAIL");
            $error("crossing order");
        end
        $finish;
    end

endmodule
