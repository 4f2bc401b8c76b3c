// -----------------------------------------------------------------------------
// cap_port_modes_tb.sv  Mode changes where capture writes and reads could meet
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cap_port_modes_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam real CLK_PERIOD    = 8.5;
    localparam int  EPOCH_SAMPLES = 64;
    localparam int  WAIT_LIMIT    = 400;
    localparam int  ERROR_MAX     = 40;
    localparam int  WATCHDOG      = 600_000;

    // A stop or HOLD write whose response lands this many clk cycles or more
    // from the capture's last write of a snapshot has a defined outcome.
    localparam int  CLEAR_MARGIN  = 24;

    // Least length of an FFT in clk cycles, its 4,608 clk_div2 cycles of
    // butterflies without the drain
    localparam int  FFT_CYCLES    = 2 * 4608;

    localparam [15:0] CTRL           = 16'h0004;
    localparam [15:0] STATUS         = 16'h0008;
    localparam [15:0] SNAPS          = 16'h000C;
    localparam [15:0] EPOCHS         = 16'h0010;
    localparam [15:0] SPEC_COUNT     = 16'h0014;
    localparam [15:0] TAP_COUNT      = 16'h0018;
    localparam [15:0] N_TAPS         = 16'h003C;
    localparam [15:0] TWIDDLE_WINDOW = 16'h1000;
    localparam [15:0] MASK_WINDOW    = 16'h2000;

    localparam [31:0] ENABLE = 32'h1;
    localparam [31:0] HOLD   = 32'h2;

    localparam int BUSY       = 0;
    localparam int HELD       = 1;
    localparam int TAP_VALID  = 6;
    localparam int SPEC_VALID = 7;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // Open masks: spectrum bounds 0 to 255, tap lower 0, upper 255, sym 255, phase 128
    localparam [31:0] SPECTRUM_OPEN = 32'hFF00FF00;
    localparam [31:0] TAP_OPEN      = 32'h80FFFF00;

    // =========================================================================
    // Clocks
    // =========================================================================

    // aclk toggles on clk rising edges in the same process, as at the chip's
    // divider.
    logic clk      = 1'b0;
    logic aclk     = 1'b0;
    logic scan_clk = 1'b0;

    initial begin
        forever begin
            #(CLK_PERIOD / 2.0);
            clk  = 1'b1;
            aclk = ~aclk;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    int clk_edges = 0;

    always @(posedge clk) begin
        clk_edges = clk_edges + 1;
    end

    // =========================================================================
    // Device
    // =========================================================================

    logic        rst_n         = 1'b1;
    logic        aresetn       = 1'b1;
    logic [11:0] tap_i         = '0;
    logic [11:0] tap_q         = '0;
    logic        tap_chip_a    = 1'b0;
    logic        tap_chip_b    = 1'b0;
    logic        tap_epoch     = 1'b0;
    logic [15:0] s_axi_awaddr  = '0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata   = '0;
    logic        s_axi_wvalid  = 1'b0;
    logic [15:0] s_axi_araddr  = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        scan_mode     = 1'b1;

    wire         s_axi_awready;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    wire         alarm;
    wire  [7:0]  scan_out;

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
        .s_axi_awprot  (3'b000),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (4'hF),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (3'b000),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .alarm         (alarm),
        .scan_clk      (scan_clk),
        .scan_mode     (scan_mode),
        .scan_en       (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Results
    // =========================================================================

    int    errors = 0;
    string group  = "";

    task automatic finish_run();
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("%0d errors in group %s", errors, group);
            $error("capture port modes");
            $display("FAIL");
        end
        $finish;
    endtask

    task automatic fail(input string text);
        $display("ERROR %0.1f ns: %s", $realtime, text);
        errors = errors + 1;
        if (errors >= ERROR_MAX) begin
            finish_run();
        end
    endtask

    // =========================================================================
    // Sample tap
    // =========================================================================

    // A 64-chip code at one sample a chip, code A on I and code B on Q, with
    // a strobe on the first sample of every epoch. Short epochs let a restart
    // open its first snapshot within 64 samples of the enabling write.
    localparam logic [63:0] CODE_A = 64'hB4C3_1E7A_95D2_0F68;
    localparam logic [63:0] CODE_B = 64'h6A1F_D3B0_2C95_E847;

    int sample = 0;

    always @(negedge clk) begin
        automatic int index = sample % EPOCH_SAMPLES;
        tap_chip_a = CODE_A[index];
        tap_chip_b = CODE_B[index];
        tap_i      = tap_chip_a ? -12'sd600 : 12'sd600;
        tap_q      = tap_chip_b ? -12'sd300 : 12'sd300;
        tap_epoch  = index == 0;
        sample     = sample + 1;
    end

    // =========================================================================
    // AXI4-Lite master
    // =========================================================================

    // Valids change half a nanosecond after a clk falling edge that precedes
    // an aclk rising edge, and readies are sampled a quarter nanosecond later.
    task automatic aclk_step();
        do begin
            @(negedge clk);
            #0.5;
        end while (aclk != 1'b0);
    endtask

    task automatic axi_write(input [15:0] addr, input [31:0] data, output logic [1:0] resp);
        bit address_done;
        bit data_done;
        bit address_taken;
        bit data_taken;
        bit seen;
        int waited;
        resp         = 2'bxx;
        address_done = 1'b0;
        data_done    = 1'b0;
        waited       = 0;
        aclk_step();
        s_axi_awaddr  = addr;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wvalid  = 1'b1;
        while (!(address_done && data_done)) begin
            #0.25;
            address_taken = s_axi_awvalid && s_axi_awready;
            data_taken    = s_axi_wvalid && s_axi_wready;
            aclk_step();
            if (address_taken) begin
                s_axi_awvalid = 1'b0;
                address_done  = 1'b1;
            end
            if (data_taken) begin
                s_axi_wvalid = 1'b0;
                data_done    = 1'b1;
            end
            waited++;
            if (waited > WAIT_LIMIT) begin
                fail($sformatf("write 0x%08h to 0x%04h not accepted", data, addr));
                s_axi_awvalid = 1'b0;
                s_axi_wvalid  = 1'b0;
                return;
            end
        end

        waited = 0;
        forever begin
            #0.25;
            seen = s_axi_bvalid;
            if (seen) begin
                resp = s_axi_bresp;
            end
            aclk_step();
            if (seen) begin
                return;
            end
            waited++;
            if (waited > WAIT_LIMIT) begin
                fail($sformatf("no response to the write of 0x%08h to 0x%04h", data, addr));
                return;
            end
        end
    endtask

    task automatic axi_read(input [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
        bit taken;
        bit seen;
        int waited;
        resp   = 2'bxx;
        data   = 'x;
        waited = 0;
        aclk_step();
        s_axi_araddr  = addr;
        s_axi_arvalid = 1'b1;
        while (s_axi_arvalid) begin
            #0.25;
            taken = s_axi_arready;
            aclk_step();
            if (taken) begin
                s_axi_arvalid = 1'b0;
            end
            waited++;
            if (waited > WAIT_LIMIT) begin
                fail($sformatf("read of 0x%04h not accepted", addr));
                s_axi_arvalid = 1'b0;
                return;
            end
        end

        waited = 0;
        forever begin
            #0.25;
            seen = s_axi_rvalid;
            if (seen) begin
                resp = s_axi_rresp;
                data = s_axi_rdata;
            end
            aclk_step();
            if (seen) begin
                return;
            end
            waited++;
            if (waited > WAIT_LIMIT) begin
                fail($sformatf("no response to the read of 0x%04h", addr));
                return;
            end
        end
    endtask

    task automatic write_expect(input [15:0] addr, input [31:0] data, input [1:0] expected);
        logic [1:0] resp;
        axi_write(addr, data, resp);
        if (resp !== expected) begin
            fail($sformatf("write 0x%08h to 0x%04h: response %0d, expected %0d", data, addr, resp, expected));
        end
    endtask

    task automatic read_okay(input [15:0] addr, output logic [31:0] data);
        logic [1:0] resp;
        axi_read(addr, data, resp);
        if (resp !== OKAY) begin
            fail($sformatf("read 0x%04h: response %0d", addr, resp));
        end
    endtask

    // =========================================================================
    // Capture banks
    // =========================================================================

    // The port signals of u_cap0_port and u_cap1_port (specification, section
    // 13.2), sampled on clk falling edges, where the clk and clk_div2
    // registers that drive them are steady. A write and a request seen
    // together meet at the next clk edge, which a_port_conflict also flags.
    wire [1:0] bank_write = {dut.u_cap1_port.wr_en, dut.u_cap0_port.wr_en};
    wire [1:0] bank_read  = {dut.u_cap1_port.rd_req, dut.u_cap0_port.rd_req};
    wire [8:0] bank_addr [2];

    assign bank_addr[0] = dut.u_cap0_port.wr_addr;
    assign bank_addr[1] = dut.u_cap1_port.wr_addr;

    int conflicts = 0;
    int last_read [2] = '{-1_000_000, -1_000_000};
    int closest [2] = '{1_000_000, 1_000_000};
    int closest_run [2] = '{1_000_000, 1_000_000};

    always @(negedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (bank_write[bank] === 1'b1 && bank_read[bank] === 1'b1) begin
                conflicts = conflicts + 1;
                errors    = errors + 1;
                $display("%s", {$sformatf("CONFLICT bank %0d: capture write of word %0d", bank, bank_addr[bank]),
                    $sformatf(" and a stage-1 request at the clk edge after %0.1f ns", $realtime)});
            end
            if (bank_write[bank] === 1'b1 && clk_edges - last_read[bank] < closest[bank]) begin
                closest[bank] = clk_edges - last_read[bank];
            end
            if (bank_read[bank] === 1'b1) begin
                last_read[bank] = clk_edges;
            end
        end
    end

    // Closest approach of a capture write to the last stage-1 read of its bank
    task automatic report_closest(input string name);
        $display("  %s: closest capture write after a stage-1 read, bank 0 %0s, bank 1 %0s clk", name,
            closest[0] < 1_000_000 ? $sformatf("%0d", closest[0]) : "none",
            closest[1] < 1_000_000 ? $sformatf("%0d", closest[1]) : "none");
        for (int bank = 0; bank < 2; bank++) begin
            if (closest[bank] < closest_run[bank]) begin
                closest_run[bank] = closest[bank];
            end
            closest[bank] = 1_000_000;
        end
    endtask

    // Waits for the capture to present a write of one word of a bank. The
    // write takes place at the next clk edge, whose count is returned.
    task automatic wait_word(input int bank, input int word, input int limit, output int edge_number);
        automatic int start = clk_edges;
        edge_number = -1;
        forever begin
            @(negedge clk);
            if (bank_write[bank] === 1'b1 && bank_addr[bank] == 9'(word)) begin
                edge_number = clk_edges + 1;
                return;
            end
            if (clk_edges - start > limit) begin
                fail($sformatf("no capture write of word %0d of bank %0d within %0d clk cycles", word, bank, limit));
                return;
            end
        end
    endtask

    // Waits for the capture write that ends a snapshot of the bank, or the
    // offset before it, then the offset after it. The edge of the word 511
    // write, actual or due, is returned.
    task automatic wait_snapshot_end(input int bank, input int offset, output int end_edge);
        int edge_number;
        if (offset <= 0) begin
            wait_word(bank, 511 + offset, 25_000, edge_number);
            end_edge = edge_number - offset;
        end else begin
            wait_word(bank, 511, 25_000, edge_number);
            end_edge = edge_number;
            repeat (offset - 1) begin
                @(negedge clk);
            end
        end
    endtask

    // =========================================================================
    // Steps
    // =========================================================================

    task automatic load_memories();
        logic [31:0] taps;
        int          real_part;
        int          imaginary_part;
        real         angle;
        read_okay(N_TAPS, taps);
        for (int index = 0; index < 256; index++) begin
            angle          = 2.0 * 3.141592653589793 * index / 512.0;
            real_part      = $rtoi(32767.0 * $cos(angle) + (($cos(angle) < 0.0) ? -0.5 : 0.5));
            imaginary_part = $rtoi(-32767.0 * $sin(angle) + (($sin(angle) > 0.0) ? -0.5 : 0.5));
            write_expect(TWIDDLE_WINDOW + 16'(4 * index), {16'(real_part), 16'(imaginary_part)}, OKAY);
        end
        for (int index = 0; index < 256; index++) begin
            write_expect(MASK_WINDOW + 16'(4 * index), SPECTRUM_OPEN, OKAY);
        end
        for (int index = 0; index < int'(taps[7:0]); index++) begin
            write_expect(MASK_WINDOW + 16'(4 * (256 + index)), TAP_OPEN, OKAY);
        end
        $display("twiddles, 256 spectrum masks and %0d tap masks loaded", taps[7:0]);
    endtask

    task automatic configure(input int snaps, input int epochs);
        write_expect(SNAPS, 32'(snaps), OKAY);
        write_expect(EPOCHS, 32'(epochs), OKAY);
    endtask

    // Enabling write just after a strobe, so that the next strobe opens the
    // first snapshot whichever way the write meets it
    task automatic enable_after_strobe(input [31:0] ctrl);
        while (sample % EPOCH_SAMPLES != 8) begin
            @(negedge clk);
        end
        write_expect(CTRL, ctrl, OKAY);
    endtask

    // Restart as soon as the slave accepts it. With retry set the enabling
    // write is repeated, each refusal an SLVERR that changes nothing.
    // Otherwise STATUS is read back to back until BUSY reads 0, that STATUS is
    // returned, and the enabling write that follows must be accepted.
    task automatic restart_when_allowed(input [31:0] ctrl, input bit retry, input int limit,
                                        output bit idle_seen, output logic [7:0] idle_status,
                                        output int refusals);
        logic [31:0] data;
        logic [1:0]  resp;
        automatic int start = clk_edges;
        idle_seen   = 1'b0;
        idle_status = 'x;
        refusals    = 0;
        forever begin
            if (retry) begin
                axi_write(CTRL, ctrl, resp);
                if (resp === OKAY) begin
                    return;
                end
                if (resp !== SLVERR) begin
                    fail($sformatf("enabling write while busy: response %0d", resp));
                end
                refusals++;
            end else begin
                read_okay(STATUS, data);
                if (data[BUSY] === 1'b0) begin
                    idle_seen   = 1'b1;
                    idle_status = data[7:0];
                    axi_write(CTRL, ctrl, resp);
                    if (resp !== OKAY) begin
                        fail($sformatf("enabling write refused with response %0d after STATUS read 0x%02h", resp,
                            data[7:0]));
                    end
                    return;
                end
            end
            if (clk_edges - start > limit) begin
                fail($sformatf("BUSY still 1 %0d clk cycles after the stop", limit));
                return;
            end
        end
    endtask

    // ENABLE cleared, then STATUS read until the work of the enable ends
    task automatic stop_and_wait(output logic [31:0] status);
        automatic int start;
        write_expect(CTRL, 32'h0, OKAY);
        start = clk_edges;
        forever begin
            read_okay(STATUS, status);
            if (status[BUSY] === 1'b0 || clk_edges - start > 16_000) begin
                break;
            end
        end
        if (status[BUSY] !== 1'b0 || status[HELD] !== 1'b0) begin
            fail($sformatf("STATUS 0x%02h %0d clk cycles after a stop, expected BUSY and HELD 0", status[7:0],
                clk_edges - start));
        end else begin
            $display("stop: BUSY fell within %0d clk cycles, STATUS 0x%02h", clk_edges - start, status[7:0]);
        end
    endtask

    task automatic wait_held(input int limit, output bit held, output logic [31:0] status);
        automatic int start = clk_edges;
        held = 1'b0;
        forever begin
            read_okay(STATUS, status);
            if (status[HELD] === 1'b1) begin
                held = 1'b1;
                return;
            end
            if (clk_edges - start > limit) begin
                return;
            end
            repeat (32) begin
                @(negedge clk);
            end
        end
    endtask

    // =========================================================================
    // Group stop: ENABLE cleared around a snapshot end, restart at once
    // =========================================================================

    // Each case clears ENABLE at an offset from the capture's write of word
    // 511 of the snapshot in bank 0, then sets it again as soon as the slave
    // accepts it. The restart opens snapshot 0, in bank 0, at the next strobe,
    // while stage 1 may still read the old snapshot there if the restart rule
    // let the write through too early.
    task automatic stop_cases(input int snaps, input int offsets []);
        int          end_edge;
        int          stop_edge;
        int          lag;
        int          refusals;
        bit          idle_seen;
        logic [7:0]  idle_status;
        int          restart_edge;
        bit          retry;
        configure(snaps, 1);
        enable_after_strobe(ENABLE);
        foreach (offsets[index]) begin

            // Near the end the restart retries, further off it follows STATUS
            retry = offsets[index] > -CLEAR_MARGIN && offsets[index] < CLEAR_MARGIN;
            wait_snapshot_end(0, offsets[index], end_edge);
            write_expect(CTRL, 32'h0, OKAY);
            stop_edge = clk_edges;
            lag       = stop_edge - end_edge;
            restart_when_allowed(ENABLE, retry, 16_000, idle_seen, idle_status, refusals);
            restart_edge = clk_edges;
            $display("%s", {$sformatf("stop SNAPS %0d, offset %0d: stop answered %0d clk after the end of snapshot 0,",
                snaps, offsets[index], lag), $sformatf(" restart %0d clk after the stop, ", restart_edge - stop_edge),
                retry ? $sformatf("%0d enabling writes refused", refusals)
                      : $sformatf("STATUS 0x%02h at BUSY 0", idle_status)});

            if (idle_seen && idle_status[HELD] !== 1'b0) begin
                fail($sformatf("HELD set with ENABLE cleared, STATUS 0x%02h", idle_status));
            end
            if (idle_seen && snaps == 1 && lag <= -CLEAR_MARGIN && idle_status[SPEC_VALID] !== 1'b0) begin
                fail($sformatf("spectrum interval closed, ENABLE was cleared %0d clk before its snapshot ended",
                    -lag));
            end
            if (idle_seen && snaps == 1 && lag >= CLEAR_MARGIN && idle_status[SPEC_VALID] !== 1'b1) begin
                fail($sformatf("spectrum interval not closed, its snapshot ended %0d clk before the stop", lag));
            end
            if (idle_seen && snaps > 1 && idle_status[SPEC_VALID] !== 1'b0) begin
                fail($sformatf("spectrum interval of %0d snapshots closed after one, STATUS 0x%02h", snaps,
                    idle_status));
            end
            if (lag >= CLEAR_MARGIN && restart_edge - end_edge < FFT_CYCLES) begin
                fail($sformatf("restart accepted %0d clk after the end of a captured snapshot, while its FFT runs",
                    restart_edge - end_edge));
            end
            report_closest($sformatf("stop offset %0d", offsets[index]));
        end
    endtask

    // =========================================================================
    // Group hold: HOLD set around the capture's sample of it
    // =========================================================================

    // SNAPS 1, so every snapshot ends a spectrum interval, and tap intervals
    // of 40 epochs. HOLD landing before the end of snapshot 0 holds spectrum
    // interval 0; landing after it holds interval 1.
    task automatic hold_cases(input int offsets []);
        int          end_edge;
        int          hold_edge;
        int          lag;
        int          refusals;
        bit          held;
        bit          idle_seen;
        logic [7:0]  idle_status;
        logic [31:0] status;
        logic [31:0] spectra;
        logic [31:0] taps;
        configure(1, 40);
        enable_after_strobe(ENABLE);
        foreach (offsets[index]) begin
            wait_snapshot_end(0, offsets[index], end_edge);
            write_expect(CTRL, ENABLE | HOLD, OKAY);
            hold_edge = clk_edges;
            lag       = hold_edge - end_edge;
            wait_held(40_000, held, status);
            read_okay(SPEC_COUNT, spectra);
            read_okay(TAP_COUNT, taps);
            $display("%s", {$sformatf("hold offset %0d: HOLD answered %0d clk after the end of snapshot 0,",
                offsets[index], lag), $sformatf(" HELD %0s %0d clk later,", held ? "rose" : "did not rise",
                clk_edges - hold_edge), $sformatf(" STATUS 0x%02h, SPEC_COUNT %0d, TAP_COUNT %0d", status[7:0],
                spectra[15:0], taps[15:0])});

            if (!held) begin
                fail($sformatf("HELD did not rise after HOLD at offset %0d", offsets[index]));
            end else if ((status[7:0] & 8'hC3) !== 8'hC2) begin
                fail($sformatf("STATUS 0x%02h when held, expected HELD, TAP_VALID and SPEC_VALID with BUSY 0",
                    status[7:0]));
            end
            if (held && lag <= -CLEAR_MARGIN && spectra[15:0] !== 16'd1) begin
                fail($sformatf("SPEC_COUNT %0d with HOLD %0d clk before the end of snapshot 0, expected 1",
                    spectra[15:0], -lag));
            end
            if (held && lag >= CLEAR_MARGIN && spectra[15:0] !== 16'd2) begin
                fail($sformatf("SPEC_COUNT %0d with HOLD %0d clk after the end of snapshot 0, expected 2",
                    spectra[15:0], lag));
            end

            write_expect(CTRL, 32'h0, OKAY);
            restart_when_allowed(ENABLE, 1'b1, 16_000, idle_seen, idle_status, refusals);
            if (held && refusals != 0) begin
                fail($sformatf("%0d enabling writes refused after a stop from HELD", refusals));
            end
            report_closest($sformatf("hold offset %0d", offsets[index]));
        end
    endtask

    // =========================================================================
    // Groups tapclose and holdclear: HOLD around a tap close
    // =========================================================================

    // SNAPS 2 and tap intervals of 42 epochs (2,688 samples), so that tap
    // interval 3 closes at m0 + 10,752, on the sample after the last one of
    // snapshot 1, which ends spectrum interval 0. The capture and the
    // correlator therefore sample HOLD one clk cycle apart. Each case sets
    // HOLD at an offset from the end of snapshot 1 and, unless the clear
    // offset is the keep value, clears it at another.
    localparam int KEEP = 1_000_000;

    task automatic tap_close_cases(input int set_offsets [], input int clear_offsets []);
        int          end_edge;
        int          set_edge;
        int          clear_edge;
        int          refusals;
        int          set_lag;
        int          clear_lag;
        bit          held;
        bit          idle_seen;
        logic [7:0]  idle_status;
        logic [31:0] status;
        logic [31:0] spectra;
        logic [31:0] taps;
        configure(2, 42);
        enable_after_strobe(ENABLE);
        foreach (set_offsets[index]) begin
            wait_snapshot_end(1, set_offsets[index], end_edge);
            write_expect(CTRL, ENABLE | HOLD, OKAY);
            set_edge  = clk_edges;
            set_lag   = set_edge - end_edge;
            clear_lag = KEEP;
            if (clear_offsets[index] != KEEP) begin
                while (clk_edges < end_edge + clear_offsets[index]) begin
                    @(negedge clk);
                end
                write_expect(CTRL, ENABLE, OKAY);
                clear_edge = clk_edges;
                clear_lag  = clear_edge - end_edge;
            end

            // Two spectrum intervals and their verdicts are time enough to hold
            wait_held(2 * 2 * 10_240 + 13_000 - (clk_edges - end_edge), held, status);
            read_okay(SPEC_COUNT, spectra);
            read_okay(TAP_COUNT, taps);
            $display("%s", {$sformatf("%s set %0d, clear %0s: ", group, set_offsets[index],
                clear_offsets[index] == KEEP ? "never" : $sformatf("%0d", clear_offsets[index])),
                $sformatf("HOLD answered %0d clk %0s the end of snapshot 1, ", set_lag < 0 ? -set_lag : set_lag,
                set_lag < 0 ? "before" : "after"),
                $sformatf("cleared %0s, ", clear_lag == KEEP ? "never"
                    : $sformatf("%0d clk %0s it", clear_lag < 0 ? -clear_lag : clear_lag,
                                clear_lag < 0 ? "before" : "after")),
                $sformatf("HELD %0s, STATUS 0x%02h, SPEC_COUNT %0d, TAP_COUNT %0d", held ? "rose" : "did not rise",
                status[7:0], spectra[15:0], taps[15:0])});

            if (clear_lag == KEEP) begin
                if (!held) begin
                    fail($sformatf("HELD did not rise with HOLD kept from offset %0d", set_offsets[index]));
                end else if ((status[7:0] & 8'hC3) !== 8'hC2) begin
                    fail($sformatf("STATUS 0x%02h when held", status[7:0]));
                end
                if (held && set_lag <= -CLEAR_MARGIN && (spectra[15:0] !== 16'd1 || taps[15:0] !== 16'd4)) begin
                    fail($sformatf("SPEC_COUNT %0d and TAP_COUNT %0d with HOLD before both samples, expected 1 and 4",
                        spectra[15:0], taps[15:0]));
                end
                if (held && set_lag >= CLEAR_MARGIN && (spectra[15:0] !== 16'd2 || taps[15:0] !== 16'd5)) begin
                    fail($sformatf("SPEC_COUNT %0d and TAP_COUNT %0d with HOLD after both samples, expected 2 and 5",
                        spectra[15:0], taps[15:0]));
                end
            end else begin

                // Whatever the two paths made of a HOLD cleared while enabled,
                // the block is then either held or still monitoring. Running,
                // it has closed spectrum interval 1 and tap interval 5 by now.
                if (!held && (spectra[15:0] < 16'd2 || taps[15:0] < 16'd6)) begin
                    fail({$sformatf("neither held nor monitoring %0d clk after HOLD was cleared: ",
                        clk_edges - clear_edge), $sformatf("STATUS 0x%02h, SPEC_COUNT %0d, TAP_COUNT %0d", status[7:0],
                        spectra[15:0], taps[15:0])});
                end
                if ((set_lag >= CLEAR_MARGIN || clear_lag <= -CLEAR_MARGIN) && (held || status[BUSY] !== 1'b1)) begin
                    fail($sformatf("STATUS 0x%02h after a HOLD that neither path sampled, expected BUSY and not HELD",
                        status[7:0]));
                end
            end

            write_expect(CTRL, 32'h0, OKAY);
            restart_when_allowed(ENABLE, 1'b1, 16_000, idle_seen, idle_status, refusals);
            $display("  stopped, restart after %0d enabling writes refused", refusals);
            if (held && refusals != 0) begin
                fail($sformatf("%0d enabling writes refused after a stop from HELD", refusals));
            end
            report_closest($sformatf("%s case %0d", group, index));
        end
    endtask

    // =========================================================================
    // Group forced: the conflict checks see a forced request
    // =========================================================================

    // Stage-1 request of bank 0 forced high for one clk_div2 cycle while the
    // capture writes snapshot 0, a case that cannot arise in operation
    task automatic forced_case();
        int edge_number;
        configure(1, 1);
        enable_after_strobe(ENABLE);
        wait_word(0, 100, 25_000, edge_number);
        force dut.u_cap0_port.rd_req = 1'b1;
        repeat (2) begin
            @(negedge clk);
        end
        release dut.u_cap0_port.rd_req;
        $display("stage-1 request of bank 0 forced during the capture of snapshot 0");
        repeat (200) begin
            @(negedge clk);
        end
    endtask

    // =========================================================================
    // Sequence
    // =========================================================================

    // Both resets fall just after time 0, and the scan clock muxes hold the
    // internal clocks still until then.
    initial begin
        #1.0;
        rst_n   = 1'b0;
        aresetn = 1'b0;
        #1.0;
        scan_mode = 1'b0;
    end

    initial begin
        logic [31:0] status;
        automatic int stop_offsets [] = '{-400, -40, -24, -14, -13, -12, -11, -10, -9, -8, -7, -6, -5, -4, -3,
                                                 -2, -1, 0, 1, 2, 3, 6, 12, 24, 40, 300, 1000};
        automatic int stop_offsets_pair [] = '{-40, -12, -10, -8, -7, -6, -4, 0, 6, 24, 300};
        automatic int hold_offsets [] = '{-40, -16, -8, -3, -1, 0, 1, 3, 8, 16, 40};
        automatic int close_set [] = '{-200, -24, 24};
        automatic int close_clear [] = '{KEEP, KEEP, KEEP};
        automatic int clear_set [] = '{-200, -200, -8, 24, -200};
        automatic int clear_clear [] = '{200, 24, 8, 1000, -100};

        if (!$value$plusargs("group=%s", group)) begin
            $display("ERROR: no +group=NAME given");
            errors = errors + 1;
            finish_run();
        end

        // Covered mode changes
        $display("group %s, mode changes covered:", group);
        case (group)
            "stop": begin
                $display("  ENABLE cleared in every clk cycle from 14 before to 3 after the capture's last");
                $display("  write of snapshot 0 in bank 0, and 400, 40 and 24 before and 6 to 1,000 after it,");
                $display("  SNAPS 1 and EPOCHS 1");
                $display("  the same with SNAPS 2, where snapshot 0 does not end its spectrum interval");
                $display("  ENABLE set again at once by enabling writes repeated through their refusals (stops");
                $display("  within 24 clk of the last write), else right after STATUS shows BUSY 0, the restart");
                $display("  opening bank 0 at the next strobe");
            end
            "hold": begin
                $display("  HOLD set while enabled from 40 clk before to 40 clk after the capture samples it at the");
                $display("  end of snapshot 0 (SNAPS 1, tap intervals of 40 epochs), kept until HELD");
                $display("  ENABLE cleared from HELD and set again at once by repeated enabling writes");
            end
            "tapclose": begin
                $display("  HOLD set 200 and 24 clk before and 24 clk after a tap close that falls one sample");
                $display("  after the end of the last snapshot of a spectrum interval (SNAPS 2, tap intervals");
                $display("  of 42 epochs), kept");
                $display("  ENABLE cleared from HELD and set again at once by repeated enabling writes");
            end
            "holdclear": begin
                $display("  HOLD set before that tap close and cleared 200, 24 and 8 clk after it, while enabled");
                $display("  HOLD set and cleared again while enabled, both after the close and both before it");
                $display("  ENABLE cleared after each case and set again at once by repeated enabling writes");
            end
            "forced": begin
                $display("  none: a stage-1 request forced during a capture write, which the checks must report");
            end
            default: begin
                fail($sformatf("unknown group %s", group));
                finish_run();
            end
        endcase

        fork
            begin
                repeat (WATCHDOG) begin
                    @(posedge clk);
                end
                fail($sformatf("watchdog after %0d clk cycles", WATCHDOG));
                finish_run();
            end
        join_none

        // Reset and memories
        repeat (20) begin
            @(negedge clk);
        end
        rst_n   = 1'b1;
        aresetn = 1'b1;
        load_memories();

        case (group)
            "stop": begin
                stop_cases(1, stop_offsets);
                stop_and_wait(status);
                stop_cases(2, stop_offsets_pair);
            end
            "hold": begin
                hold_cases(hold_offsets);
            end
            "tapclose": begin
                tap_close_cases(close_set, close_clear);
            end
            "holdclear": begin
                tap_close_cases(clear_set, clear_clear);
            end
            "forced": begin
                forced_case();
            end
        endcase

        // The work of the last enable ends
        stop_and_wait(status);

        report_closest("last enable");
        $display("closest capture write after a stage-1 read of its bank in the run: bank 0 %0s, bank 1 %0s clk",
            closest_run[0] < 1_000_000 ? $sformatf("%0d", closest_run[0]) : "none",
            closest_run[1] < 1_000_000 ? $sformatf("%0d", closest_run[1]) : "none");
        $display("%0d capture conflicts seen at the port signals, %0d clk cycles simulated", conflicts, clk_edges);
        finish_run();
    end

endmodule
