// Readout aggregator and corner-turn unit

module roa #(
    parameter int DESKEW_DEPTH = 14
) (
    input  logic         core_clk,
    input  logic         link_clk,
    input  logic         reg_clk,
    input  logic         core_rst_n,
    input  logic         link_rst_n,
    input  logic         reg_rst_n,
    input  logic [255:0] link_data,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    output logic         m_axis_tuser,
    input  logic         m_axis_tready,
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic [31:0]  reg_rdata,
    output logic         reg_ack,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [10:0]  scan_in,
    output logic [10:0]  scan_out
);

    logic              core_rst_sync_n;
    logic              link_rst_sync_n;
    logic              reg_rst_sync_n;
    logic              link_ok_q;
    logic              link_down;
    logic              fifo_pointer_rst_n;
    logic              fifo_write_rst_n;
    logic              fifo_read_rst_n;
    logic              fifo_region_rst_n;
    logic              link_hold_q;
    logic              line_seq_rst_n;
    logic              cds_rst_n;
    logic              bank_rst_n;
    logic              reader_rst_n;
    logic              regs_rst_n;
    logic              link_reset_seen;

    logic [15:0]       link_enable;
    logic [15:0][15:0] offset;
    logic [15:0]       fifo_pop;
    logic [15:0]       cds_pop;
    logic [9:0]        position;
    logic [15:0]       head_valid;
    logic [15:0][15:0] head_data;
    logic [15:0][1:0]  head_type;
    logic [15:0]       active;
    logic [15:0]       locked_sync;
    logic [15:0]       flushing;
    logic [15:0]       flush_request;
    logic [15:0]       stopping;
    logic [15:0]       flush_overflow;
    logic [15:0]       pixel_valid;
    logic [15:0][15:0] pixel;
    logic [15:0]       tag_error;

    logic              channel_done;
    logic              set_valid;
    logic [7:0]        set_channel;
    logic              set_half;
    logic [7:0]        write_enable;
    logic [7:0][8:0]   write_addr;
    logic [7:0][15:0]  write_pixel;
    logic              write_upper;
    logic              last_write;
    logic              last_write_half;

    logic              reader_busy;
    logic              reader_idle;
    logic              read_start;
    logic              read_start_half;
    logic [1:0][15:0]  half_links;
    logic [1:0]        half_sof;
    logic              read_done;
    logic              read_done_half;
    logic [8:0]        read_addr;
    logic [7:0]        read_enable;
    logic [7:0]        read_word;
    logic [7:0][31:0]  bank_word0;
    logic [7:0][31:0]  bank_word1;
    logic [7:0][31:0]  bank_word0_in;
    logic [7:0][31:0]  bank_word1_in;
    logic [1:0][31:0]  channel_word0;
    logic [1:0][31:0]  channel_word1;
    logic              line_sent;
    logic              frame_sent;
    logic              overrun_event;
    logic              abandon_event;

    logic              request_seen;
    logic              access;
    logic              access_write;
    logic [7:0]        access_addr;
    logic [15:0]       access_wdata;
    logic [31:0]       read_data;

    logic              latency_watch_q;
    logic [2:0]        latency_edges_q;

    // Reset synchronizers
    roa_reset_sync u_core_reset_sync (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .d        (1'b1),
        .test_mode(test_mode),
        .rst_out_n(core_rst_sync_n)
    );

    roa_reset_sync u_link_reset_sync (
        .clk      (link_clk),
        .rst_in_n (link_rst_n),
        .d        (1'b1),
        .test_mode(test_mode),
        .rst_out_n(link_rst_sync_n)
    );

    roa_reset_sync u_reg_reset_sync (
        .clk      (reg_clk),
        .rst_in_n (reg_rst_n),
        .d        (1'b1),
        .test_mode(test_mode),
        .rst_out_n(reg_rst_sync_n)
    );

    // Reset the FIFO write sides while their read sides are in reset
    // The pointers of both sides are cleared together, and each side leaves reset in its own clock, so
    // neither side ever sees the other's pointer jump.
    roa_reset_sync u_read_running_sync (
        .clk      (link_clk),
        .rst_in_n (fifo_read_rst_n),
        .d        (1'b1),
        .test_mode(test_mode),
        .rst_out_n(fifo_pointer_rst_n)
    );

    // Hold the link reset until the read sides have been reset
    // A link reset reaches the core domain only through u_link_down_sync, so that the read sides are reset
    // on one core edge and the sequencer never sees some links of a link reset and not others. The write
    // sides stay in reset until the read sides have been reset and released, however short the link reset.
    // In test mode the pins reset both sides, and the flag returns at the first link edge after the reset.
    always_ff @(posedge link_clk or negedge link_rst_sync_n) begin
        if (!link_rst_sync_n) begin
            link_ok_q <= 1'b0;
        end else begin
            link_ok_q <= link_ok_q || !fifo_pointer_rst_n || test_mode;
        end
    end

    roa_sync u_link_down_sync (
        .clk  (core_clk),
        .rst_n(line_seq_rst_n),
        .d    (!link_ok_q),
        .q    (link_down)
    );

    // Reset the write sides by either domain
    // In test mode the reset comes from the pins alone, so that scan never drives it.
    assign fifo_write_rst_n = link_rst_sync_n & fifo_pointer_rst_n & (link_ok_q | test_mode);

    // Core reset regions
    // Each region has a last synchronizer stage of its own, cleared by the pin with the shared stages and
    // released one edge after them, so that every region leaves reset on the same core edge and no reset
    // net has to cross the die within a cycle. A link reset resets the FIFO read sides on the core edge
    // after link_down rises, and releases them on the edge after it falls. In test mode both reset pins
    // reach the read sides directly, so that a capture cycle resets both sides of the FIFOs.
    roa_reset_sync #(
        .STAGES(1)
    ) u_fifo_read_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n && (link_rst_n || !test_mode)),
        .d        (core_rst_sync_n),
        .test_mode(test_mode),
        .rst_out_n(fifo_region_rst_n)
    );

    // Hold the read sides in reset from the core edge after link_down rises to the edge after it falls
    always_ff @(posedge core_clk or negedge line_seq_rst_n) begin
        if (!line_seq_rst_n) begin
            link_hold_q <= 1'b0;
        end else begin
            link_hold_q <= link_down;
        end
    end

    assign fifo_read_rst_n = fifo_region_rst_n && (!link_hold_q || test_mode);

    roa_reset_sync #(
        .STAGES(1)
    ) u_line_seq_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .d        (core_rst_sync_n),
        .test_mode(test_mode),
        .rst_out_n(line_seq_rst_n)
    );

    roa_reset_sync #(
        .STAGES(1)
    ) u_cds_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .d        (core_rst_sync_n),
        .test_mode(test_mode),
        .rst_out_n(cds_rst_n)
    );

    roa_reset_sync #(
        .STAGES(1)
    ) u_bank_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .d        (core_rst_sync_n),
        .test_mode(test_mode),
        .rst_out_n(bank_rst_n)
    );

    roa_reset_sync #(
        .STAGES(1)
    ) u_reader_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .d        (core_rst_sync_n),
        .test_mode(test_mode),
        .rst_out_n(reader_rst_n)
    );

    roa_reset_sync #(
        .STAGES(1)
    ) u_regs_reset (
        .clk      (core_clk),
        .rst_in_n (core_rst_n),
        .d        (core_rst_sync_n),
        .test_mode(test_mode),
        .rst_out_n(regs_rst_n)
    );

    // Tell the sequencer that the link domain is in reset
    assign link_reset_seen = link_down;

    // Link slices
    for (genvar i = 0; i < 16; i++) begin : g_link
        logic        locked;
        logic        losing_lock;
        logic        gap;
        logic        past_middle;
        logic        word_valid;
        logic [15:0] word_data;
        logic [1:0]  word_type;

        roa_word_aligner u_aligner (
            .clk        (link_clk),
            .rst_n      (link_rst_sync_n),
            .link_word  (link_data[16*i +: 16]),
            .locked     (locked),
            .losing_lock(losing_lock),
            .gap        (gap),
            .past_middle(past_middle),
            .word_valid (word_valid),
            .word_data  (word_data),
            .word_type  (word_type)
        );

        roa_deskew_fifo #(
            .DEPTH(DESKEW_DEPTH)
        ) u_fifo (
            .link_clk       (link_clk),
            .link_rst_n     (fifo_write_rst_n),
            .pointer_rst_n  (fifo_pointer_rst_n),
            .enable_async   (link_enable[i]),
            .locked         (locked),
            .losing_lock    (losing_lock),
            .gap            (gap),
            .past_middle    (past_middle),
            .word_valid     (word_valid),
            .word_data      (word_data),
            .word_type      (word_type),
            .scan_en        (scan_en),
            .core_clk       (core_clk),
            .core_rst_n     (fifo_read_rst_n),
            .test_mode      (test_mode),
            .pop            (fifo_pop[i]),
            .head_valid     (head_valid[i]),
            .head_data      (head_data[i]),
            .head_type      (head_type[i]),
            .active         (active[i]),
            .locked_sync    (locked_sync[i]),
            .flushing       (flushing[i]),
            .flush_request  (flush_request[i]),
            .stopping       (stopping[i]),
            .flush_overflow (flush_overflow[i])
        );

        // Check that the sequencer never pops a FIFO on a stale head
        always @(posedge core_clk) begin
            if (fifo_read_rst_n && !test_mode && fifo_pop[i]) begin
                assert (head_valid[i]);
            end
        end

        roa_cds u_cds (
            .clk        (core_clk),
            .rst_n      (cds_rst_n),
            .scan_en    (scan_en),
            .pop        (cds_pop[i]),
            .position   (position),
            .word       (head_data[i]),
            .offset     (offset[i]),
            .pixel_valid(pixel_valid[i]),
            .pixel      (pixel[i]),
            .tag_error  (tag_error[i])
        );
    end

    // Line sequencer
    roa_line_seq u_line_seq (
        .clk            (core_clk),
        .rst_n          (line_seq_rst_n),
        .test_mode      (test_mode),
        .link_reset_seen(link_reset_seen),
        .head_valid     (head_valid),
        .head_type      (head_type),
        .active         (active),
        .flush_request  (flush_request),
        .stopping       (stopping),
        .fifo_pop       (fifo_pop),
        .cds_pop        (cds_pop),
        .position       (position),
        .channel_done   (channel_done),
        .set_valid      (set_valid),
        .set_channel    (set_channel),
        .set_half       (set_half),
        .last_write     (last_write),
        .last_write_half(last_write_half),
        .reader_busy    (reader_busy),
        .read_start     (read_start),
        .read_start_half(read_start_half),
        .half_links     (half_links),
        .half_sof       (half_sof),
        .read_done      (read_done),
        .read_done_half (read_done_half),
        .overrun_event  (overrun_event),
        .abandon_event  (abandon_event)
    );

    // Corner turn
    roa_write_xbar u_xbar (
        .clk            (core_clk),
        .rst_n          (bank_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .pixel_valid    (pixel_valid),
        .pixel          (pixel),
        .set_valid      (set_valid),
        .channel        (set_channel),
        .half           (set_half),
        .write_enable   (write_enable),
        .write_addr     (write_addr),
        .write_pixel    (write_pixel),
        .write_upper    (write_upper),
        .last_write     (last_write),
        .last_write_half(last_write_half)
    );

    for (genvar k = 0; k < 8; k++) begin : g_bank
        roa_bank u_bank (
            .clk         (core_clk),
            .rst_n       (bank_rst_n),
            .test_mode   (test_mode),
            .scan_en     (scan_en),
            .write_enable(write_enable[k]),
            .write_addr  (write_addr[k]),
            .write_pixel (write_pixel[k]),
            .write_upper (write_upper),
            .read_enable (read_enable[k]),
            .read_word   (read_word[k]),
            .read_addr   (read_addr),
            .word0_in    (bank_word0_in[k]),
            .word1_in    (bank_word1_in[k]),
            .word0       (bank_word0[k]),
            .word1       (bank_word1[k])
        );
    end

    // Pass each read channel's word buses from bank to bank, west to east
    // Channel c lies between rows 2c and 2c+1. Its banks take the buses in the order of their columns along
    // the channel, so that only the ORed buses run east and no bank's own word crosses the array.
    always_comb begin
        for (int c = 0; c < 2; c++) begin
            bank_word0_in[4*c] = '0;
            bank_word1_in[4*c] = '0;
            bank_word0_in[4*c + 2] = bank_word0[4*c];
            bank_word1_in[4*c + 2] = bank_word1[4*c];
            bank_word0_in[4*c + 1] = bank_word0[4*c + 2];
            bank_word1_in[4*c + 1] = bank_word1[4*c + 2];
            bank_word0_in[4*c + 3] = bank_word0[4*c + 1];
            bank_word1_in[4*c + 3] = bank_word1[4*c + 1];
            channel_word0[c] = bank_word0[4*c + 3];
            channel_word1[c] = bank_word1[4*c + 3];
        end
    end

    roa_raster_reader u_reader (
        .clk            (core_clk),
        .rst_n          (reader_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .read_start     (read_start),
        .read_start_half(read_start_half),
        .half_links     (half_links),
        .half_sof       (half_sof),
        .busy           (reader_busy),
        .idle           (reader_idle),
        .read_done      (read_done),
        .read_done_half (read_done_half),
        .read_addr      (read_addr),
        .read_enable    (read_enable),
        .read_word      (read_word),
        .channel_word0  (channel_word0),
        .channel_word1  (channel_word1),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tready  (m_axis_tready),
        .line_sent      (line_sent),
        .frame_sent     (frame_sent)
    );

    // Registers
    roa_reg_port u_reg_port (
        .reg_clk     (reg_clk),
        .reg_rst_n   (reg_rst_sync_n),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata[15:0]),
        .reg_rdata   (reg_rdata),
        .reg_ack     (reg_ack),
        .core_clk    (core_clk),
        .core_rst_n  (regs_rst_n),
        .request_seen(request_seen),
        .access      (access),
        .access_write(access_write),
        .access_addr (access_addr),
        .access_wdata(access_wdata),
        .read_data   (read_data)
    );

    roa_regs #(
        .DESKEW_DEPTH(DESKEW_DEPTH)
    ) u_regs (
        .clk           (core_clk),
        .rst_n         (regs_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .request_seen  (request_seen),
        .access        (access),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .read_data     (read_data),
        .locked        (locked_sync),
        .flushing      (flushing),
        .flush_overflow(flush_overflow),
        .channel_done  (channel_done),
        .pixel_valid   (pixel_valid),
        .tag_error     (tag_error),
        .line_sent     (line_sent),
        .frame_sent    (frame_sent),
        .overrun_event (overrun_event),
        .abandon_event (abandon_event),
        .link_enable   (link_enable),
        .offset        (offset)
    );

    // Scan chains are stitched on the netlist
    assign scan_out = '0;

    // Check the line latency
    // With the reader idle at E0 and TREADY high, the first beat must transfer by E0 + 6. Only the assertion
    // reads these flops, so synthesis removes them.
    always_ff @(posedge core_clk or negedge reader_rst_n) begin
        if (!reader_rst_n) begin
            latency_watch_q <= 1'b0;
            latency_edges_q <= '0;
        end else begin
            if (last_write && reader_idle) begin
                latency_watch_q <= 1'b1;
                latency_edges_q <= '0;
            end else if (latency_watch_q && (!m_axis_tready || m_axis_tvalid)) begin
                latency_watch_q <= 1'b0;
            end else if (latency_watch_q) begin
                latency_edges_q <= latency_edges_q + 3'd1;
            end
            if (!test_mode) begin
                assert (!(latency_watch_q && latency_edges_q == 3'd5 && m_axis_tready && !m_axis_tvalid));
            end
        end
    end

endmodule
