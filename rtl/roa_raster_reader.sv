// Raster reader

module roa_raster_reader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             scan_en,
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
    input  logic [1:0][31:0] channel_word0,
    input  logic [1:0][31:0] channel_word1,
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
    localparam int STORE_DEPTH = 4;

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
    beat_t             out_next;
    logic              sent;
    logic [1:0]        held;
    logic              out_free;
    logic              store_empty;
    logic              load;
    logic              push;
    logic              pop;
    logic              valid;
    logic [1:0]        out_clk;
    logic [STORE_DEPTH-1:0] store_clk;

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
    logic [1:0]        out_valid_q;
    logic              out_last_q [2];
    logic              out_user_q [2];
    logic [63:0]       out_data_q [2];
    logic              out_read_q;
    logic              out_read_delay_q;
    logic              out_write_q;
    logic [BEAT_WIDTH-1:0] store_q [STORE_DEPTH];
    logic [1:0]        store_read_q;
    logic [1:0]        store_write_q;
    logic [2:0]        store_count_q;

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

    // Combine the word buses of the two read channels
    assign word0 = channel_word0[0] | channel_word0[1];
    assign word1 = channel_word1[0] | channel_word1[1];

    assign arriving = {stage_last_q[2], stage_user_q[2], word1, word0};

    // Read the output stage at the east pins
    // The read pointer is the only load of m_axis_tready. Everything else learns of a transfer one edge
    // later, from the pointer and its delayed copy.
    assign valid = out_valid_q[out_read_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_read_q <= 1'b0;
        end else begin
            out_read_q <= out_read_q ^ (m_axis_tready && valid);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_read_delay_q <= 1'b0;
        end else begin
            out_read_delay_q <= out_read_q;
        end
    end

    assign m_axis_tvalid = valid;
    assign m_axis_tdata = out_data_q[out_read_q];
    assign m_axis_tlast = out_last_q[out_read_q];
    assign m_axis_tuser = out_user_q[out_read_q];

    // Free the entry that transferred at the last edge
    assign sent = out_read_q != out_read_delay_q;

    always_comb begin
        for (int e = 0; e < 2; e++) begin
            held[e] = out_valid_q[e] && !(sent && out_read_delay_q == 1'(e));
        end
    end

    // Fill the stage in order, from the store first
    // Store entries are written only when the stage cannot take the arriving beat, so the store's enables
    // and count depend on registers alone.
    assign out_free = !held[out_write_q];
    assign store_empty = store_count_q == '0;
    assign load = out_free && (!store_empty || stage_valid_q[2]);
    assign pop = out_free && !store_empty;
    assign push = stage_valid_q[2] && !(out_free && store_empty);

    assign store_head = store_q[store_read_q];
    assign out_next = store_empty ? arriving : store_head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= '0;
            out_write_q <= 1'b0;
        end else begin
            for (int e = 0; e < 2; e++) begin
                out_valid_q[e] <= (load && out_write_q == 1'(e)) || held[e];
            end
            if (load) begin
                out_write_q <= !out_write_q;
            end
        end
    end

    // Write each stage entry through its own clock gate
    for (genvar e = 0; e < 2; e++) begin : g_out
        roa_clock_gate u_gate (
            .clk    (clk),
            .enable (load && out_write_q == 1'(e)),
            .scan_en(scan_en),
            .gclk   (out_clk[e])
        );

        always_ff @(posedge out_clk[e] or negedge rst_n) begin
            if (!rst_n) begin
                out_last_q[e] <= 1'b0;
                out_user_q[e] <= 1'b0;
            end else begin
                out_last_q[e] <= out_next.last;
                out_user_q[e] <= out_next.user;
            end
        end

        always_ff @(posedge out_clk[e]) begin
            out_data_q[e] <= out_next.data;
        end
    end

    // Keep the beats that the stage cannot take in a store of four, each entry behind its own clock gate
    for (genvar e = 0; e < STORE_DEPTH; e++) begin : g_store
        roa_clock_gate u_gate (
            .clk    (clk),
            .enable (push && store_write_q == 2'(e)),
            .scan_en(scan_en),
            .gclk   (store_clk[e])
        );

        always_ff @(posedge store_clk[e]) begin
            store_q[e] <= arriving;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_read_q <= '0;
            store_write_q <= '0;
            store_count_q <= '0;
        end else begin
            if (pop) begin
                store_read_q <= store_read_q + 2'd1;
            end
            if (push) begin
                store_write_q <= store_write_q + 2'd1;
            end
            store_count_q <= store_count_q + 3'(push) - 3'(pop);
            if (!test_mode) begin
                assert (!(push && !pop && store_count_q == 3'(STORE_DEPTH)));
            end
        end
    end

    // Take a credit at each issue and return it once its beat is seen to transfer
    // Six credits cover the six edges from an issue to the return of its credit, so every cycle can issue
    // while TREADY is high, and the stage and store together hold six beats.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= CREDITS;
        end else begin
            credit_q <= credit_q + 3'(sent) - 3'(issue);
            if (!test_mode) begin
                assert (credit_q <= CREDITS);
            end
        end
    end

    assign idle = !busy_q && credit_q == CREDITS;

    // Report lines and frames sent, in the cycle after the transfer
    assign line_sent = sent && out_last_q[out_read_delay_q];
    assign frame_sent = sent && out_user_q[out_read_delay_q];

endmodule
