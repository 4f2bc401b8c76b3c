// -----------------------------------------------------------------------------
// ready_edge_tb.sv  AXI readies against aclk edges when rst_n falls
// -----------------------------------------------------------------------------
//
// The interface specification (section 2) lets rst_n fall at any instant,
// while the AXI slave's outputs may change only just after a rising edge of
// aclk (AMBA AXI, section A3.1.1). The readies fall at the first or second
// aclk edge after rst_n falls, and a transfer that the slave takes at an edge
// after rst_n fell is answered SLVERR (read data 0) and never reaches the
// core.
//
// Each case resets the block, writes ALARM_MASK, presents a write of CTRL, a
// read of ALARM_MASK or nothing just after an aclk edge, and lets rst_n fall
// at one offset into that aclk period. The offsets step through the whole
// period, up to 10 ps before the next edge. Every case checks:
//   - a ready changes only in the time step of an aclk rising edge
//   - every ready is low after the second aclk edge after rst_n fell
//   - a transfer taken at an edge while rst_n is low is answered SLVERR,
//     read data 0, and each taken transfer gets one response, no other
//   - after the reset ALARM_MASK reads its reset value, 0, and CTRL reads 0
//     unless the write of CTRL was taken after the reset and answered OKAY

`timescale 1ns / 1ps

module ready_edge_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam real CLK_PERIOD   = 8.5;
    localparam real ACLK_PERIOD  = 17.0;
    localparam real PRESENT_LAG  = 0.2;
    localparam real OFFSET_STEP  = 0.5;
    localparam int  READY_LIMIT  = 100;
    localparam int  ANSWER_LIMIT = 200;
    localparam int  CORE_LOW     = 20;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [15:0] CTRL       = 16'h0004;
    localparam [15:0] ALARM_MASK = 16'h0040;

    localparam int KIND_WRITE = 0;
    localparam int KIND_READ  = 1;
    localparam int KIND_IDLE  = 2;

    // =========================================================================
    // Clocks
    // =========================================================================

    // aclk toggles on clk rising edges in the same process, as at the chip's
    // divider, so aclk and clk rise in one time step.
    logic clk  = 1'b0;
    logic aclk = 1'b0;

    initial begin
        forever begin
            #(CLK_PERIOD / 2.0);
            clk  = 1'b1;
            aclk = ~aclk;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // =========================================================================
    // Device
    // =========================================================================

    logic        rst_n         = 1'b1;
    logic        aresetn       = 1'b1;
    logic [15:0] s_axi_awaddr  = '0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata   = '0;
    logic        s_axi_wvalid  = 1'b0;
    logic [15:0] s_axi_araddr  = '0;
    logic        s_axi_arvalid = 1'b0;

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
        .tap_i         (12'd0),
        .tap_q         (12'd0),
        .tap_chip_a    (1'b0),
        .tap_chip_b    (1'b0),
        .tap_epoch     (1'b0),
        .aclk          (aclk),
        .aresetn       (aresetn),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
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
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b1),
        .alarm         (alarm),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // =========================================================================
    // Results
    // =========================================================================

    int    cases_run    = 0;
    int    cases_failed = 0;
    int    case_errors  = 0;
    string case_label   = "setup";

    task automatic fail(input string text);
        case_errors++;
        $display("FAIL %s: %s", case_label, text);
        $error("ready edge check failed");
    endtask

    // =========================================================================
    // Ready changes against aclk edges
    // =========================================================================

    // The time step of the last aclk rising edge. The edge's own process
    // runs before the flops of that edge update, so a ready that a flop
    // changes at the edge is seen in the same time step.
    realtime aclk_rise = -1.0;
    bit      watch_on  = 1'b0;

    always @(posedge aclk)
        aclk_rise = $realtime;

    always @(s_axi_awready or s_axi_wready or s_axi_arready)
        if (watch_on && aresetn && $realtime != aclk_rise)
            fail($sformatf({"a ready changed between aclk edges at %0.3f ns (last aclk edge %0.3f ns): ",
                            "AWREADY %b WREADY %b ARREADY %b"}, $realtime, aclk_rise, s_axi_awready, s_axi_wready,
                           s_axi_arready));

    // =========================================================================
    // Transfers taken against responses
    // =========================================================================

    int      writes_taken    = 0;
    int      reads_taken     = 0;
    int      writes_answered = 0;
    int      reads_answered  = 0;
    realtime rst_fall        = -1.0;
    bit      taken_late      = 1'b0;   // taken at an edge while rst_n is low
    bit      aw_taken        = 1'b0;
    bit      w_taken         = 1'b0;

    // A write counts as taken once both channels were; each response must
    // follow a transfer taken and not yet answered.
    always @(posedge aclk) begin
        if (aresetn) begin
            if (s_axi_awvalid && s_axi_awready)
                aw_taken = 1'b1;
            if (s_axi_wvalid && s_axi_wready)
                w_taken = 1'b1;
            if (s_axi_awvalid && s_axi_awready || s_axi_wvalid && s_axi_wready || s_axi_arvalid && s_axi_arready)
                if (!rst_n)
                    taken_late = 1'b1;
            if (aw_taken && w_taken) begin
                writes_taken++;
                aw_taken = 1'b0;
                w_taken  = 1'b0;
            end
            reads_taken += s_axi_arvalid && s_axi_arready;
            if (s_axi_bvalid) begin
                writes_answered++;
                if (writes_answered > writes_taken)
                    fail("a write response without a write taken");
            end
            if (s_axi_rvalid) begin
                reads_answered++;
                if (reads_answered > reads_taken)
                    fail("a read response without a read taken");
            end
        end
    end

    // =========================================================================
    // Master
    // =========================================================================

    // Handshakes are judged on the values just before an aclk rising edge.
    task automatic write_word(input [15:0] addr, input [31:0] data, output logic [1:0] resp);
        int  cycles = 0;
        bit  aw_done = 1'b0;
        bit  w_done  = 1'b0;
        s_axi_awaddr  = addr;
        s_axi_awvalid = 1'b1;
        s_axi_wdata   = data;
        s_axi_wvalid  = 1'b1;
        while (!(aw_done && w_done) && cycles < ANSWER_LIMIT) begin
            @(posedge aclk);
            aw_done |= s_axi_awvalid && s_axi_awready;
            w_done  |= s_axi_wvalid && s_axi_wready;
            #PRESENT_LAG;
            if (aw_done)
                s_axi_awvalid = 1'b0;
            if (w_done)
                s_axi_wvalid = 1'b0;
            cycles++;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        resp          = 2'bxx;
        if (!(aw_done && w_done)) begin
            fail($sformatf("write of 0x%04h not taken within %0d aclk cycles", addr, ANSWER_LIMIT));
            return;
        end
        while (resp === 2'bxx && cycles < 2 * ANSWER_LIMIT) begin
            if (s_axi_bvalid)
                resp = s_axi_bresp;
            @(posedge aclk);
            #PRESENT_LAG;
            cycles++;
        end
        if (resp === 2'bxx)
            fail($sformatf("write of 0x%04h not answered", addr));
    endtask

    task automatic read_word(input [15:0] addr, output logic [1:0] resp, output logic [31:0] data);
        int cycles = 0;
        bit done   = 1'b0;
        s_axi_araddr  = addr;
        s_axi_arvalid = 1'b1;
        while (!done && cycles < ANSWER_LIMIT) begin
            @(posedge aclk);
            done = s_axi_arvalid && s_axi_arready;
            #PRESENT_LAG;
            if (done)
                s_axi_arvalid = 1'b0;
            cycles++;
        end
        s_axi_arvalid = 1'b0;
        resp          = 2'bxx;
        data          = 'x;
        if (!done) begin
            fail($sformatf("read of 0x%04h not taken within %0d aclk cycles", addr, ANSWER_LIMIT));
            return;
        end
        while (resp === 2'bxx && cycles < 2 * ANSWER_LIMIT) begin
            if (s_axi_rvalid) begin
                resp = s_axi_rresp;
                data = s_axi_rdata;
            end
            @(posedge aclk);
            #PRESENT_LAG;
            cycles++;
        end
        if (resp === 2'bxx)
            fail($sformatf("read of 0x%04h not answered", addr));
    endtask

    task automatic expect_read(input [15:0] addr, input [31:0] value);
        logic [1:0]  resp;
        logic [31:0] data;
        read_word(addr, resp, data);
        if (resp !== 2'bxx && (resp !== OKAY || data !== value))
            fail($sformatf("read of 0x%04h: response %0d data 0x%08h, expected OKAY and 0x%08h", addr, resp, data,
                           value));
    endtask

    // Both resets from a clk falling edge in aclk's low phase, then the
    // readies high again
    task automatic full_reset();
        int cycles = 0;
        @(negedge clk);
        while (aclk)
            @(negedge clk);
        rst_n   = 1'b0;
        aresetn = 1'b0;
        repeat (24)
            @(negedge clk);
        rst_n   = 1'b1;
        aresetn = 1'b1;
        wait_ready();
    endtask

    task automatic wait_ready();
        int cycles = 0;
        do begin
            @(posedge aclk);
            cycles++;
        end while (!(s_axi_awready && s_axi_wready && s_axi_arready) && cycles < READY_LIMIT);
        #PRESENT_LAG;
        if (!(s_axi_awready && s_axi_wready && s_axi_arready))
            fail("the slave is not ready after the reset");
    endtask

    // =========================================================================
    // One case
    // =========================================================================

    task automatic run_case(input int kind, input real offset);
        logic [1:0]  resp;
        logic [31:0] data;
        logic [1:0]  write_resp;
        logic [1:0]  ctrl_resp = 2'bxx;
        realtime     edge_zero;

        case_errors = 0;
        case_label  = $sformatf("%s, rst_n %0.2f ns after an aclk edge",
                                kind == KIND_WRITE ? "write of CTRL" : kind == KIND_READ ? "read of ALARM_MASK"
                                                                                         : "no transfer", offset);
        rst_fall   = -1.0;
        taken_late = 1'b0;
        watch_on   = 1'b0;
        full_reset();
        write_word(ALARM_MASK, 32'd2, write_resp);
        if (write_resp !== OKAY)
            fail($sformatf("setup write of ALARM_MASK: response %0d", write_resp));
        expect_read(ALARM_MASK, 32'd2);

        // The transfer just after an aclk edge, rst_n at the offset
        @(posedge aclk);
        edge_zero = $realtime;
        watch_on  = 1'b1;
        fork
            begin
                #(edge_zero + offset - $realtime);
                rst_n    = 1'b0;
                rst_fall = $realtime;
            end
            begin
                #PRESENT_LAG;
                if (kind == KIND_WRITE) begin
                    write_word(CTRL, 32'd1, resp);
                    ctrl_resp = resp;
                    if (resp !== 2'bxx && taken_late && resp !== SLVERR)
                        fail($sformatf("write of CTRL taken after rst_n fell: response %0d, expected SLVERR", resp));
                end else if (kind == KIND_READ) begin
                    read_word(ALARM_MASK, resp, data);
                    if (resp !== 2'bxx && taken_late && (resp !== SLVERR || data !== 32'd0))
                        fail($sformatf({"read of ALARM_MASK taken after rst_n fell: response %0d data 0x%08h, ",
                                        "expected SLVERR and 0"}, resp, data));
                end
            end
            begin
                // Readies low after the second aclk edge after the fall
                wait (rst_fall >= 0.0);
                repeat (2)
                    @(posedge aclk);
                #PRESENT_LAG;
                if (rst_n == 1'b0 && (s_axi_awready || s_axi_wready || s_axi_arready))
                    fail($sformatf({"a ready is high after the second aclk edge after rst_n fell: ",
                                    "AWREADY %b WREADY %b ARREADY %b"}, s_axi_awready, s_axi_wready,
                                   s_axi_arready));
                // rst_n low for CORE_LOW clk cycles, released at a clk
                // falling edge
                repeat (CORE_LOW)
                    @(posedge clk);
                @(negedge clk);
                rst_n = 1'b1;
            end
        join
        wait (rst_n);
        wait_ready();
        if (kind != KIND_IDLE && !taken_late)
            $display("NOTE %s: the transfer was taken only after the reset", case_label);
        expect_read(CTRL, ctrl_resp === OKAY && !taken_late ? 32'd1 : 32'd0);
        expect_read(ALARM_MASK, 32'd0);
        repeat (4)
            @(posedge aclk);
        if (writes_answered != writes_taken || reads_answered != reads_taken)
            fail($sformatf("%0d of %0d writes and %0d of %0d reads answered", writes_answered, writes_taken,
                           reads_answered, reads_taken));
        watch_on = 1'b0;

        cases_run++;
        if (case_errors != 0)
            cases_failed++;
        $display("%s %s", case_errors != 0 ? "CASE FAIL" : "CASE PASS", case_label);
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    initial begin
        real offsets [$];

        for (real offset = 0.25; offset < ACLK_PERIOD; offset += OFFSET_STEP)
            offsets.push_back(offset);
        offsets.push_back(ACLK_PERIOD - 0.1);
        offsets.push_back(ACLK_PERIOD - 0.01);

        #0.1;
        rst_n   = 1'b0;
        aresetn = 1'b0;

        foreach (offsets[n])
            for (int kind = KIND_WRITE; kind <= KIND_IDLE; kind++)
                run_case(kind, offsets[n]);

        if (cases_run == 0)
            $display("READY EDGE FAIL (no case ran)");
        else if (cases_failed == 0)
            $display("READY EDGE PASS (%0d cases, %0d offsets)", cases_run, offsets.size());
        else
            $display("READY EDGE FAIL (%0d of %0d cases failed)", cases_failed, cases_run);
        $finish;
    end

endmodule
