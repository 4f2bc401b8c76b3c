// -----------------------------------------------------------------------------
// sqm_axi.sv  AXI4-Lite slave in front of the register file
// -----------------------------------------------------------------------------

module sqm_axi (
    input  logic        aclk,
    input  logic        rst_aclk_n,
    input  logic        srst_aclk_n,
    input  logic        core_ready_aclk,

    // AXI4-Lite
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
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
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // Register file
    output logic        axi_req,
    output logic        axi_write,
    output logic [15:0] axi_addr,
    output logic [31:0] axi_wdata,
    output logic        axi_strobe_ok,
    input  logic        regs_ack,
    input  logic        regs_error,
    input  logic [31:0] regs_rdata
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    typedef enum logic [1:0] {
        IDLE,
        REQUEST,
        RESPOND
    } state_t;

    state_t state;

    // =========================================================================
    // Address and data holding
    // =========================================================================

    logic        aw_full;
    logic [15:2] aw_addr;
    logic        w_full;
    logic [31:0] w_data;
    logic        w_strobe_ok;
    logic        ar_full;
    logic [15:2] ar_addr;
    logic        read_older;

    logic aw_take;
    logic w_take;
    logic ar_take;
    logic write_ready;
    logic read_ready;
    logic start;
    logic start_read;
    logic write_leaving;
    logic write_stays;

    assign s_axi_awready = core_ready_aclk & ~aw_full;
    assign s_axi_wready  = core_ready_aclk & ~w_full;
    assign s_axi_arready = core_ready_aclk & ~ar_full;

    assign aw_take = s_axi_awvalid & s_axi_awready;
    assign w_take  = s_axi_wvalid & s_axi_wready;
    assign ar_take = s_axi_arvalid & s_axi_arready;

    assign write_ready = aw_full & w_full;
    assign read_ready  = ar_full;

    // Oldest complete transfer first, the write on a tie
    assign start      = (state == IDLE) & ~regs_ack & (write_ready | read_ready);
    assign start_read = read_ready & (~write_ready | read_older);

    assign write_leaving = start & ~start_read;
    assign write_stays   = ((aw_full & ~write_leaving) | aw_take) & ((w_full & ~write_leaving) | w_take);

    always_ff @(posedge aclk or negedge rst_aclk_n) begin
        if (!rst_aclk_n) begin
            aw_full     <= 1'b0;
            aw_addr     <= '0;
            w_full      <= 1'b0;
            w_data      <= 32'd0;
            w_strobe_ok <= 1'b0;
            ar_full     <= 1'b0;
            ar_addr     <= '0;
            read_older  <= 1'b0;
        end else begin
            if (aw_take) begin
                aw_full <= 1'b1;
                aw_addr <= s_axi_awaddr[15:2];
            end else if (write_leaving) begin
                aw_full <= 1'b0;
            end

            if (w_take) begin
                w_full      <= 1'b1;
                w_data      <= s_axi_wdata;
                w_strobe_ok <= (s_axi_wstrb == 4'b1111);
            end else if (write_leaving) begin
                w_full <= 1'b0;
            end

            if (ar_take) begin
                ar_full    <= 1'b1;
                ar_addr    <= s_axi_araddr[15:2];
                read_older <= ~write_stays;
            end else if (start && start_read) begin
                ar_full <= 1'b0;
            end else if (write_leaving) begin
                read_older <= 1'b1;
            end
        end
    end

    // =========================================================================
    // Request to the register file
    // =========================================================================

    // The request and its payload cross to clk and are cleared only
    // synchronously, so that an aclk reset never shows the register file a
    // request with a partly cleared payload.
    logic [15:2] request_addr;

    always_ff @(posedge aclk) begin
        if (!srst_aclk_n) begin
            axi_req       <= 1'b0;
            axi_write     <= 1'b0;
            request_addr  <= '0;
            axi_wdata     <= 32'd0;
            axi_strobe_ok <= 1'b0;
        end else if (start && core_ready_aclk) begin
            axi_req       <= 1'b1;
            axi_write     <= ~start_read;
            request_addr  <= start_read ? ar_addr : aw_addr;
            axi_wdata     <= w_data;
            axi_strobe_ok <= w_strobe_ok;
        end else if (state == REQUEST && (regs_ack || !core_ready_aclk)) begin
            axi_req <= 1'b0;
        end
    end

    assign axi_addr = {request_addr, 2'b00};

    // =========================================================================
    // Transfer state and response
    // =========================================================================

    logic response_write;

    always_ff @(posedge aclk or negedge rst_aclk_n) begin
        if (!rst_aclk_n) begin
            state          <= IDLE;
            response_write <= 1'b0;
            s_axi_bvalid   <= 1'b0;
            s_axi_bresp    <= RESP_OKAY;
            s_axi_rvalid   <= 1'b0;
            s_axi_rresp    <= RESP_OKAY;
            s_axi_rdata    <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        response_write <= ~start_read;
                        if (core_ready_aclk) begin
                            state <= REQUEST;
                        end else begin
                            // Accepted before the core went into reset
                            state        <= RESPOND;
                            s_axi_bvalid <= ~start_read;
                            s_axi_bresp  <= RESP_SLVERR;
                            s_axi_rvalid <= start_read;
                            s_axi_rresp  <= RESP_SLVERR;
                            s_axi_rdata  <= 32'd0;
                        end
                    end
                end

                REQUEST: begin
                    if (regs_ack) begin
                        state        <= RESPOND;
                        s_axi_bvalid <= response_write;
                        s_axi_bresp  <= regs_error ? RESP_SLVERR : RESP_OKAY;
                        s_axi_rvalid <= ~response_write;
                        s_axi_rresp  <= regs_error ? RESP_SLVERR : RESP_OKAY;
                        s_axi_rdata  <= regs_error ? 32'd0 : regs_rdata;
                    end else if (!core_ready_aclk) begin
                        state        <= RESPOND;
                        s_axi_bvalid <= response_write;
                        s_axi_bresp  <= RESP_SLVERR;
                        s_axi_rvalid <= ~response_write;
                        s_axi_rresp  <= RESP_SLVERR;
                        s_axi_rdata  <= 32'd0;
                    end
                end

                RESPOND: begin
                    if (s_axi_bvalid && s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state        <= IDLE;
                    end
                    if (s_axi_rvalid && s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state        <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // =========================================================================
    // Assertions
    // =========================================================================

    // Payload stable while the request is up
    assert property (@(posedge aclk) disable iff (!rst_aclk_n || !srst_aclk_n)
        axi_req && $past(axi_req) |-> $stable(axi_addr) && $stable(axi_wdata) && $stable(axi_write));

    // Never both responses at once
    assert property (@(posedge aclk) disable iff (!rst_aclk_n)
        !(s_axi_bvalid && s_axi_rvalid));

endmodule
