// Raster reader

module roa_raster_reader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             read_start,
    input  logic             read_start_half,
    input  logic [1:0][15:0] half_links,
    input  logic [1:0]       half_sof,
    output logic             busy,
    output logic             idle,
    output logic             read_done,
    output logic             read_done_half,
    output logic [8:0]       read_addr,
    output logic [7:0]       read_enable,
    output logic [7:0]       read_word,
    input  logic [7:0][31:0] bank_word0,
    input  logic [7:0][31:0] bank_word1,
    output logic [63:0]      m_axis_tdata,
    output logic             m_axis_tvalid,
    output logic             m_axis_tlast,
    output logic             m_axis_tuser,
    input  logic             m_axis_tready,
    output logic             line_sent,
    output logic             frame_sent
);

    localparam logic [9:0] LAST_BEAT = 10'd1023;
    localparam logic [2:0] CREDITS = 3'd6;
    localparam int STORE_DEPTH = 5;

    typedef struct packed {
        logic        last;
        logic        user;
        logic [63:0] data;
    } beat_t;

    localparam int BEAT_WIDTH = 66;

    logic              active;
    logic              current_half;
    logic              issue;
    logic [3:0]        link;
    logic              in_set;
    logic [2:0]        bank0;
    logic [2:0]        bank1;
    logic [7:0]        enable;
    logic [7:0]        word;
    logic [31:0]       word0;
    logic [31:0]       word1;
    beat_t             arriving;
    beat_t             store_head;
    logic              transfer;
    logic              head_free;
    logic              store_empty;
    logic              push;
    logic              shift;

    logic              busy_q;
    logic              half_q;
    logic [9:0]        beat_q;
    logic [2:0]        credit_q;
    logic [8:0]        addr_q;
    logic [7:0]        enable_q;
    logic [7:0]        word_q;
    logic [2:0]        stage_valid_q;
    logic [2:0]        stage_last_q;
    logic [2:0]        stage_user_q;
    logic [1:0]        stage_half_q;
    logic              out_valid_q;
    logic              out_last_q;
    logic              out_user_q;
    logic [63:0]       out_data_q;
    // The store is a plain vector: one RTL reader drops the packed dimension of an array of structs.
    logic [STORE_DEPTH-1:0][BEAT_WIDTH-1:0] store_q;
    logic [2:0]        store_read_q;
    logic [2:0]        store_write_q;
    logic [2:0]        store_count_q;
    logic              line_sent_q;
    logic              frame_sent_q;

    // Issue one beat a cycle while a credit is left
    assign active = busy_q || read_start;
    assign current_half = busy_q ? half_q : read_start_half;
    assign issue = active && credit_q != '0;

    // Find the two banks of the beat
    // Links outside the release set are not read, so their columns come out as zeros.
    assign link = beat_q[9:6];
    assign in_set = half_links[current_half][link];
    assign bank0 = link[2:0] + {beat_q[1:0], 1'b0};
    assign bank1 = bank0 + 3'd1;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            enable[k] = issue && in_set && (bank0 == 3'(k) || bank1 == 3'(k));
            word[k] = bank1 == 3'(k);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            half_q <= 1'b0;
            beat_q <= '0;
            enable_q <= '0;
            word_q <= '0;
            addr_q <= '0;
        end else begin
            if (issue) begin
                busy_q <= beat_q != LAST_BEAT;
                beat_q <= beat_q + 10'd1;
            end else if (read_start) begin
                busy_q <= 1'b1;
            end
            if (read_start) begin
                half_q <= read_start_half;
            end
            enable_q <= enable;
            word_q <= word;
            addr_q <= {current_half, link, beat_q[5:2]};
        end
    end

    assign busy = busy_q;
    assign read_addr = addr_q;
    assign read_enable = enable_q;
    assign read_word = word_q;

    // Follow each beat through address, SRAM and capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= '0;
            stage_last_q <= '0;
            stage_user_q <= '0;
            stage_half_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[1:0], issue};
            stage_last_q <= {stage_last_q[1:0], beat_q == LAST_BEAT};
            stage_user_q <= {stage_user_q[1:0], beat_q == '0 && half_sof[current_half]};
            stage_half_q <= {stage_half_q[0], current_half};
        end
    end

    // Free the half once the SRAMs have delivered its last beat
    assign read_done = stage_valid_q[1] && stage_last_q[1];
    assign read_done_half = stage_half_q[1];

    // Combine the word buses of the eight banks
    always_comb begin
        word0 = '0;
        word1 = '0;
        for (int k = 0; k < 8; k++) begin
            word0 = word0 | bank_word0[k];
            word1 = word1 | bank_word1[k];
        end
    end

    assign arriving = {stage_last_q[2], stage_user_q[2], word1, word0};

    // Keep the head of the output FIFO in the port registers and the rest in a store of five
    assign transfer = out_valid_q && m_axis_tready;
    assign head_free = !out_valid_q || m_axis_tready;
    assign store_empty = store_count_q == '0;
    assign shift = head_free && !store_empty;
    assign push = stage_valid_q[2] && !(head_free && store_empty);

    always_comb begin
        store_head = store_q[0];
        for (int e = 1; e < STORE_DEPTH; e++) begin
            if (store_read_q == 3'(e)) begin
                store_head = store_q[e];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_last_q <= 1'b0;
            out_user_q <= 1'b0;
        end else if (head_free) begin
            out_valid_q <= !store_empty || stage_valid_q[2];
            out_last_q <= store_empty ? arriving.last : store_head.last;
            out_user_q <= store_empty ? arriving.user : store_head.user;
        end
    end

    always_ff @(posedge clk) begin
        if (head_free) begin
            out_data_q <= store_empty ? arriving.data : store_head.data;
        end
    end

    // Write every arriving beat at the tail of the store
    // The tail only moves when the head does not take the beat, so TREADY never reaches the store's enables.
    always_ff @(posedge clk) begin
        for (int e = 0; e < STORE_DEPTH; e++) begin
            if (stage_valid_q[2] && store_write_q == 3'(e)) begin
                store_q[e] <= arriving;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_read_q <= '0;
            store_write_q <= '0;
            store_count_q <= '0;
        end else begin
            if (shift) begin
                store_read_q <= store_read_q == 3'(STORE_DEPTH - 1) ? '0 : store_read_q + 3'd1;
            end
            if (push) begin
                store_write_q <= store_write_q == 3'(STORE_DEPTH - 1) ? '0 : store_write_q + 3'd1;
            end
            store_count_q <= store_count_q + 3'(push) - 3'(shift);
            assert (!(push && !shift && store_count_q == 3'(STORE_DEPTH)));
        end
    end

    assign m_axis_tvalid = out_valid_q;
    assign m_axis_tdata = out_data_q;
    assign m_axis_tlast = out_last_q;
    assign m_axis_tuser = out_user_q;

    // Take a credit at each issue and return it at each transfer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= CREDITS;
        end else begin
            credit_q <= credit_q + 3'(transfer) - 3'(issue);
            assert (credit_q <= CREDITS);
        end
    end

    assign idle = !busy_q && credit_q == CREDITS;

    // Report lines and frames sent
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_sent_q <= 1'b0;
            frame_sent_q <= 1'b0;
        end else begin
            line_sent_q <= transfer && out_last_q;
            frame_sent_q <= transfer && out_user_q;
        end
    end

    assign line_sent = line_sent_q;
    assign frame_sent = frame_sent_q;

endmodule
