// Register file

module roa_regs #(
    parameter int DESKEW_DEPTH = 16
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic              request_seen,
    input  logic              access,
    input  logic              access_write,
    input  logic [7:0]        access_addr,
    input  logic [15:0]       access_wdata,
    output logic [31:0]       read_data,
    input  logic [15:0]       locked,
    input  logic [15:0]       flushing,
    input  logic [15:0]       flush_overflow,
    input  logic              channel_done,
    input  logic [15:0]       pixel_valid,
    input  logic [15:0]       tag_error,
    input  logic              line_sent,
    input  logic              frame_sent,
    input  logic              overrun_event,
    input  logic              abandon_event,
    output logic [15:0]       link_enable,
    output logic [15:0][15:0] offset
);

    localparam logic [23:0] ID_TEXT = 24'h524F41;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_LINK_ENABLE = 8'h01;
    localparam logic [7:0] ADDR_LINK_LOCK = 8'h02;
    localparam logic [7:0] ADDR_LOCK_LOST = 8'h03;
    localparam logic [7:0] ADDR_OVERFLOW = 8'h04;
    localparam logic [7:0] ADDR_TAG_ERROR = 8'h05;
    localparam logic [7:0] ADDR_LINE_COUNT = 8'h08;
    localparam logic [7:0] ADDR_FRAME_COUNT = 8'h09;
    localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h0A;
    localparam logic [7:0] ADDR_ABANDON_COUNT = 8'h0B;
    localparam logic [7:0] ADDR_TAG_ERROR_COUNT = 8'h0C;
    localparam logic [3:0] ADDR_OFFSET_PAGE = 4'h1;

    localparam int LINE = 0;
    localparam int FRAME = 1;
    localparam int OVERRUN = 2;
    localparam int ABANDON = 3;
    localparam int TAG = 4;

    localparam int SELECT_ID = 0;
    localparam int SELECT_LINK_ENABLE = 1;
    localparam int SELECT_LINK_LOCK = 2;
    localparam int SELECT_LOCK_LOST = 3;
    localparam int SELECT_OVERFLOW = 4;
    localparam int SELECT_TAG_ERROR = 5;
    localparam int SELECT_COUNT = 6;
    localparam int SELECT_OFFSET = 11;
    localparam int SELECTS = 27;

    logic [SELECTS-1:0] select;
    logic [SELECTS-1:0] select_q;
    logic              write;
    logic [15:0]       lock_lost_set;
    logic [15:0]       overflow_set;
    logic [15:0]       tag_error_set;
    logic [4:0]        count_event;
    logic [4:0]        count_clear;

    logic [15:0]       link_enable_q;
    logic [15:0]       locked_q;
    logic [15:0]       flushing_q;
    logic [15:0]       lock_lost_q;
    logic [15:0]       overflow_q;
    logic [15:0]       tag_error_q;
    logic              tag_event_q;
    logic [15:0]       count_low_q [5];
    logic [4:0]        carry_q;
    logic [15:0]       count_high_q [5];
    logic [4:0][15:0]  count_upper;
    logic [4:0][31:0]  count_value;
    logic [4:0][31:0]  reference_q;
    logic [4:0]        count_low_clk;
    logic [4:0]        count_high_clk;
    logic [15:0]       offset_q [16];
    logic [15:0]       offset_clk;

    // Decode the held address
    always_comb begin
        select = '0;
        select[SELECT_ID] = access_addr == ADDR_ID;
        select[SELECT_LINK_ENABLE] = access_addr == ADDR_LINK_ENABLE;
        select[SELECT_LINK_LOCK] = access_addr == ADDR_LINK_LOCK;
        select[SELECT_LOCK_LOST] = access_addr == ADDR_LOCK_LOST;
        select[SELECT_OVERFLOW] = access_addr == ADDR_OVERFLOW;
        select[SELECT_TAG_ERROR] = access_addr == ADDR_TAG_ERROR;
        select[SELECT_COUNT + LINE] = access_addr == ADDR_LINE_COUNT;
        select[SELECT_COUNT + FRAME] = access_addr == ADDR_FRAME_COUNT;
        select[SELECT_COUNT + OVERRUN] = access_addr == ADDR_OVERRUN_COUNT;
        select[SELECT_COUNT + ABANDON] = access_addr == ADDR_ABANDON_COUNT;
        select[SELECT_COUNT + TAG] = access_addr == ADDR_TAG_ERROR_COUNT;
        for (int i = 0; i < 16; i++) begin
            select[SELECT_OFFSET + i] = access_addr == {ADDR_OFFSET_PAGE, 4'(i)};
        end
    end

    // Load the decode while no request is seen
    // The held address settles a core period before the request synchronizer's output rises, so the select
    // loaded on that edge is ready for the access on the next. Holding it while the request is seen
    // qualifies the crossing by that synchronizer.
    always_ff @(posedge clk) begin
        if (!request_seen) begin
            select_q <= select;
        end
    end

    assign write = access && access_write;

    // Link enables
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_enable_q <= 16'hFFFF;
        end else if (write && select_q[SELECT_LINK_ENABLE]) begin
            link_enable_q <= access_wdata;
        end
    end

    assign link_enable = link_enable_q;

    // Write each offset through its own clock gate
    for (genvar i = 0; i < 16; i++) begin : g_offset
        roa_clock_gate u_gate (
            .clk    (clk),
            .enable (write && select_q[SELECT_OFFSET + i]),
            .scan_en(scan_en),
            .gclk   (offset_clk[i])
        );

        always_ff @(posedge offset_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                offset_q[i] <= '0;
            end else begin
                offset_q[i] <= access_wdata;
            end
        end

        assign offset[i] = offset_q[i];
    end

    // Detect a falling lock and the start of an overflow flush
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked_q <= '0;
            flushing_q <= '0;
        end else begin
            locked_q <= locked;
            flushing_q <= flushing;
        end
    end

    // A lock fall sets LOCK_LOST only while the link is enabled, by the enable as held before any write in
    // this cycle, so that a masked readout IC is not reported again after every clear (release 1.1)
    assign lock_lost_set = locked_q & ~locked & link_enable_q;
    assign overflow_set = flushing & ~flushing_q & flush_overflow;
    assign tag_error_set = pixel_valid & tag_error & {16{channel_done}};

    // Set the error bits, which win over a clearing write in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_lost_q <= '0;
            overflow_q <= '0;
            tag_error_q <= '0;
        end else begin
            if (write && select_q[SELECT_LOCK_LOST]) begin
                lock_lost_q <= (lock_lost_q & ~access_wdata) | lock_lost_set;
            end else begin
                lock_lost_q <= lock_lost_q | lock_lost_set;
            end
            if (write && select_q[SELECT_OVERFLOW]) begin
                overflow_q <= (overflow_q & ~access_wdata) | overflow_set;
            end else begin
                overflow_q <= overflow_q | overflow_set;
            end
            if (write && select_q[SELECT_TAG_ERROR]) begin
                tag_error_q <= (tag_error_q & ~access_wdata) | tag_error_set;
            end else begin
                tag_error_q <= tag_error_q | tag_error_set;
            end
        end
    end

    // Register the tag error of a channel position before it is counted
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_event_q <= 1'b0;
        end else begin
            tag_event_q <= tag_error_set != '0;
        end
    end

    // Count events
    // A clearing write in the cycle of an event leaves the counter at 1.
    assign count_event[LINE] = line_sent;
    assign count_event[FRAME] = frame_sent;
    assign count_event[OVERRUN] = overrun_event;
    assign count_event[ABANDON] = abandon_event;
    assign count_event[TAG] = tag_event_q;

    assign count_clear = {5{write}} & select_q[SELECT_COUNT +: 5];

    // Register the carries out of the lower halves
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_q <= '0;
        end else begin
            for (int n = 0; n < 5; n++) begin
                carry_q[n] <= !count_clear[n] && count_event[n] && count_low_q[n] == 16'hFFFF;
            end
        end
    end

    // Count in two halves, each clocked through its own gate on the edges on which it loads
    for (genvar n = 0; n < 5; n++) begin : g_count
        roa_clock_gate u_low_gate (
            .clk    (clk),
            .enable (count_clear[n] || count_event[n]),
            .scan_en(scan_en),
            .gclk   (count_low_clk[n])
        );

        always_ff @(posedge count_low_clk[n] or negedge rst_n) begin
            if (!rst_n) begin
                count_low_q[n] <= '0;
            end else if (count_clear[n]) begin
                count_low_q[n] <= 16'(count_event[n]);
            end else begin
                count_low_q[n] <= count_low_q[n] + 16'd1;
            end
        end

        // Add a pending carry to the upper half
        // The upper half takes the carry one edge after the lower half wraps. A read in that cycle sees the
        // sum, so it never returns a torn value.
        assign count_upper[n] = count_high_q[n] + 16'(carry_q[n]);
        assign count_value[n] = {count_upper[n], count_low_q[n]};

        roa_clock_gate u_high_gate (
            .clk    (clk),
            .enable (count_clear[n] || carry_q[n]),
            .scan_en(scan_en),
            .gclk   (count_high_clk[n])
        );

        always_ff @(posedge count_high_clk[n] or negedge rst_n) begin
            if (!rst_n) begin
                count_high_q[n] <= '0;
            end else if (count_clear[n]) begin
                count_high_q[n] <= '0;
            end else begin
                count_high_q[n] <= count_upper[n];
            end
        end
    end

    // Check every counter against a whole 32-bit count
    // Only the assertion reads the reference, so synthesis removes it. The check is off in test mode, where
    // scan shift and capture load the counters with anything.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_q <= '0;
        end else begin
            for (int n = 0; n < 5; n++) begin
                if (!test_mode) begin
                    assert (count_value[n] == reference_q[n]);
                end
                if (count_clear[n]) begin
                    reference_q[n] <= 32'(count_event[n]);
                end else if (count_event[n]) begin
                    reference_q[n] <= reference_q[n] + 32'd1;
                end
            end
        end
    end

    // Read the selected register
    always_comb begin
        read_data = {32{select_q[SELECT_ID]}} & {ID_TEXT, 8'(DESKEW_DEPTH)};
        read_data[15:0] = read_data[15:0] | ({16{select_q[SELECT_LINK_ENABLE]}} & link_enable_q);
        read_data[15:0] = read_data[15:0] | ({16{select_q[SELECT_LINK_LOCK]}} & locked);
        read_data[15:0] = read_data[15:0] | ({16{select_q[SELECT_LOCK_LOST]}} & lock_lost_q);
        read_data[15:0] = read_data[15:0] | ({16{select_q[SELECT_OVERFLOW]}} & overflow_q);
        read_data[15:0] = read_data[15:0] | ({16{select_q[SELECT_TAG_ERROR]}} & tag_error_q);
        for (int n = 0; n < 5; n++) begin
            read_data = read_data | ({32{select_q[SELECT_COUNT + n]}} & count_value[n]);
        end
        for (int i = 0; i < 16; i++) begin
            read_data[15:0] = read_data[15:0] | ({16{select_q[SELECT_OFFSET + i]}} & offset_q[i]);
        end
    end

endmodule
