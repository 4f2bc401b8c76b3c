// -----------------------------------------------------------------------------
// sqm_metric.sv  Metric engine: spectrum and tap jobs, verdicts
// -----------------------------------------------------------------------------

module sqm_metric #(
    parameter int N_TAPS = 24
) (
    input  logic        clk_div4,
    input  logic        rst_div4_n,
    input  logic        scan_en,
    input  logic        clk_div2,
    input  logic        rst_div2_n,
    input  logic        cfg_enable,
    input  logic        spec_close,
    output logic        spec_job_busy,
    input  logic        tap_close,
    input  logic        tap_close_set,
    input  logic        tap_passes_done,
    output logic        tap_job_busy,
    output logic        avgr_en,
    output logic [7:0]  avgr_addr,
    input  logic        avgr_grant,
    input  logic [63:0] avg_rdata,
    output logic        speca_en,
    output logic [8:0]  speca_addr,
    input  logic [31:0] speca_rdata,
    output logic        mask_en,
    output logic [8:0]  mask_addr,
    input  logic [31:0] mask_rdata,
    output logic        spec_fail,
    output logic        tap_fail,
    output logic [9:0]  spec_fail_count,
    output logic [8:0]  spec_first_fail,
    output logic [5:0]  tap_scale,
    output logic [17:0] peak_mag,
    output logic [15:0] peak_phase,
    output logic [63:0] tap_fail_bits,
    output logic [15:0] latency_max,
    output logic        metric_busy
);

    localparam logic [6:0] LAST_WORD    = 7'(2 * N_TAPS - 1);
    localparam logic [7:0] LAST_TAP     = 8'(N_TAPS - 1);
    localparam logic [7:0] LAST_PAIR    = 8'd255;
    localparam logic [5:0] CENTRE_TAP   = 6'(N_TAPS / 2);
    localparam logic [5:0] BELOW_CENTRE = 6'(N_TAPS / 2 - 1);

    // Tap of position j in the second pass: C, C-1, C+1, C-2, C+2, .. 0
    function automatic logic [5:0] order_tap(input logic [5:0] order);
        order_tap = order[0] ? (BELOW_CENTRE - {1'b0, order[5:1]}) : (CENTRE_TAP + {1'b0, order[5:1]});
    endfunction

    // 8 * floor(log2 P) plus the three bits after the leading one
    function automatic logic [7:0] power_level(input logic [31:0] power);
        logic [34:0] padded;
        padded      = {power, 3'b000};
        power_level = 8'd0;
        for (int e = 1; e < 32; e++) begin
            if (power[e]) begin
                power_level = {5'(e), padded[e + 2 -: 3]};
            end
        end
    endfunction

    function automatic logic [6:0] bit_length(input logic [63:0] value);
        bit_length = 7'd0;
        for (int b = 0; b < 64; b++) begin
            if (value[b]) begin
                bit_length = 7'(b + 1);
            end
        end
    endfunction

    // =========================================================================
    // Inputs from other domains
    // =========================================================================

    logic enable_q;
    logic enable_last;
    logic spec_close_q;
    logic tap_close_q;
    logic tap_set_q;
    logic tap_passes_q;
    logic enable_rise;

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            enable_q     <= 1'b0;
            enable_last  <= 1'b0;
            spec_close_q <= 1'b0;
            tap_close_q  <= 1'b0;
            tap_set_q    <= 1'b0;
            tap_passes_q <= 1'b0;
        end else begin
            enable_q     <= cfg_enable;
            enable_last  <= enable_q;
            spec_close_q <= spec_close;
            tap_close_q  <= tap_close;
            tap_set_q    <= tap_close_set;
            tap_passes_q <= tap_passes_done;
        end
    end

    assign enable_rise = enable_q & ~enable_last;

    // =========================================================================
    // Job control
    // =========================================================================

    // A close is noticed as soon as its level is seen and stays noticed until
    // its verdict leaves. The tap job waits for the add passes of its set.
    logic spec_noticed;
    logic tap_noticed;
    logic spec_done;
    logic tap_done;
    logic engine_idle;
    logic spec_start;
    logic tap_start;
    logic spec_noticed_next;
    logic tap_noticed_next;
    logic spec_toggle;
    logic tap_toggle;
    logic job_set;

    assign engine_idle = ~spec_job_busy & ~tap_job_busy;
    assign spec_start  = engine_idle & spec_noticed;
    assign tap_start   = engine_idle & ~spec_noticed & tap_noticed & tap_passes_q;

    assign spec_noticed_next = ~spec_done & (spec_noticed | spec_close_q);
    assign tap_noticed_next  = ~tap_done & (tap_noticed | tap_close_q);

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            spec_noticed  <= 1'b0;
            tap_noticed   <= 1'b0;
            spec_job_busy <= 1'b0;
            tap_job_busy  <= 1'b0;
            spec_toggle   <= 1'b0;
            tap_toggle    <= 1'b0;
            job_set       <= 1'b0;
            metric_busy   <= 1'b0;
        end else begin
            spec_noticed <= spec_noticed_next;
            tap_noticed  <= tap_noticed_next;
            metric_busy  <= spec_noticed_next | tap_noticed_next;

            if (spec_start) begin
                spec_job_busy <= 1'b1;
                spec_toggle   <= ~spec_toggle;
            end else if (spec_done) begin
                spec_job_busy <= 1'b0;
            end

            if (tap_start) begin
                tap_job_busy <= 1'b1;
                tap_toggle   <= ~tap_toggle;
                job_set      <= tap_set_q;
            end else if (tap_done) begin
                tap_job_busy <= 1'b0;
            end
        end
    end

    // =========================================================================
    // Memory readers on clk_div2
    // =========================================================================

    logic [63:0] pair_data;
    logic        pair_toggle;
    logic [63:0] word_data;
    logic        word_toggle;

    sqm_spec_reader u_spec_reader (
        .clk_div2     (clk_div2),
        .rst_div2_n   (rst_div2_n),
        .start_toggle (spec_toggle),
        .speca_en     (speca_en),
        .speca_addr   (speca_addr),
        .speca_rdata  (speca_rdata),
        .pair_data    (pair_data),
        .pair_toggle  (pair_toggle)
    );

    sqm_avg_reader #(
        .N_TAPS (N_TAPS)
    ) u_avg_reader (
        .clk_div2     (clk_div2),
        .rst_div2_n   (rst_div2_n),
        .start_toggle (tap_toggle),
        .start_set    (job_set),
        .avgr_en      (avgr_en),
        .avgr_addr    (avgr_addr),
        .avgr_grant   (avgr_grant),
        .avg_rdata    (avg_rdata),
        .word_data    (word_data),
        .word_toggle  (word_toggle)
    );

    // A reader changes its toggle at most once in two clk_div2 cycles and
    // holds the data with it, so each change is seen here exactly once.
    logic [63:0] pair_q;
    logic        pair_toggle_q;
    logic        pair_toggle_last;
    logic [63:0] word_q;
    logic        word_toggle_q;
    logic        word_toggle_last;
    logic        pair_new;
    logic        word_new;

    // The data registers of the spectrum job (pairs and bin levels) and of
    // the tap job (words) have clock gates that are open while their job is
    // busy. A reader changes its data only within a job of its own, which is
    // busy from the edge that starts the reader until after the last level or
    // result, so a closed gate never misses a new value (assertions below).
    logic spec_gate_en;
    logic tap_gate_en;
    logic spec_clk;
    logic tap_clk;

    assign spec_gate_en = spec_job_busy;
    assign tap_gate_en  = tap_job_busy;

    sqm_clkgate u_spec_gate (
        .clk         (clk_div4),
        .enable      (spec_gate_en),
        .test_enable (scan_en),
        .gated_clk   (spec_clk)
    );

    sqm_clkgate u_tap_gate (
        .clk         (clk_div4),
        .enable      (tap_gate_en),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            pair_toggle_q    <= 1'b0;
            pair_toggle_last <= 1'b0;
            word_toggle_q    <= 1'b0;
            word_toggle_last <= 1'b0;
        end else begin
            pair_toggle_q    <= pair_toggle;
            pair_toggle_last <= pair_toggle_q;
            word_toggle_q    <= word_toggle;
            word_toggle_last <= word_toggle_q;
        end
    end

    always_ff @(posedge spec_clk or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            pair_q <= '0;
        end else begin
            pair_q <= pair_data;
        end
    end

    always_ff @(posedge tap_clk or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            word_q <= '0;
        end else begin
            word_q <= word_data;
        end
    end

    assign pair_new = pair_toggle_q ^ pair_toggle_last;
    assign word_new = word_toggle_q ^ word_toggle_last;

    // =========================================================================
    // Mask reads
    // =========================================================================

    // The spectrum job reads word w with bin pair w. The tap job reads word
    // 256 + k so that it arrives together with the CORDIC result of tap k.
    logic        cordic_ahead;
    logic [7:0]  issue_count;
    logic [31:0] mask_q;

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            mask_en     <= 1'b0;
            mask_addr   <= '0;
            issue_count <= '0;
            mask_q      <= '0;
        end else begin
            mask_en <= pair_new | cordic_ahead;
            mask_q  <= mask_rdata;
            if (spec_job_busy) begin
                mask_addr <= {1'b0, issue_count};
            end else begin
                mask_addr <= {3'b100, order_tap(issue_count[5:0])};
            end
            if (spec_start || tap_start) begin
                issue_count <= '0;
            end else if (pair_new || cordic_ahead) begin
                issue_count <= issue_count + 8'd1;
            end
        end
    end

    // =========================================================================
    // Spectrum job
    // =========================================================================

    // Bin levels wait two cycles for their mask word
    logic [15:0] level_1;
    logic [15:0] level_2;
    logic [15:0] level_3;
    logic [2:0]  level_valid;
    logic [7:0]  check_count;
    logic [1:0]  bin_fail;
    logic [9:0]  fail_count_work;
    logic [8:0]  first_fail_work;

    always_ff @(posedge spec_clk or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            level_1 <= '0;
            level_2 <= '0;
            level_3 <= '0;
        end else begin
            level_1 <= {power_level(pair_q[63:32]), power_level(pair_q[31:0])};
            level_2 <= level_1;
            level_3 <= level_2;
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            level_valid <= '0;
        end else begin
            level_valid <= {level_valid[1:0], pair_new};
        end
    end

    assign bin_fail[0] = (level_3[7:0] < mask_q[7:0]) | (level_3[7:0] > mask_q[15:8]);
    assign bin_fail[1] = (level_3[15:8] < mask_q[23:16]) | (level_3[15:8] > mask_q[31:24]);

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            fail_count_work <= '0;
            first_fail_work <= '0;
            spec_done       <= 1'b0;
        end else begin
            spec_done <= level_valid[2] & (check_count == LAST_PAIR);
            if (spec_start) begin
                fail_count_work <= '0;
                first_fail_work <= '0;
            end else if (level_valid[2]) begin
                fail_count_work <= fail_count_work + 10'(bin_fail[0]) + 10'(bin_fail[1]);
                if (fail_count_work == 10'd0 && bin_fail != 2'b00) begin
                    first_fail_work <= {check_count, ~bin_fail[0]};
                end
            end
        end
    end

    // =========================================================================
    // Tap job, word intake and common scaling
    // =========================================================================

    logic [6:0]  word_index;
    logic        second_pass;
    logic [63:0] word_magnitude;
    logic [63:0] magnitude_or;
    logic [6:0]  largest_length;
    logic [5:0]  scale;
    logic [15:0] word_scaled;
    logic [15:0] x_hold;
    logic        cordic_in;

    assign word_magnitude = word_q[63] ? (64'd0 - word_q) : word_q;
    assign largest_length = bit_length(magnitude_or);
    assign scale          = (largest_length > 7'd15) ? 6'(largest_length - 7'd15) : 6'd0;
    assign word_scaled    = 16'($signed(word_q) >>> scale);
    assign cordic_in      = word_new & second_pass & word_index[0];

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            word_index   <= '0;
            second_pass  <= 1'b0;
            magnitude_or <= '0;
            x_hold       <= '0;
        end else begin
            if (tap_start) begin
                word_index  <= '0;
                second_pass <= 1'b0;
            end else if (word_new) begin
                if (word_index == LAST_WORD) begin
                    word_index  <= '0;
                    second_pass <= 1'b1;
                end else begin
                    word_index <= word_index + 7'd1;
                end
            end

            if (tap_start) begin
                magnitude_or <= '0;
            end else if (word_new && !second_pass) begin
                magnitude_or <= magnitude_or | word_magnitude;
            end

            if (word_new && second_pass && !word_index[0]) begin
                x_hold <= word_scaled;
            end
        end
    end

    // =========================================================================
    // CORDIC
    // =========================================================================

    logic        cordic_valid;
    logic [17:0] cordic_magnitude;
    logic [15:0] cordic_phase;

    sqm_cordic u_cordic (
        .clk           (clk_div4),
        .rst_n         (rst_div4_n),
        .scan_en       (scan_en),
        .in_valid      (cordic_in),
        .in_x          (x_hold),
        .in_y          (word_scaled),
        .ahead_valid   (cordic_ahead),
        .out_valid     (cordic_valid),
        .out_magnitude (cordic_magnitude),
        .out_phase     (cordic_phase)
    );

    // =========================================================================
    // Tap checks
    // =========================================================================

    // Ratios are in units of 1/128 of the peak, phases in units of 256. The
    // peak tap comes first and is checked against its own magnitude.
    logic               peak_select;
    logic [17:0]        peak_reference;
    logic [15:0]        phase_reference;
    logic [17:0]        peak_work_mag;
    logic [15:0]        peak_work_phase;
    logic [17:0]        previous_mag;
    logic [25:0]        scaled_mag;
    logic [25:0]        lower_bound;
    logic [25:0]        upper_bound;
    logic [25:0]        symmetry_bound;
    logic [17:0]        mirror_difference;
    logic [25:0]        scaled_difference;
    logic [15:0]        phase_delta;
    logic [16:0]        phase_distance;
    logic               shape_fail;
    logic               symmetry_fail;
    logic               phase_fail;
    logic [5:0]         check_tap;
    logic [N_TAPS-1:0]  fail_work;

    assign peak_select     = (check_count == 8'd0);
    assign peak_reference  = peak_select ? cordic_magnitude : peak_work_mag;
    assign phase_reference = peak_select ? cordic_phase : peak_work_phase;

    assign scaled_mag     = {1'b0, cordic_magnitude, 7'd0};
    assign lower_bound    = {18'd0, mask_q[7:0]} * {8'd0, peak_reference};
    assign upper_bound    = {18'd0, mask_q[15:8]} * {8'd0, peak_reference};
    assign symmetry_bound = {18'd0, mask_q[23:16]} * {8'd0, peak_reference};
    assign shape_fail     = (scaled_mag < lower_bound) | (scaled_mag > upper_bound);

    assign mirror_difference = (cordic_magnitude > previous_mag) ? (cordic_magnitude - previous_mag)
                                                                 : (previous_mag - cordic_magnitude);
    assign scaled_difference = {1'b0, mirror_difference, 7'd0};
    assign symmetry_fail     = ~check_count[0] & ~peak_select & (scaled_difference > symmetry_bound);

    assign phase_delta    = cordic_phase - phase_reference;
    assign phase_distance = phase_delta[15] ? (17'd65536 - {1'b0, phase_delta}) : {1'b0, phase_delta};
    assign phase_fail     = phase_distance > {1'b0, mask_q[31:24], 8'd0};

    assign check_tap = order_tap(check_count[5:0]);

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            check_count     <= '0;
            peak_work_mag   <= '0;
            peak_work_phase <= '0;
            previous_mag    <= '0;
            fail_work       <= '0;
            tap_done        <= 1'b0;
        end else begin
            tap_done <= cordic_valid & (check_count == LAST_TAP);

            if (spec_start || tap_start) begin
                check_count <= '0;
            end else if (level_valid[2] || cordic_valid) begin
                check_count <= check_count + 8'd1;
            end

            if (tap_start) begin
                fail_work <= '0;
            end else if (cordic_valid) begin
                for (int k = 0; k < N_TAPS; k++) begin
                    if (check_tap == 6'(k)) begin
                        fail_work[k] <= shape_fail | symmetry_fail | phase_fail;
                    end
                end
            end

            if (cordic_valid) begin
                previous_mag <= cordic_magnitude;
            end

            if (cordic_valid && peak_select) begin
                peak_work_mag   <= cordic_magnitude;
                peak_work_phase <= cordic_phase;
            end
        end
    end

    // =========================================================================
    // Results and latency
    // =========================================================================

    // Every result of a job changes at the edge that ends the job. Enabling
    // clears them, unless a job ends at that very edge.
    logic [15:0]       spec_wait;
    logic [15:0]       tap_wait;
    logic [15:0]       spec_wait_next;
    logic [15:0]       tap_wait_next;
    logic [15:0]       latency_base;
    logic [15:0]       latency_job;
    logic [N_TAPS-1:0] tap_fail_taps;

    assign spec_wait_next = spec_wait + 16'd1;
    assign tap_wait_next  = tap_wait + 16'd1;
    assign latency_base   = enable_rise ? 16'd0 : latency_max;
    assign latency_job    = spec_done ? spec_wait_next : tap_wait_next;

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            spec_wait <= 16'd1;
            tap_wait  <= 16'd1;
        end else begin
            spec_wait <= spec_noticed ? spec_wait_next : 16'd1;
            tap_wait  <= tap_noticed ? tap_wait_next : 16'd1;
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            latency_max <= '0;
        end else if ((spec_done || tap_done) && latency_job > latency_base) begin
            latency_max <= latency_job;
        end else begin
            latency_max <= latency_base;
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            spec_fail       <= 1'b0;
            spec_fail_count <= '0;
            spec_first_fail <= '0;
        end else if (spec_done) begin
            spec_fail       <= (fail_count_work != 10'd0);
            spec_fail_count <= fail_count_work;
            spec_first_fail <= first_fail_work;
        end else if (enable_rise) begin
            spec_fail       <= 1'b0;
            spec_fail_count <= '0;
            spec_first_fail <= '0;
        end
    end

    always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
        if (!rst_div4_n) begin
            tap_fail      <= 1'b0;
            tap_fail_taps <= '0;
            tap_scale     <= '0;
            peak_mag      <= '0;
            peak_phase    <= '0;
        end else if (tap_done) begin
            tap_fail      <= (fail_work != '0);
            tap_fail_taps <= fail_work;
            tap_scale     <= scale;
            peak_mag      <= peak_work_mag;
            peak_phase    <= peak_work_phase;
        end else if (enable_rise) begin
            tap_fail      <= 1'b0;
            tap_fail_taps <= '0;
            tap_scale     <= '0;
            peak_mag      <= '0;
            peak_phase    <= '0;
        end
    end

    assign tap_fail_bits = 64'(tap_fail_taps);

    // =========================================================================
    // Assertions
    // =========================================================================

    /* verilator lint_off SYNCASYNCNET */
    a_one_job : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        !(spec_job_busy && tap_job_busy));

    a_spec_close_taken : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        spec_done |-> !spec_close_q);

    a_tap_close_taken : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        tap_done |-> !tap_close_q);

    a_pairs_in_job : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        pair_new |-> spec_job_busy);

    a_words_in_job : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        word_new |-> tap_job_busy);

    // A gated register never has a new value waiting while its gate is shut,
    // so it holds what a free-running register would hold.
    a_pair_gate : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        (pair_data != pair_q) |-> spec_gate_en);

    a_level_gate : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        ((level_1 != {power_level(pair_q[63:32]), power_level(pair_q[31:0])})
         || (level_2 != level_1) || (level_3 != level_2)) |-> spec_gate_en);

    a_word_gate : assert property (@(posedge clk_div4) disable iff (!rst_div4_n)
        (word_data != word_q) |-> tap_gate_en);

    /* verilator lint_on SYNCASYNCNET */

endmodule
