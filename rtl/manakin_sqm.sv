// -----------------------------------------------------------------------------
// manakin_sqm.sv  Signal quality monitor top level
// -----------------------------------------------------------------------------

module manakin_sqm #(
    parameter int N_TAPS = 24
) (
    // Sample tap
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] tap_i,
    input  logic [11:0] tap_q,
    input  logic        tap_chip_a,
    input  logic        tap_chip_b,
    input  logic        tap_epoch,

    // AXI4-Lite slave
    input  logic        aclk,
    input  logic        aresetn,
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  s_axi_awprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [2:0]  s_axi_arprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // Alarm
    output logic        alarm,

    // Scan
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    logic       clk_root;
    logic       clk_div2;
    logic       clk_div4;
    logic       aclk_root;
    logic       rst_clk_n;
    logic       rst_div2_n;
    logic       rst_div4_n;
    logic       rst_aclk_n;
    logic       srst_clk_n;
    logic       srst_aclk_n;
    logic       core_ready;
    logic       core_ready_aclk;

    sqm_clkrst u_clkrst (
        .clk             (clk),
        .aclk            (aclk),
        .scan_clk        (scan_clk),
        .scan_mode       (scan_mode),
        .rst_n           (rst_n),
        .aresetn         (aresetn),
        .clk_root        (clk_root),
        .clk_div2        (clk_div2),
        .clk_div4        (clk_div4),
        .aclk_root       (aclk_root),
        .rst_clk_n       (rst_clk_n),
        .rst_div2_n      (rst_div2_n),
        .rst_div4_n      (rst_div4_n),
        .rst_aclk_n      (rst_aclk_n),
        .srst_clk_n      (srst_clk_n),
        .srst_aclk_n     (srst_aclk_n),
        .core_ready      (core_ready),
        .core_ready_aclk (core_ready_aclk),
        .phase           ()
    );

    // Chains are stitched in the layout
    assign scan_out = 8'd0;

    // =========================================================================
    // Configuration and status
    // =========================================================================

    logic        cfg_enable;
    logic        cfg_hold;
    logic        cfg_code;
    logic [7:0]  cfg_snaps;
    logic [7:0]  cfg_epochs;

    logic        corr_busy;
    logic        corr_stopped;
    logic [15:0] tap_count;
    logic        tap_set;
    logic        tap_valid;
    logic        capture_busy;
    logic        capture_stopped;
    logic        fft_busy;
    logic        specavg_busy;
    logic [15:0] spec_count;
    logic        spec_valid;
    logic [12:0] snap_cycles_max;
    logic        metric_busy;
    logic        spec_fail;
    logic        tap_fail;
    logic [9:0]  spec_fail_count;
    logic [8:0]  spec_first_fail;
    logic [5:0]  tap_scale;
    logic [17:0] peak_mag;
    logic [15:0] peak_phase;
    logic [63:0] tap_fail_bits;
    logic [15:0] latency_max;

    // =========================================================================
    // Sample tap
    // =========================================================================

    logic [11:0]       bank_i;
    logic [11:0]       bank_q;
    logic [N_TAPS-1:0] bank_chips;
    logic              bank_epoch;
    logic              bank_first;
    logic              bank_run;

    sqm_tap #(
        .N_TAPS (N_TAPS)
    ) u_tap (
        .clk        (clk_root),
        .rst_n      (rst_clk_n),
        .tap_i      (tap_i),
        .tap_q      (tap_q),
        .tap_chip_a (tap_chip_a),
        .tap_chip_b (tap_chip_b),
        .tap_epoch  (tap_epoch),
        .cfg_enable (cfg_enable),
        .cfg_code   (cfg_code),
        .bank_i     (bank_i),
        .bank_q     (bank_q),
        .bank_chips (bank_chips),
        .bank_epoch (bank_epoch),
        .bank_first (bank_first),
        .bank_run   (bank_run)
    );

    // =========================================================================
    // Correlator
    // =========================================================================

    logic        avg_en;
    logic        avg_we;
    logic [7:0]  avg_addr;
    logic [63:0] avg_wdata;
    logic [63:0] avg_rdata;
    logic        tap_close;
    logic        tap_close_set;
    logic        tap_passes_done;
    logic        tap_job_busy;

    sqm_corr #(
        .N_TAPS (N_TAPS)
    ) u_corr (
        .clk             (clk_root),
        .rst_clk_n       (rst_clk_n),
        .clk_div2        (clk_div2),
        .rst_div2_n      (rst_div2_n),
        .scan_en         (scan_en),
        .bank_i          (bank_i),
        .bank_q          (bank_q),
        .bank_chips      (bank_chips),
        .bank_epoch      (bank_epoch),
        .bank_first      (bank_first),
        .bank_run        (bank_run),
        .cfg_enable      (cfg_enable),
        .cfg_hold        (cfg_hold),
        .cfg_epochs      (cfg_epochs),
        .avg_en          (avg_en),
        .avg_we          (avg_we),
        .avg_addr        (avg_addr),
        .avg_wdata       (avg_wdata),
        .avg_rdata       (avg_rdata),
        .tap_close       (tap_close),
        .tap_close_set   (tap_close_set),
        .tap_passes_done (tap_passes_done),
        .tap_job_busy    (tap_job_busy),
        .corr_busy       (corr_busy),
        .corr_stopped    (corr_stopped),
        .tap_count       (tap_count),
        .tap_set         (tap_set),
        .tap_valid       (tap_valid)
    );

    // =========================================================================
    // Capture
    // =========================================================================

    logic        cap_we0;
    logic        cap_we1;
    logic [8:0]  cap_addr;
    logic [31:0] cap_wdata;
    logic        snap_req;
    logic        snap_bank;
    logic        snap_first;
    logic        snap_last;
    logic        snap_ack;

    sqm_capture u_capture (
        .clk             (clk_root),
        .rst_n           (rst_clk_n),
        .bank_i          (bank_i),
        .bank_q          (bank_q),
        .bank_first      (bank_first),
        .bank_run        (bank_run),
        .cfg_hold        (cfg_hold),
        .cfg_snaps       (cfg_snaps),
        .cap_we0         (cap_we0),
        .cap_we1         (cap_we1),
        .cap_addr        (cap_addr),
        .cap_wdata       (cap_wdata),
        .snap_req        (snap_req),
        .snap_bank       (snap_bank),
        .snap_first      (snap_first),
        .snap_last       (snap_last),
        .snap_ack        (snap_ack),
        .capture_busy    (capture_busy),
        .capture_stopped (capture_stopped)
    );

    // =========================================================================
    // FFT and spectrum averager
    // =========================================================================

    logic        capb_en;
    logic [8:0]  capb_addr;
    logic        capb_bank;
    logic [31:0] cap0_rdata;
    logic [31:0] cap1_rdata;
    logic        work0_en;
    logic        work0_we;
    logic [8:0]  work0_addr;
    logic [31:0] work0_wdata;
    logic [31:0] work0_rdata;
    logic        work1_en;
    logic        work1_we;
    logic [8:0]  work1_addr;
    logic [31:0] work1_wdata;
    logic [31:0] work1_rdata;
    logic        twid_en;
    logic [7:0]  twid_addr;
    logic [31:0] twid_rdata;

    logic        stream_start;
    logic        stream_valid;
    logic        stream_end;
    logic        stream_first;
    logic        stream_last;
    logic [8:0]  stream_index;
    logic [31:0] stream_data;

    sqm_fft u_fft (
        .clk_div2     (clk_div2),
        .rst_n        (rst_div2_n),
        .snap_req     (snap_req),
        .snap_bank    (snap_bank),
        .snap_first   (snap_first),
        .snap_last    (snap_last),
        .snap_ack     (snap_ack),
        .capb_en      (capb_en),
        .capb_addr    (capb_addr),
        .capb_bank    (capb_bank),
        .cap0_rdata   (cap0_rdata),
        .cap1_rdata   (cap1_rdata),
        .work0_en     (work0_en),
        .work0_we     (work0_we),
        .work0_addr   (work0_addr),
        .work0_wdata  (work0_wdata),
        .work0_rdata  (work0_rdata),
        .work1_en     (work1_en),
        .work1_we     (work1_we),
        .work1_addr   (work1_addr),
        .work1_wdata  (work1_wdata),
        .work1_rdata  (work1_rdata),
        .twid_en      (twid_en),
        .twid_addr    (twid_addr),
        .twid_rdata   (twid_rdata),
        .fft_busy     (fft_busy),
        .stream_start (stream_start),
        .stream_valid (stream_valid),
        .stream_end   (stream_end),
        .stream_first (stream_first),
        .stream_last  (stream_last),
        .stream_index (stream_index),
        .stream_data  (stream_data)
    );

    logic        specavg_speca_en;
    logic [8:0]  specavg_speca_addr;
    logic        specb_we;
    logic [8:0]  specb_addr;
    logic [31:0] specb_wdata;
    logic [31:0] spec_a_rdata;
    logic        spec_close;
    logic        spec_job_busy;

    sqm_specavg u_specavg (
        .clk_div2        (clk_div2),
        .rst_n           (rst_div2_n),
        .cfg_enable      (cfg_enable),
        .stream_start    (stream_start),
        .stream_valid    (stream_valid),
        .stream_end      (stream_end),
        .stream_first    (stream_first),
        .stream_last     (stream_last),
        .stream_index    (stream_index),
        .stream_data     (stream_data),
        .speca_en        (specavg_speca_en),
        .speca_addr      (specavg_speca_addr),
        .speca_rdata     (spec_a_rdata),
        .specb_we        (specb_we),
        .specb_addr      (specb_addr),
        .specb_wdata     (specb_wdata),
        .spec_close      (spec_close),
        .spec_job_busy   (spec_job_busy),
        .specavg_busy    (specavg_busy),
        .spec_count      (spec_count),
        .spec_valid      (spec_valid),
        .snap_cycles_max (snap_cycles_max)
    );

    // =========================================================================
    // Metric engine
    // =========================================================================

    logic        avgr_en;
    logic [7:0]  avgr_addr;
    logic        avgr_grant;
    logic        metric_speca_en;
    logic [8:0]  metric_speca_addr;
    logic        mask_en;
    logic [8:0]  mask_addr;
    logic [31:0] mask_rdata;

    sqm_metric #(
        .N_TAPS (N_TAPS)
    ) u_metric (
        .clk_div4        (clk_div4),
        .rst_div4_n      (rst_div4_n),
        .scan_en         (scan_en),
        .clk_div2        (clk_div2),
        .rst_div2_n      (rst_div2_n),
        .cfg_enable      (cfg_enable),
        .spec_close      (spec_close),
        .spec_job_busy   (spec_job_busy),
        .tap_close       (tap_close),
        .tap_close_set   (tap_close_set),
        .tap_passes_done (tap_passes_done),
        .tap_job_busy    (tap_job_busy),
        .avgr_en         (avgr_en),
        .avgr_addr       (avgr_addr),
        .avgr_grant      (avgr_grant),
        .avg_rdata       (avg_rdata),
        .speca_en        (metric_speca_en),
        .speca_addr      (metric_speca_addr),
        .speca_rdata     (spec_a_rdata),
        .mask_en         (mask_en),
        .mask_addr       (mask_addr),
        .mask_rdata      (mask_rdata),
        .spec_fail       (spec_fail),
        .tap_fail        (tap_fail),
        .spec_fail_count (spec_fail_count),
        .spec_first_fail (spec_first_fail),
        .tap_scale       (tap_scale),
        .peak_mag        (peak_mag),
        .peak_phase      (peak_phase),
        .tap_fail_bits   (tap_fail_bits),
        .latency_max     (latency_max),
        .metric_busy     (metric_busy)
    );

    // =========================================================================
    // AXI4-Lite slave and register file
    // =========================================================================

    logic        axi_req;
    logic        axi_write;
    logic [15:0] axi_addr;
    logic [31:0] axi_wdata;
    logic        axi_strobe_ok;
    logic        regs_ack;
    logic        regs_error;
    logic [31:0] regs_rdata;

    sqm_axi u_axi (
        .aclk            (aclk_root),
        .rst_aclk_n      (rst_aclk_n),
        .srst_aclk_n     (srst_aclk_n),
        .core_ready_aclk (core_ready_aclk),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .axi_req         (axi_req),
        .axi_write       (axi_write),
        .axi_addr        (axi_addr),
        .axi_wdata       (axi_wdata),
        .axi_strobe_ok   (axi_strobe_ok),
        .regs_ack        (regs_ack),
        .regs_error      (regs_error),
        .regs_rdata      (regs_rdata)
    );

    logic        div2_req;
    logic        div2_req_we;
    logic [1:0]  div2_req_target;
    logic [8:0]  div2_req_addr;
    logic [31:0] div2_req_wdata;
    logic        div2_req_high;
    logic        div2_ack;
    logic [31:0] div2_ack_rdata;
    logic        div4_req;
    logic        div4_req_we;
    logic [1:0]  div4_req_target;
    logic [8:0]  div4_req_addr;
    logic [31:0] div4_req_wdata;
    logic        div4_req_high;
    logic        div4_ack;
    logic [31:0] div4_ack_rdata;

    sqm_regs #(
        .N_TAPS (N_TAPS)
    ) u_regs (
        .clk             (clk_root),
        .rst_clk_n       (rst_clk_n),
        .srst_clk_n      (srst_clk_n),
        .core_ready      (core_ready),
        .axi_req         (axi_req),
        .axi_write       (axi_write),
        .axi_addr        (axi_addr),
        .axi_wdata       (axi_wdata),
        .axi_strobe_ok   (axi_strobe_ok),
        .regs_ack        (regs_ack),
        .regs_error      (regs_error),
        .regs_rdata      (regs_rdata),
        .cfg_enable      (cfg_enable),
        .cfg_hold        (cfg_hold),
        .cfg_code        (cfg_code),
        .cfg_snaps       (cfg_snaps),
        .cfg_epochs      (cfg_epochs),
        .corr_busy       (corr_busy),
        .corr_stopped    (corr_stopped),
        .tap_count       (tap_count),
        .tap_set         (tap_set),
        .tap_valid       (tap_valid),
        .capture_busy    (capture_busy),
        .capture_stopped (capture_stopped),
        .fft_busy        (fft_busy),
        .specavg_busy    (specavg_busy),
        .spec_count      (spec_count),
        .spec_valid      (spec_valid),
        .snap_cycles_max (snap_cycles_max),
        .metric_busy     (metric_busy),
        .spec_fail       (spec_fail),
        .tap_fail        (tap_fail),
        .spec_fail_count (spec_fail_count),
        .spec_first_fail (spec_first_fail),
        .tap_scale       (tap_scale),
        .peak_mag        (peak_mag),
        .peak_phase      (peak_phase),
        .tap_fail_bits   (tap_fail_bits),
        .latency_max     (latency_max),
        .div2_req        (div2_req),
        .div2_req_we     (div2_req_we),
        .div2_req_target (div2_req_target),
        .div2_req_addr   (div2_req_addr),
        .div2_req_wdata  (div2_req_wdata),
        .div2_req_high   (div2_req_high),
        .div2_ack        (div2_ack),
        .div2_ack_rdata  (div2_ack_rdata),
        .div4_req        (div4_req),
        .div4_req_we     (div4_req_we),
        .div4_req_target (div4_req_target),
        .div4_req_addr   (div4_req_addr),
        .div4_req_wdata  (div4_req_wdata),
        .div4_req_high   (div4_req_high),
        .div4_ack        (div4_ack),
        .div4_ack_rdata  (div4_ack_rdata),
        .alarm           (alarm)
    );

    // =========================================================================
    // Memory agents
    // =========================================================================

    logic        agent2_en;
    logic        agent2_we;
    logic [1:0]  agent2_target;
    logic [8:0]  agent2_addr;
    logic [31:0] agent2_wdata;
    logic        agent4_en;
    logic        agent4_we;
    logic [8:0]  agent4_addr;
    logic [31:0] agent4_wdata;

    sqm_memagent u_agent_div2 (
        .clk        (clk_div2),
        .rst_n      (rst_div2_n),
        .req        (div2_req),
        .req_we     (div2_req_we),
        .req_target (div2_req_target),
        .req_addr   (div2_req_addr),
        .req_wdata  (div2_req_wdata),
        .req_high   (div2_req_high),
        .ack        (div2_ack),
        .ack_rdata  (div2_ack_rdata),
        .mem_en     (agent2_en),
        .mem_we     (agent2_we),
        .mem_target (agent2_target),
        .mem_addr   (agent2_addr),
        .mem_wdata  (agent2_wdata),
        .mem_high   (),
        .rdata0     (twid_rdata),
        .rdata1     (spec_a_rdata),
        .rdata_wide (avg_rdata)
    );

    sqm_memagent u_agent_div4 (
        .clk        (clk_div4),
        .rst_n      (rst_div4_n),
        .req        (div4_req),
        .req_we     (div4_req_we),
        .req_target (div4_req_target),
        .req_addr   (div4_req_addr),
        .req_wdata  (div4_req_wdata),
        .req_high   (div4_req_high),
        .ack        (div4_ack),
        .ack_rdata  (div4_ack_rdata),
        .mem_en     (agent4_en),
        .mem_we     (agent4_we),
        .mem_target (),
        .mem_addr   (agent4_addr),
        .mem_wdata  (agent4_wdata),
        .mem_high   (),
        .rdata0     (mask_rdata),
        .rdata1     (32'd0),
        .rdata_wide (64'd0)
    );

    // =========================================================================
    // Memories
    // =========================================================================

    // Capture banks, port A on clk, port B on clk_div2
    logic cap0_b_en;
    logic cap1_b_en;

    assign cap0_b_en = capb_en & ~capb_bank;
    assign cap1_b_en = capb_en & capb_bank;

    sram_2p_512x32 u_cap0 (
        .a_clk   (clk_root),
        .a_en    (cap_we0),
        .a_we    (cap_we0),
        .a_addr  (cap_addr),
        .a_wdata (cap_wdata),
        .a_rdata (),
        .b_clk   (clk_div2),
        .b_en    (cap0_b_en),
        .b_we    (1'b0),
        .b_addr  (capb_addr),
        .b_wdata (32'd0),
        .b_rdata (cap0_rdata)
    );

    sram_2p_512x32 u_cap1 (
        .a_clk   (clk_root),
        .a_en    (cap_we1),
        .a_we    (cap_we1),
        .a_addr  (cap_addr),
        .a_wdata (cap_wdata),
        .a_rdata (),
        .b_clk   (clk_div2),
        .b_en    (cap1_b_en),
        .b_we    (1'b0),
        .b_addr  (capb_addr),
        .b_wdata (32'd0),
        .b_rdata (cap1_rdata)
    );

    // Working banks
    sram_1p_512x32 u_work0 (
        .clk   (clk_div2),
        .en    (work0_en),
        .we    (work0_we),
        .addr  (work0_addr),
        .wdata (work0_wdata),
        .rdata (work0_rdata)
    );

    sram_1p_512x32 u_work1 (
        .clk   (clk_div2),
        .en    (work1_en),
        .we    (work1_we),
        .addr  (work1_addr),
        .wdata (work1_wdata),
        .rdata (work1_rdata)
    );

    // Twiddle table, FFT first
    logic        twid_agent;
    logic        twid_mem_en;
    logic        twid_mem_we;
    logic [7:0]  twid_mem_addr;

    assign twid_agent    = agent2_en & (agent2_target == 2'd0);
    assign twid_mem_en   = twid_en | twid_agent;
    assign twid_mem_we   = ~twid_en & twid_agent & agent2_we;
    assign twid_mem_addr = twid_en ? twid_addr : agent2_addr[7:0];

    sram_1p_256x32 u_twid (
        .clk   (clk_div2),
        .en    (twid_mem_en),
        .we    (twid_mem_we),
        .addr  (twid_mem_addr),
        .wdata (agent2_wdata),
        .rdata (twid_rdata)
    );

    // Spectrum bank, port A reads by averager, metric engine, agent
    logic       spec_agent;
    logic       spec_a_en;
    logic [8:0] spec_a_addr;

    assign spec_agent = agent2_en & ~agent2_we & (agent2_target == 2'd1);
    assign spec_a_en  = specavg_speca_en | metric_speca_en | spec_agent;

    always_comb begin
        if (specavg_speca_en) begin
            spec_a_addr = specavg_speca_addr;
        end else if (metric_speca_en) begin
            spec_a_addr = metric_speca_addr;
        end else begin
            spec_a_addr = agent2_addr;
        end
    end

    sram_2p_512x32 u_spec (
        .a_clk   (clk_div2),
        .a_en    (spec_a_en),
        .a_we    (1'b0),
        .a_addr  (spec_a_addr),
        .a_wdata (32'd0),
        .a_rdata (spec_a_rdata),
        .b_clk   (clk_div2),
        .b_en    (specb_we),
        .b_we    (specb_we),
        .b_addr  (specb_addr),
        .b_wdata (specb_wdata),
        .b_rdata ()
    );

    // Mask bank, metric engine first
    logic       mask_mem_en;
    logic       mask_mem_we;
    logic [8:0] mask_mem_addr;

    assign mask_mem_en   = mask_en | agent4_en;
    assign mask_mem_we   = ~mask_en & agent4_en & agent4_we;
    assign mask_mem_addr = mask_en ? mask_addr : agent4_addr;

    sram_1p_512x32 u_mask (
        .clk   (clk_div4),
        .en    (mask_mem_en),
        .we    (mask_mem_we),
        .addr  (mask_mem_addr),
        .wdata (agent4_wdata),
        .rdata (mask_rdata)
    );

    // Averages, add passes first, then metric engine, then agent
    logic       avg_agent;
    logic       avg_mem_en;
    logic       avg_mem_we;
    logic [7:0] avg_mem_addr;

    assign avgr_grant = ~avg_en;
    assign avg_agent  = agent2_en & ~agent2_we & (agent2_target == 2'd2);
    assign avg_mem_en = avg_en | avgr_en | avg_agent;
    assign avg_mem_we = avg_en & avg_we;

    always_comb begin
        if (avg_en) begin
            avg_mem_addr = avg_addr;
        end else if (avgr_en) begin
            avg_mem_addr = avgr_addr;
        end else begin
            avg_mem_addr = agent2_addr[7:0];
        end
    end

    sram_1p_256x64 u_avg (
        .clk   (clk_div2),
        .en    (avg_mem_en),
        .we    (avg_mem_we),
        .addr  (avg_mem_addr),
        .wdata (avg_wdata),
        .rdata (avg_rdata)
    );

endmodule
