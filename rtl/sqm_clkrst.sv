// -----------------------------------------------------------------------------
// sqm_clkrst.sv  Dividers, scan clock muxes and reset synchronizers
// -----------------------------------------------------------------------------

module sqm_clkrst (
    input  logic       clk,
    input  logic       aclk,
    input  logic       scan_clk,
    input  logic       scan_mode,
    input  logic       rst_n,
    input  logic       aresetn,
    output logic       clk_root,
    output logic       clk_div2,
    output logic       clk_div4,
    output logic       aclk_root,
    output logic       rst_clk_n,
    output logic       rst_div2_n,
    output logic       rst_div4_n,
    output logic       rst_aclk_n,
    output logic       srst_clk_n,
    output logic       srst_aclk_n,
    output logic       core_ready,
    output logic       core_ready_aclk,
    output logic [1:0] phase
);

    // =========================================================================
    // Clock roots
    // =========================================================================

    logic div2_q;
    logic div4_q;

    sqm_clkmux u_clk_mux (
        .clk0    (clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_root)
    );

    sqm_clkmux u_aclk_mux (
        .clk0    (aclk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (aclk_root)
    );

    sqm_clkmux u_div2_mux (
        .clk0    (div2_q),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_div2)
    );

    sqm_clkmux u_div4_mux (
        .clk0    (div4_q),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (clk_div4)
    );

    // =========================================================================
    // Reset synchronizers
    // =========================================================================

    logic clk_sync_q;
    logic div2_sync_q;
    logic div4_sync_q;
    logic aclk_sync_q;
    logic clk_sample_q;
    logic aclk_sample_q;

    sqm_sync u_rst_clk_sync (
        .clk   (clk_root),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (clk_sync_q)
    );

    assign rst_clk_n = scan_mode | clk_sync_q;

    // The divided domains are cleared from the pin rather than from rst_clk_n.
    // Their clocks stop while the divider is held, so a clear that starts low
    // in simulation would otherwise never act on them. They still release two
    // of their own edges after the divider starts.
    sqm_sync u_rst_div2_sync (
        .clk   (clk_div2),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (div2_sync_q)
    );

    assign rst_div2_n = scan_mode | div2_sync_q;

    sqm_sync u_rst_div4_sync (
        .clk   (clk_div4),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (div4_sync_q)
    );

    assign rst_div4_n = scan_mode | div4_sync_q;

    sqm_sync u_rst_aclk_sync (
        .clk   (aclk_root),
        .rst_n (aresetn),
        .d     (1'b1),
        .q     (aclk_sync_q)
    );

    assign rst_aclk_n = scan_mode | aclk_sync_q;

    // Synchronous clears of the aclk to clk crossing flops
    sqm_sync u_srst_clk_sync (
        .clk   (clk_root),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (clk_sample_q)
    );

    assign srst_clk_n = scan_mode | clk_sample_q;

    sqm_sync u_srst_aclk_sync (
        .clk   (aclk_root),
        .rst_n (1'b1),
        .d     (aresetn),
        .q     (aclk_sample_q)
    );

    assign srst_aclk_n = scan_mode | aclk_sample_q;

    // =========================================================================
    // Dividers
    // =========================================================================

    // The divider flops feed only the clock muxes and each other, because their
    // clock arrives far ahead of the clk tree leaves. Logic that needs the
    // phase reads the phase counter below instead.
    //
    // The two flops are updated with blocking assignments, so that in
    // simulation the divided clocks rise before any clk register takes its new
    // value. Registers on clk_div2 and clk_div4 then sample the value from
    // before a shared edge, as they do in silicon with balanced trees. The
    // clk_div4 flop is updated first because it reads the old clk_div2 value.
    always_ff @(posedge clk_root or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            div4_q = 1'b0;
            div2_q = 1'b0;
        end else if (!scan_mode) begin
            if (!div2_q) begin
                div4_q = ~div4_q;
            end
            div2_q = ~div2_q;
        end
    end

    // Phase counter
    always_ff @(posedge clk_root or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            phase <= 2'd0;
        end else if (!scan_mode) begin
            phase <= phase + 2'd1;
        end
    end

    assert property (@(posedge clk_root) disable iff (!rst_clk_n || scan_mode)
        div2_q == phase[0] && div4_q == (phase[0] ^ phase[1]));

    // =========================================================================
    // Core ready
    // =========================================================================

    logic [3:0] ready_count;

    always_ff @(posedge clk_root or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            ready_count <= 4'd0;
            core_ready  <= 1'b0;
        end else if (!core_ready) begin
            ready_count <= ready_count + 4'd1;
            if (ready_count == 4'd15) begin
                core_ready <= 1'b1;
            end
        end
    end

    // The ready flag also clears straight from the rst_n pin, so the slave's
    // readies fall with the core reset and no transfer is accepted during it.
    logic ready_clear_n;

    assign ready_clear_n = rst_aclk_n & (rst_n | scan_mode);

    sqm_sync u_ready_sync (
        .clk   (aclk_root),
        .rst_n (ready_clear_n),
        .d     (core_ready),
        .q     (core_ready_aclk)
    );

endmodule
