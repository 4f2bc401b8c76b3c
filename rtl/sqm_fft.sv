// -----------------------------------------------------------------------------
// sqm_fft.sv  Radix-2 FFT over the capture and working banks
// -----------------------------------------------------------------------------

module sqm_fft (
    input  logic        clk_div2,
    input  logic        rst_n,

    input  logic        snap_req,
    input  logic        snap_bank,
    input  logic        snap_first,
    input  logic        snap_last,
    output logic        snap_ack,

    output logic        capb_en,
    output logic [8:0]  capb_addr,
    output logic        capb_bank,
    input  logic [31:0] cap0_rdata,
    input  logic [31:0] cap1_rdata,

    output logic        work0_en,
    output logic        work0_we,
    output logic [8:0]  work0_addr,
    output logic [31:0] work0_wdata,
    input  logic [31:0] work0_rdata,

    output logic        work1_en,
    output logic        work1_we,
    output logic [8:0]  work1_addr,
    output logic [31:0] work1_wdata,
    input  logic [31:0] work1_rdata,

    output logic        twid_en,
    output logic [7:0]  twid_addr,
    input  logic [31:0] twid_rdata,

    output logic        fft_busy,

    output logic        stream_start,
    output logic        stream_valid,
    output logic        stream_end,
    output logic        stream_first,
    output logic        stream_last,
    output logic [8:0]  stream_index,
    output logic [31:0] stream_data
);

    // =========================================================================
    // Schedule
    // =========================================================================

    // A stage issues 512 reads, one a cycle, and its last write leaves the
    // pipeline in the cycle after read_count reaches STAGE_LAST, so the next
    // stage reads only data that has been written. Stage 9 runs on to
    // TAIL_LAST so that the averager has written its last bin before the next
    // snapshot can start.
    localparam logic [9:0] STAGE_LAST = 10'd516;
    localparam logic [9:0] TAIL_LAST  = 10'd522;

    logic [9:0] read_count;
    logic [3:0] stage;
    logic       first_stage;
    logic       last_stage;
    logic       read_issue;
    logic       twiddle_issue;
    logic       source_work0;
    logic       dest_work0;
    logic       dest_work1;
    logic [8:0] span;
    logic [8:0] read_address;
    logic [7:0] twiddle_index;

    function automatic logic [8:0] butterfly_address(input logic [7:0] index,
                                                     input logic       upper,
                                                     input logic [8:0] span_bit);
        logic [8:0] low_mask;
        logic [8:0] high_mask;
        low_mask  = span_bit - 9'd1;
        high_mask = ~(low_mask | span_bit);
        butterfly_address = ({1'b0, index} & low_mask)
                          | ({index, 1'b0} & high_mask)
                          | (upper ? span_bit : 9'd0);
    endfunction

    assign first_stage = (stage == 4'd0);
    assign last_stage  = (stage == 4'd8);
    assign span        = 9'd256 >> stage;

    // Stage 1 reads the capture bank, even stages WORK0, odd stages WORK1
    assign source_work0 = stage[0];
    assign dest_work0   = !stage[0] && !last_stage;
    assign dest_work1   = stage[0];

    assign read_issue   = fft_busy && !read_count[9];
    assign read_address = butterfly_address(read_count[8:1], read_count[0], span);

    // Twiddle of the previous butterfly, so that it is registered exactly
    // when that butterfly's difference reaches the multipliers
    assign twiddle_issue = fft_busy && !read_count[0] && (read_count[9:1] != 9'd0) && (read_count <= 10'd512);
    assign twiddle_index = 8'((read_count[8:1] - 8'd1) << stage);

    // =========================================================================
    // Snapshot request and stage sequence
    // =========================================================================

    logic take_snapshot;

    assign take_snapshot = !fft_busy && snap_req && !snap_ack;

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            snap_ack     <= 1'b0;
            fft_busy     <= 1'b0;
            read_count   <= '0;
            stage        <= '0;
            capb_bank    <= 1'b0;
            stream_first <= 1'b0;
            stream_last  <= 1'b0;
        end else begin
            if (take_snapshot) begin
                snap_ack <= 1'b1;
            end else if (!snap_req) begin
                snap_ack <= 1'b0;
            end

            if (take_snapshot) begin
                fft_busy     <= 1'b1;
                read_count   <= '0;
                stage        <= '0;
                capb_bank    <= snap_bank;
                stream_first <= snap_first;
                stream_last  <= snap_last;
            end else if (fft_busy) begin
                if (read_count == STAGE_LAST && !last_stage) begin
                    read_count <= '0;
                    stage      <= stage + 4'd1;
                end else if (read_count == TAIL_LAST) begin
                    fft_busy <= 1'b0;
                end else begin
                    read_count <= read_count + 10'd1;
                end
            end
        end
    end

    // =========================================================================
    // Memory read ports
    // =========================================================================

    logic [4:0] token_valid;
    logic [4:0] token_upper;

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            capb_en      <= 1'b0;
            twid_en      <= 1'b0;
            stream_start <= 1'b0;
            token_valid  <= '0;
            token_upper  <= '0;
        end else begin
            capb_en      <= read_issue && first_stage;
            twid_en      <= twiddle_issue;
            stream_start <= read_issue && first_stage && (read_count == 10'd0);
            token_valid  <= {token_valid[3:0], read_issue};
            token_upper  <= {token_upper[3:0], read_count[0]};
        end
    end

    always_ff @(posedge clk_div2) begin
        if (read_issue && first_stage) begin
            capb_addr <= read_address;
        end
        if (twiddle_issue) begin
            twid_addr <= twiddle_index;
        end
    end

    // Read data registers, one per bus
    logic [31:0] cap0_data;
    logic [31:0] cap1_data;
    logic [31:0] work0_data;
    logic [31:0] work1_data;

    always_ff @(posedge clk_div2) begin
        cap0_data  <= cap0_rdata;
        cap1_data  <= cap1_rdata;
        work0_data <= work0_rdata;
        work1_data <= work1_rdata;
    end

    // =========================================================================
    // Butterfly
    // =========================================================================

    logic               load_lower;
    logic               load_upper;
    logic               write_a;
    logic               write_b;
    logic [31:0]        source_data;
    logic [31:0]        lower_data;
    logic signed [16:0] full_sum_re;
    logic signed [16:0] full_sum_im;
    logic signed [15:0] sum_re;
    logic signed [15:0] sum_im;
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;
    logic signed [15:0] product_re;

    assign load_lower = token_valid[2] && !token_upper[2];
    assign load_upper = token_valid[2] && token_upper[2];
    assign write_a    = token_valid[3] && token_upper[3];
    assign write_b    = token_valid[4] && token_upper[4];

    always_comb begin
        if (first_stage) begin
            source_data = capb_bank ? cap1_data : cap0_data;
        end else if (source_work0) begin
            source_data = work0_data;
        end else begin
            source_data = work1_data;
        end
    end

    assign full_sum_re = 17'(signed'(lower_data[31:16])) + 17'(signed'(source_data[31:16]));
    assign full_sum_im = 17'(signed'(lower_data[15:0])) + 17'(signed'(source_data[15:0]));

    always_ff @(posedge clk_div2) begin
        if (load_lower) begin
            lower_data <= source_data;
        end
        if (load_upper) begin
            sum_re  <= 16'(full_sum_re >>> 1);
            sum_im  <= 16'(full_sum_im >>> 1);
            diff_re <= 17'(signed'(lower_data[31:16])) - 17'(signed'(source_data[31:16]));
            diff_im <= 17'(signed'(lower_data[15:0])) - 17'(signed'(source_data[15:0]));
        end
    end

    // Two multipliers form the real part in the first cycle after the
    // difference is registered and the imaginary part in the second. The
    // twiddle halves are swapped between the two cycles in their registers,
    // to keep a multiplexer out of the multiplier inputs.
    logic               real_cycle;
    logic signed [15:0] factor_re;
    logic signed [15:0] factor_im;
    logic signed [32:0] product_a;
    logic signed [32:0] product_b;
    logic signed [33:0] rotated;
    logic signed [15:0] rotated_part;

    always_ff @(posedge clk_div2) begin
        if (load_upper) begin
            factor_re <= signed'(twid_rdata[31:16]);
            factor_im <= signed'(twid_rdata[15:0]);
        end else if (write_a) begin
            factor_re <= factor_im;
            factor_im <= factor_re;
        end
    end

    assign real_cycle   = token_upper[3];
    assign product_a    = diff_re * factor_re;
    assign product_b    = diff_im * factor_im;
    assign rotated      = real_cycle ? (34'(product_a) - 34'(product_b)) : (34'(product_a) + 34'(product_b));
    assign rotated_part = 16'(rotated >>> 16);

    always_ff @(posedge clk_div2) begin
        if (write_a) begin
            product_re <= rotated_part;
        end
    end

    // =========================================================================
    // Write ports and stage 9 stream
    // =========================================================================

    logic [7:0]  index_a;
    logic [7:0]  index_b;
    logic        write_event;
    logic        read_work0;
    logic        read_work1;
    logic        write_work0;
    logic        write_work1;
    logic [8:0]  write_address;
    logic [31:0] write_data;

    assign write_event   = write_a || write_b;
    assign read_work0    = read_issue && source_work0;
    assign read_work1    = read_issue && !source_work0 && !first_stage;
    assign write_work0   = write_event && dest_work0;
    assign write_work1   = write_event && dest_work1;
    assign write_address = butterfly_address(write_b ? index_b : index_a, write_b, span);

    always_ff @(posedge clk_div2 or negedge rst_n) begin
        if (!rst_n) begin
            index_a      <= '0;
            index_b      <= '0;
            work0_en     <= 1'b0;
            work0_we     <= 1'b0;
            work1_en     <= 1'b0;
            work1_we     <= 1'b0;
            stream_valid <= 1'b0;
            stream_end   <= 1'b0;
        end else begin
            if (write_a) begin
                index_a <= index_a + 8'd1;
            end
            if (write_b) begin
                index_b <= index_b + 8'd1;
            end

            work0_en     <= read_work0 || write_work0;
            work0_we     <= write_work0;
            work1_en     <= read_work1 || write_work1;
            work1_we     <= write_work1;
            stream_valid <= write_event && last_stage;
            stream_end   <= write_b && last_stage && (index_b == 8'd255);
        end
    end

    always_ff @(posedge clk_div2) begin
        if (read_work0 || write_work0) begin
            work0_addr <= read_work0 ? read_address : write_address;
        end
        if (read_work1 || write_work1) begin
            work1_addr <= read_work1 ? read_address : write_address;
        end
        if (write_event) begin
            stream_index <= write_address;
            write_data   <= write_a ? {sum_re, sum_im} : {product_re, rotated_part};
        end
    end

    assign work0_wdata = write_data;
    assign work1_wdata = write_data;
    assign stream_data = write_data;

    // =========================================================================
    // Assertions
    // =========================================================================

    /* verilator lint_off SYNCASYNCNET */
    // The last upper write of a stage leaves in its last cycle
    assert property (@(posedge clk_div2) disable iff (!rst_n)
        (fft_busy && read_count == STAGE_LAST) |-> (write_b && index_b == 8'd255 && index_a == 8'd0));

    assert property (@(posedge clk_div2) disable iff (!rst_n)
        take_snapshot |-> token_valid == '0);

    /* verilator lint_on SYNCASYNCNET */

endmodule
