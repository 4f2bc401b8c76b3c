// -----------------------------------------------------------------------------
// cap_port_order_tb.sv  Capture port reads at shared clk and clk_div2 edges
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cap_port_order_tb;

    // =========================================================================
    // Clocks
    // =========================================================================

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

    // =========================================================================
    // Clock unit
    // =========================================================================

    logic       scan_mode = 1'b0;
    logic       rst_n = 1'b0;
    logic       aresetn = 1'b0;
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
    logic [1:0] phase;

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
        .phase           (phase)
    );

    // =========================================================================
    // Capture port and bank
    // =========================================================================

    logic        wr_en = 1'b0;
    logic [8:0]  wr_addr = '0;
    logic [31:0] wr_data = '0;
    logic        rd_req;
    logic [8:0]  rd_addr;
    logic [31:0] rd_word;
    logic        mem_en;
    logic        mem_we;
    logic [8:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic [31:0] mem_rdata;

    // A port given the inverted phase bit reads at shared edges, which the
    // checks must report
    bit invert_mid = 1'b0;

    sqm_cap_port u_port (
        .clk       (clk_root),
        .rst_n     (rst_clk_n),
        .mid       (phase[0] ^ invert_mid),
        .wr_en     (wr_en),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_req    (rd_req),
        .rd_addr   (rd_addr),
        .rd_word   (rd_word),
        .mem_en    (mem_en),
        .mem_we    (mem_we),
        .mem_addr  (mem_addr),
        .mem_wdata (mem_wdata),
        .mem_rdata (mem_rdata)
    );

    sram_1p_512x32 u_bank (
        .clk   (clk_root),
        .en    (mem_en),
        .we    (mem_we),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .rdata (mem_rdata)
    );

    // =========================================================================
    // Bank contents
    // =========================================================================

    // An odd multiplier makes every address give its own word, so a word read
    // back names the request that fetched it.
    function automatic logic [31:0] word_of(input logic [8:0] addr);
        return (32'(addr) + 32'd1) * 32'h9E3779B1;
    endfunction

    // =========================================================================
    // Write source on clk
    // =========================================================================

    bit filling = 1'b0;
    bit force_conflict = 1'b0;
    bit conflict_done = 1'b0;
    int conflicts_forced = 0;

    // Fill pass, then in a conflict run one write in the clk cycle that ends
    // at a shared edge while a request is held. The write stores the word
    // that the address already holds, so the reads stay checkable.
    always_ff @(posedge clk_root) begin
        if (filling) begin
            wr_en   <= 1'b1;
            wr_addr <= wr_addr + (wr_en ? 9'd1 : 9'd0);
            wr_data <= word_of(wr_addr + (wr_en ? 9'd1 : 9'd0));
        end else if (force_conflict && !conflict_done && rd_req && phase[0]) begin
            wr_en         <= 1'b1;
            wr_addr       <= 9'd0;
            wr_data       <= word_of(9'd0);
            conflict_done <= 1'b1;
        end else begin
            wr_en <= 1'b0;
        end
    end

    always @(posedge clk_root) begin
        #0.5;
        if (wr_en && rd_req && !filling) begin
            conflicts_forced++;
            $display("CONFLICT forced: wr_en and rd_req high at the clk edge after %0.2f ns", $realtime - 0.5);
        end
    end

    // =========================================================================
    // Request source on clk_div2
    // =========================================================================

    // Stage 1 order (a = j, b = j + 256) back to back, then a pause, then
    // requests with a one-cycle gap after every second one, addresses falling.
    localparam int PLAN = 512 + 4 + 96;

    logic       plan_request [PLAN];
    logic [8:0] plan_addr    [PLAN];
    bit         reading = 1'b0;
    int         step = 0;

    initial begin
        for (int index = 0; index < PLAN; index++) begin
            plan_request[index] = 1'b0;
            plan_addr[index]    = '0;
        end
        for (int pair = 0; pair < 256; pair++) begin
            plan_request[2 * pair]     = 1'b1;
            plan_addr[2 * pair]        = 9'(pair);
            plan_request[2 * pair + 1] = 1'b1;
            plan_addr[2 * pair + 1]    = 9'(pair + 256);
        end
        for (int index = 0; index < 96; index++) begin
            plan_request[516 + index] = (index % 3) != 2;
            plan_addr[516 + index]    = 9'(511 - 5 * index);
        end
    end

    always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
        if (!rst_div2_n) begin
            rd_req  <= 1'b0;
            rd_addr <= '0;
        end else if (reading && step < PLAN) begin
            rd_req  <= plan_request[step];
            rd_addr <= plan_addr[step];
            step    <= step + 1;
        end else begin
            rd_req <= 1'b0;
        end
    end

    // =========================================================================
    // Read register on clk_div2
    // =========================================================================

    logic [31:0] read_q;

    always_ff @(posedge clk_div2) begin
        read_q <= rd_word;
    end

    // =========================================================================
    // Checks
    // =========================================================================

    // Each clk_div2 edge is a shared edge. The request registered at edge e
    // must be in the read register after edge e + 2, four clk edges later.
    // Values are read 1 ns after the edge, or on the clk falling edge before
    // it, away from any edge. The macro must read once a request, at a mid
    // edge, so a macro read is taken from the port's pins before each edge.
    localparam int EDGES = 2048;

    logic        seen_request [EDGES];
    logic [8:0]  seen_addr    [EDGES];
    logic [31:0] word_before;
    int          edge_count = 0;
    int          macro_reads = 0;
    int          errors = 0;
    int          checks = 0;
    int          planned = 0;

    initial begin
        for (int index = 0; index < EDGES; index++) begin
            seen_request[index] = 1'b0;
            seen_addr[index]    = '0;
        end
    end

    always @(negedge clk) begin
        word_before = rd_word;
        if (mem_en === 1'b1 && mem_we === 1'b0) begin
            macro_reads = macro_reads + 1;
            if (phase[0] !== 1'b1) begin
                errors = errors + 1;
                $display("ORDER capture port macro read of address %0d at the shared edge after %0.2f ns", mem_addr,
                    $realtime);
            end
        end
    end

    always @(posedge clk_div2) begin
        automatic logic [31:0] word_seen = word_before;
        automatic int          edge_index = edge_count;
        automatic int          source;
        automatic string       named;
        #1.0;
        edge_count = edge_count + 1;
        if (edge_index < EDGES) begin
            seen_request[edge_index] = rd_req;
            seen_addr[edge_index]    = rd_addr;
        end

        if (reading && rd_word !== word_seen) begin
            errors = errors + 1;
            $display("ORDER capture port rd_word changed at the shared edge at %0.2f ns, %08h before, %08h after",
                $realtime - 1.0, word_seen, rd_word);
        end

        if (edge_index >= 2 && edge_index - 2 < EDGES && seen_request[edge_index - 2]) begin
            checks = checks + 1;
            if (read_q !== word_of(seen_addr[edge_index - 2])) begin
                errors = errors + 1;
                source = 0;
                for (int offset = -2; offset <= 2; offset++) begin
                    if (edge_index - 2 + offset >= 0 && edge_index - 2 + offset <= edge_index
                        && seen_request[edge_index - 2 + offset]
                        && read_q === word_of(seen_addr[edge_index - 2 + offset])) begin
                        source = offset;
                    end
                end
                named = (source == 0) ? "no recent request"
                                      : $sformatf("request k%s%0d", source > 0 ? "+" : "", source);
                $display("%s", {$sformatf("ORDER capture port read register took %08h at %0.2f ns", read_q,
                    $realtime - 1.0), $sformatf(" for request k of address %0d, expected %08h, the word of %s",
                    seen_addr[edge_index - 2], word_of(seen_addr[edge_index - 2]), named)});
            end
        end
    end

    // =========================================================================
    // Sequence
    // =========================================================================

    initial begin
        if ($test$plusargs("conflict")) begin
            force_conflict = 1'b1;
        end
        if ($test$plusargs("invert_mid")) begin
            invert_mid = 1'b1;
        end

        repeat (4) @(posedge clk);
        aresetn = 1'b1;
        repeat (16) @(posedge clk);
        #1.0;
        rst_n = 1'b1;
        repeat (8) @(posedge clk);

        // Fill
        @(negedge clk);
        filling = 1'b1;
        wait (wr_en && wr_addr == 9'd511);
        @(negedge clk);
        filling = 1'b0;
        repeat (4) @(posedge clk);

        // Stream
        @(negedge clk);
        reading = 1'b1;
        wait (step == PLAN);
        repeat (12) @(posedge clk);
        #2.0;

        for (int index = 0; index < PLAN; index++) begin
            planned = planned + int'(plan_request[index]);
        end

        if (macro_reads != planned) begin
            errors = errors + 1;
            $display("ORDER capture port macro read %0d times for %0d requests", macro_reads, planned);
        end

        $display("%0d of %0d requests checked, %0d macro reads, %0d conflicts forced, %0d errors", checks, planned,
            macro_reads, conflicts_forced, errors);
        if (errors == 0 && checks == planned && conflicts_forced == int'(force_conflict)) begin
            $display("PASS");
        end else begin
            $error("capture port order");
            $display("FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #50_000.0;
        $display("watchdog at %0.2f ns", $realtime);
        $error("capture port order");
        $display("FAIL");
        $finish;
    end

endmodule
