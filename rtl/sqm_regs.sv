// -----------------------------------------------------------------------------
// sqm_regs.sv  Register file, status and memory windows
// -----------------------------------------------------------------------------

module sqm_regs #(
    parameter int N_TAPS = 24
) (
    input  logic        clk,
    input  logic        rst_clk_n,
    input  logic        srst_clk_n,
    input  logic        core_ready,

    // Requests from the AXI slave
    input  logic        axi_req,
    input  logic        axi_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] axi_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] axi_wdata,
    input  logic        axi_strobe_ok,
    output logic        regs_ack,
    output logic        regs_error,
    output logic [31:0] regs_rdata,

    // Configuration
    output logic        cfg_enable,
    output logic        cfg_hold,
    output logic        cfg_code,
    output logic [7:0]  cfg_snaps,
    output logic [7:0]  cfg_epochs,

    // Status
    input  logic        corr_busy,
    input  logic        corr_stopped,
    input  logic [15:0] tap_count,
    input  logic        tap_set,
    input  logic        tap_valid,
    input  logic        capture_busy,
    input  logic        capture_stopped,
    input  logic        fft_busy,
    input  logic        specavg_busy,
    input  logic [15:0] spec_count,
    input  logic        spec_valid,
    input  logic [12:0] snap_cycles_max,
    input  logic        metric_busy,
    input  logic        spec_fail,
    input  logic        tap_fail,
    input  logic [9:0]  spec_fail_count,
    input  logic [8:0]  spec_first_fail,
    input  logic [5:0]  tap_scale,
    input  logic [17:0] peak_mag,
    input  logic [15:0] peak_phase,
    input  logic [63:0] tap_fail_bits,
    input  logic [15:0] latency_max,

    // Memory agent on clk_div2
    output logic        div2_req,
    output logic        div2_req_we,
    output logic [1:0]  div2_req_target,
    output logic [8:0]  div2_req_addr,
    output logic [31:0] div2_req_wdata,
    output logic        div2_req_high,
    input  logic        div2_ack,
    input  logic [31:0] div2_ack_rdata,

    // Memory agent on clk_div4
    output logic        div4_req,
    output logic        div4_req_we,
    output logic [1:0]  div4_req_target,
    output logic [8:0]  div4_req_addr,
    output logic [31:0] div4_req_wdata,
    output logic        div4_req_high,
    input  logic        div4_ack,
    input  logic [31:0] div4_ack_rdata,

    output logic        alarm
);

    localparam logic [31:0] BLOCK_ID = 32'h5351_4D01;

    localparam logic [1:0] TARGET_TWID = 2'd0;
    localparam logic [1:0] TARGET_SPEC = 2'd1;
    localparam logic [1:0] TARGET_AVG  = 2'd2;

    // =========================================================================
    // Status
    // =========================================================================

    logic held;
    logic held_now;
    logic busy;

    assign held_now = cfg_enable & cfg_hold & capture_stopped & corr_stopped
                    & ~capture_busy & ~corr_busy & ~fft_busy & ~specavg_busy & ~metric_busy;

    assign busy = (cfg_enable & ~held) | corr_busy | capture_busy | fft_busy | specavg_busy | metric_busy;

    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            held <= 1'b0;
        end else begin
            held <= cfg_enable & (held | held_now);
        end
    end

    // =========================================================================
    // Alarm
    // =========================================================================

    // The units in the divided domains clear their results up to three
    // clk_div4 cycles after ENABLE rises. For 32 clk cycles from then the
    // alarm ignores the verdicts and no request is taken, so that no stale
    // result is seen.
    logic       enable_q;
    logic [4:0] settle_count;
    logic       settling;

    assign settling = (settle_count != 5'd0);

    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            enable_q     <= 1'b0;
            settle_count <= 5'd0;
            alarm        <= 1'b0;
        end else begin
            enable_q <= cfg_enable;
            if (cfg_enable && !enable_q) begin
                settle_count <= 5'd31;
                alarm        <= 1'b0;
            end else if (settling) begin
                settle_count <= settle_count - 5'd1;
                alarm        <= 1'b0;
            end else begin
                alarm <= spec_fail | tap_fail;
            end
        end
    end

    // =========================================================================
    // Address decode
    // =========================================================================

    logic       in_regs;
    logic       in_twid;
    logic       in_mask;
    logic       in_spec;
    logic       in_avg;
    logic       in_window;
    logic [3:0] reg_index;

    assign in_regs   = (axi_addr[15:6] == 10'd0);
    assign in_twid   = (axi_addr[15:10] == 6'b000100);
    assign in_mask   = (axi_addr[15:11] == 5'b00100);
    assign in_spec   = (axi_addr[15:11] == 5'b01000);
    assign in_avg    = (axi_addr[15:11] == 5'b10000);
    assign in_window = in_twid | in_mask | in_spec | in_avg;
    assign reg_index = axi_addr[5:2];

    // =========================================================================
    // Register read data
    // =========================================================================

    logic        snaps_zero;
    logic        epochs_zero;
    logic [31:0] reg_rdata;
    logic [7:0]  status_word;

    assign status_word = {spec_valid, tap_valid, tap_set, alarm, tap_fail, spec_fail, held, busy};

    always_comb begin
        case (reg_index)
            4'h0:    reg_rdata = BLOCK_ID;
            4'h1:    reg_rdata = {29'd0, cfg_code, cfg_hold, cfg_enable};
            4'h2:    reg_rdata = {24'd0, status_word};
            4'h3:    reg_rdata = {24'd0, snaps_zero ? 8'd0 : cfg_snaps};
            4'h4:    reg_rdata = {24'd0, epochs_zero ? 8'd0 : cfg_epochs};
            4'h5:    reg_rdata = {16'd0, spec_count};
            4'h6:    reg_rdata = {16'd0, tap_count};
            4'h7:    reg_rdata = {7'd0, spec_first_fail, 6'd0, spec_fail_count};
            4'h8:    reg_rdata = {26'd0, tap_scale};
            4'h9:    reg_rdata = {14'd0, peak_mag};
            4'hA:    reg_rdata = {16'd0, peak_phase};
            4'hB:    reg_rdata = tap_fail_bits[31:0];
            4'hC:    reg_rdata = tap_fail_bits[63:32];
            4'hD:    reg_rdata = {19'd0, snap_cycles_max};
            4'hE:    reg_rdata = {16'd0, latency_max};
            default: reg_rdata = N_TAPS;
        endcase
    end

    // =========================================================================
    // Request handling
    // =========================================================================

    typedef enum logic [1:0] {
        IDLE,
        WINDOW,
        FINISH
    } state_t;

    state_t state;

    logic        start;
    logic        reg_write_ok;
    logic        window_ok;
    logic        request_error;
    logic        write_ctrl;
    logic        write_snaps;
    logic        write_epochs;
    logic        use_div4;
    logic        request_dropped;
    logic        window_ack;
    logic [31:0] window_rdata;

    // A new request waits until the last one has been released and both
    // agents have finished their own handshake.
    assign start = (state == IDLE) & axi_req & ~regs_ack & core_ready & ~settling & ~div2_ack & ~div4_ack;

    // ENABLE is not set again while the work of the last enable still runs,
    // because a new snapshot could then overtake a request that the FFT has
    // not taken yet and overwrite a capture bank that it still reads.
    logic enable_refused;

    assign enable_refused = axi_wdata[0] & ~cfg_enable & busy;
    assign write_ctrl     = in_regs & (reg_index == 4'h1) & ~enable_refused;
    assign write_snaps  = in_regs & (reg_index == 4'h3) & ~busy;
    assign write_epochs = in_regs & (reg_index == 4'h4) & ~busy;
    assign reg_write_ok = axi_strobe_ok & (write_ctrl | write_snaps | write_epochs);

    assign window_ok = ~busy & (axi_write ? (axi_strobe_ok & (in_twid | in_mask)) : in_window);

    always_comb begin
        if (axi_write) begin
            request_error = ~(reg_write_ok | window_ok);
        end else begin
            request_error = ~(in_regs | window_ok);
        end
    end

    // The clk_div4 agent serves the mask bank alone
    assign div4_req_target = 2'd0;
    assign div4_req_high   = 1'b0;

    assign window_ack   = use_div4 ? div4_ack : div2_ack;
    assign window_rdata = use_div4 ? div4_ack_rdata : div2_ack_rdata;

    // Configuration
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            cfg_enable  <= 1'b0;
            cfg_hold    <= 1'b0;
            cfg_code    <= 1'b0;
            cfg_snaps   <= 8'd1;
            cfg_epochs  <= 8'd1;
            snaps_zero  <= 1'b0;
            epochs_zero <= 1'b0;
        end else if (start && axi_write && axi_strobe_ok) begin
            if (write_ctrl) begin
                cfg_enable <= axi_wdata[0];
                cfg_hold   <= axi_wdata[1];
                cfg_code   <= axi_wdata[2];
            end
            if (write_snaps) begin
                cfg_snaps  <= (axi_wdata[7:0] == 8'd0) ? 8'd1 : axi_wdata[7:0];
                snaps_zero <= (axi_wdata[7:0] == 8'd0);
            end
            if (write_epochs) begin
                cfg_epochs  <= (axi_wdata[7:0] == 8'd0) ? 8'd1 : axi_wdata[7:0];
                epochs_zero <= (axi_wdata[7:0] == 8'd0);
            end
        end
    end

    // Sequencing and agent requests
    always_ff @(posedge clk or negedge rst_clk_n) begin
        if (!rst_clk_n) begin
            state           <= IDLE;
            use_div4        <= 1'b0;
            request_dropped <= 1'b0;
            div2_req        <= 1'b0;
            div2_req_we     <= 1'b0;
            div2_req_target <= TARGET_TWID;
            div2_req_addr   <= 9'd0;
            div2_req_wdata  <= 32'd0;
            div2_req_high   <= 1'b0;
            div4_req        <= 1'b0;
            div4_req_we     <= 1'b0;
            div4_req_addr   <= 9'd0;
            div4_req_wdata  <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    request_dropped <= 1'b0;
                    if (start) begin
                        if (window_ok) begin
                            state    <= WINDOW;
                            use_div4 <= in_mask;
                            if (in_mask) begin
                                div4_req       <= 1'b1;
                                div4_req_we    <= axi_write;
                                div4_req_addr  <= axi_addr[10:2];
                                div4_req_wdata <= axi_wdata;
                            end else begin
                                div2_req       <= 1'b1;
                                div2_req_we    <= axi_write;
                                div2_req_wdata <= axi_wdata;
                                div2_req_high  <= axi_addr[2];
                                if (in_twid) begin
                                    div2_req_target <= TARGET_TWID;
                                    div2_req_addr   <= {1'b0, axi_addr[9:2]};
                                end else if (in_spec) begin
                                    div2_req_target <= TARGET_SPEC;
                                    div2_req_addr   <= axi_addr[10:2];
                                end else begin
                                    div2_req_target <= TARGET_AVG;
                                    div2_req_addr   <= {1'b0, axi_addr[10:3]};
                                end
                            end
                        end else begin
                            state <= FINISH;
                        end
                    end
                end

                WINDOW: begin
                    // An aclk reset may withdraw the request while the access
                    // runs. The access still completes, without an answer.
                    if (!axi_req) begin
                        request_dropped <= 1'b1;
                    end
                    if (window_ack) begin
                        div2_req <= 1'b0;
                        div4_req <= 1'b0;
                        state    <= FINISH;
                    end
                end

                FINISH: begin
                    if (!axi_req || !regs_ack) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Answer to the AXI slave
    // These flops cross to aclk and are cleared only synchronously, so that a
    // core reset changes them at clk edges alone.
    always_ff @(posedge clk) begin
        if (!srst_clk_n) begin
            regs_ack   <= 1'b0;
            regs_error <= 1'b0;
            regs_rdata <= 32'd0;
        end else if (start && !window_ok) begin
            regs_ack   <= 1'b1;
            regs_error <= request_error;
            regs_rdata <= (request_error || axi_write) ? 32'd0 : reg_rdata;
        end else if (state == WINDOW && window_ack && !request_dropped && axi_req) begin
            regs_ack   <= 1'b1;
            regs_error <= 1'b0;
            regs_rdata <= axi_write ? 32'd0 : window_rdata;
        end else if (!axi_req) begin
            regs_ack <= 1'b0;
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    // No window access while the block is busy
    assert property (@(posedge clk) disable iff (!rst_clk_n)
        (div2_req || div4_req) |-> !cfg_enable || held);

    assert property (@(posedge clk) disable iff (!rst_clk_n)
        !(div2_req && div4_req));

endmodule
