// -----------------------------------------------------------------------------
// sqm_avg_reader.sv  Two read passes over a closed average set
// -----------------------------------------------------------------------------

module sqm_avg_reader #(
    parameter int N_TAPS = 24
) (
    input  logic        clk_div2,
    input  logic        rst_div2_n,
    input  logic        start_toggle,
    input  logic        start_set,
    output logic        avgr_en,
    output logic [7:0]  avgr_addr,
    input  logic        avgr_grant,
    input  logic [63:0] avg_rdata,
    output logic [63:0] word_data,
    output logic        word_toggle
);

    localparam logic [6:0] LAST_WORD    = 7'(2 * N_TAPS - 1);
    localparam logic [5:0] CENTRE_TAP   = 6'(N_TAPS / 2);
    localparam logic [5:0] BELOW_CENTRE = 6'(N_TAPS / 2 - 1);

    // =========================================================================
    // Start from the clk_div4 engine
    // =========================================================================

    logic start_q;
    logic start_last;
    logic read_set;
    logic start;

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            start_q    <= 1'b0;
            start_last <= 1'b0;
            read_set   <= 1'b0;
        end else begin
            start_q    <= start_toggle;
            start_last <= start_q;
            read_set   <= start_set;
        end
    end

    assign start = start_q ^ start_last;

    // =========================================================================
    // Word order
    // =========================================================================

    // The first pass reads the set in address order. The second pass reads
    // the taps in the order C, C-1, C+1, C-2, C+2, .. 0, I before Q, so that
    // the peak leaves the CORDIC first and mirror taps follow each other.
    logic [6:0] word_index;
    logic       second_pass;
    logic [5:0] order;
    logic [5:0] order_tap;
    logic [6:0] word_offset;

    assign order       = word_index[6:1];
    assign order_tap   = order[0] ? (BELOW_CENTRE - {1'b0, order[5:1]}) : (CENTRE_TAP + {1'b0, order[5:1]});
    assign word_offset = second_pass ? {order_tap, word_index[0]} : word_index;

    // =========================================================================
    // Requests
    // =========================================================================

    // A served request is followed by one idle cycle, so words leave at most
    // every second clk_div2 cycle. A refused one is repeated at once.
    logic served;
    logic capture;
    logic more;

    assign served = avgr_en & avgr_grant;

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            avgr_en     <= 1'b0;
            avgr_addr   <= '0;
            word_index  <= '0;
            second_pass <= 1'b0;
            more        <= 1'b0;
        end else if (start) begin
            avgr_en     <= 1'b1;
            avgr_addr   <= {read_set, 7'd0};
            word_index  <= '0;
            second_pass <= 1'b0;
            more        <= 1'b1;
        end else if (served) begin
            avgr_en <= 1'b0;
            if (word_index == LAST_WORD) begin
                word_index  <= '0;
                second_pass <= 1'b1;
                more        <= ~second_pass;
            end else begin
                word_index <= word_index + 7'd1;
            end
        end else if (capture && more) begin
            avgr_en   <= 1'b1;
            avgr_addr <= {read_set, word_offset};
        end
    end

    // =========================================================================
    // Read data
    // =========================================================================

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            capture     <= 1'b0;
            word_data   <= '0;
            word_toggle <= 1'b0;
        end else begin
            capture <= served;
            if (capture) begin
                word_data   <= avg_rdata;
                word_toggle <= ~word_toggle;
            end
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    /* verilator lint_off SYNCASYNCNET */
    // The engine on clk_div4 takes one word a cycle and never stalls.
    a_word_spacing : assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
        capture |=> !capture);
    /* verilator lint_on SYNCASYNCNET */

endmodule
