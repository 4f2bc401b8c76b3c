// -----------------------------------------------------------------------------
// reset_race_tb.sv  Reset assertion inside a clock edge's capture window
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_race_tb;

    // =========================================================================
    // Settings
    // =========================================================================

    localparam real CLK_PERIOD   = 8.5;
    localparam real ACLK_PERIOD  = 17.0;
    localparam real RESET_LEAD   = 0.1;
    localparam int  ANSWER_LIMIT = 1000;
    localparam int  READY_LIMIT  = 100;
    localparam int  RANDOM_MIXES = 12;
    localparam int  EDGE_MIXES   = 4;
    localparam int  AXI_LOW      = 8;
    localparam int  CORE_LOW     = 20;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [15:0] ID         = 16'h0000;
    localparam [15:0] CTRL       = 16'h0004;
    localparam [15:0] SNAPS      = 16'h000C;
    localparam [15:0] EPOCHS     = 16'h0010;
    localparam [15:0] ALARM_MASK = 16'h0040;

    localparam [23:0] ID_BLOCK = 24'h53514D;

    // Sets ENABLE alone. It differs from the EPOCHS write before it (0x5A)
    // only in bits 1 and 0, which CTRL keeps, so a write of a payload mixed
    // from the two reads back as another CTRL value.
    localparam [31:0] CTRL_RACED = 32'h59;

    localparam int ALL_AT_ONCE = 0;
    localparam int NAMED       = 1;
    localparam int RANDOM      = 2;

    localparam int VIEW_SLAVE = 0;
    localparam int VIEW_PORTS = 1;

    // =========================================================================
    // Clocks
    // =========================================================================

    // aclk toggles on clk rising edges in the same process, so that both
    // edges fall in one time step as they do at the chip's divider. dut_b's
    // clocks stop once the race is over and restart only while both are low.
    logic clk         = 1'b0;
    logic aclk        = 1'b0;
    bit   clocks_b_on = 1'b1;
    wire  clk_b       = clk & clocks_b_on;
    wire  aclk_b      = aclk & clocks_b_on;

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
    // Devices
    // =========================================================================

    // The resets start high, so that the first full reset is a falling edge.
    logic        rst_n_a       = 1'b1;
    logic        rst_n_b       = 1'b1;
    logic        aresetn_a     = 1'b1;
    logic        aresetn_b     = 1'b1;
    logic [15:0] s_axi_awaddr  = '0;
    logic        s_axi_awvalid = 1'b0;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = 4'hF;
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

    manakin_sqm dut_a (
        .clk           (clk),
        .rst_n         (rst_n_a),
        .tap_i         (12'd0),
        .tap_q         (12'd0),
        .tap_chip_a    (1'b0),
        .tap_chip_b    (1'b0),
        .tap_epoch     (1'b0),
        .aclk          (aclk),
        .aresetn       (aresetn_a),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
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

    // The second device's outputs are never read.
    wire        unused_awready_b;
    wire        unused_wready_b;
    wire [1:0]  unused_bresp_b;
    wire        unused_bvalid_b;
    wire        unused_arready_b;
    wire [31:0] unused_rdata_b;
    wire [1:0]  unused_rresp_b;
    wire        unused_rvalid_b;
    wire        unused_alarm_b;
    wire [7:0]  unused_scan_out_b;

    manakin_sqm dut_b (
        .clk           (clk_b),
        .rst_n         (rst_n_b),
        .tap_i         (12'd0),
        .tap_q         (12'd0),
        .tap_chip_a    (1'b0),
        .tap_chip_b    (1'b0),
        .tap_epoch     (1'b0),
        .aclk          (aclk_b),
        .aresetn       (aresetn_b),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awprot  (3'd0),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (unused_awready_b),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (unused_wready_b),
        .s_axi_bresp   (unused_bresp_b),
        .s_axi_bvalid  (unused_bvalid_b),
        .s_axi_bready  (1'b1),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arprot  (3'd0),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (unused_arready_b),
        .s_axi_rdata   (unused_rdata_b),
        .s_axi_rresp   (unused_rresp_b),
        .s_axi_rvalid  (unused_rvalid_b),
        .s_axi_rready  (1'b1),
        .alarm         (unused_alarm_b),
        .scan_clk      (1'b0),
        .scan_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (unused_scan_out_b)
    );

    // Flops of the units, generated from the RTL under test
    `include "reset_race_flops.svh"

    // =========================================================================
    // Results
    // =========================================================================

    int scenario        = 0;
    int variant         = 0;
    int variant_failed  = 0;
    int failed_variants = 0;
    int missing_names   = 0;

    // Edges of the raced transfer, counted on the race clock from the edge
    // that takes its last handshake. The first setup transfer sets them and
    // every later one must give the same.
    int    edge_first  = -1;
    int    edge_last   = -1;
    int    edge_load   = -1;
    int    edge_done   = -1;
    int    edge_offer  = -1;
    int    race_offset = -1;
    int    mix_seed    = 0;
    string race_label  = "";

    // Master's view of a handshake at the race edge of rst_n. splits_seen
    // has a bit for each pair of AW and W full flags that the edge left.
    int       handshake_view   = VIEW_SLAVE;
    realtime  race_time        = -1.0;
    bit       race_core        = 1'b0;
    bit       views_differ     = 1'b0;
    bit [3:0] splits_seen      = '0;
    int       differing        = 0;
    int       differing_failed = 0;
    int       agreeing_failed  = 0;

    task automatic fail(input string text);
        variant_failed++;
        $display("FAIL scenario %0d variant %0d: %s%s", scenario, variant,
                 race_label == "" ? "" : {race_label, ": "}, text);
        $error("reset race check failed");
    endtask

    task automatic keep_edge(input string what, inout int stored, input int value);
        if (stored < 0)
            stored = value;
        else if (value != stored)
            fail($sformatf("%s at edge +%0d, +%0d in the first run", what, value, stored));
    endtask

    function automatic string edge_name(input int offset);
        string name = $sformatf("%s edge +%0d", scenario == 2 ? "clk" : "aclk", offset);
        if (scenario != 2 && offset == 0)
            name = {name, " (handshake)"};
        if (scenario == 2 && offset == edge_first)
            name = {name, " (register file)"};
        if (offset == edge_load)
            name = {name, scenario == 2 ? " (answer)" : " (request)"};
        if (offset == edge_last)
            name = {name, " (response)"};
        return name;
    endfunction

    // =========================================================================
    // Flop choice at the race edge
    // =========================================================================

    // A rule gives bits msb to lsb of a flop, in its declared numbering, the
    // value of dut_b (from_b) or of dut_a. Later rules take precedence.
    typedef struct {
        string name;
        int    msb;
        int    lsb;
        bit    from_b;
    } rule_t;

    rule_t rules [$];

    function automatic int flop_index(input string name);
        for (int i = 0; i < FLOP_COUNT; i++)
            if (FLOP_NAME[i] == name)
                return i;
        return -1;
    endfunction

    function automatic void add_rule(input string name, input int msb, input int lsb, input bit from_b);
        rule_t rule;
        int    index;
        rule.name   = name;
        rule.msb    = msb;
        rule.lsb    = lsb;
        rule.from_b = from_b;
        rules.push_back(rule);

        // A missing flop is noted once for its run of rules.
        index = flop_index(name);
        if (index < 0) begin
            if (rules.size() == 1 || rules[rules.size() - 2].name != name) begin
                missing_names++;
                $display("NOTE scenario %0d: no flop %s in this design", scenario, name);
            end
        end else if (msb >= 0 && (lsb < FLOP_LSB[index] || msb >= FLOP_LSB[index] + FLOP_WIDTH[index])) begin
            missing_names++;
            $display("NOTE scenario %0d: flop %s has no bits [%0d:%0d]", scenario, name, msb, lsb);
        end
    endfunction

    function automatic void add_whole(input string name, input bit from_b);
        add_rule(name, -1, -1, from_b);
    endfunction

    // Bits that take dut_b's value under the rules
    function automatic logic [127:0] rule_mask(input int index);
        logic [127:0] mask = '0;
        foreach (rules[r]) begin
            if (rules[r].name != FLOP_NAME[index])
                continue;
            for (int k = 0; k < FLOP_WIDTH[index]; k++)
                if (rules[r].msb < 0 || (k + FLOP_LSB[index] >= rules[r].lsb && k + FLOP_LSB[index] <= rules[r].msb))
                    mask[k] = rules[r].from_b;
        end
        return mask;
    endfunction

    // Every bit whose two values differ takes one of them, by the rules or
    // at random. A flop that dut_a's asynchronous clear holds keeps dut_a's.
    // The seed is set here, because every forked thread draws from the
    // generator of the thread that forks it.
    task automatic copy_flops(input int kind);
        logic [127:0] saw;
        logic [127:0] not_yet;
        logic [127:0] mask;
        logic [127:0] value;
        int           forced [$];
        int           named = 0;

        if (kind == RANDOM)
            void'($urandom(mix_seed));

        for (int i = 0; i < FLOP_COUNT; i++) begin
            saw     = flop_value(1'b0, i);
            not_yet = flop_value(1'b1, i);
            if (saw === not_yet)
                continue;
            if (flop_held(i)) begin
                $display("  %s saw 0x%0h, not yet 0x%0h, held by its clear", FLOP_NAME[i], saw, not_yet);
                continue;
            end
            mask = '0;
            if (kind == NAMED) begin
                mask = rule_mask(i);
                named += mask != '0;
            end else if (kind == RANDOM)
                for (int k = 0; k < FLOP_WIDTH[i]; k++)
                    if (saw[k] !== not_yet[k])
                        mask[k] = $urandom_range(1, 0);
            value = (saw & ~mask) | (not_yet & mask);
            $display("  %s saw 0x%0h, not yet 0x%0h, takes 0x%0h", FLOP_NAME[i], saw, not_yet, value);
            if (value !== saw) begin
                flop_force(i, value);
                forced.push_back(i);
            end
        end

        if (kind == NAMED && named == 0)
            $display("  no named flop differs at this edge");

        #0.01;
        foreach (forced[n])
            flop_release(forced[n]);
    endtask

    function automatic bit in_unit(input int index, input string unit);
        return FLOP_NAME[index].len() > unit.len() && FLOP_NAME[index].substr(0, unit.len() - 1) == unit;
    endfunction

    function automatic int units_differ();
        int count = 0;
        for (int i = 0; i < FLOP_COUNT; i++)
            if (flop_value(1'b0, i) !== flop_value(1'b1, i)) begin
                if (count == 0)
                    $display("  %s differs: 0x%0h and 0x%0h", FLOP_NAME[i], flop_value(1'b0, i), flop_value(1'b1, i));
                count++;
            end
        return count;
    endfunction

    // =========================================================================
    // Race
    // =========================================================================

    // dut_a's reset falls RESET_LEAD before the edge and dut_b's just after
    // it, once the chosen flops are copied. The reset stays low for low_edges
    // edges of its own clock after the race edge and rises at a clk falling
    // edge. watch is the flop that must load at the race edge.
    task automatic race(input realtime race_edge, input bit core, input int watch, input int kind,
                        input int low_edges);
        race_time = race_edge;
        race_core = core;
        #(race_edge - 0.2 - $realtime);
        if (units_differ() != 0)
            fail("the two devices differ before the race");
        if (watch >= 0 && flop_value(1'b1, watch) !== 128'd0)
            fail($sformatf("%s is set before the race edge", FLOP_NAME[watch]));

        #(0.2 - RESET_LEAD);
        if (core)
            rst_n_a = 1'b0;
        else
            aresetn_a = 1'b0;

        #(RESET_LEAD + 0.01);
        if (watch >= 0 && flop_value(1'b1, watch) !== 128'd1)
            fail($sformatf("%s does not load at the race edge %0t", FLOP_NAME[watch], race_edge));
        copy_flops(kind);

        if (core)
            rst_n_b = 1'b0;
        else
            aresetn_b = 1'b0;
        clocks_b_on = 1'b0;

        repeat (low_edges)
            if (core)
                @(posedge clk);
            else
                @(posedge aclk);
        @(negedge clk);
        if (core)
            rst_n_a = 1'b1;
        else
            aresetn_a = 1'b1;
    endtask

    // Both devices from one full reset, so that they hold the same state
    task automatic reset_both();
        int cycles = 0;
        @(negedge clk);
        while (aclk)
            @(negedge clk);
        rst_n_a       = 1'b0;
        rst_n_b       = 1'b0;
        aresetn_a     = 1'b0;
        aresetn_b     = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        s_axi_arvalid = 1'b0;
        #0.5;
        clocks_b_on = 1'b1;

        repeat (24)
            @(negedge clk);
        rst_n_a   = 1'b1;
        rst_n_b   = 1'b1;
        aresetn_a = 1'b1;
        aresetn_b = 1'b1;

        do begin
            @(posedge aclk);
            cycles++;
        end while (!s_axi_awready && cycles < READY_LIMIT);
        #1;
        if (!s_axi_awready)
            fail("slave not ready after the full reset");
    endtask

    // =========================================================================
    // Master
    // =========================================================================

    // Transfers are presented away from the clock edges and handshakes are
    // judged on the values just before an aclk rising edge.
    realtime presented_time      = 0.0;
    realtime handshake_time      = 0.0;
    realtime port_handshake_time = -1.0;

    function automatic bit out_of_time();
        return $realtime - presented_time > ANSWER_LIMIT * ACLK_PERIOD;
    endfunction

    task automatic present_write(input [15:0] addr, input [31:0] data, output bit accepted);
        bit aw_done = 1'b0;
        bit w_done  = 1'b0;
        bit aw_valid;
        bit w_valid;
        bit aw_seen;
        bit w_seen;
        presented_time      = $realtime;
        port_handshake_time = -1.0;
        s_axi_awaddr        = addr;
        s_axi_awvalid       = 1'b1;
        s_axi_wdata         = data;
        s_axi_wstrb         = 4'hF;
        s_axi_wvalid        = 1'b1;
        while (!(aw_done && w_done) && aresetn_a && !out_of_time()) begin
            @(posedge aclk);
            handshake_time = $realtime;
            aw_valid       = s_axi_awvalid;
            w_valid        = s_axi_wvalid;
            aw_seen        = s_axi_awvalid && s_axi_awready;
            w_seen         = s_axi_wvalid && s_axi_wready;
            if ((aw_seen || w_seen) && port_handshake_time < 0.0)
                port_handshake_time = handshake_time;
            #1;
            if (race_core && race_time >= 0.0 && handshake_time > race_time - 0.05
                          && handshake_time < race_time + 0.05)
                race_handshake(aw_valid, w_valid, aw_seen, w_seen);
            aw_done |= aw_seen;
            w_done  |= w_seen;
            if (aw_done)
                s_axi_awvalid = 1'b0;
            if (w_done)
                s_axi_wvalid = 1'b0;
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        accepted      = aw_done && w_done;

        // A master in reset withdraws its write, as AXI requires.
        if (!accepted && aresetn_a)
            fail($sformatf("write of 0x%04h not accepted within %0d aclk cycles", addr, ANSWER_LIMIT));
    endtask

    task automatic present_read(input [15:0] addr, output bit accepted);
        presented_time = $realtime;
        s_axi_araddr   = addr;
        s_axi_arvalid  = 1'b1;
        accepted       = 1'b0;
        while (!accepted && !out_of_time()) begin
            @(posedge aclk);
            handshake_time = $realtime;
            accepted       = s_axi_arvalid && s_axi_arready;
            #1;
        end
        s_axi_arvalid = 1'b0;
        if (!accepted)
            fail($sformatf("read of 0x%04h not accepted within %0d aclk cycles", addr, ANSWER_LIMIT));
    endtask

    // The response of the transfer last presented, within ANSWER_LIMIT aclk
    // cycles of its presentation. A response of the other kind is an error.
    task automatic await_response(input bit is_write, output logic [1:0] resp, output logic [31:0] data,
                                  output bit answered);
        answered = 1'b0;
        resp     = 2'bxx;
        data     = 'x;
        while (!answered && !out_of_time()) begin
            @(posedge aclk);
            if (is_write ? s_axi_rvalid : s_axi_bvalid) begin
                fail($sformatf("%s response while a %s waits", is_write ? "read" : "write",
                               is_write ? "write" : "read"));
                #1;
                return;
            end
            if (is_write ? s_axi_bvalid : s_axi_rvalid) begin
                resp     = is_write ? s_axi_bresp : s_axi_rresp;
                data     = s_axi_rdata;
                answered = 1'b1;
            end
            #1;
        end
        if (!answered)
            fail($sformatf("no %s response within %0d aclk cycles", is_write ? "write" : "read", ANSWER_LIMIT));
    endtask

    task automatic write_check(input [15:0] addr, input [31:0] data, input [1:0] expected, output bit answered);
        logic [1:0]  resp;
        logic [31:0] unused_data;
        bit          accepted;
        present_write(addr, data, accepted);
        answered = 1'b0;
        if (!accepted)
            return;
        await_response(1'b1, resp, unused_data, answered);
        if (answered && resp !== expected)
            fail($sformatf("write 0x%08h to 0x%04h: response %0d, expected %0d", data, addr, resp, expected));
    endtask

    task automatic read_check(input [15:0] addr, input [31:0] expected, input [31:0] mask, output bit answered);
        logic [1:0]  resp;
        logic [31:0] data;
        bit          accepted;
        present_read(addr, accepted);
        answered = 1'b0;
        if (!accepted)
            return;
        await_response(1'b0, resp, data, answered);
        if (answered && (resp !== OKAY || (data & mask) !== (expected & mask)))
            fail($sformatf("read 0x%04h: response %0d data 0x%08h, expected OKAY 0x%08h", addr, resp, data,
                           expected & mask));
    endtask

    // Edges of one clock from the last handshake to the load of a flop in
    // dut_a, 0 when the flop is unknown or does not load
    task automatic load_edges(input int index, input bit on_aclk, output int edges);
        realtime period = on_aclk ? ACLK_PERIOD : CLK_PERIOD;
        edges = 0;
        if (index < 0 || flop_value(1'b0, index) !== 128'd0)
            return;
        for (int k = 1; k <= 64; k++) begin
            if (on_aclk)
                @(posedge aclk);
            else
                @(posedge clk);
            #0.01;
            if (flop_value(1'b0, index) === 128'd1) begin
                edges = $rtoi(($realtime - 0.01 - handshake_time) / period + 0.5);
                return;
            end
        end
    endtask

    // Edges of one clock from the last handshake to the first that leaves a
    // flop of dut_a at value, 0 when it never does
    task automatic reach_edges(input int index, input bit on_aclk, input logic [127:0] value, output int edges);
        realtime period = on_aclk ? ACLK_PERIOD : CLK_PERIOD;
        edges = 0;
        if (index < 0 || flop_value(1'b0, index) === value)
            return;
        for (int k = 1; k <= 64; k++) begin
            if (on_aclk)
                @(posedge aclk);
            else
                @(posedge clk);
            #0.01;
            if (flop_value(1'b0, index) === value) begin
                edges = $rtoi(($realtime - 0.01 - handshake_time) / period + 0.5);
                return;
            end
        end
    endtask

    // Clk edges from the last handshake to the first that changes a flop of
    // the unit in dut_a, or with to_value set, that changes one to value.
    // Started just after the handshake.
    task automatic change_edges(input string unit, input bit to_value, input logic [127:0] value,
                                output int edges);
        logic [127:0] start_value [FLOP_COUNT];
        logic [127:0] now_value;
        edges = 0;
        for (int i = 0; i < FLOP_COUNT; i++)
            start_value[i] = flop_value(1'b0, i);
        for (int k = 1; k <= 64; k++) begin
            @(posedge clk);
            #0.01;
            for (int i = 0; i < FLOP_COUNT; i++) begin
                now_value = flop_value(1'b0, i);
                if (in_unit(i, unit) && now_value !== start_value[i] && (!to_value || now_value === value)) begin
                    edges = $rtoi(($realtime - 0.01 - handshake_time) / CLK_PERIOD + 0.5);
                    return;
                end
            end
        end
    endtask

    // Aclk edges from the last handshake to the one that presents the
    // response, 0 when none comes
    task automatic response_edges(input bit is_write, output int edges);
        bit seen_low = 1'b0;
        edges = 0;
        while (!out_of_time()) begin
            @(posedge aclk);
            #0.01;
            if (!(is_write ? s_axi_bvalid : s_axi_rvalid))
                seen_low = 1'b1;
            else if (seen_low) begin
                edges = $rtoi(($realtime - 0.01 - handshake_time) / ACLK_PERIOD + 0.5);
                return;
            end
        end
    endtask

    // A race at the handshake edge needs the transfer presented and the
    // slave ready just before it.
    realtime aclk_rise = 0.0;

    always @(posedge aclk)
        aclk_rise = $realtime;

    // The slave must also hold nothing on the raced channels, so that a full
    // flag after the race edge belongs to this transfer.
    task automatic ready_due(input realtime edge_time, input bit is_write);
        string flags [$];
        int    index;
        #(edge_time - 0.3 - $realtime);
        if (is_write ? !(s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
                     : !(s_axi_arvalid && s_axi_arready))
            fail("no handshake is due at the race edge");
        if (is_write)
            flags = '{"u_axi.aw_full", "u_axi.w_full"};
        else
            flags = '{"u_axi.ar_full"};
        foreach (flags[n]) begin
            index = flop_index(flags[n]);
            if (index < 0)
                fail($sformatf("no flop %s", flags[n]));
            else if (flop_value(1'b0, index) !== 128'd0)
                fail($sformatf("%s is set before the race edge", flags[n]));
        end
    endtask

    // =========================================================================
    // Slave outputs while aresetn is low
    // =========================================================================

    always @(posedge aclk)
        if (!aresetn_a && {s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
                           s_axi_rdata, s_axi_rresp, s_axi_rvalid} !== '0)
            fail("a slave output is not low while aresetn is low");

    // =========================================================================
    // Responses against transfers taken
    // =========================================================================

    int addresses_taken = 0;
    int data_taken      = 0;
    int reads_taken     = 0;
    int writes_answered = 0;
    int reads_answered  = 0;
    int count_failed    = -1;

    always @(posedge aclk) begin
        if (!aresetn_a) begin
            addresses_taken = 0;
            data_taken      = 0;
            reads_taken     = 0;
            writes_answered = 0;
            reads_answered  = 0;
        end else begin
            addresses_taken += s_axi_awvalid && s_axi_awready;
            data_taken      += s_axi_wvalid && s_axi_wready;
            reads_taken     += s_axi_arvalid && s_axi_arready;
            writes_answered += s_axi_bvalid;
            reads_answered  += s_axi_rvalid;

            // A miss is reported once in each variant.
            if (count_failed != variant && (writes_answered > addresses_taken || writes_answered > data_taken)) begin
                fail("a write response without a write taken");
                count_failed = variant;
            end
            if (count_failed != variant && reads_answered > reads_taken) begin
                fail("a read response without a read taken");
                count_failed = variant;
            end
        end
    end

    // =========================================================================
    // Handshake at the race edge
    // =========================================================================

    // At the race edge of rst_n the ports show the handshakes that the
    // master sees, and the full flags after the copy show what the slave
    // took; the two must agree. With the slave's view the master follows the
    // channel's full flag, and counts a handshake that the ports did not
    // show.
    task automatic race_handshake(input bit aw_valid, input bit w_valid, inout bit aw_seen, inout bit w_seen);
        int aw_index = flop_index("u_axi.aw_full");
        int w_index  = flop_index("u_axi.w_full");
        bit aw_slave;
        bit w_slave;
        if (aw_index < 0 || w_index < 0) begin
            fail("no full flag of the write channels to read the slave's view");
            return;
        end
        aw_slave = aw_valid && flop_value(1'b0, aw_index) === 128'd1;
        w_slave  = w_valid && flop_value(1'b0, w_index) === 128'd1;
        $display("  race edge: ports show AW %0d W %0d, slave took AW %0d W %0d", aw_seen, w_seen, aw_slave, w_slave);
        views_differ |= aw_slave != aw_seen || w_slave != w_seen;
        splits_seen[{aw_slave, w_slave}] = 1'b1;
        if (handshake_view == VIEW_SLAVE) begin
            addresses_taken += aw_slave && !aw_seen;
            data_taken      += w_slave && !w_seen;
            aw_seen          = aw_slave;
            w_seen           = w_slave;
        end
    endtask

    // =========================================================================
    // Scenario 1: aresetn while a write's request is loaded
    // =========================================================================

    task automatic scenario_axi_write(input int kind);
        int          request_index  = flop_index("u_axi.axi_req");
        int          response_index = flop_index("u_axi.s_axi_bvalid");
        int          request_edges;
        int          presented_edges;
        int          offset;
        int          watch;
        realtime     edge_time;
        bit          accepted;
        bit          answered;
        logic [1:0]  resp;
        logic [31:0] data;

        // Monitoring stopped, CTRL 0 and SNAPS 1. The last request before the
        // race is a read of CTRL, so a payload of old and new bits can only
        // land on CTRL or SNAPS.
        fork
            write_check(CTRL, 32'd0, OKAY, answered);
            load_edges(request_index, 1'b1, request_edges);
            response_edges(1'b1, presented_edges);
        join
        if (!answered)
            return;
        if (request_index >= 0 && request_edges == 0)
            fail("the write request is never loaded");
        else if (request_edges > 1)
            $display("NOTE scenario 1: request loaded %0d aclk edges after the handshake", request_edges);
        if (request_edges == 0)
            request_edges = 1;
        if (presented_edges == 0)
            fail("the write response is never presented");

        // Edges of the transfer
        edge_first = 0;
        keep_edge("the handshake", edge_offer, $rtoi($ceil((handshake_time - presented_time) / ACLK_PERIOD)));
        keep_edge("the request", edge_load, request_edges);
        keep_edge("the response", edge_last, presented_edges);
        offset     = race_offset < 0 ? request_edges : race_offset;
        race_label = edge_name(offset);

        read_check(SNAPS, 32'd1, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(CTRL, 32'd0, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;

        // The write of SNAPS is dropped by aresetn and gets no response. At
        // the handshake edge the readies are already low, so the master sees
        // no handshake and withdraws the write.
        if (offset == 0) begin
            edge_time = aclk_rise + edge_offer * ACLK_PERIOD;
            fork
                present_write(SNAPS, 32'd5, accepted);
                begin
                    ready_due(edge_time, 1'b1);
                    race(edge_time, 1'b0, -1, kind, AXI_LOW);
                end
            join
        end else begin
            present_write(SNAPS, 32'd5, accepted);
            if (!accepted)
                return;
            watch = offset == request_edges ? request_index : offset == edge_last ? response_index : -1;
            race(handshake_time + offset * ACLK_PERIOD, 1'b0, watch, kind, AXI_LOW);
        end

        // Written whole or not at all, and nothing else written
        if (s_axi_bvalid || s_axi_rvalid)
            fail("a response is pending after aresetn");
        present_read(SNAPS, accepted);
        if (!accepted)
            return;
        await_response(1'b0, resp, data, answered);
        if (!answered)
            return;
        $display("  SNAPS reads 0x%08h", data);
        if (resp !== OKAY || (data !== 32'd5 && data !== 32'd1))
            fail($sformatf("SNAPS after aresetn: response %0d data 0x%08h, expected OKAY 5 or 1", resp, data));
        else if (offset == 0 && data !== 32'd1)
            fail($sformatf("SNAPS after aresetn: data 0x%08h of a write never taken, expected 1", data));
        read_check(CTRL, 32'd0, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(EPOCHS, 32'd1, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(ALARM_MASK, 32'd0, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;

        // Later transfers
        read_check(ID, {ID_BLOCK, 8'd0}, 32'hFFFF_FF00, answered);
        if (!answered)
            return;
        write_check(EPOCHS, 32'h3C, OKAY, answered);
        if (!answered)
            return;
        read_check(EPOCHS, 32'h3C, 32'hFFFF_FFFF, answered);
    endtask

    // =========================================================================
    // Scenario 2: rst_n while the answer of a read is loaded
    // =========================================================================

    task automatic scenario_core_read(input int kind);
        int          answer_index   = flop_index("u_regs.regs_ack");
        int          response_index = flop_index("u_axi.s_axi_rvalid");
        int          answer_edges;
        int          data_edges;
        int          done_edges;
        int          first_edges;
        int          presented_edges;
        int          offset;
        int          watch;
        realtime     answer_time;
        bit          accepted;
        bit          answered;
        logic [1:0]  resp;
        logic [31:0] data;

        write_check(SNAPS, 32'hA5, OKAY, answered);
        if (!answered)
            return;
        write_check(EPOCHS, 32'h5A, OKAY, answered);
        if (!answered)
            return;

        // A read of EPOCHS gives the edges of the transfer and leaves the
        // answer flops holding bits opposite to those of SNAPS.
        present_read(EPOCHS, accepted);
        if (!accepted)
            return;
        fork
            begin
                await_response(1'b0, resp, data, answered);
                answer_time = $realtime;
            end
            load_edges(answer_index, 1'b0, answer_edges);
            change_edges("u_regs.", 1'b0, '0, first_edges);
            change_edges("u_regs.", 1'b1, 128'h5A, data_edges);
            response_edges(1'b0, presented_edges);
        join
        if (!answered)
            return;
        if (resp !== OKAY || data !== 32'h5A)
            fail($sformatf("read of EPOCHS: response %0d data 0x%08h, expected OKAY 0x5A", resp, data));
        if (answer_index >= 0 && answer_edges == 0)
            fail("the read answer is never loaded");
        if (answer_edges != 0)
            $display("  answer loaded %0d clk edges after the handshake", answer_edges);
        if (first_edges == 0)
            fail("the register file never takes the read");
        if (presented_edges == 0)
            fail("the read response is never presented");

        // Without the answer flop's name, one of the two clk edges of the
        // aclk cycle before the one that loads the response is taken, each
        // in every other variant.
        if (answer_edges == 0) begin
            answer_edges = $rtoi((answer_time - 1.0 - 2.0 * ACLK_PERIOD + CLK_PERIOD * (1 - variant % 2)
                                  - handshake_time) / CLK_PERIOD + 0.5);
            $display("NOTE scenario 2: answer edge taken from the response, %0d clk edges", answer_edges);
        end else
            keep_edge("the answer", edge_load, answer_edges);

        // The core has answered at the first clk edge that loads the answer
        // flop or puts the read data into a flop of the register file.
        done_edges = data_edges == 0 || (answer_edges != 0 && answer_edges < data_edges) ? answer_edges
                                                                                         : data_edges;
        $display("  read data held by the register file %0d clk edges after the handshake", data_edges);

        // Edges of the transfer
        keep_edge("the register file", edge_first, first_edges);
        keep_edge("the answer in the core", edge_done, done_edges);
        keep_edge("the response", edge_last, 2 * presented_edges);
        offset     = race_offset < 0 ? answer_edges : race_offset;
        race_label = edge_name(offset);

        // A read that the core had not answered when rst_n fell ends in
        // SLVERR, and one answered in the clk cycle before may also end so.
        // One answered earlier gets its answer.
        present_read(SNAPS, accepted);
        if (!accepted)
            return;
        watch = offset == answer_edges ? answer_index : offset == edge_last ? response_index : -1;
        fork
            race(handshake_time + offset * CLK_PERIOD, 1'b1, watch, kind, CORE_LOW);
            begin
                await_response(1'b0, resp, data, answered);
                if (answered)
                    $display("  response %0d data 0x%08h", resp, data);
                if (answered && !((resp === SLVERR && data === 32'd0) || (resp === OKAY && data === 32'hA5)))
                    fail($sformatf("read at rst_n: response %0d data 0x%08h, expected SLVERR 0 or OKAY 0xA5",
                                   resp, data));
                else if (answered && resp !== SLVERR && offset <= done_edges)
                    fail($sformatf("read at rst_n: response %0d data 0x%08h, expected SLVERR as the answer is +%0d",
                                   resp, data, done_edges));
                else if (answered && resp !== OKAY && offset > done_edges + 1)
                    fail($sformatf("read at rst_n: response %0d data 0x%08h, expected OKAY as the answer is +%0d",
                                   resp, data, done_edges));
            end
        join
        if (!answered)
            return;

        // A transfer in the first cycle after rst_n waits for the core.
        read_check(SNAPS, 32'd1, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(ID, {ID_BLOCK, 8'd0}, 32'hFFFF_FF00, answered);
        if (!answered)
            return;
        write_check(EPOCHS, 32'h3C, OKAY, answered);
        if (!answered)
            return;
        read_check(EPOCHS, 32'h3C, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(CTRL, 32'd0, 32'hFFFF_FFFF, answered);
    endtask

    // =========================================================================
    // Scenario 3: rst_n while a write's request starts
    // =========================================================================

    task automatic scenario_core_write(input int kind);
        int          request_index  = flop_index("u_axi.axi_req");
        int          response_index = flop_index("u_axi.s_axi_bvalid");
        int          answer_index   = flop_index("u_regs.regs_ack");
        int          effect_index   = flop_index("u_regs.cfg_epochs");
        int          request_edges;
        int          presented_edges;
        int          answer_edges;
        int          effect_edges;
        int          done_edges;
        int          offset;
        int          watch;
        realtime     edge_time;
        bit          accepted;
        bit          answered;
        logic [1:0]  resp;
        logic [31:0] data;

        fork
            write_check(EPOCHS, 32'h5A, OKAY, answered);
            load_edges(request_index, 1'b1, request_edges);
            response_edges(1'b1, presented_edges);
            load_edges(answer_index, 1'b0, answer_edges);
            reach_edges(effect_index, 1'b0, 128'h5A, effect_edges);
        join
        if (!answered)
            return;
        if (request_index >= 0 && request_edges == 0)
            fail("the write request is never loaded");
        else if (request_edges > 1)
            $display("NOTE scenario 3: request loaded %0d aclk edges after the handshake", request_edges);
        if (request_edges == 0)
            request_edges = 1;
        if (presented_edges == 0)
            fail("the write response is never presented");

        // The write has completed in the core at the first clk edge that
        // writes EPOCHS or loads the answer. A write of CTRL takes the same
        // path.
        done_edges = effect_edges == 0 ? answer_edges
                   : answer_edges == 0 || effect_edges < answer_edges ? effect_edges : answer_edges;
        if (done_edges == 0)
            fail("the write is never seen to complete in the core");
        else
            $display("  write taken by the core %0d and answered %0d clk edges after the handshake",
                     effect_edges, answer_edges);

        // Edges of the transfer
        edge_first = 0;
        keep_edge("the handshake", edge_offer, $rtoi($ceil((handshake_time - presented_time) / ACLK_PERIOD)));
        keep_edge("the request", edge_load, request_edges);
        keep_edge("the response", edge_last, presented_edges);
        keep_edge("the completion in the core", edge_done, done_edges);
        offset     = race_offset < 0 ? request_edges : race_offset;
        race_label = edge_name(offset);

        read_check(EPOCHS, 32'h5A, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;

        // The readies change only just after aclk edges and fall at the
        // first or second aclk edge after rst_n falls, so at the handshake
        // edge, just after rst_n fell, both sides take the write on both
        // channels. The slave refuses it: SLVERR, and CTRL is not written.
        // The response can come while rst_n is still low.
        if (offset == 0) begin
            edge_time = aclk_rise + edge_offer * ACLK_PERIOD;
            fork
                begin
                    present_write(CTRL, CTRL_RACED, accepted);
                    if (accepted)
                        await_response(1'b1, resp, data, answered);
                end
                begin
                    ready_due(edge_time, 1'b1);
                    race(edge_time, 1'b1, -1, kind, CORE_LOW);
                end
            join
            if (!accepted || !answered)
                return;
            if (port_handshake_time < edge_time - 1.0 || port_handshake_time > edge_time + 1.0) begin
                fail("the write of CTRL is not taken at the edge after rst_n fell");
                return;
            end
            $display("  response %0d", resp);
            if (resp !== SLVERR)
                fail($sformatf("write of CTRL taken after rst_n fell: response %0d, expected SLVERR", resp));

            read_check(CTRL, resp === OKAY ? 32'd1 : 32'd0, 32'hFFFF_FFFF, answered);
            if (!answered)
                return;
            write_check(CTRL, 32'd0, OKAY, answered);
            if (!answered)
                return;
            read_check(CTRL, 32'd0, 32'hFFFF_FFFF, answered);
            if (!answered)
                return;
            read_check(ID, {ID_BLOCK, 8'd0}, 32'hFFFF_FF00, answered);
            if (!answered)
                return;
            read_check(EPOCHS, 32'd1, 32'hFFFF_FFFF, answered);
            if (!answered)
                return;
            write_check(ALARM_MASK, 32'd2, OKAY, answered);
            if (!answered)
                return;
            read_check(ALARM_MASK, 32'd2, 32'hFFFF_FFFF, answered);
            return;
        end

        // The write of CTRL is accepted before rst_n. It ends in SLVERR if it
        // had not completed in the core when rst_n fell, in either response
        // if it completed in the clk cycle before, and in OKAY if earlier.
        present_write(CTRL, 32'd1, accepted);
        if (!accepted)
            return;
        watch = offset == request_edges ? request_index : offset == edge_last ? response_index : -1;
        fork
            race(handshake_time + offset * ACLK_PERIOD, 1'b1, watch, kind, CORE_LOW);
            begin
                await_response(1'b1, resp, data, answered);
                if (answered)
                    $display("  response %0d", resp);
                if (answered && resp !== SLVERR && resp !== OKAY)
                    fail($sformatf("write of CTRL at rst_n: response %0d, expected SLVERR or OKAY", resp));
                else if (answered && resp !== SLVERR && 2 * offset <= done_edges)
                    fail($sformatf("write of CTRL at rst_n: response %0d, expected SLVERR as it completes at +%0d",
                                   resp, done_edges));
                else if (answered && resp !== OKAY && 2 * offset > done_edges + 1)
                    fail($sformatf("write of CTRL at rst_n: response %0d, expected OKAY as it completes at +%0d",
                                   resp, done_edges));
            end
        join
        if (!answered)
            return;

        read_check(CTRL, 32'd0, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(ID, {ID_BLOCK, 8'd0}, 32'hFFFF_FF00, answered);
        if (!answered)
            return;
        read_check(EPOCHS, 32'd1, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        write_check(EPOCHS, 32'h3C, OKAY, answered);
        if (!answered)
            return;
        read_check(EPOCHS, 32'h3C, 32'hFFFF_FFFF, answered);
        if (!answered)
            return;
        read_check(CTRL, 32'd0, 32'hFFFF_FFFF, answered);
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    int edges_raced = 0;

    // Every variant at one edge of the transfer, -1 for the load edge
    task automatic run_edge(input int offset, input int mixes);
        int    kind;
        int    seed;
        int    failed_before = failed_variants;
        string label;

        race_offset = offset;
        for (int slot = 0; slot < 2 + mixes; slot++) begin
            seed = offset < 0 ? 1000 * scenario + slot : 1000 * scenario + 100 + 20 * offset + slot;
            if (slot == 0) begin
                kind  = ALL_AT_ONCE;
                label = "every flop saw the reset";
            end else if (slot == 1 && missing_names == 0) begin
                kind  = NAMED;
                label = "named flops";
            end else begin
                kind     = RANDOM;
                label    = $sformatf("random mix, seed %0d", seed);
                mix_seed = seed;
            end
            race_label = offset >= 0 ? edge_name(offset) : edge_load >= 0 ? edge_name(edge_load) : "load edge";
            $display("scenario %0d variant %0d: %s, %s", scenario, variant, race_label, label);

            variant_failed = 0;
            race_time      = -1.0;
            race_core      = 1'b0;
            views_differ   = 1'b0;
            reset_both();
            if (variant_failed == 0)
                case (scenario)
                    1: scenario_axi_write(kind);
                    2: scenario_core_read(kind);
                    3: scenario_core_write(kind);
                endcase
            $display("scenario %0d variant %0d: %s", scenario, variant, variant_failed ? "FAIL" : "PASS");
            if (variant_failed)
                failed_variants++;
            if (views_differ) begin
                differing++;
                differing_failed += variant_failed != 0;
            end else
                agreeing_failed += variant_failed != 0;
            variant++;
        end

        edges_raced++;
        if (failed_variants == failed_before)
            $display("RESET RACE EDGE scenario %0d %s: PASS (%0d variants)", scenario, race_label, 2 + mixes);
        else
            $display("RESET RACE EDGE scenario %0d %s: FAIL (%0d of %0d variants failed)", scenario, race_label,
                     failed_variants - failed_before, 2 + mixes);
    endtask

    initial begin
        string view;
        string verdict;

        if (!$value$plusargs("scenario=%d", scenario) || scenario < 1 || scenario > 3)
            $fatal(1, "+scenario=1, 2 or 3 is required");
        if ($value$plusargs("view=%s", view)) begin
            if (view == "ports")
                handshake_view = VIEW_PORTS;
            else if (view != "slave")
                $fatal(1, "+view=slave or ports");
        end
        if (handshake_view == VIEW_PORTS && scenario != 3)
            $fatal(1, "+view=ports races the handshake of scenario 3 only");

        // Named choice of each scenario
        case (scenario)
            1: begin
                add_whole("u_axi.axi_req", 1'b1);
                add_whole("u_axi.axi_write", 1'b1);
                add_whole("u_axi.request_addr", 1'b1);
                add_rule("u_axi.request_addr", 3, 3, 1'b0);
                add_whole("u_axi.axi_wdata", 1'b1);
                add_whole("u_axi.axi_strobe_ok", 1'b1);
            end
            2: begin
                add_whole("u_regs.regs_ack", 1'b1);
                add_whole("u_regs.regs_error", 1'b0);
                for (int k = 0; k < 32; k++)
                    add_rule("u_regs.regs_rdata", k, k, k % 2 == 0);
            end
            3: begin
                add_whole("u_axi.state", 1'b0);
                add_whole("u_axi.axi_req", 1'b1);
                add_whole("u_axi.axi_write", 1'b1);
                add_whole("u_axi.request_addr", 1'b1);
                add_whole("u_axi.axi_wdata", 1'b1);
                add_whole("u_axi.axi_strobe_ok", 1'b1);
            end
        endcase

        // Clear both devices before the first clock edge
        #0.1;
        rst_n_a   = 1'b0;
        rst_n_b   = 1'b0;
        aresetn_a = 1'b0;
        aresetn_b = 1'b0;

        // With the ports' view only the handshake edge is raced, where the
        // master and the slave can disagree. Otherwise the load edge comes
        // first, then every other edge of the transfer.
        if (handshake_view == VIEW_PORTS)
            run_edge(0, RANDOM_MIXES);
        else begin
            run_edge(-1, RANDOM_MIXES);
            if (edge_first < 0 || edge_last <= edge_first) begin
                failed_variants++;
                $display("FAIL scenario %0d: edges of the transfer not measured (+%0d to +%0d)", scenario,
                         edge_first, edge_last);
            end else
                for (int offset = edge_first; offset <= edge_last; offset++)
                    if (offset != edge_load)
                        run_edge(offset, scenario == 3 && offset == 0 ? RANDOM_MIXES : EDGE_MIXES);
        end

        // The handshake edge of the write must have left the slave with both
        // channels in every variant, as the ports show.
        if (scenario == 3 && splits_seen != 4'b1000) begin
            failed_variants++;
            $display("FAIL scenario 3: the handshake edge left the slave with splits of AW and W other than both (%b)",
                     splits_seen);
            $error("reset race check failed");
        end

        if (failed_variants == 0)
            $display("RESET RACE PASS scenario %0d (%0d variants at %0d edges, %0d named flops missing)", scenario,
                     variant, edges_raced, missing_names);
        else
            $display("RESET RACE FAIL scenario %0d (%0d of %0d variants failed at %0d edges)", scenario,
                     failed_variants, variant, edges_raced);

        // Master and slave must see the same handshake in every variant, and
        // every variant must pass.
        if (handshake_view == VIEW_PORTS) begin
            verdict = differing == 0 && failed_variants == 0 ? "PASS" : "FAIL";
            $display("RESET RACE HANDSHAKE %s scenario %0d (failed: %0d of %0d with differing views, %0d of %0d others)",
                     verdict, scenario, differing_failed, differing, agreeing_failed, variant - differing);
        end
        $finish;
    end

    initial begin
        #5ms;
        $error("scenario %0d: run does not end", scenario);
        $display("RESET RACE FAIL scenario %0d (run does not end)", scenario);
        $finish;
    end

endmodule
