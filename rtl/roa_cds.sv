// CDS subtractor

module roa_cds (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pop,
    input  logic [9:0]  position,
    input  logic [15:0] word,
    input  logic [15:0] offset,
    output logic        pixel_valid,
    output logic [15:0] pixel,
    output logic        tag_error
);

    localparam logic [6:0] TAG_HEADER = 7'b1100101;

    logic [15:0] expected_tag;
    logic        offset_load;
    logic        sample_load;
    logic        offset_clk;
    logic        sample_clk;
    logic        base_low_clk;
    logic        base_high_clk;
    logic        sum_clk;
    logic        pixel_clk;
    logic [15:0] offset_q;
    logic        tags_good_q;
    logic [15:0] sample_q;
    logic        reset_taken_q;
    logic        base_low_taken_q;
    logic [8:0]  base_low_q;
    logic [9:0]  base_high_q;
    logic        signal_taken_q;
    logic [8:0]  sum_low_q;
    logic [9:0]  sum_high_q;
    logic        sum_ready_q;
    logic        sum_tags_good_q;
    logic [9:0]  sum_high;
    logic [15:0] pixel_q;
    logic        pixel_valid_q;
    logic        tag_error_q;

    assign expected_tag = {TAG_HEADER, position[1], position[9:2]};
    assign offset_load = pop && position == '0;
    assign sample_load = pop && position[0];

    // Clock each register group only in the cycles in which it loads
    roa_clock_gate u_offset_gate (
        .clk    (clk),
        .enable (offset_load),
        .scan_en(scan_en),
        .gclk   (offset_clk)
    );

    roa_clock_gate u_sample_gate (
        .clk    (clk),
        .enable (sample_load),
        .scan_en(scan_en),
        .gclk   (sample_clk)
    );

    roa_clock_gate u_base_low_gate (
        .clk    (clk),
        .enable (reset_taken_q),
        .scan_en(scan_en),
        .gclk   (base_low_clk)
    );

    roa_clock_gate u_base_high_gate (
        .clk    (clk),
        .enable (base_low_taken_q),
        .scan_en(scan_en),
        .gclk   (base_high_clk)
    );

    roa_clock_gate u_sum_gate (
        .clk    (clk),
        .enable (signal_taken_q),
        .scan_en(scan_en),
        .gclk   (sum_clk)
    );

    roa_clock_gate u_pixel_gate (
        .clk    (clk),
        .enable (sum_ready_q),
        .scan_en(scan_en),
        .gclk   (pixel_clk)
    );

    // Take the popped words
    always_ff @(posedge offset_clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= '0;
        end else begin
            offset_q <= offset;
        end
    end

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q <= '0;
        end else begin
            sample_q <= word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tags_good_q <= 1'b0;
            reset_taken_q <= 1'b0;
            base_low_taken_q <= 1'b0;
            signal_taken_q <= 1'b0;
            sum_ready_q <= 1'b0;
            pixel_valid_q <= 1'b0;
        end else begin
            if (pop && !position[0]) begin
                tags_good_q <= word == expected_tag && (tags_good_q || !position[1]);
            end
            reset_taken_q <= pop && position[1:0] == 2'd1;
            base_low_taken_q <= reset_taken_q;
            signal_taken_q <= pop && position[1:0] == 2'd3;
            sum_ready_q <= signal_taken_q;
            pixel_valid_q <= sum_ready_q;
        end
    end

    // Subtract the reset sample from the offset, low byte first
    // The carry out of the low byte is registered, so that no carry chain is longer than ten bits. The
    // reset sample stays in sample_q for both cycles, because the signal sample comes two pops later.
    always_ff @(posedge base_low_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_low_q <= '0;
        end else begin
            base_low_q <= {1'b0, offset_q[7:0]} + {1'b0, ~sample_q[7:0]} + 9'd1;
        end
    end

    always_ff @(posedge base_high_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_high_q <= '0;
        end else begin
            base_high_q <= {{2{offset_q[15]}}, offset_q[15:8]} + {2'b11, ~sample_q[15:8]} + 10'(base_low_q[8]);
        end
    end

    // Add the signal sample to both halves of the base
    // The carry of the low byte is added to the high bits in the next cycle, with the clamp, so that neither
    // cycle holds more than one byte of carry chain.
    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_low_q <= '0;
            sum_high_q <= '0;
            sum_tags_good_q <= 1'b0;
        end else begin
            sum_low_q <= {1'b0, base_low_q[7:0]} + {1'b0, sample_q[7:0]};
            sum_high_q <= base_high_q + {2'b00, sample_q[15:8]};
            sum_tags_good_q <= tags_good_q;
        end
    end

    // Carry into the high bits and clamp
    assign sum_high = sum_high_q + 10'(sum_low_q[8]);

    always_ff @(posedge pixel_clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_q <= '0;
            tag_error_q <= 1'b0;
        end else begin
            tag_error_q <= !sum_tags_good_q;
            if (!sum_tags_good_q || sum_high[9]) begin
                pixel_q <= '0;
            end else if (sum_high[8]) begin
                pixel_q <= 16'hFFFF;
            end else begin
                pixel_q <= {sum_high[7:0], sum_low_q[7:0]};
            end
        end
    end

    assign pixel_valid = pixel_valid_q;
    assign pixel = pixel_q;
    assign tag_error = tag_error_q;

endmodule
