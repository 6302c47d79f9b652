// SRAM wrapper, 512 x 32

module roa_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    input  logic        read_enable,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    logic write_select_n;
    logic read_select_n;
    logic write_trail_q;
    logic read_trail_q;
    logic write_clk;
    logic read_clk;

    // Deselect both ports in test mode
    assign write_select_n = !write_enable || test_mode;
    assign read_select_n = !read_enable || test_mode;

    // Follow each access by one more port clock
    // The macro drives its wordline from the inverted clock and the select that it stored at the last edge,
    // so a port clock that stopped low after an access would hold that row open until the next access. The
    // edge after every access loads a deselect, and the gates stay open through the core reset, so that the
    // macro starts deselected.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_trail_q <= 1'b0;
            read_trail_q <= 1'b0;
        end else begin
            write_trail_q <= write_enable;
            read_trail_q <= read_enable;
        end
    end

    // Clock each port only in its access cycles and the cycle after
    roa_clock_gate u_write_gate (
        .clk    (clk),
        .enable (write_enable || write_trail_q || !rst_n),
        .scan_en(scan_en),
        .gclk   (write_clk)
    );

    roa_clock_gate u_read_gate (
        .clk    (clk),
        .enable (read_enable || read_trail_q || !rst_n),
        .scan_en(scan_en),
        .gclk   (read_clk)
    );

    // Port 0 only writes, port 1 only reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (write_clk),
        .csb0  (write_select_n),
        .web0  (1'b0),
        .wmask0(write_mask),
        .addr0 (write_addr),
        .din0  (write_data),
        .dout0 (),
        .clk1  (read_clk),
        .csb1  (read_select_n),
        .addr1 (read_addr),
        .dout1 (read_data)
    );

    // Check that every selected port edge is followed by a port edge
    // Each core cycle is judged at the falling edge, once its gated edges have passed. Only the assertions
    // read these flops, so synthesis removes them.
    logic [1:0] write_edges_q;
    logic [1:0] read_edges_q;
    logic       write_edge_selected_q;
    logic       read_edge_selected_q;
    logic [1:0] write_edges_seen_q;
    logic [1:0] read_edges_seen_q;
    logic       write_owed_q;
    logic       read_owed_q;
    logic       write_edge_now;
    logic       read_edge_now;

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_edges_q <= '0;
            write_edge_selected_q <= 1'b0;
        end else begin
            write_edges_q <= write_edges_q + 2'd1;
            write_edge_selected_q <= !write_select_n;
        end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_edges_q <= '0;
            read_edge_selected_q <= 1'b0;
        end else begin
            read_edges_q <= read_edges_q + 2'd1;
            read_edge_selected_q <= !read_select_n;
        end
    end

    assign write_edge_now = write_edges_q != write_edges_seen_q;
    assign read_edge_now = read_edges_q != read_edges_seen_q;

    always_ff @(negedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_edges_seen_q <= '0;
            read_edges_seen_q <= '0;
            write_owed_q <= 1'b0;
            read_owed_q <= 1'b0;
        end else begin
            write_edges_seen_q <= write_edges_q;
            read_edges_seen_q <= read_edges_q;
            write_owed_q <= write_edge_now && write_edge_selected_q;
            read_owed_q <= read_edge_now && read_edge_selected_q;
            if (!test_mode) begin
                assert (!(write_owed_q && !write_edge_now));
                assert (!(read_owed_q && !read_edge_now));
            end
        end
    end

endmodule
