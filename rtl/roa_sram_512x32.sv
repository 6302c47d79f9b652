// SRAM wrapper, 512 x 32

module roa_sram_512x32 (
    input  logic        clk,
    input  logic        test_mode,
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

    // Deselect both ports in test mode
    assign write_select_n = !write_enable || test_mode;
    assign read_select_n = !read_enable || test_mode;

    // Port 0 only writes, port 1 only reads
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0  (clk),
        .csb0  (write_select_n),
        .web0  (1'b0),
        .wmask0(write_mask),
        .addr0 (write_addr),
        .din0  (write_data),
        .dout0 (),
        .clk1  (clk),
        .csb1  (read_select_n),
        .addr1 (read_addr),
        .dout1 (read_data)
    );

endmodule
