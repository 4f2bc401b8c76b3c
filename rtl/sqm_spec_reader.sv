// -----------------------------------------------------------------------------
// sqm_spec_reader.sv  Spectrum bank scan for the metric engine
// -----------------------------------------------------------------------------

module sqm_spec_reader (
    input  logic        clk_div2,
    input  logic        rst_div2_n,
    input  logic        start_toggle,
    output logic        speca_en,
    output logic [8:0]  speca_addr,
    input  logic [31:0] speca_rdata,
    output logic [63:0] pair_data,
    output logic        pair_toggle
);

    // =========================================================================
    // Start from the clk_div4 engine
    // =========================================================================

    logic start_q;
    logic start_last;
    logic start;

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            start_q    <= 1'b0;
            start_last <= 1'b0;
        end else begin
            start_q    <= start_toggle;
            start_last <= start_q;
        end
    end

    assign start = start_q ^ start_last;

    // =========================================================================
    // Read requests, one bin a cycle
    // =========================================================================

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            speca_en   <= 1'b0;
            speca_addr <= '0;
        end else if (start) begin
            speca_en   <= 1'b1;
            speca_addr <= '0;
        end else if (speca_en) begin
            speca_en   <= (speca_addr != 9'd511);
            speca_addr <= speca_addr + 9'd1;
        end
    end

    // =========================================================================
    // Bin pairs
    // =========================================================================

    // A pair is held for two cycles, so the engine on clk_div4 samples every
    // pair exactly once whichever clk_div2 edge it was written on.
    logic        read_pending;
    logic        read_odd;
    logic [31:0] even_bin;

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            read_pending <= 1'b0;
            read_odd     <= 1'b0;
            even_bin     <= '0;
            pair_data    <= '0;
            pair_toggle  <= 1'b0;
        end else begin
            read_pending <= speca_en;
            if (read_pending) begin
                read_odd <= ~read_odd;
                if (read_odd) begin
                    pair_data   <= {speca_rdata, even_bin};
                    pair_toggle <= ~pair_toggle;
                end else begin
                    even_bin <= speca_rdata;
                end
            end
        end
    end

endmodule
