// -----------------------------------------------------------------------------
// sqm_tap.sv  Sample tap registers, replica chip line and run control
// -----------------------------------------------------------------------------

module sqm_tap #(
    parameter int N_TAPS = 24
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [11:0]       tap_i,
    input  logic [11:0]       tap_q,
    input  logic              tap_chip_a,
    input  logic              tap_chip_b,
    input  logic              tap_epoch,
    input  logic              cfg_enable,
    input  logic              cfg_code,
    output logic [11:0]       bank_i,
    output logic [11:0]       bank_q,
    output logic [N_TAPS-1:0] bank_chips,
    output logic              bank_epoch,
    output logic              bank_first,
    output logic              bank_run
);

    localparam int C = N_TAPS / 2;

    // =========================================================================
    // Port registers
    // =========================================================================

    logic [11:0] port_i;
    logic [11:0] port_q;
    logic        port_chip_a;
    logic        port_chip_b;
    logic        port_epoch;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_i      <= '0;
            port_q      <= '0;
            port_chip_a <= 1'b0;
            port_chip_b <= 1'b0;
            port_epoch  <= 1'b0;
        end else begin
            port_i      <= tap_i;
            port_q      <= tap_q;
            port_chip_a <= tap_chip_a;
            port_chip_b <= tap_chip_b;
            port_epoch  <= tap_epoch;
        end
    end

    // =========================================================================
    // Replica chip line
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_chips <= '0;
        end else begin
            bank_chips <= {bank_chips[N_TAPS-2:0], cfg_code ? port_chip_b : port_chip_a};
        end
    end

    // =========================================================================
    // Sample line
    // =========================================================================

    // The sample reaches the bank C cycles after its chip enters the chip
    // line. The start flag marks strobes seen while enabled at the line's
    // entry, so that a strobe older than the enabling write never starts a run.
    logic [11:0]  line_i [C];
    logic [11:0]  line_q [C];
    logic [C-1:0] line_epoch;
    logic [C-1:0] line_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < C; stage++) begin
                line_i[stage] <= '0;
                line_q[stage] <= '0;
            end
            line_epoch <= '0;
            line_start <= '0;
        end else begin
            line_i[0] <= port_i;
            line_q[0] <= port_q;
            for (int stage = 1; stage < C; stage++) begin
                line_i[stage] <= line_i[stage-1];
                line_q[stage] <= line_q[stage-1];
            end
            line_epoch <= {line_epoch[C-2:0], port_epoch};
            line_start <= {line_start[C-2:0], port_epoch & cfg_enable};
        end
    end

    // =========================================================================
    // Bank outputs and run control
    // =========================================================================

    logic start;

    assign start = cfg_enable & line_start[C-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_i     <= '0;
            bank_q     <= '0;
            bank_epoch <= 1'b0;
            bank_first <= 1'b0;
            bank_run   <= 1'b0;
        end else begin
            bank_i     <= line_i[C-1];
            bank_q     <= line_q[C-1];
            bank_epoch <= line_epoch[C-1];
            bank_first <= start & ~bank_run;
            bank_run   <= cfg_enable & (bank_run | start);
        end
    end

endmodule
