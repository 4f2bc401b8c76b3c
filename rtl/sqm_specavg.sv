// -----------------------------------------------------------------------------
// sqm_specavg.sv  Bin power accumulation into the spectrum bank
// -----------------------------------------------------------------------------

module sqm_specavg (
    input  logic        clk_div2,
    input  logic        rst_n,
    input  logic        cfg_enable,

    input  logic        stream_start,
    input  logic        stream_valid,
    input  logic        stream_end,
    input  logic        stream_first,
    input  logic        stream_last,
    input  logic [8:0]  stream_index,
    input  logic [31:0] stream_data,

    output logic        speca_en,
    output logic [8:0]  speca_addr,
    input  logic [31:0] speca_rdata,
    output logic        specb_we,
    output logic [8:0]  specb_addr,
    output logic [31:0] specb_wdata,

    output logic        spec_close,
    input  logic        spec_job_busy,
    output logic        specavg_busy,
    output logic [15:0] spec_count,
    output logic        spec_valid,
    output logic [12:0] snap_cycles_max
);

    // =========================================================================
    // Bin power
    // =========================================================================

    logic signed [15:0] bin_re;
    logic signed [15:0] bin_im;
    logic signed [31:0] square_re;
    logic signed [31:0] square_im;
    logic [31:0]        bin_power;
    logic [8:0]         bin;

    assign bin_re    = signed'(stream_data[31:16]);
    assign bin_im    = signed'(stream_data[15:0]);
    assign square_re = bin_re * bin_re;
    assign square_im = bin_im * bin_im;
    assign bin_power = unsigned'(square_re) + unsigned'(square_im);

    // Stage 9 output p is bin bitreverse9(p)
    always_comb begin
        for (int i = 0; i < 9; i++) begin
            bin[i] = stream_index[8 - i];
        end
    end

    // =========================================================================
    // Read, add and write pipeline
    // =========================================================================

    logic [2:0]  beat_valid;
    logic [2:0]  beat_first;
    logic [2:0]  beat_end;
    logic [2:0]  beat_last;
    logic [8:0]  read_bin;
    logic [8:0]  held_bin;
    logic [31:0] power_read;
    logic [31:0] power_held;
    logic [31:0] power_add;
    logic [31:0] stored_power;
    logic [32:0] power_sum;
    logic        write_end;
    logic        write_close;

    assign power_sum = {1'b0, stored_power} + {1'b0, power_add};

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid  <= '0;
            beat_first  <= '0;
            beat_end    <= '0;
            beat_last   <= '0;
            speca_en    <= 1'b0;
            specb_we    <= 1'b0;
            write_end   <= 1'b0;
            write_close <= 1'b0;
        end else begin
            beat_valid  <= {beat_valid[1:0], stream_valid};
            beat_first  <= {beat_first[1:0], stream_first};
            beat_end    <= {beat_end[1:0], stream_valid && stream_end};
            beat_last   <= {beat_last[1:0], stream_last};
            speca_en    <= stream_valid && !stream_first;
            specb_we    <= beat_valid[2];
            write_end   <= beat_end[2];
            write_close <= beat_end[2] && beat_last[2];
        end
    end

    always_ff @(posedge clk_div2) begin
        if (stream_valid) begin
            speca_addr <= bin;
        end
        read_bin     <= speca_addr;
        held_bin     <= read_bin;
        power_read   <= bin_power;
        power_held   <= power_read;
        power_add    <= power_held;
        stored_power <= speca_rdata;
        if (beat_valid[2]) begin
            specb_addr <= held_bin;
            if (beat_first[2]) begin
                specb_wdata <= power_add;
            end else if (power_sum[32]) begin
                specb_wdata <= 32'hFFFF_FFFF;
            end else begin
                specb_wdata <= power_sum[31:0];
            end
        end
    end

    // =========================================================================
    // Snapshot cycles
    // =========================================================================

    // Counts both the first capture-bank read and the last spectrum write
    logic        enable_sync;
    logic        enable_seen;
    logic        enable_rise;
    logic        snapshot_active;
    logic [12:0] cycle_count;

    assign enable_rise = enable_sync && !enable_seen;

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            enable_sync     <= 1'b0;
            enable_seen     <= 1'b0;
            snapshot_active <= 1'b0;
            cycle_count     <= '0;
            snap_cycles_max <= '0;
        end else begin
            enable_sync <= cfg_enable;
            enable_seen <= enable_sync;

            if (stream_start) begin
                snapshot_active <= 1'b1;
            end else if (write_end) begin
                snapshot_active <= 1'b0;
            end

            if (stream_start) begin
                cycle_count <= 13'd2;
            end else if (snapshot_active) begin
                cycle_count <= cycle_count + 13'd1;
            end

            if (enable_rise) begin
                snap_cycles_max <= '0;
            end else if (write_end && cycle_count > snap_cycles_max) begin
                snap_cycles_max <= cycle_count;
            end
        end
    end

    // =========================================================================
    // Interval close
    // =========================================================================

    logic job_busy_sync;

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            job_busy_sync <= 1'b0;
            spec_close    <= 1'b0;
            spec_count    <= '0;
            spec_valid    <= 1'b0;
            specavg_busy  <= 1'b0;
        end else begin
            job_busy_sync <= spec_job_busy;

            if (write_close) begin
                spec_close <= 1'b1;
            end else if (job_busy_sync) begin
                spec_close <= 1'b0;
            end

            if (enable_rise) begin
                spec_count <= '0;
                spec_valid <= 1'b0;
            end else if (write_close) begin
                spec_count <= spec_count + 16'd1;
                spec_valid <= 1'b1;
            end

            specavg_busy <= stream_start || (snapshot_active && !write_end) || write_close || (spec_close && !job_busy_sync);
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    /* verilator lint_off SYNCASYNCNET */
    // The metric engine has finished the previous spectrum job
    assert property (@(posedge clk_div2) disable iff (!rst_n)
        write_close |-> !spec_close && !job_busy_sync);

    // Snapshot budget of 4,752 clk_div2 cycles
    assert property (@(posedge clk_div2) disable iff (!rst_n)
        write_end |-> cycle_count <= 13'd4752);

    /* verilator lint_on SYNCASYNCNET */

endmodule
