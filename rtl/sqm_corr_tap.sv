// -----------------------------------------------------------------------------
// sqm_corr_tap.sv  One complex correlator tap with two holding banks
// -----------------------------------------------------------------------------

module sqm_corr_tap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [11:0] sample_i,
    input  logic [11:0] sample_q,
    input  logic        chip,
    input  logic        restart,
    input  logic        dump_bank0,
    input  logic        dump_bank1,
    output logic [23:0] hold0_i,
    output logic [23:0] hold0_q,
    output logic [23:0] hold1_i,
    output logic [23:0] hold1_q
);

    // =========================================================================
    // Controls
    // =========================================================================

    // The sample and the chip come from the shared stage of the bank, one
    // cycle after the restart and the dumps that go with them, so these are
    // registered here to stay aligned. The restart register stays in the tap,
    // because the accumulate loop starts there.
    logic restart_q;
    logic dump_bank0_q;
    logic dump_bank1_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_q    <= 1'b0;
            dump_bank0_q <= 1'b0;
            dump_bank1_q <= 1'b0;
        end else begin
            restart_q    <= restart;
            dump_bank0_q <= dump_bank0;
            dump_bank1_q <= dump_bank1;
        end
    end

    // The negate is an inversion of the sample and a carry into the
    // accumulator, so the loop below is one add with carry in.
    logic [11:0] addend_i;
    logic [11:0] addend_q;

    assign addend_i = sample_i ^ {12{chip}};
    assign addend_q = sample_q ^ {12{chip}};

    // =========================================================================
    // Accumulators
    // =========================================================================

    logic [23:0] acc_i;
    logic [23:0] acc_q;
    logic [23:0] base_i;
    logic [23:0] base_q;

    assign base_i = restart_q ? '0 : acc_i;
    assign base_q = restart_q ? '0 : acc_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= '0;
            acc_q <= '0;
        end else begin
            acc_i <= base_i + {{12{addend_i[11]}}, addend_i} + {23'd0, chip};
            acc_q <= base_q + {{12{addend_q[11]}}, addend_q} + {23'd0, chip};
        end
    end

    // =========================================================================
    // Holding banks
    // =========================================================================

    logic hold0_clk;
    logic hold1_clk;

    sqm_clkgate u_hold0_gate (
        .clk         (clk),
        .enable      (dump_bank0_q),
        .test_enable (scan_en),
        .gated_clk   (hold0_clk)
    );

    sqm_clkgate u_hold1_gate (
        .clk         (clk),
        .enable      (dump_bank1_q),
        .test_enable (scan_en),
        .gated_clk   (hold1_clk)
    );

    always_ff @(posedge hold0_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold0_i <= '0;
            hold0_q <= '0;
        end else begin
            hold0_i <= acc_i;
            hold0_q <= acc_q;
        end
    end

    always_ff @(posedge hold1_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold1_i <= '0;
            hold1_q <= '0;
        end else begin
            hold1_i <= acc_i;
            hold1_q <= acc_q;
        end
    end

endmodule
