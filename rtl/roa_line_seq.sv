// Line sequencer

module roa_line_seq (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             link_reset_seen,
    input  logic [15:0]      head_valid,
    input  logic [15:0][1:0] head_type,
    input  logic [15:0]      active,
    input  logic [15:0]      flush_request,
    input  logic [15:0]      stopping,
    output logic [15:0]      fifo_pop,
    output logic [15:0]      cds_pop,
    output logic [9:0]       position,
    output logic             channel_done,
    output logic             set_valid,
    output logic [7:0]       set_channel,
    output logic             set_half,
    input  logic             last_write,
    input  logic             last_write_half,
    input  logic             reader_busy,
    output logic             read_start,
    output logic             read_start_half,
    output logic [1:0][15:0] half_links,
    output logic [1:0]       half_sof,
    input  logic             read_done,
    input  logic             read_done_half,
    output logic             overrun_event,
    output logic             abandon_event
);

    typedef enum logic [1:0] {
        EMPTY,
        FILLING,
        FULL,
        DRAINING
    } half_state_t;

    localparam logic [9:0] LAST_POSITION = 10'd1023;
    localparam logic [11:0] IDLE_LIMIT = 12'd4095;

    logic [15:0]       valid_q;
    logic [15:0][1:0]  head_type_q;
    logic [15:0]       candidate_q;
    logic [15:0]       ready_q;
    logic [15:0]       link_flushing_q;
    logic [15:0]       link_stopping_q;
    logic [15:0]       valid;
    logic [15:0]       candidate;
    logic [15:0]       first_word;
    logic              all_first;
    logic              all_sof;
    logic              all_sol;
    logic              shown_sof;
    logic              shown_sol;
    logic              kinds_sof;
    logic              kinds_sol;
    logic              mixed;
    logic              release_line;
    logic [15:0]       release_pop;
    logic [15:0]       line_pop;
    logic [15:0]       discard;
    logic              pop_now;
    logic [15:0]       pop;
    logic              abandon;
    logic [1:0]        expected_type;
    logic [15:0]       wrong_type;
    logic              frame_dropped;
    logic              has_empty;
    logic              write_line;
    logic              chosen_half;
    logic [1:0]        full;

    logic              line_q;
    logic [15:0]       links_q;
    logic              line_sof_q;
    logic              line_write_q;
    logic              line_half_q;
    logic              drop_frame_q;
    logic              seen_sof_q;
    logic              seen_sol_q;
    logic              last_filled_q;
    logic [9:0]        position_q;
    logic [15:0]       popped_q;
    logic              line_pop_q;
    logic [11:0]       idle_count_q;
    logic              idle_expired_q;
    logic              wrong_type_q;
    logic              mismatch_q;
    half_state_t       half_state_q [2];
    logic [1:0][15:0]  half_links_q;
    logic [1:0]        half_sof_q;
    logic              stage1_valid_q;
    logic              stage1_write_q;
    logic [7:0]        stage1_channel_q;
    logic              stage1_half_q;
    logic              stage2_valid_q;
    logic              stage2_write_q;
    logic [7:0]        stage2_channel_q;
    logic              stage2_half_q;
    logic              overrun_event_q;
    logic              abandon_event_q;

    // Copy the FIFO heads
    // The copies show each FIFO as it was one cycle earlier. The flush copy is taken from the FIFO's flush
    // request synchronizer, the same input as the FIFO's own flushing_q, so it is not late. The valid and
    // candidate flags, and the flags of links that do not hold back a release, are formed before the copy,
    // to keep the paths from the copies through the pops to the read pointers short.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
            head_type_q <= '0;
            candidate_q <= '0;
            ready_q <= '1;
            link_flushing_q <= '0;
            link_stopping_q <= '0;
        end else begin
            valid_q <= head_valid & ~flush_request;
            head_type_q <= head_type;
            candidate_q <= active & ~flush_request;
            for (int i = 0; i < 16; i++) begin
                ready_q[i] <= !active[i] || flush_request[i] || (head_valid[i] && head_type[i][1]);
            end
            link_flushing_q <= flush_request;
            link_stopping_q <= stopping;
        end
    end

    // Find the candidates and their heads
    assign valid = valid_q;
    assign candidate = candidate_q;

    assign all_first = ready_q == '1;

    always_comb begin
        all_sof = 1'b1;
        all_sol = 1'b1;
        shown_sof = 1'b0;
        shown_sol = 1'b0;
        for (int i = 0; i < 16; i++) begin
            first_word[i] = valid[i] && head_type_q[i][1];
            if (candidate[i] && !(first_word[i] && head_type_q[i][0])) begin
                all_sof = 1'b0;
            end
            if (candidate[i] && !(first_word[i] && !head_type_q[i][0])) begin
                all_sol = 1'b0;
            end
            if (candidate[i] && first_word[i] && head_type_q[i][0]) begin
                shown_sof = 1'b1;
            end
            if (candidate[i] && first_word[i] && !head_type_q[i][0]) begin
                shown_sol = 1'b1;
            end
        end
    end

    // Remember the kinds of first words shown for the pending line
    // A candidate that flushed after showing its first word still counts, so a line of mixed kinds is never
    // sent on the links left over.
    assign kinds_sof = seen_sof_q || shown_sof;
    assign kinds_sol = seen_sol_q || shown_sol;
    assign mixed = kinds_sof && kinds_sol;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_sof_q <= 1'b0;
            seen_sol_q <= 1'b0;
        end else if (line_q || release_line || link_reset_seen) begin
            seen_sof_q <= 1'b0;
            seen_sol_q <= 1'b0;
        end else begin
            seen_sof_q <= kinds_sof;
            seen_sol_q <= kinds_sol;
        end
    end

    // Release when every candidate shows a first word
    // A line of mixed kinds is released only to be dropped. Nothing is released while a link reset is seen,
    // since the read sides are reset in that time.
    assign release_line = !line_q && !link_reset_seen && candidate != '0 && all_first && !mismatch_q;

    // Discard heads that are not first words while no line is in progress
    // The copy of a FIFO popped at the last edge still shows the popped word, so that FIFO is skipped for a
    // cycle.
    assign discard = {16{!line_q && !link_reset_seen}} & candidate & valid & ~first_word & ~popped_q;

    // Pop the first words on the release edge, then the release set together when every link holds a word
    // The pops leave undelayed, and each FIFO's read pointer and its subtractor take them on the next edge.
    // Popping the first words with the release keeps the pointer round trip of the first pop as short as
    // that of the others.
    assign pop_now = line_q && !line_pop_q && !abandon && (valid | ~links_q) == '1;
    assign release_pop = {16{release_line}} & candidate;
    assign line_pop = {16{pop_now}} & links_q;
    assign pop = discard | release_pop | line_pop;

    // Check the type of every popped word
    always_comb begin
        if (position_q == '0) begin
            expected_type = {1'b1, line_sof_q};
        end else if (position_q == LAST_POSITION) begin
            expected_type = 2'b01;
        end else begin
            expected_type = 2'b00;
        end
        for (int i = 0; i < 16; i++) begin
            wrong_type[i] = links_q[i] && head_type_q[i] != expected_type;
        end
    end

    // Abandon the line on a lock loss, a flush, a link reset, a wrong word type or a stall
    // A member that loses lock is acted on from its stopping flag, which arrives with its last word, because
    // the pops stop with that word and the flush request comes two link cycles later.
    assign abandon = mismatch_q
        || (line_q && ((link_stopping_q | link_flushing_q) & links_q) != '0)
        || (line_q && link_reset_seen)
        || (line_q && !line_pop_q && idle_expired_q);

    // Choose the half of a released line
    assign frame_dropped = mixed || (drop_frame_q && !all_sof);
    assign has_empty = half_state_q[0] == EMPTY || half_state_q[1] == EMPTY;
    assign write_line = !frame_dropped && has_empty;

    always_comb begin
        if (half_state_q[0] == EMPTY && half_state_q[1] == EMPTY) begin
            chosen_half = !last_filled_q;
        end else begin
            chosen_half = half_state_q[1] == EMPTY;
        end
    end

    // Track the line in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_q <= 1'b0;
            links_q <= '0;
            line_sof_q <= 1'b0;
            line_write_q <= 1'b0;
            line_half_q <= 1'b0;
            drop_frame_q <= 1'b1;
            last_filled_q <= 1'b1;
        end else if (release_line) begin
            line_q <= 1'b1;
            links_q <= candidate;
            line_sof_q <= all_sof && !mixed;
            line_write_q <= write_line;
            if (write_line) begin
                line_half_q <= chosen_half;
                last_filled_q <= chosen_half;
            end
            if (mixed) begin
                drop_frame_q <= 1'b1;
            end else if (all_sof) begin
                drop_frame_q <= !has_empty;
            end
        end else if (abandon) begin
            line_q <= 1'b0;
            drop_frame_q <= 1'b1;
        end else if (!line_q && link_reset_seen && kinds_sof) begin
            drop_frame_q <= 1'b1;
        end else if (line_pop_q && position_q == LAST_POSITION) begin
            line_q <= 1'b0;
        end
    end

    // Note the pops and step the position after each line pop
    // The position is 0 whenever no line is in progress, since the pop on the release edge carries it. The
    // last pop of a line wraps it to 0, and an abandoned line clears it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            popped_q <= '0;
            line_pop_q <= 1'b0;
            position_q <= '0;
        end else begin
            popped_q <= pop;
            line_pop_q <= pop_now || release_line;
            if (release_line || abandon) begin
                position_q <= '0;
            end else if (line_pop_q) begin
                position_q <= position_q + 10'd1;
            end
        end
    end

    assign fifo_pop = pop;
    assign cds_pop = release_pop | line_pop;
    assign position = position_q;

    // Count cycles without a pop and check the popped types
    // The flag shows the count at its limit from a register, to keep the pop path short.
    // The types are compared in the cycle of the pop and acted on in the next, as the position is. The
    // release has checked the first words already, so the check is off in the release cycle, when links_q
    // still holds the last line's set.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count_q <= '0;
            idle_expired_q <= 1'b0;
            wrong_type_q <= 1'b0;
            mismatch_q <= 1'b0;
        end else begin
            if (!line_q || line_pop_q) begin
                idle_count_q <= '0;
                idle_expired_q <= 1'b0;
            end else begin
                idle_count_q <= idle_count_q + 12'd1;
                idle_expired_q <= idle_count_q == IDLE_LIMIT - 12'd1;
            end
            wrong_type_q <= !release_line && wrong_type != '0;
            mismatch_q <= line_pop_q && !abandon && wrong_type_q;
        end
    end

    // Step each half through empty, filling, full and draining
    assign full[0] = half_state_q[0] == FULL;
    assign full[1] = half_state_q[1] == FULL;
    assign read_start = !reader_busy && full != '0;
    assign read_start_half = !full[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_state_q[0] <= EMPTY;
            half_state_q[1] <= EMPTY;
        end else begin
            for (int h = 0; h < 2; h++) begin
                if (release_line && write_line && chosen_half == 1'(h)) begin
                    half_state_q[h] <= FILLING;
                end else if (last_write && last_write_half == 1'(h)) begin
                    half_state_q[h] <= FULL;
                end else if (read_start && read_start_half == 1'(h)) begin
                    half_state_q[h] <= DRAINING;
                end else if (read_done && read_done_half == 1'(h)) begin
                    half_state_q[h] <= EMPTY;
                end else if (abandon && line_write_q && line_half_q == 1'(h)) begin
                    half_state_q[h] <= EMPTY;
                end
            end
            if (!test_mode) begin
                assert (!(last_write && half_state_q[last_write_half] != FILLING));
                assert (!(read_done && half_state_q[read_done_half] != DRAINING));
                assert (full != 2'b11);
            end
        end
    end

    // Store the release set and kind with the half
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_links_q <= '0;
            half_sof_q <= '0;
        end else if (release_line && write_line) begin
            half_links_q[chosen_half] <= candidate;
            half_sof_q[chosen_half] <= all_sof;
        end
    end

    assign half_links = half_links_q;
    assign half_sof = half_sof_q;

    // Carry channel, half and write alongside the subtractors
    // The stages start on the edge after the pop, so the second meets the subtractor's pixel. An abandoned
    // line stops the channel in flight, so that words popped from a flushing FIFO give no pixel and no tag
    // error.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid_q <= 1'b0;
            stage2_valid_q <= 1'b0;
        end else begin
            stage1_valid_q <= line_pop_q && position_q[1:0] == 2'd3 && !abandon;
            stage2_valid_q <= stage1_valid_q && !abandon;
        end
    end

    always_ff @(posedge clk) begin
        stage1_write_q <= line_write_q;
        stage2_write_q <= stage1_write_q;
        stage1_channel_q <= position_q[9:2];
        stage1_half_q <= line_half_q;
        stage2_channel_q <= stage1_channel_q;
        stage2_half_q <= stage1_half_q;
    end

    assign channel_done = stage2_valid_q;
    assign set_valid = stage2_valid_q && stage2_write_q;
    assign set_channel = stage2_channel_q;
    assign set_half = stage2_half_q;

    // Report overruns and abandoned lines
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_event_q <= 1'b0;
            abandon_event_q <= 1'b0;
        end else begin
            overrun_event_q <= release_line && !frame_dropped && !has_empty;
            abandon_event_q <= abandon;
        end
    end

    assign overrun_event = overrun_event_q;
    assign abandon_event = abandon_event_q;

endmodule
