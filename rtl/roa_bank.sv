// Memory bank

module roa_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [8:0]  write_addr,
    input  logic [15:0] write_pixel,
    input  logic        write_upper,
    input  logic        read_enable,
    input  logic        read_word,
    input  logic [8:0]  read_addr,
    input  logic [31:0] word0_in,
    input  logic [31:0] word1_in,
    output logic [31:0] word0,
    output logic [31:0] word1
);

    logic        write_enable_q;
    logic [8:0]  write_addr_q;
    logic [15:0] write_pixel_q;
    logic        write_upper_q;
    logic [31:0] read_data;
    logic [1:0]  read_select_q;
    logic [3:0]  word0_drive_q;
    logic [3:0]  word1_drive_q;
    logic [31:0] capture_q;
    logic        pixel_clk;
    logic        capture_clk;

    // Register the write next to the macro
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable_q <= 1'b0;
        end else begin
            write_enable_q <= write_enable;
        end
    end

    // Load the write fields only for a write
    roa_clock_gate u_pixel_gate (
        .clk    (clk),
        .enable (write_enable),
        .scan_en(scan_en),
        .gclk   (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
        write_addr_q <= write_addr;
        write_pixel_q <= write_pixel;
        write_upper_q <= write_upper;
    end

    roa_sram_512x32 u_sram (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .write_enable(write_enable_q),
        .write_addr  (write_addr_q),
        .write_data  ({write_pixel_q, write_pixel_q}),
        .write_mask  ({write_upper_q, write_upper_q, !write_upper_q, !write_upper_q}),
        .read_enable (read_enable),
        .read_addr   (read_addr),
        .read_data   (read_data)
    );

    // Follow the read to the capture edge
    // Each byte of each word bus has a drive flop of its own, so that one flop enables 8 bits. The copies
    // are equal and must stay apart: synthesis keeps every register under its own name.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_q <= '0;
            word0_drive_q <= '0;
            word1_drive_q <= '0;
        end else begin
            read_select_q <= {read_enable && read_word, read_enable && !read_word};
            word0_drive_q <= {4{read_select_q[0]}};
            word1_drive_q <= {4{read_select_q[1]}};
        end
    end

    // Capture the read data at the macro pins, only after a read
    roa_clock_gate u_capture_gate (
        .clk    (clk),
        .enable (read_select_q != '0),
        .scan_en(scan_en),
        .gclk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        capture_q <= read_data;
    end

    // Drive the word bus of this read onto the buses from the banks before it, a byte at a time
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            word0[8*b +: 8] = word0_in[8*b +: 8] | (word0_drive_q[b] ? capture_q[8*b +: 8] : '0);
            word1[8*b +: 8] = word1_in[8*b +: 8] | (word1_drive_q[b] ? capture_q[8*b +: 8] : '0);
        end
    end

endmodule
