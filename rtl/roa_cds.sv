// CDS subtractor

module roa_cds (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pop,
    input  logic [9:0]  position,
    input  logic [15:0] word,
    input  logic [15:0] offset,
    output logic        pixel_valid,
    output logic [15:0] pixel,
    output logic        tag_error
);

    localparam logic [6:0] TAG_HEADER = 7'b1100101;

    logic [15:0]        expected_tag;
    logic [15:0]        offset_q;
    logic               tags_good_q;
    logic [15:0]        sample_q;
    logic signed [17:0] base_q;
    logic               signal_ready_q;
    logic signed [17:0] sum;
    logic [15:0]        pixel_q;
    logic               pixel_valid_q;
    logic               tag_error_q;

    assign expected_tag = {TAG_HEADER, position[1], position[9:2]};

    // Take the popped words
    // The reset sample is taken from the offset when the signal tag is popped, so that the stage after
    // the signal sample only adds and clamps.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= '0;
            tags_good_q <= 1'b0;
            sample_q <= '0;
            base_q <= '0;
            signal_ready_q <= 1'b0;
        end else begin
            if (pop && position == '0) begin
                offset_q <= offset;
            end
            if (pop && !position[0]) begin
                tags_good_q <= word == expected_tag && (tags_good_q || !position[1]);
            end
            if (pop && position[0]) begin
                sample_q <= word;
            end
            if (pop && position[1:0] == 2'd2) begin
                base_q <= 18'(signed'(offset_q)) - 18'(signed'({1'b0, sample_q}));
            end
            signal_ready_q <= pop && position[1:0] == 2'd3;
        end
    end

    // Add the signal sample and clamp
    assign sum = base_q + 18'(signed'({1'b0, sample_q}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_q <= '0;
            pixel_valid_q <= 1'b0;
            tag_error_q <= 1'b0;
        end else begin
            pixel_valid_q <= signal_ready_q;
            if (signal_ready_q) begin
                tag_error_q <= !tags_good_q;
                if (!tags_good_q || sum[17]) begin
                    pixel_q <= '0;
                end else if (sum[16]) begin
                    pixel_q <= 16'hFFFF;
                end else begin
                    pixel_q <= sum[15:0];
                end
            end
        end
    end

    assign pixel_valid = pixel_valid_q;
    assign pixel = pixel_q;
    assign tag_error = tag_error_q;

endmodule
