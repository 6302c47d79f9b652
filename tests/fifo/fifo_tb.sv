// Deskew FIFO unit testbench

`timescale 1ns / 1ps

module fifo_tb;

    parameter int DEPTH = 16;

    localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
    localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;
    localparam logic [POINTER_WIDTH-1:0] ZERO_CODE = POINTER_WIDTH'(OFFSET ^ (OFFSET >> 1));
    localparam int MAX_LINES = 8192;

    // Line eligibility: never written, must be delivered whole, or may be lost to a flush
    localparam int NEVER = 0;
    localparam int MUST = 1;
    localparam int MAY = 2;

    // Pop modes and expected flush causes
    localparam int POP_STOP = 0;
    localparam int POP_FULL = 1;
    localparam int POP_RANDOM = 2;
    localparam int POP_BOTH = 3;
    localparam int CAUSE_NONE = 0;
    localparam int CAUSE_OVERFLOW = 1;
    localparam int CAUSE_LOCK = 2;
    localparam int CAUSE_ANY = 3;

    logic        link_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        link_rst_raw_n = 1'b0;
    logic        core_rst_raw_n = 1'b0;
    logic        link_rst_n;
    logic        core_rst_n;
    logic        link_out_n;
    logic        core_out_n;
    logic        core_reset_seen;
    logic        link_reset_seen;
    logic        write_rst_n;
    logic        read_rst_n;
    logic        enable_async = 1'b1;
    logic        locked = 1'b0;
    logic        word_valid = 1'b0;
    logic [15:0] word_data = '0;
    logic [1:0]  word_type = '0;
    logic        pop = 1'b0;
    logic        head_valid;
    logic [15:0] head_data;
    logic [1:0]  head_type;
    logic        active;
    logic        locked_sync;
    logic        flushing;
    logic        flush_request;
    logic        flush_overflow;
    logic        lag_word_valid = 1'b0;
    logic [15:0] lag_word_data = '0;
    logic [1:0]  lag_word_type = '0;
    logic        lag_head_valid;
    logic [15:0] lag_head_data;
    logic [1:0]  lag_head_type;
    logic        lag_flush_request;
    logic [18:0] history [$];

    // Bench state shared by the stimulus and the checker
    int          line_length [MAX_LINES];
    bit          line_frame [MAX_LINES];
    int          line_eligible [MAX_LINES];
    bit          line_delivered [MAX_LINES];
    int          lines_sent = 0;
    int          pop_mode = POP_FULL;
    int          pop_rate = 50;
    int          expected_cause = CAUSE_NONE;
    int          errors = 0;
    int          words_popped = 0;
    int          lines_delivered = 0;
    int          flushes_overflow = 0;
    int          flushes_lock = 0;
    int          losses = 0;
    int          drift_sign = 1;
    realtime     link_half;
    int          jitter;
    int          link_cycles = 0;
    int          driven_line = 0;
    bit          stop_line = 1'b0;
    int          skew = 0;
    bit          compare_lag = 1'b0;

    // Clocks
    // The link clock wanders by 0.1 ns a cycle, changing direction every 200 cycles, so the phase between
    // the clocks sweeps more than one core period back and forth.
    always begin
        #5 core_clk = !core_clk;
    end

    always begin
        jitter = $urandom_range(0, 20);
        link_half = 12.5 + 0.05 * drift_sign + 0.001 * (jitter - 10);
        #(link_half) link_clk = !link_clk;
    end

    always @(posedge link_clk) begin
        link_cycles <= link_cycles + 1;
        if (link_cycles % 200 == 199) begin
            drift_sign <= -drift_sign;
        end
    end

    // Resets as the top builds them
    roa_reset_sync u_link_reset_sync (
        .clk      (link_clk),
        .rst_in_n (link_rst_raw_n),
        .d        (1'b1),
        .test_mode(1'b0),
        .rst_out_n(link_rst_n)
    );

    roa_reset_sync u_core_reset_sync (
        .clk      (core_clk),
        .rst_in_n (core_rst_raw_n),
        .d        (1'b1),
        .test_mode(1'b0),
        .rst_out_n(core_rst_n)
    );

    roa_reset_sync u_core_seen_sync (
        .clk      (link_clk),
        .rst_in_n (core_rst_raw_n),
        .d        (1'b1),
        .test_mode(1'b0),
        .rst_out_n(core_out_n)
    );

    roa_reset_sync u_link_seen_sync (
        .clk      (core_clk),
        .rst_in_n (link_rst_raw_n),
        .d        (1'b1),
        .test_mode(1'b0),
        .rst_out_n(link_out_n)
    );

    assign core_reset_seen = !core_out_n;
    assign link_reset_seen = !link_out_n;
    assign write_rst_n = link_rst_n && core_out_n;
    assign read_rst_n = core_rst_n && link_out_n;

    roa_deskew_fifo #(
        .DEPTH(DEPTH)
    ) dut (
        .link_clk       (link_clk),
        .link_rst_n     (write_rst_n),
        .pointer_rst_n  (write_rst_n),
        .enable_async   (enable_async),
        .locked         (locked),
        .gap            (1'b0),
        .past_middle    (1'b0),
        .losing_lock    (1'b0),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_type      (word_type),
        .scan_en        (1'b0),
        .core_clk       (core_clk),
        .core_rst_n     (read_rst_n),
        .test_mode      (1'b0),
        .pop            (pop),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_type      (head_type),
        .active         (active),
        .locked_sync    (locked_sync),
        .flushing       (flushing),
        .flush_request  (flush_request),
        .stopping       (),
        .flush_overflow (flush_overflow)
    );

    // Second link, lagging the first by skew words, for the round trip through both synchronizers
    always @(posedge link_clk) begin
        history.push_front({word_valid, word_type, word_data});
        if (history.size() > 32) begin
            void'(history.pop_back());
        end
    end

    always @(negedge link_clk) begin
        if (skew > 0 && history.size() >= skew) begin
            {lag_word_valid, lag_word_type, lag_word_data} = history[skew - 1];
        end else begin
            lag_word_valid = 1'b0;
        end
    end

    // Peak fill as the write side sees it
    int peak_fill = 0;

    function automatic int position_of(logic [POINTER_WIDTH-1:0] code);
        for (int i = 0; i < 2 * DEPTH; i++) begin
            if (POINTER_WIDTH'((OFFSET + i) ^ ((OFFSET + i) >> 1)) == code) begin
                return i;
            end
        end
        return -1;
    endfunction

    always @(posedge link_clk) begin
        int fill;
        fill = (position_of(dut.wr_gray_q) - position_of(dut.u_rd_gray_sync.q) + 2 * DEPTH) % (2 * DEPTH);
        if (fill > peak_fill) begin
            peak_fill = fill;
        end
    end

    roa_deskew_fifo #(
        .DEPTH(DEPTH)
    ) lag (
        .link_clk       (link_clk),
        .link_rst_n     (write_rst_n),
        .pointer_rst_n  (write_rst_n),
        .enable_async   (1'b1),
        .locked         (1'b1),
        .gap            (1'b0),
        .past_middle    (1'b0),
        .losing_lock    (1'b0),
        .word_valid     (lag_word_valid),
        .word_data      (lag_word_data),
        .word_type      (lag_word_type),
        .scan_en        (1'b0),
        .core_clk       (core_clk),
        .core_rst_n     (read_rst_n),
        .test_mode      (1'b0),
        .pop            (pop),
        .head_valid     (lag_head_valid),
        .head_data      (lag_head_data),
        .head_type      (lag_head_type),
        .active         (),
        .locked_sync    (),
        .flushing       (),
        .flush_request  (lag_flush_request),
        .stopping       (),
        .flush_overflow ()
    );

    // Report the first failures only
    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("FAIL DEPTH=%0d at %0t: %s", DEPTH, $realtime, message);
        end
    endfunction

    function automatic logic [15:0] word_of(int line, int index);
        return {8'(line), 8'(index)};
    endfunction

    function automatic logic [1:0] type_of(int line, int index);
        if (index == 0) begin
            return {1'b1, line_frame[line]};
        end
        if (index == line_length[line] - 1) begin
            return 2'b01;
        end
        return 2'b00;
    endfunction

    // Copy the heads as the sequencer does
    logic valid_copy = 1'b0;
    logic lag_valid_copy = 1'b0;
    logic flushing_copy = 1'b0;
    logic lag_flushing_copy = 1'b0;
    logic popped_before = 1'b0;
    logic pop_from_copies = 1'b0;

    always @(posedge core_clk) begin
        valid_copy <= head_valid;
        lag_valid_copy <= lag_head_valid;
        flushing_copy <= flush_request;
        lag_flushing_copy <= lag_flush_request;
        popped_before <= pop;
    end

    // Pop driver
    // Both links are popped together from the copies, at most every second cycle, and the pop moves the
    // read pointers on the next edge, as in the block.
    always @(negedge core_clk) begin
        pop_from_copies = pop_mode == POP_BOTH;
        if (pop_mode == POP_FULL) begin
            pop = 1'b1;
        end else if (pop_mode == POP_RANDOM) begin
            pop = $urandom_range(0, 99) < pop_rate;
        end else if (pop_mode == POP_BOTH) begin
            pop = valid_copy && !flushing_copy && lag_valid_copy && !lag_flushing_copy && !popped_before;
        end else begin
            pop = 1'b0;
        end
    end

    // Mark a line that starts while the core domain is in reset or the link is disabled
    always @(posedge link_clk) begin
        if (word_valid && word_type[1] && (core_reset_seen || !enable_async)) begin
            line_eligible[driven_line] = NEVER;
        end
    end

    // Checker
    int  current_line = -1;
    int  current_index = 0;
    bit  in_line = 1'b0;
    bit  lost = 1'b1;
    int  last_started = -1;
    logic flushing_before = 1'b0;
    logic request_before = 1'b0;
    logic link_reset_before = 1'b0;
    logic cause_held = 1'b0;
    int  flush_cycles = 0;

    task automatic take_word();
        int tag;
        int index;
        int line;
        tag = int'(head_data[15:8]);
        index = int'(head_data[7:0]);
        words_popped++;
        if (in_line && !lost) begin
            if (tag != (current_line & 255) || index != current_index) begin
                fail($sformatf("popped line %0d word %0d, expected line %0d word %0d", tag, index, current_line & 255, current_index));
            end else if (head_type != type_of(current_line, current_index)) begin
                fail($sformatf("line %0d word %0d has type %b", current_line, current_index, head_type));
            end
            current_index++;
            if (current_index == line_length[current_line]) begin
                line_delivered[current_line] = 1'b1;
                lines_delivered++;
                in_line = 1'b0;
            end
            return;
        end
        if (in_line && line_eligible[current_line] == MUST) begin
            fail($sformatf("line %0d was cut at word %0d", current_line, current_index));
        end
        line = last_started + 1;
        while (line < lines_sent && (line & 255) != tag) begin
            if (line_eligible[line] == MUST) begin
                fail($sformatf("line %0d was skipped", line));
            end
            line++;
        end
        if (line >= lines_sent) begin
            fail($sformatf("popped word %04h belongs to no line sent", head_data));
        end else if (index != 0) begin
            fail($sformatf("line %0d starts at word %0d", line, index));
        end else if (line_eligible[line] == NEVER) begin
            fail($sformatf("line %0d should not have been written", line));
        end else if (head_type != type_of(line, 0)) begin
            fail($sformatf("line %0d first word has type %b", line, head_type));
        end
        current_line = line;
        current_index = 1;
        last_started = line;
        in_line = 1'b1;
        lost = 1'b0;
    endtask

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            lost = 1'b1;
            flushing_before = 1'b0;
        end else begin
            if (flushing && !flushing_before) begin
                lost = 1'b1;
                losses++;
                cause_held = flush_overflow;
                flush_cycles = 0;
                if (flush_overflow) begin
                    flushes_overflow++;
                end else begin
                    flushes_lock++;
                end
                if (expected_cause == CAUSE_NONE) begin
                    fail($sformatf("unexpected flush, overflow %b", flush_overflow));
                end else if (expected_cause == CAUSE_OVERFLOW && !flush_overflow) begin
                    fail("flush for lock loss where an overflow was expected");
                end else if (expected_cause == CAUSE_LOCK && flush_overflow) begin
                    fail("flush for overflow where a lock loss was expected");
                end
            end
            if (flushing) begin
                flush_cycles++;
                if (flush_overflow != cause_held) begin
                    fail("flush cause changed during the flush");
                end
                if (flush_cycles > 400) begin
                    fail("flush does not end");
                    flush_cycles = 0;
                end
            end
            if (link_reset_seen && !link_reset_before) begin
                lost = 1'b1;
                losses++;
            end
            if (head_valid && (flushing || link_reset_seen)) begin
                fail("head valid while flushing or in link reset");
            end
            if (read_rst_n && flushing != request_before) begin
                fail("flushing does not follow the flush request by one cycle");
            end
            if (pop_from_copies && pop && !(head_valid && lag_head_valid)) begin
                fail("pop on a stale head");
            end
            if (pop && head_valid) begin
                take_word();
            end
            if (compare_lag && pop && head_valid && {lag_head_type, lag_head_data} != {head_type, head_data}) begin
                fail("lagging link pops another word");
            end
            flushing_before = flushing;
        end
        request_before = read_rst_n && flush_request;
        link_reset_before = link_reset_seen;
    end

    // Link side stimulus
    // Drive the inputs at the falling edge. Verilator updates gated clocks after the processes that wake on
    // the rising edge, so inputs changed there would reach the storage a cycle early.

    // Drive one line, optionally cutting it by a lost lock after some words
    task automatic send_line(int length, int eligible, int cut_at = -1);
        int line;
        line = lines_sent;
        driven_line = line;
        line_length[line] = length;
        line_frame[line] = 1'($urandom_range(0, 1));
        line_eligible[line] = eligible;
        line_delivered[line] = 1'b0;
        lines_sent++;
        for (int index = 0; index < length; index++) begin
            @(negedge link_clk);
            if (stop_line) begin
                return;
            end
            if (index == cut_at) begin
                locked = 1'b0;
                word_valid = 1'b0;
                return;
            end
            word_valid = 1'b1;
            word_data = word_of(line, index);
            word_type = type_of(line, index);
        end
        @(negedge link_clk);
        word_valid = 1'b0;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(negedge link_clk);
        end
    endtask

    // Wait until the FIFO has drained and no flush is under way
    task automatic settle();
        int quiet;
        quiet = 0;
        while (quiet < 40) begin
            @(posedge core_clk);
            quiet = (head_valid || flushing || dut.flush_stop_q || dut.flush_req_q || dut.flush_wait_q) ? 0 : quiet + 1;
        end
    endtask

    task automatic strict_lines(int count, int max_length);
        for (int n = 0; n < count; n++) begin
            send_line($urandom_range(2, max_length), MUST);
            idle($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 12));
        end
    endtask

    task automatic check(logic condition, string message);
        if (!condition) begin
            fail(message);
        end
    endtask

    task automatic report_phase(string name);
        $display("  DEPTH=%0d %s: lines sent %0d, delivered %0d, words popped %0d, flushes %0d/%0d, errors %0d",
                 DEPTH, name, lines_sent, lines_delivered, words_popped, flushes_overflow, flushes_lock, errors);
    endtask

    // Watchdog
    initial begin
        #20ms;
        $fatal(1, "FIFO FAIL DEPTH=%0d, watchdog", DEPTH);
    end

    initial begin
        int seed;
        int cut_line;
        int overflows_before;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = DEPTH;
        end
        void'($urandom(seed));
        $timeformat(-9, 1, " ns", 0);
        $display("  DEPTH=%0d seed %0d, pointer %0d bits, zero code %b", DEPTH, seed, POINTER_WIDTH, ZERO_CODE);

        // Start from reset with every pointer at zero
        #300ns;
        check(dut.wr_gray_q == ZERO_CODE && dut.rd_gray_q == ZERO_CODE, "pointers not at zero in reset");
        link_rst_raw_n = 1'b1;
        core_rst_raw_n = 1'b1;
        idle(10);
        locked = 1'b1;
        idle(10);
        check(active && locked_sync, "link not active after lock");

        // Lines with the reads at full speed: every line arrives whole
        pop_mode = POP_FULL;
        strict_lines(150, 3 * DEPTH);
        settle();
        report_phase("full speed");

        // Exactly DEPTH words fit with no reads
        pop_mode = POP_STOP;
        idle(5);
        send_line(DEPTH, MUST);
        idle(30);
        check(head_valid && !flushing, "FIFO of DEPTH words not held");
        pop_mode = POP_FULL;
        settle();

        // One word more overflows and is flushed with the first words
        expected_cause = CAUSE_OVERFLOW;
        pop_mode = POP_STOP;
        idle(5);
        send_line(DEPTH + 1, MAY);
        idle(80);
        check(flushes_overflow == 1 && !head_valid, "overflow of DEPTH + 1 words not flushed");
        check(!line_delivered[lines_sent - 1], "overflowed line delivered");

        // A whole line held in the FIFO goes with the next line's overflow
        idle(5);
        send_line(DEPTH - 2, MAY);
        send_line(4, MAY);
        idle(80);
        check(flushes_overflow == 2 && !head_valid, "second overflow not flushed");
        pop_mode = POP_FULL;
        settle();
        expected_cause = CAUSE_NONE;
        strict_lines(5, 3 * DEPTH);
        settle();
        report_phase("overflow");

        // Random reads, slower and faster than the link
        expected_cause = CAUSE_OVERFLOW;
        pop_mode = POP_RANDOM;
        for (int n = 0; n < 1500; n++) begin
            if (n % 20 == 0) begin
                pop_rate = $urandom_range(15, 90);
            end
            send_line($urandom_range(2, 3 * DEPTH), MAY);
            idle($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 10));
        end
        pop_mode = POP_FULL;
        settle();
        expected_cause = CAUSE_NONE;
        strict_lines(5, 3 * DEPTH);
        settle();
        report_phase("random reads");
        check(flushes_overflow > 2, "random reads never overflowed");

        // A second link lagging by DEPTH - 4 words never fills the first
        skew = DEPTH - 4;
        compare_lag = 1'b1;
        peak_fill = 0;
        pop_mode = POP_BOTH;
        for (int n = 0; n < 8; n++) begin
            send_line(250, MUST);
            idle(10);
        end
        idle(skew + 10);
        settle();
        compare_lag = 1'b0;
        report_phase("skew DEPTH - 4");
        $display("  DEPTH=%0d skew %0d words: peak fill %0d of %0d", DEPTH, skew, peak_fill, DEPTH);
        check(peak_fill == DEPTH - 1, "skew of DEPTH - 4 words did not reach DEPTH - 1 words");

        // One word more of skew overflows at some clock phase
        overflows_before = flushes_overflow;
        expected_cause = CAUSE_OVERFLOW;
        skew = DEPTH - 3;
        peak_fill = 0;
        for (int n = 0; n < 8; n++) begin
            send_line(250, MAY);
            idle(10);
        end
        idle(skew + 10);
        $display("  DEPTH=%0d skew %0d words: peak fill %0d of %0d", DEPTH, skew, peak_fill, DEPTH);
        skew = 0;
        pop_mode = POP_FULL;
        settle();
        expected_cause = CAUSE_NONE;
        strict_lines(5, 3 * DEPTH);
        settle();
        report_phase("skew DEPTH - 3");
        check(flushes_overflow > overflows_before, "skew of DEPTH - 3 words never overflowed");

        // Lock lost in the middle of a line
        for (int n = 0; n < 10; n++) begin
            expected_cause = CAUSE_LOCK;
            cut_line = lines_sent;
            send_line(3 * DEPTH, MAY, $urandom_range(1, 3 * DEPTH - 1));
            idle(3);
            check(!active, "active while the lock is lost");
            idle(4);
            check(!locked_sync, "lock status not lost");
            locked = 1'b1;
            idle(60);
            check(active && locked_sync, "not active after relock");
            check(!line_delivered[cut_line], "line with lost lock delivered");
            expected_cause = CAUSE_NONE;
            strict_lines(3, 3 * DEPTH);
        end
        settle();
        check(flushes_lock == 10, "lock loss flushes not counted");
        report_phase("lock loss");

        // Enable cleared within a line: that line completes, the next ones are not written
        fork
            send_line(3 * DEPTH, MUST);
            begin
                idle(5);
                enable_async = 1'b0;
            end
        join
        idle(10);
        send_line(20, NEVER);
        idle(10);
        check(!active, "active while disabled");

        // Enable set within a line: the next line is written
        fork
            send_line(3 * DEPTH, NEVER);
            begin
                idle(5);
                enable_async = 1'b1;
            end
        join
        idle(10);
        check(active, "not active when enabled again");
        strict_lines(5, 3 * DEPTH);
        settle();
        report_phase("enable");

        // Link reset in the middle of traffic
        for (int n = 0; n < 5; n++) begin
            expected_cause = CAUSE_ANY;
            pop_mode = POP_RANDOM;
            pop_rate = 60;
            fork
                send_line(3 * DEPTH, MAY);
                begin
                    idle($urandom_range(3, 3 * DEPTH - 3));
                    #($urandom_range(1, 15) * 1ns);
                    link_rst_raw_n = 1'b0;
                    locked = 1'b0;
                    word_valid = 1'b0;
                    stop_line = 1'b1;
                end
            join
            #200ns;
            check(dut.wr_gray_q == ZERO_CODE && dut.rd_gray_q == ZERO_CODE && dut.u_wr_gray_sync.q == ZERO_CODE,
                  "pointers not at zero in link reset");
            check(!head_valid, "head valid in link reset");
            link_rst_raw_n = 1'b1;
            idle(6);
            check(dut.u_rd_gray_sync.q == ZERO_CODE, "read pointer copy not at zero after link reset");
            stop_line = 1'b0;
            locked = 1'b1;
            idle(10);
            pop_mode = POP_FULL;
            settle();
            expected_cause = CAUSE_NONE;
            strict_lines(10, 3 * DEPTH);
        end
        settle();
        report_phase("link reset");

        // Core reset in the middle of traffic
        for (int n = 0; n < 5; n++) begin
            expected_cause = CAUSE_ANY;
            pop_mode = POP_RANDOM;
            fork
                begin
                    send_line(3 * DEPTH, MAY);
                    send_line(3 * DEPTH, MAY);
                    send_line(3 * DEPTH, MAY);
                end
                begin
                    idle($urandom_range(3, 3 * DEPTH));
                    #($urandom_range(1, 30) * 1ns);
                    core_rst_raw_n = 1'b0;
                    #200ns;
                    check(dut.wr_gray_q == ZERO_CODE && dut.rd_gray_q == ZERO_CODE && dut.u_rd_gray_sync.q == ZERO_CODE,
                          "pointers not at zero in core reset");
                    core_rst_raw_n = 1'b1;
                end
            join
            pop_mode = POP_FULL;
            settle();
            expected_cause = CAUSE_NONE;
            strict_lines(10, 3 * DEPTH);
        end
        settle();
        report_phase("core reset");

        // Every line that had to arrive did
        for (int line = 0; line < lines_sent; line++) begin
            if (line_eligible[line] == MUST && !line_delivered[line]) begin
                fail($sformatf("line %0d never delivered", line));
            end
        end
        $display("  DEPTH=%0d %0d words popped, %0d pointer wraps, %0d lines delivered, %0d overflow and %0d lock flushes",
                 DEPTH, words_popped, words_popped / (2 * DEPTH), lines_delivered, flushes_overflow, flushes_lock);
        if (errors != 0) begin
            $fatal(1, "FIFO FAIL DEPTH=%0d, %0d errors", DEPTH, errors);
        end
        $display("FIFO PASS DEPTH=%0d", DEPTH);
        $finish;
    end

endmodule
