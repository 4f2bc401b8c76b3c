// -----------------------------------------------------------------------------
// sqm_cap_port_shared.sv  Faulty capture port, word loaded at shared edges
// -----------------------------------------------------------------------------

// A faulty capture port for the order test. The macro reads a request at the
// mid edge after it is registered, as it should, but the word register loads
// at the next clk edge, which is a shared edge. In the RTL order the FFT's
// read register still takes word k, while the netlists, simulated without
// delays, give it word k+1. make 1p-port-order-fails requires the order test
// to report that error on this port in the netlist order.

module sqm_cap_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        mid,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_req,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_word,
    output logic        mem_en,
    output logic        mem_we,
    output logic [8:0]  mem_addr,
    output logic [31:0] mem_wdata,
    input  logic [31:0] mem_rdata
);

    // =========================================================================
    // Macro pins
    // =========================================================================

    logic read;

    assign read      = rd_req & mid & ~wr_en;
    assign mem_en    = wr_en | read;
    assign mem_we    = wr_en;
    assign mem_addr  = wr_en ? wr_addr : rd_addr;
    assign mem_wdata = wr_data;

    // =========================================================================
    // Word register
    // =========================================================================

    logic read_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q  <= 1'b0;
            rd_word <= '0;
        end else begin
            read_q <= read;
            if (read_q) begin
                rd_word <= mem_rdata;
            end
        end
    end

endmodule
