// Link deskew FIFO

module roa_deskew_fifo #(
    parameter int DEPTH = 16
) (
    input  logic        link_clk,
    input  logic        link_rst_n,
    input  logic        pointer_rst_n,
    input  logic        enable_async,
    input  logic        locked,
    input  logic        losing_lock,
    input  logic        gap,
    input  logic        past_middle,
    input  logic        word_valid,
    input  logic [15:0] word_data,
    input  logic [1:0]  word_type,
    input  logic        scan_en,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        pop,
    output logic        head_valid,
    output logic [15:0] head_data,
    output logic [1:0]  head_type,
    output logic        active,
    output logic        locked_sync,
    output logic        flushing,
    output logic        flush_request,
    output logic        stopping,
    output logic        flush_overflow
);

    // Pointer codes
    // A pointer at position i = lap * DEPTH + address (0 to 2 * DEPTH - 1) carries the Gray code of
    // OFFSET + i, with OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH, which takes the middle 2 * DEPTH codes.
    // The last index OFFSET + 2 * DEPTH - 1 equals 2 ** POINTER_WIDTH - 1 - OFFSET, the mirror of the first,
    // so the two codes differ in the top bit only and the wrap is a one-bit step like the others. OFFSET +
    // DEPTH is half the code space, so the top bit of a code is also its lap.
    // The FIFO holds (write position - read position) mod 2 * DEPTH words. It is empty when the two codes
    // are equal, and full when the read pointer is at the write address on the other lap, so each flag is
    // one compare with the code from the other side's synchronizer.
    localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
    localparam int ADDRESS_WIDTH = $clog2(DEPTH);
    localparam int OFFSET = 2 ** (POINTER_WIDTH - 1) - DEPTH;
    localparam int LAST = DEPTH - 1;
    localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = LAST[ADDRESS_WIDTH-1:0];
    localparam logic [POINTER_WIDTH-1:0] FIRST_INDEX = OFFSET[POINTER_WIDTH-1:0];
    localparam logic [POINTER_WIDTH-1:0] LAP_STEP = DEPTH[POINTER_WIDTH-1:0];

    function automatic logic [POINTER_WIDTH-1:0] gray_code(input logic lap, input logic [ADDRESS_WIDTH-1:0] address);
        logic [POINTER_WIDTH-1:0] index;
        index = FIRST_INDEX + (lap ? LAP_STEP : '0) + {1'b0, address};
        gray_code = index ^ (index >> 1);
    endfunction

    function automatic logic single_bit(input logic [POINTER_WIDTH-1:0] change);
        single_bit = change != '0 && (change & (change - 1'b1)) == '0;
    endfunction

    localparam logic [POINTER_WIDTH-1:0] ZERO_CODE = gray_code(1'b0, '0);

    // Write side state
    logic                     enable_sync;
    logic [POINTER_WIDTH-1:0] rd_gray_sync;
    logic                     flush_ack_sync;
    logic [ADDRESS_WIDTH-1:0] wr_address_q;
    logic [POINTER_WIDTH-1:0] wr_gray_q;
    logic                     wr_lap;
    logic [ADDRESS_WIDTH-1:0] wr_address_next;
    logic                     wr_lap_next;
    logic [POINTER_WIDTH-1:0] wr_gray_next;
    logic                     full;
    logic                     first_word;
    logic                     writing_q;
    logic                     flush_stop_q;
    logic                     flush_req_q;
    logic                     flush_wait_q;
    logic                     flush_cause_q;
    logic                     stopping_q;
    logic                     active_q;
    logic                     between_q;
    logic                     idle;
    logic                     take;
    logic                     write;
    logic                     overflow;
    logic                     start_flush;
    logic                     writing_next;
    logic                     flush_req_next;
    logic                     flush_wait_next;
    logic                     stopping_next;
    logic                     idle_next;
    logic                     between_next;
    logic                     armable;

    // Storage
    logic [17:0]              entry_q [DEPTH];
    logic [DEPTH-1:0]         entry_clk;

    // Read side state
    logic [POINTER_WIDTH-1:0] wr_gray_sync;
    logic                     flush_req_sync;
    logic                     stopping_sync;
    logic                     flush_cause_sync;
    logic [ADDRESS_WIDTH-1:0] rd_address_q;
    logic [POINTER_WIDTH-1:0] rd_gray_q;
    logic                     rd_lap;
    logic [ADDRESS_WIDTH-1:0] rd_address_next;
    logic                     rd_lap_next;
    logic [POINTER_WIDTH-1:0] rd_gray_next;
    logic                     empty;
    logic                     advance;
    logic                     flushing_q;
    logic                     flush_ack_q;

    // Synchronize into the link domain
    roa_sync u_enable_sync (
        .clk  (link_clk),
        .rst_n(link_rst_n),
        .d    (enable_async),
        .q    (enable_sync)
    );

    roa_sync #(
        .WIDTH      (POINTER_WIDTH),
        .RESET_VALUE(ZERO_CODE)
    ) u_rd_gray_sync (
        .clk  (link_clk),
        .rst_n(pointer_rst_n),
        .d    (rd_gray_q),
        .q    (rd_gray_sync)
    );

    roa_sync u_flush_ack_sync (
        .clk  (link_clk),
        .rst_n(link_rst_n),
        .d    (flush_ack_q),
        .q    (flush_ack_sync)
    );

    // Find the next write position
    assign wr_lap = wr_gray_q[POINTER_WIDTH-1];
    assign wr_address_next = wr_address_q == LAST_ADDRESS ? '0 : wr_address_q + 1'b1;
    assign wr_lap_next = wr_address_q == LAST_ADDRESS ? !wr_lap : wr_lap;
    assign wr_gray_next = gray_code(wr_lap_next, wr_address_next);

    assign full = rd_gray_sync == gray_code(!wr_lap, wr_address_q);

    // Decide the write
    // A line is taken from its first word when the link is enabled and no flush is under way. The aligner
    // passes words only while locked. A full FIFO or a lost lock within the line stops the writes and
    // starts a flush.
    assign first_word = word_valid && word_type[1];
    assign idle = !writing_q && !flush_stop_q && !flush_req_q && !flush_wait_q;
    assign take = (writing_q && word_valid) || (idle && first_word && enable_sync);
    assign write = take && !full;
    assign overflow = take && full;
    assign start_flush = overflow || (writing_q && !locked);

    // Find the next state of the write side
    assign writing_next = write ? word_type != 2'b01 : writing_q && !start_flush;
    assign flush_req_next = flush_stop_q || (flush_req_q && !flush_ack_sync);
    assign flush_wait_next = flush_ack_sync && (flush_req_q || flush_wait_q);
    assign idle_next = !writing_next && !start_flush && !flush_req_next && !flush_wait_next;

    // Flag a lock loss within a line
    // The flag rises with the last write, a link cycle ahead of the flush that the lost lock starts, and holds
    // until the flush request is up. The sequencer abandons the line on it, because the pops stop with this
    // link's writes and a link that leads by the tolerated skew fills within a link cycle of that.
    assign stopping_next = (losing_lock && writing_next) || (stopping_q && !flush_req_q);

    // Decide whether the write side may arm
    // A link that is enabled, leaves reset or ends a flush after its own first word has passed must not arm
    // for that line, or the release would wait for a word that never comes. It may arm between lines, or
    // once its aligner is past the middle of the line: every other link is then within the tolerated skew
    // of it and has shown that line's first word, and a link that lags by more than the framing gap is
    // still a candidate of its next line. Lock is only found in the framing gap, and the aligner's gap
    // flag ends before the line's first word reaches this side.
    assign between_next = !locked || gap || (word_valid && word_type == 2'b01) ||
                          (between_q && !(word_valid && word_type[1]));
    assign armable = between_next || past_middle;

    // Advance the write pointer
    always_ff @(posedge link_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            wr_address_q <= '0;
            wr_gray_q <= ZERO_CODE;
        end else if (write) begin
            wr_address_q <= wr_address_next;
            wr_gray_q <= wr_gray_next;
        end
    end

    // Hold the write side state and the flush request
    // The request rises one link cycle after the writes stop, so that the write pointer reaches the core
    // domain first, and one link cycle after the cause, which crosses on its own synchronizer.
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            writing_q <= 1'b0;
            flush_stop_q <= 1'b0;
            flush_req_q <= 1'b0;
            flush_wait_q <= 1'b0;
            flush_cause_q <= 1'b0;
            stopping_q <= 1'b0;
            active_q <= 1'b0;
            between_q <= 1'b0;
        end else begin
            writing_q <= writing_next;
            flush_stop_q <= start_flush;
            flush_req_q <= flush_req_next;
            flush_wait_q <= flush_wait_next;
            if (start_flush) begin
                flush_cause_q <= overflow;
            end
            stopping_q <= stopping_next;
            between_q <= between_next;
            active_q <= locked && (writing_next || (idle_next && enable_sync && armable));
        end
    end

    // Write the entries, each through its own clock gate
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        localparam int ENTRY = e;
        localparam logic [ADDRESS_WIDTH-1:0] ADDRESS = ENTRY[ADDRESS_WIDTH-1:0];

        roa_clock_gate u_gate (
            .clk    (link_clk),
            .enable (write && wr_address_q == ADDRESS),
            .scan_en(scan_en),
            .gclk   (entry_clk[e])
        );

        always_ff @(posedge entry_clk[e]) begin
            entry_q[e] <= {word_type, word_data};
        end
    end

    // Synchronize into the core domain
    roa_sync #(
        .WIDTH      (POINTER_WIDTH),
        .RESET_VALUE(ZERO_CODE)
    ) u_wr_gray_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (wr_gray_q),
        .q    (wr_gray_sync)
    );

    roa_sync u_flush_req_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (flush_req_q),
        .q    (flush_req_sync)
    );

    roa_sync u_stopping_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (stopping_q),
        .q    (stopping_sync)
    );

    roa_sync u_flush_cause_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (flush_cause_q),
        .q    (flush_cause_sync)
    );

    roa_sync u_active_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (active_q),
        .q    (active)
    );

    roa_sync u_locked_sync (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (locked),
        .q    (locked_sync)
    );

    // Find the next read position
    assign rd_lap = rd_gray_q[POINTER_WIDTH-1];
    assign rd_address_next = rd_address_q == LAST_ADDRESS ? '0 : rd_address_q + 1'b1;
    assign rd_lap_next = rd_address_q == LAST_ADDRESS ? !rd_lap : rd_lap;
    assign rd_gray_next = gray_code(rd_lap_next, rd_address_next);

    assign empty = rd_gray_q == wr_gray_sync;

    assign head_valid = !flushing_q && !empty;
    assign advance = !empty && (pop || flushing_q);

    // Advance the read pointer
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rd_address_q <= '0;
            rd_gray_q <= ZERO_CODE;
        end else if (advance) begin
            rd_address_q <= rd_address_next;
            rd_gray_q <= rd_gray_next;
        end
    end

    // Discard to empty while the flush request is up, then acknowledge
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flushing_q <= 1'b0;
            flush_ack_q <= 1'b0;
        end else begin
            flushing_q <= flush_req_sync;
            flush_ack_q <= flush_req_sync && flushing_q && (flush_ack_q || empty);
        end
    end

    assign {head_type, head_data} = entry_q[rd_address_q];
    assign flushing = flushing_q;
    assign flush_request = flush_req_sync;
    assign stopping = stopping_sync;
    assign flush_overflow = flush_cause_sync;

    // Check that every pointer step changes exactly one bit
    // The checks are off in reset, because a reset held from power-up takes effect only at the first
    // clock edge in simulation, where the pointers still hold their power-up values. They are off in test
    // mode, where scan loads the pointers.
    always @(posedge link_clk) begin
        if (pointer_rst_n && !test_mode && write) begin
            assert (single_bit(wr_gray_q ^ wr_gray_next));
        end
    end

    always @(posedge core_clk) begin
        if (core_rst_n && !test_mode && advance) begin
            assert (single_bit(rd_gray_q ^ rd_gray_next));
        end
    end

endmodule
