// -----------------------------------------------------------------------------
// sqm_corr.sv  Multicorrelator bank, dumps and add passes into u_avg
// -----------------------------------------------------------------------------

module sqm_corr #(
    parameter int N_TAPS = 24
) (
    input  logic              clk,
    input  logic              rst_clk_n,
    input  logic              clk_div2,
    input  logic              rst_div2_n,
    input  logic              scan_en,
    input  logic [11:0]       bank_i,
    input  logic [11:0]       bank_q,
    input  logic [N_TAPS-1:0] bank_chips,
    input  logic              bank_epoch,
    input  logic              bank_first,
    input  logic              bank_run,
    input  logic              cfg_enable,
    input  logic              cfg_hold,
    input  logic [7:0]        cfg_epochs,
    output logic              avg_en,
    output logic              avg_we,
    output logic [7:0]        avg_addr,
    output logic [63:0]       avg_wdata,
    input  logic [63:0]       avg_rdata,
    output logic              tap_close,
    output logic              tap_close_set,
    output logic              tap_passes_done,
    input  logic              tap_job_busy,
    output logic              corr_busy,
    output logic              corr_stopped,
    output logic [15:0]       tap_count,
    output logic              tap_set,
    output logic              tap_valid
);

    localparam int          WORDS     = 2 * N_TAPS;
    localparam int          LAST_STEP = 2 * WORDS + 1;
    localparam logic [11:0] COUNT_DUE = 12'd3072;

    // =========================================================================
    // Dump decision
    // =========================================================================

    logic        active;
    logic        stopped;
    logic [11:0] addend_count;
    logic [7:0]  epoch_count;
    logic        open_set;
    logic        set_fresh;
    logic        dump_ptr;
    logic [1:0]  pass_req;
    logic [1:0]  pass_ack;
    logic        dump_now;
    logic        dump_close;
    logic        dump_set;
    logic        dump_fresh;
    logic        dump_bank;

    logic start;
    logic running;
    logic bank_free;
    logic epochs_done;
    logic close;
    logic count_dump;
    logic dump;

    assign start       = bank_run & bank_first;
    assign running     = bank_run & active & ~stopped;
    assign bank_free   = pass_req[dump_ptr] == pass_ack[dump_ptr];
    assign epochs_done = bank_epoch & ({1'b0, epoch_count} + 9'd1 >= {1'b0, cfg_epochs});

    // A close is refused while the previous one is still with the metric
    // engine, including the cycle before tap_close rises.
    assign close       = running & epochs_done & bank_free & ~dump_close & ~tap_close & ~tap_job_busy;
    assign count_dump  = running & (addend_count >= COUNT_DUE) & bank_free;
    assign dump        = close | count_dump;

    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            active       <= 1'b0;
            stopped      <= 1'b0;
            addend_count <= '0;
            epoch_count  <= '0;
            open_set     <= 1'b0;
            set_fresh    <= 1'b0;
            dump_ptr     <= 1'b0;
            dump_now     <= 1'b0;
            dump_close   <= 1'b0;
            dump_set     <= 1'b0;
            dump_fresh   <= 1'b0;
            dump_bank    <= 1'b0;
        end else begin
            // Run state
            if (!bank_run) begin
                active  <= 1'b0;
                stopped <= 1'b0;
            end else begin
                if (start) begin
                    active <= 1'b1;
                end
                if (close && cfg_hold) begin
                    stopped <= 1'b1;
                end
            end

            // Interval counters
            if (start || dump) begin
                addend_count <= 12'd1;
            end else if (running) begin
                addend_count <= addend_count + 12'd1;
            end

            if (start || close) begin
                epoch_count <= '0;
            end else if (running && bank_epoch && epoch_count != 8'hFF) begin
                epoch_count <= epoch_count + 8'd1;
            end

            // Average sets
            if (start) begin
                open_set <= 1'b0;
            end else if (close) begin
                open_set <= ~open_set;
            end

            if (start || close) begin
                set_fresh <= 1'b1;
            end else if (count_dump) begin
                set_fresh <= 1'b0;
            end

            if (dump) begin
                dump_ptr <= ~dump_ptr;
            end

            // Dump stage
            dump_now   <= dump;
            dump_close <= close;
            dump_set   <= open_set;
            dump_fresh <= set_fresh;
            dump_bank  <= dump_ptr;
        end
    end

    // =========================================================================
    // Taps
    // =========================================================================

    // The sample is registered once for all taps. The chip line runs one flop
    // longer, and tap k takes its chip one stage further down the line, so
    // that the chip that tap k saw with a sample one cycle earlier arrives
    // together with that sample. Restart and dumps are registered in each tap
    // and stay aligned with both.
    logic [11:0]       add_i;
    logic [11:0]       add_q;
    logic              chip_tail;
    logic [N_TAPS-1:0] add_chips;

    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            add_i     <= '0;
            add_q     <= '0;
            chip_tail <= 1'b0;
        end else begin
            add_i     <= bank_i;
            add_q     <= bank_q;
            chip_tail <= bank_chips[N_TAPS-1];
        end
    end

    assign add_chips = {chip_tail, bank_chips[N_TAPS-1:1]};

    logic [23:0] hold_i [2][N_TAPS];
    logic [23:0] hold_q [2][N_TAPS];

    for (genvar k = 0; k < N_TAPS; k++) begin : g_tap
        sqm_corr_tap u_tap (
            .clk        (clk),
            .rst_n      (rst_clk_n),
            .scan_en    (scan_en),
            .sample_i   (add_i),
            .sample_q   (add_q),
            .chip       (add_chips[k]),
            .restart    (start | dump),
            .dump_bank0 (dump & ~dump_ptr),
            .dump_bank1 (dump & dump_ptr),
            .hold0_i    (hold_i[0][k]),
            .hold0_q    (hold_q[0][k]),
            .hold1_i    (hold_i[1][k]),
            .hold1_q    (hold_q[1][k])
        );
    end

    // =========================================================================
    // Pass requests and close
    // =========================================================================

    logic [1:0] bank_set;
    logic [1:0] bank_fresh;
    logic       close_bank;
    logic       enable_q;

    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            pass_req      <= '0;
            bank_set      <= '0;
            bank_fresh    <= '0;
            close_bank    <= 1'b0;
            tap_close     <= 1'b0;
            tap_close_set <= 1'b0;
            enable_q      <= 1'b0;
            tap_count     <= '0;
            tap_set       <= 1'b0;
            tap_valid     <= 1'b0;
            corr_busy     <= 1'b0;
        end else begin
            // The request toggles at the edge that fills the holding bank, so
            // the pass sequencer never sees a request before its data.
            if (dump_now) begin
                pass_req[dump_bank]   <= ~pass_req[dump_bank];
                bank_set[dump_bank]   <= dump_set;
                bank_fresh[dump_bank] <= dump_fresh;
            end

            if (dump_close) begin
                tap_close     <= 1'b1;
                tap_close_set <= dump_set;
                close_bank    <= dump_bank;
            end else if (tap_job_busy) begin
                tap_close <= 1'b0;
            end

            // Interval status
            enable_q <= cfg_enable;
            if (cfg_enable && !enable_q) begin
                tap_count <= '0;
                tap_set   <= 1'b0;
                tap_valid <= 1'b0;
            end else if (dump_close) begin
                tap_count <= tap_count + 16'd1;
                tap_set   <= dump_set;
                tap_valid <= 1'b1;
            end

            corr_busy <= (bank_run & ~stopped) | dump_now | (pass_req != pass_ack) | tap_close;
        end
    end

    assign corr_stopped = stopped;

    // =========================================================================
    // Add pass sequencer
    // =========================================================================

    // Each 64-bit word takes two cycles: a read at even steps, and the write
    // of the previous word at odd steps once its read data is registered.
    logic        pass_active;
    logic        seq_ptr;
    logic        pass_set;
    logic        pass_fresh;
    logic [7:0]  step;
    logic [23:0] hold_word;
    logic [23:0] hold_word_q;
    logic [63:0] rdata_q;

    logic       pending;
    logic [6:0] read_word;
    logic [6:0] write_word;
    logic       read_slot;
    logic       write_slot;
    logic       hold_slot;
    logic [5:0] hold_tap;

    assign pending    = pass_req[seq_ptr] != pass_ack[seq_ptr];
    assign read_word  = step[7:1];
    assign write_word = step[7:1] - 7'd1;
    assign read_slot  = pass_active & ~step[0] & (read_word < 7'(WORDS));
    assign write_slot = pass_active & step[0] & (step >= 8'd3);
    assign hold_slot  = pass_active & step[0] & (read_word < 7'(WORDS));
    assign hold_tap   = read_word[6:1];

    // The holding banks are clk registers read here on clk_div2. A bank is
    // written only while its request and acknowledge toggles are equal, so it
    // stands still for its whole pass.
    always_comb begin
        hold_word = '0;
        for (int k = 0; k < N_TAPS; k++) begin
            if (hold_tap == 6'(k)) begin
                hold_word = read_word[0] ? hold_q[seq_ptr][k] : hold_i[seq_ptr][k];
            end
        end
    end

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            pass_active <= 1'b0;
            seq_ptr     <= 1'b0;
            pass_set    <= 1'b0;
            pass_fresh  <= 1'b0;
            pass_ack    <= '0;
            step        <= '0;
            hold_word_q <= '0;
            rdata_q     <= '0;
            avg_en      <= 1'b0;
            avg_we      <= 1'b0;
            avg_addr    <= '0;
            avg_wdata   <= '0;
        end else begin
            // Pass control
            if (!pass_active) begin
                if (pending) begin
                    pass_active <= 1'b1;
                    pass_set    <= bank_set[seq_ptr];
                    pass_fresh  <= bank_fresh[seq_ptr];
                    step        <= '0;
                end
            end else if (step == 8'(LAST_STEP)) begin
                pass_active       <= 1'b0;
                pass_ack[seq_ptr] <= ~pass_ack[seq_ptr];
                seq_ptr           <= ~seq_ptr;
            end else begin
                step <= step + 8'd1;
            end

            // Read-modify-write
            if (hold_slot) begin
                hold_word_q <= hold_word;
            end
            rdata_q   <= avg_rdata;
            avg_en    <= write_slot | (read_slot & ~pass_fresh);
            avg_we    <= write_slot;
            avg_addr  <= {pass_set, write_slot ? write_word : read_word};
            avg_wdata <= (pass_fresh ? 64'd0 : rdata_q) + {{40{hold_word_q[23]}}, hold_word_q};
        end
    end

    // =========================================================================
    // Close handshake
    // =========================================================================

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            tap_passes_done <= 1'b0;
        end else if (tap_job_busy) begin
            tap_passes_done <= 1'b0;
        end else if (tap_close && pass_req[close_bank] == pass_ack[close_bank]) begin
            tap_passes_done <= 1'b1;
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    // No accumulator holds more than 3,072 addends plus two add passes.
    assert property (@(posedge clk) disable iff (!rst_clk_n)
        addend_count <= 12'd3872);

    // The set taken by the metric engine is not written while it reads it.
    assert property (@(posedge clk_div2) disable iff (!rst_div2_n)
        !(avg_en && avg_we && tap_job_busy && avg_addr[7] == tap_close_set));

endmodule
