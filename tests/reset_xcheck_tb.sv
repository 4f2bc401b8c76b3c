// -----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Four-state check of control outputs around reset
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_xcheck_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    int rst_clk_cycles     = 16;
    int areset_aclk_cycles = 4;
    int window_cycles      = 400;
    int late_reset_cycles  = 0;
    string x_input         = "";

    // The ready flag crosses at most 40 clk cycles after rst_n rises, and the
    // handshake takes one more aclk cycle.
    localparam int      READY_QUIET_CYCLES = 16;
    localparam int      READY_LIMIT_CYCLES = 42;
    localparam int      HANDSHAKE_LIMIT    = 64;
    localparam [31:0]   ID_VALUE           = 32'h53514D01;
    localparam [1:0]    OKAY               = 2'b00;
    localparam [1:0]    SLVERR             = 2'b10;

    // =========================================================================
    // Clocks
    // =========================================================================

    // aclk toggles on clk rising edges in the same process, so that both
    // edges fall in one time step as they do at the chip's divider.
    logic clk = 1'b0;
    logic aclk = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        forever begin
            #4.25;
            clk  = 1'b1;
            aclk = ~aclk;
            #4.25;
            clk = 1'b0;
        end
    end

    initial begin
        forever begin
            #20.0;
            scan_clk = ~scan_clk;
        end
    end

    // =========================================================================
    // Inputs
    // =========================================================================

    logic        rst_n;
    logic        aresetn;

    logic [15:0] tap_pattern = 16'hACE1;
    logic [11:0] tap_i = '0;
    logic [11:0] tap_q = '0;
    logic        tap_chip_a = 1'b0;
    logic        tap_chip_b = 1'b0;
    logic        tap_epoch = 1'b0;
    int          epoch_count = 0;

    logic [15:0] s_axi_awaddr = '0;
    logic [2:0]  s_axi_awprot = '0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = 4'b1111;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_bready = 1'b1;
    logic [15:0] s_axi_araddr = '0;
    logic [2:0]  s_axi_arprot = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_rready = 1'b1;

    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;

    // Ports that a bad-input run drives X
    logic        x_bready = 1'b0;
    logic        x_arvalid = 1'b0;

    // Sample stream from a 16-bit LFSR, changed away from the sampling edge
    always @(negedge clk) begin
        tap_pattern <= {tap_pattern[14:0], tap_pattern[15] ^ tap_pattern[13] ^ tap_pattern[12] ^ tap_pattern[10]};
        tap_i       <= tap_pattern[11:0];
        tap_q       <= tap_pattern[15:4];
        tap_chip_a  <= tap_pattern[3];
        tap_chip_b  <= tap_pattern[9];
        epoch_count <= (epoch_count == 199) ? 0 : epoch_count + 1;
        tap_epoch   <= (epoch_count == 0);
    end

    // =========================================================================
    // Device
    // =========================================================================

    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        alarm;
    logic [7:0]  scan_out;

    manakin_sqm dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .tap_i         (tap_i),
        .tap_q         (tap_q),
        .tap_chip_a    (tap_chip_a),
        .tap_chip_b    (tap_chip_b),
        .tap_epoch     (tap_epoch),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (s_axi_awprot),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (x_bready ? 1'bx : s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (s_axi_arprot),
        .s_axi_arvalid (x_arvalid ? 1'bx : s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .alarm         (alarm),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Check windows
    // =========================================================================

    // The bench changes these flags only on clk falling edges, so every
    // check below sees settled values.
    bit checking = 1'b0;
    bit core_waking = 1'b0;
    int errors = 0;
    int edges_checked = 0;

    task automatic report(input string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $error("%0.2f ns: %s", $realtime, message);
        end
    endtask

    // =========================================================================
    // Known control outputs at every clk edge
    // =========================================================================

    wire [5:0] control = {s_axi_awready, s_axi_wready, s_axi_bvalid,
                          s_axi_arready, s_axi_rvalid, alarm};

    always @(posedge clk or negedge clk) begin
        if (checking) begin
            edges_checked = edges_checked + 1;
        end
    end

    control_known: assert property (@(posedge clk or negedge clk)
        checking |-> !$isunknown(control))
        else report($sformatf("control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b alarm %b",
                              $sampled(s_axi_awready), $sampled(s_axi_wready), $sampled(s_axi_bvalid),
                              $sampled(s_axi_arready), $sampled(s_axi_rvalid), $sampled(alarm)));

    // A valid that is itself unknown also needs a known response
    bresp_known: assert property (@(posedge clk or negedge clk)
        checking && s_axi_bvalid !== 1'b0 |-> !$isunknown(s_axi_bresp))
        else report($sformatf("s_axi_bresp %b with s_axi_bvalid %b", $sampled(s_axi_bresp), $sampled(s_axi_bvalid)));

    rresp_known: assert property (@(posedge clk or negedge clk)
        checking && s_axi_rvalid !== 1'b0 |-> !$isunknown(s_axi_rresp))
        else report($sformatf("s_axi_rresp %b with s_axi_rvalid %b", $sampled(s_axi_rresp), $sampled(s_axi_rvalid)));

    // =========================================================================
    // Reset levels
    // =========================================================================

    axi_reset_level: assert property (@(posedge clk or negedge clk)
        checking && aresetn === 1'b0 |->
            {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
             s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata} === '0)
        else report("AXI slave output not low while aresetn is low");

    core_reset_level: assert property (@(posedge clk or negedge clk)
        checking && rst_n === 1'b0 |->
            {s_axi_awready, s_axi_wready, s_axi_arready, alarm} === '0)
        else report($sformatf("awready %b wready %b arready %b alarm %b while rst_n is low",
                              $sampled(s_axi_awready), $sampled(s_axi_wready),
                              $sampled(s_axi_arready), $sampled(alarm)));

    // The core counts 16 clk cycles after its synchronizer releases, so no
    // ready can rise in the first 16 cycles after rst_n.
    core_waking_level: assert property (@(posedge clk or negedge clk)
        checking && core_waking |->
            {s_axi_awready, s_axi_wready, s_axi_arready} === '0)
        else report("AXI ready raised before the core can be ready");

    // Monitoring is never enabled, so no verdict can raise the alarm
    alarm_low: assert property (@(posedge clk or negedge clk)
        checking |-> alarm === 1'b0)
        else report($sformatf("alarm %b with monitoring off", $sampled(alarm)));

    // =========================================================================
    // AXI transfers
    // =========================================================================

    // Returns at the clk falling edge just before an aclk rising edge. Inputs
    // set here are sampled by that edge, and outputs read here are settled.
    task automatic before_aclk_edge();
        do begin
            @(negedge clk);
        end while (aclk !== 1'b0);
    endtask

    task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                            output logic [1:0] response, output int accept_cycles);
        int waited;

        s_axi_araddr  = address;
        s_axi_arvalid = 1'b1;
        accept_cycles = 0;
        #1.0;
        while (s_axi_arready !== 1'b1) begin
            if (accept_cycles == HANDSHAKE_LIMIT) begin
                report($sformatf("read of 0x%04h not accepted after %0d aclk cycles", address, HANDSHAKE_LIMIT));
                s_axi_arvalid = 1'b0;
                return;
            end
            before_aclk_edge();
            #1.0;
            accept_cycles = accept_cycles + 1;
        end
        before_aclk_edge();
        s_axi_arvalid = 1'b0;

        waited = 0;
        while (s_axi_rvalid !== 1'b1) begin
            if (waited == HANDSHAKE_LIMIT) begin
                report($sformatf("no read response for 0x%04h", address));
                return;
            end
            before_aclk_edge();
            waited = waited + 1;
        end
        data     = s_axi_rdata;
        response = s_axi_rresp;
        before_aclk_edge();
    endtask

    task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                             output logic [1:0] response);
        bit address_done;
        bit data_done;
        int waited;

        s_axi_awaddr  = address;
        s_axi_wdata   = data;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
        address_done  = 1'b0;
        data_done     = 1'b0;
        waited        = 0;
        #1.0;
        while (!(address_done && data_done)) begin
            if (waited == HANDSHAKE_LIMIT) begin
                report($sformatf("write of 0x%04h not accepted", address));
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
                return;
            end
            address_done = address_done || (s_axi_awready === 1'b1);
            data_done    = data_done || (s_axi_wready === 1'b1);
            before_aclk_edge();
            s_axi_awvalid = !address_done;
            s_axi_wvalid  = !data_done;
            #1.0;
            waited = waited + 1;
        end

        waited = 0;
        while (s_axi_bvalid !== 1'b1) begin
            if (waited == HANDSHAKE_LIMIT) begin
                report($sformatf("no write response for 0x%04h", address));
                return;
            end
            before_aclk_edge();
            waited = waited + 1;
        end
        response = s_axi_bresp;
        before_aclk_edge();
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    logic [31:0] read_data;
    logic [1:0]  response;
    int          accept_cycles;
    realtime     release_time;

    initial begin
        void'($value$plusargs("rst_clk_cycles=%d", rst_clk_cycles));
        void'($value$plusargs("areset_aclk_cycles=%d", areset_aclk_cycles));
        void'($value$plusargs("window=%d", window_cycles));
        void'($value$plusargs("late_reset=%d", late_reset_cycles));
        void'($value$plusargs("x_input=%s", x_input));

        case (x_input)
            "":              ;
            "s_axi_bready":  x_bready = 1'b1;
            "s_axi_arvalid": x_arvalid = 1'b1;
            default: begin
                $error("unknown +x_input=%s (s_axi_bready or s_axi_arvalid)", x_input);
                $display("FAIL");
                $finish;
            end
        endcase
        $display("rst_n low %0d clk, aresetn low %0d aclk, window %0d clk, late reset %0d clk, X input '%s'",
                 rst_clk_cycles, areset_aclk_cycles, window_cycles, late_reset_cycles, x_input);

        // Both resets low from power-up, or after late_reset cycles of a
        // design that has never been reset
        if (late_reset_cycles > 0) begin
            rst_n   = 1'b1;
            aresetn = 1'b1;
            @(negedge clk);
            checking = 1'b1;
            repeat (late_reset_cycles) @(negedge clk);
        end else begin
            #1.0;
        end
        rst_n   = 1'b0;
        aresetn = 1'b0;
        @(negedge clk);
        checking = 1'b1;

        fork
            begin
                repeat (areset_aclk_cycles) @(posedge aclk);
                @(negedge clk);
                aresetn = 1'b1;
            end
            begin
                repeat (rst_clk_cycles) @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
                release_time = $realtime;
                core_waking = 1'b1;
                repeat (READY_QUIET_CYCLES) @(negedge clk);
                core_waking = 1'b0;
            end
        join_none
        wait (rst_n === 1'b1);

        // A read presented in the first aclk cycle after rst_n rises. The
        // release falls on a clk falling edge, which may already be the last
        // one before an aclk edge.
        if (aclk !== 1'b0) begin
            before_aclk_edge();
        end
        axi_read(16'h0000, read_data, response, accept_cycles);
        $display("ID read accepted at aclk edge %0d after release: data 0x%08h resp %b",
                 accept_cycles + 1, read_data, response);
        if (2 * (accept_cycles + 1) > READY_LIMIT_CYCLES) begin
            report($sformatf("first read accepted %0d clk cycles after release", 2 * (accept_cycles + 1)));
        end
        if (read_data !== ID_VALUE || response !== OKAY) begin
            report($sformatf("ID read 0x%08h resp %b", read_data, response));
        end

        // A write response and an error response
        axi_write(16'h0004, 32'h0000_0000, response);
        if (response !== OKAY) begin
            report($sformatf("CTRL write resp %b", response));
        end
        axi_read(16'h0040, read_data, response, accept_cycles);
        if (read_data !== 32'h0 || response !== SLVERR) begin
            report($sformatf("unmapped read 0x%08h resp %b", read_data, response));
        end

        // Idle bus for the rest of the window
        while ($realtime < release_time + window_cycles * 8.5) begin
            @(negedge clk);
        end
        checking = 1'b0;
        @(negedge clk);

        $display("%0d clk edges checked, %0d errors", edges_checked, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #200_000;
        $error("watchdog: no end after 200 us");
        $display("FAIL");
        $finish;
    end

endmodule
