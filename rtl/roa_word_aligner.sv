// Link word aligner

module roa_word_aligner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] link_word,
    output logic        locked,
    output logic        losing_lock,
    output logic        gap,
    output logic        past_middle,
    output logic        word_valid,
    output logic [15:0] word_data,
    output logic [1:0]  word_type
);

    localparam logic [15:0] FRAMING = 16'hF628;
    localparam logic [15:0] SOF = 16'hA5F1;
    localparam logic [15:0] SOL = 16'hA5F2;
    localparam logic [15:0] EOL = 16'hA5F4;
    localparam logic [6:0] TAG_HEADER = 7'b1100101;
    localparam logic [9:0] LAST_POSITION = 10'd1023;

    typedef enum logic [1:0] {
        IDLE,
        PAYLOAD,
        END_MARKER
    } packet_state_t;

    logic [15:0] current_q;
    logic [14:0] previous_q;
    logic [30:0] window;
    logic [15:0] match;
    logic [3:0]  lowest_match;
    logic [3:0]  offset_q;
    logic [1:0]  match_count_q;
    logic        locked_q;
    logic [15:0] aligned;
    packet_state_t state_q;
    logic [9:0]  position_q;
    logic        frame_start_q;
    logic [1:0]  bad_count_q;
    logic        checked;
    logic        good;
    logic        lose_lock;
    logic        word_valid_q;
    logic [15:0] word_data_q;
    logic [1:0]  word_type_q;

    // Register the input and keep the last two words
    // The word at offset 15 starts at bit 30 of the window, so the top bit of the previous word is not kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_q <= '0;
            previous_q <= '0;
        end else begin
            current_q <= link_word;
            previous_q <= current_q[14:0];
        end
    end

    assign window = {previous_q, current_q};

    // Compare the framing word at every offset
    always_comb begin
        for (int k = 0; k < 16; k++) begin
            match[k] = window[k +: 16] == FRAMING;
        end
    end

    // Pick the lowest matching offset
    always_comb begin
        lowest_match = '0;
        for (int k = 15; k >= 0; k--) begin
            if (match[k]) begin
                lowest_match = 4'(k);
            end
        end
    end

    // Count framing words at one offset while unlocked
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= '0;
            match_count_q <= '0;
        end else if (!locked_q) begin
            if (match[offset_q] && match_count_q != 2'd0) begin
                match_count_q <= match_count_q + 2'd1;
            end else if (match != '0) begin
                offset_q <= lowest_match;
                match_count_q <= 2'd1;
            end else begin
                match_count_q <= 2'd0;
            end
        end
    end

    assign aligned = window[{1'b0, offset_q} +: 16];

    // Check the aligned word against the packet state
    always_comb begin
        checked = 1'b1;
        good = 1'b0;
        case (state_q)
            IDLE: begin
                good = aligned == FRAMING || aligned == SOF || aligned == SOL;
            end
            PAYLOAD: begin
                checked = !position_q[0];
                good = aligned[15:9] == TAG_HEADER && aligned[8] == position_q[1];
            end
            default: begin
                good = aligned == EOL;
            end
        endcase
    end

    assign lose_lock = checked && !good && bad_count_q == 2'd3;

    // Lock after the fourth framing word, unlock after the fourth bad check
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked_q <= 1'b0;
            bad_count_q <= '0;
        end else if (!locked_q) begin
            locked_q <= match[offset_q] && match_count_q == 2'd3;
            bad_count_q <= '0;
        end else if (lose_lock) begin
            locked_q <= 1'b0;
        end else if (checked && good) begin
            bad_count_q <= '0;
        end else if (checked) begin
            bad_count_q <= bad_count_q + 2'd1;
        end
    end

    // Follow the packet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            position_q <= '0;
            frame_start_q <= 1'b0;
        end else if (!locked_q || lose_lock) begin
            state_q <= IDLE;
        end else begin
            case (state_q)
                IDLE: begin
                    if (aligned == SOF || aligned == SOL) begin
                        state_q <= PAYLOAD;
                        position_q <= '0;
                        frame_start_q <= aligned == SOF;
                    end
                end
                PAYLOAD: begin
                    position_q <= position_q + 10'd1;
                    if (position_q == LAST_POSITION) begin
                        state_q <= END_MARKER;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // Pass the payload words with their type
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            word_data_q <= '0;
            word_type_q <= '0;
        end else begin
            word_valid_q <= locked_q && !lose_lock && state_q == PAYLOAD;
            word_data_q <= aligned;
            if (position_q == '0) begin
                word_type_q <= {1'b1, frame_start_q};
            end else if (position_q == LAST_POSITION) begin
                word_type_q <= 2'b01;
            end else begin
                word_type_q <= 2'b00;
            end
        end
    end

    assign locked = locked_q;
    assign losing_lock = lose_lock;
    assign gap = state_q == IDLE;
    assign past_middle = state_q == PAYLOAD && position_q[9];
    assign word_valid = word_valid_q;
    assign word_data = word_data_q;
    assign word_type = word_type_q;

endmodule
