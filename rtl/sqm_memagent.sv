// -----------------------------------------------------------------------------
// sqm_memagent.sv  Register-file access agent for one memory clock
// -----------------------------------------------------------------------------

module sqm_memagent (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        req,
    input  logic        req_we,
    input  logic [1:0]  req_target,
    input  logic [8:0]  req_addr,
    input  logic [31:0] req_wdata,
    input  logic        req_high,
    output logic        ack,
    output logic [31:0] ack_rdata,
    output logic        mem_en,
    output logic        mem_we,
    output logic [1:0]  mem_target,
    output logic [8:0]  mem_addr,
    output logic [31:0] mem_wdata,
    output logic        mem_high,
    input  logic [31:0] rdata0,
    input  logic [31:0] rdata1,
    input  logic [63:0] rdata_wide
);

    logic        capture;
    logic [31:0] read_word;

    // Request is a level from clk, held with its payload until ack
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_en     <= 1'b0;
            mem_we     <= 1'b0;
            mem_target <= 2'd0;
            mem_addr   <= 9'd0;
            mem_wdata  <= 32'd0;
            mem_high   <= 1'b0;
            capture    <= 1'b0;
        end else begin
            mem_en  <= 1'b0;
            capture <= mem_en;
            if (req && !ack && !mem_en && !capture) begin
                mem_en     <= 1'b1;
                mem_we     <= req_we;
                mem_target <= req_target;
                mem_addr   <= req_addr;
                mem_wdata  <= req_wdata;
                mem_high   <= req_high;
            end
        end
    end

    // Read data select
    // The select sits between the macro and the first flop. The agent runs on
    // clk_div2 or clk_div4, so it costs well under 1 ns of a 17 ns period.
    always_comb begin
        case (mem_target)
            2'd0:    read_word = rdata0;
            2'd1:    read_word = rdata1;
            default: read_word = mem_high ? rdata_wide[63:32] : rdata_wide[31:0];
        endcase
    end

    // Acknowledge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack       <= 1'b0;
            ack_rdata <= 32'd0;
        end else if (capture) begin
            ack       <= 1'b1;
            ack_rdata <= read_word;
        end else if (!req) begin
            ack <= 1'b0;
        end
    end

endmodule
