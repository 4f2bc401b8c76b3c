// -----------------------------------------------------------------------------
// scan_shift_tb.sv  Known patterns shifted through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam int    CHAINS       = 8;
    localparam int    MARGIN       = 32;
    localparam int    ERROR_PRINTS = 10;
    localparam real   HALF_PERIOD  = 20.0;

    int length [CHAINS];
    int longer_chain = -1;

    // =========================================================================
    // Inputs in shift mode
    // =========================================================================

    // Functional clocks stay low, both resets stay released and every data
    // input is held at zero.
    logic        scan_clk = 1'b0;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    logic        alarm;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;

    manakin_sqm dut (
        .clk           (1'b0),
        .rst_n         (1'b1),
        .tap_i         (12'd0),
        .tap_q         (12'd0),
        .tap_chip_a    (1'b0),
        .tap_chip_b    (1'b0),
        .tap_epoch     (1'b0),
        .aclk          (1'b0),
        .aresetn       (1'b1),
        .s_axi_awaddr  (16'd0),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'd0),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .alarm         (alarm),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Patterns
    // =========================================================================

    // Each chain first takes a single one in zeros, placed differently on
    // every chain so that two swapped chains differ, and then alternating bits
    // for MARGIN cycles beyond its length.
    function automatic logic pattern_bit(int chain, int index);
        if (index < length[chain]) begin
            return index == 8 + 3 * chain;
        end
        return (index + chain) % 2;
    endfunction

    // =========================================================================
    // Shift and compare
    // =========================================================================

    int errors [CHAINS];
    int checked [CHAINS];
    int expected_length [CHAINS];
    int cycles;
    int total_errors;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain])) begin
                $display("missing plusarg +chain%0d_length", chain);
                $display("FAIL");
                $finish;
            end
            errors[chain]  = 0;
            checked[chain] = 0;
        end
        void'($value$plusargs("longer_chain=%d", longer_chain));

        // The output must show each bit after exactly the chain's length in
        // shift cycles, since a lockup latch adds no cycle.
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            expected_length[chain] = length[chain] + (chain == longer_chain);
            cycles = (cycles > length[chain] + expected_length[chain] + MARGIN) ?
                     cycles : length[chain] + expected_length[chain] + MARGIN;
        end
        $display("scan shift: %0d cycles of %.0f ns", cycles, 2 * HALF_PERIOD);

        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern_bit(chain, 0);
        end

        // scan_in changes and scan_out is read on the falling edge, half a
        // period from the shifting edge.
        for (int edges = 1; edges <= cycles; edges++) begin
            #HALF_PERIOD scan_clk = 1'b1;
            #HALF_PERIOD scan_clk = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = edges - expected_length[chain];
                if (index >= 0 && index < length[chain] + MARGIN) begin
                    checked[chain]++;
                    if (scan_out[chain] !== pattern_bit(chain, index)) begin
                        if (errors[chain] < ERROR_PRINTS) begin
                            $display("chain %0d edge %0d: scan_out %b, expected %b (bit %0d)",
                                     chain, edges, scan_out[chain], pattern_bit(chain, index), index);
                        end
                        errors[chain]++;
                    end
                end
                scan_in[chain] = (edges < length[chain] + MARGIN) ? pattern_bit(chain, edges) : 1'b0;
            end
        end

        // =====================================================================
        // Verdict
        // =====================================================================

        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, expected %0d, %0d bits checked, %0d errors",
                     chain, length[chain], expected_length[chain], checked[chain], errors[chain]);
            total_errors += errors[chain];
            if (checked[chain] != length[chain] + MARGIN) begin
                total_errors++;
            end
        end
        $display("%0d chains shifted, %0d errors", CHAINS, total_errors);
        if (total_errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
