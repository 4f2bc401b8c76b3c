// -----------------------------------------------------------------------------
// sqm_capture.sv  Snapshot writes into the capture banks
// -----------------------------------------------------------------------------

module sqm_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] bank_i,
    input  logic [11:0] bank_q,
    input  logic        bank_first,
    input  logic        bank_run,
    input  logic        cfg_hold,
    input  logic [7:0]  cfg_snaps,
    output logic        cap_we0,
    output logic        cap_we1,
    output logic [8:0]  cap_addr,
    output logic [31:0] cap_wdata,
    output logic        snap_req,
    output logic        snap_bank,
    output logic        snap_first,
    output logic        snap_last,
    input  logic        snap_ack,
    output logic        capture_busy,
    output logic        capture_stopped
);

    localparam logic [13:0] PERIOD_LAST = 14'd10239;
    localparam logic [13:0] SNAP_LAST   = 14'd511;

    // =========================================================================
    // Snapshot position
    // =========================================================================

    logic        active;
    logic [13:0] position;
    logic        write_bank;
    logic [7:0]  snap_index;

    logic [13:0] sample_position;
    logic        sample_bank;
    logic [7:0]  sample_index;
    logic        capturing;
    logic        writing;
    logic        complete;
    logic        interval_last;

    assign sample_position = bank_first ? '0 : position;
    assign sample_bank     = bank_first ? 1'b0 : write_bank;
    assign sample_index    = bank_first ? '0 : snap_index;
    assign capturing       = bank_run & (bank_first | active) & ~capture_stopped;
    assign writing         = capturing & (sample_position <= SNAP_LAST);
    assign complete        = capturing & (sample_position == SNAP_LAST);
    assign interval_last   = {1'b0, sample_index} + 9'd1 >= {1'b0, cfg_snaps};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active          <= 1'b0;
            position        <= '0;
            write_bank      <= 1'b0;
            snap_index      <= '0;
            capture_stopped <= 1'b0;
        end else begin
            if (!bank_run) begin
                active          <= 1'b0;
                capture_stopped <= 1'b0;
            end else if (bank_first) begin
                active <= 1'b1;
            end

            position <= (sample_position == PERIOD_LAST) ? '0 : sample_position + 14'd1;

            // Snapshot end
            if (complete) begin
                write_bank <= ~sample_bank;
                snap_index <= interval_last ? '0 : sample_index + 8'd1;
                if (interval_last && cfg_hold) begin
                    capture_stopped <= 1'b1;
                end
            end else begin
                write_bank <= sample_bank;
                snap_index <= sample_index;
            end
        end
    end

    // =========================================================================
    // Capture bank port A
    // =========================================================================

    logic [11:0] word_i;
    logic [11:0] word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_we0  <= 1'b0;
            cap_we1  <= 1'b0;
            cap_addr <= '0;
            word_i   <= '0;
            word_q   <= '0;
        end else begin
            cap_we0  <= writing & ~sample_bank;
            cap_we1  <= writing & sample_bank;
            cap_addr <= sample_position[8:0];
            word_i   <= bank_i;
            word_q   <= bank_q;
        end
    end

    // Samples times 8, sign extended to 16 bits
    assign cap_wdata = {word_i[11], word_i, 3'b000, word_q[11], word_q, 3'b000};

    // =========================================================================
    // Snapshot request
    // =========================================================================

    // The request rises one cycle after the last word's write enable, at the
    // edge that writes the word into the bank.
    logic complete_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete_q   <= 1'b0;
            snap_req     <= 1'b0;
            snap_bank    <= 1'b0;
            snap_first   <= 1'b0;
            snap_last    <= 1'b0;
            capture_busy <= 1'b0;
        end else begin
            complete_q <= complete;

            if (complete) begin
                snap_bank  <= sample_bank;
                snap_first <= sample_index == 8'd0;
                snap_last  <= interval_last;
            end

            if (complete_q) begin
                snap_req <= 1'b1;
            end else if (snap_ack) begin
                snap_req <= 1'b0;
            end

            capture_busy <= capturing | complete_q | snap_req | snap_ack;
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    // A snapshot completes only after the previous request is fully retired
    assert property (@(posedge clk) disable iff (!rst_n)
        complete |-> !snap_req && !snap_ack);

endmodule
