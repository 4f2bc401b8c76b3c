// -----------------------------------------------------------------------------
// sqm_cordic.sv  Pipelined vectoring CORDIC, one iteration a stage
// -----------------------------------------------------------------------------

module sqm_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [15:0] in_x,
    input  logic [15:0] in_y,
    output logic        ahead_valid,
    output logic        out_valid,
    output logic [17:0] out_magnitude,
    output logic [15:0] out_phase
);

    localparam int STAGES = 16;

    // Arctangent of 2^-i in binary angle units (65,536 a turn)
    localparam logic [15:0] ANGLE [STAGES] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
    };

    logic signed [19:0] x_stage [STAGES + 1];
    logic signed [19:0] y_stage [STAGES + 1];
    logic        [15:0] z_stage [STAGES + 1];
    logic               valid_stage [STAGES:0];

    // =========================================================================
    // Clock gate
    // =========================================================================

    // The stages advance in the cycle that takes an input and while any stage
    // holds a valid result, the last stage included, so that its valid bit
    // clears. Otherwise the gate stops the clock and every stage holds. A
    // valid result moves exactly as in a free-running pipeline, and stages
    // without a valid result are never read.
    logic advance;
    logic stage_clk;

    always_comb begin
        advance = in_valid;
        for (int i = 0; i <= STAGES; i++) begin
            advance = advance | valid_stage[i];
        end
    end

    sqm_clkgate u_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // =========================================================================
    // Initial rotation into the right half plane
    // =========================================================================

    logic signed [19:0] x_wide;
    logic signed [19:0] y_wide;

    assign x_wide = {{2{in_x[15]}}, in_x, 2'b00};
    assign y_wide = {{2{in_y[15]}}, in_y, 2'b00};

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage[0] <= 1'b0;
            x_stage[0]     <= '0;
            y_stage[0]     <= '0;
            z_stage[0]     <= '0;
        end else begin
            valid_stage[0] <= in_valid;
            if (!in_x[15]) begin
                x_stage[0] <= x_wide;
                y_stage[0] <= y_wide;
                z_stage[0] <= 16'd0;
            end else if (!in_y[15]) begin
                x_stage[0] <= y_wide;
                y_stage[0] <= -x_wide;
                z_stage[0] <= 16'd16384;
            end else begin
                x_stage[0] <= -y_wide;
                y_stage[0] <= x_wide;
                z_stage[0] <= 16'd49152;
            end
        end
    end

    // =========================================================================
    // Micro-rotations
    // =========================================================================

    // The direction of each stage is the sign flop of its own Y register, so
    // the 56 adder bits that it steers hang off one flop and never off logic.
    for (genvar i = 0; i < STAGES; i++) begin : g_stage
        logic negative;

        assign negative = y_stage[i][19];

        always_ff @(posedge stage_clk or negedge rst_n) begin
            if (!rst_n) begin
                valid_stage[i + 1] <= 1'b0;
                x_stage[i + 1]     <= '0;
                y_stage[i + 1]     <= '0;
                z_stage[i + 1]     <= '0;
            end else begin
                valid_stage[i + 1] <= valid_stage[i];
                if (negative) begin
                    x_stage[i + 1] <= x_stage[i] - (y_stage[i] >>> i);
                    y_stage[i + 1] <= y_stage[i] + (x_stage[i] >>> i);
                    z_stage[i + 1] <= z_stage[i] - ANGLE[i];
                end else begin
                    x_stage[i + 1] <= x_stage[i] + (y_stage[i] >>> i);
                    y_stage[i + 1] <= y_stage[i] - (x_stage[i] >>> i);
                    z_stage[i + 1] <= z_stage[i] + ANGLE[i];
                end
            end
        end
    end

    // =========================================================================
    // Results
    // =========================================================================

    // X never falls below its starting value, so the magnitude is positive.
    assign out_valid     = valid_stage[STAGES];
    assign out_magnitude = x_stage[STAGES][19:2];
    assign out_phase     = z_stage[STAGES];

    // A result leaves the last stage three cycles after this
    assign ahead_valid = valid_stage[STAGES - 3];

endmodule
