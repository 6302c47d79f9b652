// Word aligner and CDS unit testbench

`timescale 1ns / 1ps

module units_tb;

    localparam logic [15:0] FRAMING = 16'hF628;
    localparam logic [15:0] SOF = 16'hA5F1;
    localparam logic [15:0] SOL = 16'hA5F2;
    localparam logic [15:0] EOL = 16'hA5F4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    int          errors = 0;

    always begin
        #5 clk = !clk;
    end

    function automatic void fail(string message);
        errors++;
        $display("FAIL at %0t: %s", $realtime, message);
    endfunction

    function automatic logic [15:0] tag_of(int channel, bit signal);
        return {7'b1100101, signal, 8'(channel)};
    endfunction

    // Word aligner
    logic [15:0] link_word = '0;
    logic        locked;
    logic        word_valid;
    logic [15:0] word_data;
    logic [1:0]  word_type;
    bit          stream [$];
    logic [15:0] sent_words [$];
    logic [1:0]  sent_types [$];
    int          words_checked = 0;
    int          lock_losses = 0;
    logic        locked_before = 1'b0;

    roa_word_aligner u_aligner (
        .clk        (clk),
        .rst_n      (rst_n),
        .link_word  (link_word),
        .locked     (locked),
        .gap        (),
        .past_middle(),
        .losing_lock(),
        .word_valid (word_valid),
        .word_data  (word_data),
        .word_type  (word_type)
    );

    task automatic put_word(logic [15:0] word);
        for (int b = 15; b >= 0; b--) begin
            stream.push_back(word[b]);
        end
    endtask

    // Queue one line packet with bad_count wrong tags from bad_from, expecting its first passed words back
    task automatic put_line(bit frame, int passed = 1024, int bad_from = -1, int bad_count = 0, bit bad_end = 1'b0);
        int bad;
        logic [15:0] word;
        put_word(frame ? SOF : SOL);
        bad = 0;
        for (int position = 0; position < 1024; position++) begin
            if (position % 2 == 0) begin
                word = tag_of(position / 4, position % 4 == 2);
                if (position >= bad_from && bad < bad_count) begin
                    word = word ^ 16'h8000;
                    bad++;
                end
            end else begin
                word = 16'($urandom);
            end
            put_word(word);
            if (position < passed) begin
                sent_words.push_back(word);
                sent_types.push_back(position == 0 ? {1'b1, frame} : position == 1023 ? 2'b01 : 2'b00);
            end
        end
        put_word(bad_end ? FRAMING : EOL);
    endtask

    // Check every passed word against the queue
    always @(posedge clk) begin
        lock_losses <= lock_losses + int'(locked_before && !locked);
        locked_before <= locked;
        if (rst_n && word_valid) begin
            if (sent_words.size() == 0) begin
                fail($sformatf("aligner passed %04h with nothing expected", word_data));
            end else begin
                if (word_data != sent_words[0] || word_type != sent_types[0]) begin
                    fail($sformatf("aligner passed %04h type %b, expected %04h type %b", word_data, word_type,
                                   sent_words[0], sent_types[0]));
                end
                void'(sent_words.pop_front());
                void'(sent_types.pop_front());
                words_checked++;
            end
        end
    end

    // Deserialize the stream at a bit phase
    task automatic play(int phase);
        logic [15:0] word;
        repeat (phase) begin
            void'(stream.pop_front());
        end
        while (stream.size() >= 16) begin
            for (int b = 15; b >= 0; b--) begin
                word[b] = stream.pop_front();
            end
            @(negedge clk);
            link_word = word;
        end
        stream.delete();
    endtask

    // CDS subtractor
    logic        pop = 1'b0;
    logic [9:0]  position = '0;
    logic [15:0] word = '0;
    logic [15:0] offset = '0;
    logic        pixel_valid;
    logic [15:0] pixel;
    logic        tag_error;
    int          pop_cycle = 0;
    int          cycle = 0;
    logic [16:0] expected_pixel [$];
    int          expected_cycle [$];
    int          pixels_checked = 0;

    roa_cds u_cds (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .pop        (pop),
        .position   (position),
        .word       (word),
        .offset     (offset),
        .pixel_valid(pixel_valid),
        .pixel      (pixel),
        .tag_error  (tag_error)
    );

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && pixel_valid) begin
            if (expected_pixel.size() == 0) begin
                fail("CDS pixel with nothing expected");
            end else begin
                if ({tag_error, pixel} != expected_pixel[0] || cycle != expected_cycle[0]) begin
                    fail($sformatf("CDS pixel %0d error %b in cycle %0d, expected %0d error %b in cycle %0d", pixel,
                                   tag_error, cycle, expected_pixel[0][15:0], expected_pixel[0][16], expected_cycle[0]));
                end
                void'(expected_pixel.pop_front());
                void'(expected_cycle.pop_front());
                pixels_checked++;
            end
        end
    end

    task automatic pop_word(int at, logic [15:0] value);
        while ($urandom_range(0, 2) == 0) begin
            @(negedge clk);
            pop = 1'b0;
            offset = 16'($urandom);
        end
        @(negedge clk);
        pop = 1'b1;
        position = 10'(at);
        word = value;
    endtask

    // Pop one line with random samples, offset and wrong tags
    task automatic cds_line(logic [15:0] line_offset, int wrong_percent);
        logic [15:0] reset_sample;
        logic [15:0] signal_sample;
        logic [15:0] reset_tag;
        logic [15:0] signal_tag;
        logic [15:0] flip;
        int          value;
        bit          wrong;
        for (int channel = 0; channel < 256; channel++) begin
            reset_tag = tag_of(channel, 1'b0);
            signal_tag = tag_of(channel, 1'b1);
            wrong = $urandom_range(0, 99) < wrong_percent;
            if (wrong) begin
                flip = 16'(1) << $urandom_range(0, 15);
                if ($urandom_range(0, 1) == 0) begin
                    reset_tag = reset_tag ^ flip;
                end else begin
                    signal_tag = signal_tag ^ flip;
                end
            end
            reset_sample = 16'($urandom);
            signal_sample = $urandom_range(0, 3) == 0 ? reset_sample + 16'($urandom_range(0, 300)) : 16'($urandom);
            value = int'(signal_sample) - int'(reset_sample) + int'(signed'(line_offset));
            value = wrong || value < 0 ? 0 : value > 65535 ? 65535 : value;
            pop_word(4 * channel, reset_tag);
            if (channel == 0) begin
                offset = line_offset;
            end
            pop_word(4 * channel + 1, reset_sample);
            pop_word(4 * channel + 2, signal_tag);
            pop_word(4 * channel + 3, signal_sample);
            expected_pixel.push_back({wrong, 16'(value)});
            expected_cycle.push_back(cycle + 3);
        end
        @(negedge clk);
        pop = 1'b0;
    endtask

    initial begin
        #20ms;
        $fatal(1, "UNITS FAIL, watchdog");
    end

    initial begin
        int losses_before;
        $timeformat(-9, 1, " ns", 0);
        void'($urandom(7));
        #100ns;
        rst_n = 1'b1;

        // Lock at every bit phase and pass two lines
        for (int phase = 0; phase < 16; phase++) begin
            repeat (12) put_word(FRAMING);
            put_line(1'b1);
            repeat (8) put_word(FRAMING);
            put_line(1'b0);
            repeat (8) put_word(FRAMING);
            play(phase);
            if (!locked || sent_words.size() != 0) begin
                fail($sformatf("phase %0d: locked %b, %0d words not passed", phase, locked, sent_words.size()));
            end
        end
        $display("  aligner: 16 bit phases, %0d words checked", words_checked);

        // Three bad tags in a row keep the lock, four lose it in the line and the next line is passed
        repeat (12) put_word(FRAMING);
        put_line(1'b0, 1024, 40, 3);
        repeat (8) put_word(FRAMING);
        play(5);
        if (!locked || sent_words.size() != 0) begin
            fail("three bad tags lost the line");
        end
        repeat (8) put_word(FRAMING);
        put_line(1'b0, 46, 40, 4);
        repeat (8) put_word(FRAMING);
        put_line(1'b1);
        repeat (8) put_word(FRAMING);
        play(5);
        if (sent_words.size() != 0) begin
            fail("line after the lost lock not passed");
        end
        if (!locked) begin
            fail("no relock after lost lock");
        end

        // A wrong end marker after three bad tags is the fourth bad check
        losses_before = lock_losses;
        repeat (8) put_word(FRAMING);
        put_line(1'b0, 1024, 1018, 3, 1'b1);
        repeat (8) put_word(FRAMING);
        put_line(1'b0);
        repeat (8) put_word(FRAMING);
        play(5);
        if (sent_words.size() != 0 || lock_losses != losses_before + 1) begin
            fail($sformatf("wrong end marker: %0d words not passed, %0d lock losses", sent_words.size(),
                           lock_losses - losses_before));
        end
        $display("  aligner: bad tags and end marker, %0d words checked", words_checked);

        // Fewer than four framing words do not lock
        rst_n = 1'b0;
        #20ns;
        rst_n = 1'b1;
        repeat (3) put_word(FRAMING);
        repeat (4) put_word(16'h1234);
        play(0);
        if (locked) begin
            fail("locked on three framing words");
        end

        // CDS over lines with random offsets and wrong tags
        for (int line = 0; line < 6; line++) begin
            cds_line(line == 0 ? 16'h0000 : line == 1 ? 16'h7FFF : line == 2 ? 16'h8000 : 16'($urandom), 10);
        end
        repeat (4) @(negedge clk);
        if (expected_pixel.size() != 0) begin
            fail($sformatf("%0d CDS pixels missing", expected_pixel.size()));
        end
        $display("  cds: %0d pixels checked", pixels_checked);

        if (errors != 0) begin
            $fatal(1, "UNITS FAIL, %0d errors", errors);
        end
        $display("UNITS PASS");
        $finish;
    end

endmodule
