// Write crossbar

module roa_write_xbar (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              scan_en,
    input  logic [15:0]       pixel_valid,
    input  logic [15:0][15:0] pixel,
    input  logic              set_valid,
    input  logic [7:0]        channel,
    input  logic              half,
    output logic [7:0]        write_enable,
    output logic [7:0][8:0]   write_addr,
    output logic [7:0][15:0]  write_pixel,
    output logic              write_upper,
    output logic              last_write,
    output logic              last_write_half
);

    logic [15:0][15:0] hold_q;
    logic [15:0]       hold_valid_q;
    logic [7:0]        channel_q;
    logic              half_q;
    logic              low_pending_q;
    logic              high_pending_q;
    logic              group;
    logic              writing;
    logic              final_group;
    logic              last_write_q;
    logic              last_write_half_q;
    logic              hold_clk;

    // Hold the pixels of one channel, clocked only when a set arrives
    roa_clock_gate u_hold_gate (
        .clk    (clk),
        .enable (set_valid),
        .scan_en(scan_en),
        .gclk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_q <= pixel;
        channel_q <= channel;
    end

    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid_q <= '0;
            half_q <= 1'b0;
        end else begin
            hold_valid_q <= pixel_valid;
            half_q <= half;
        end
    end

    // Write links 0 to 7, then links 8 to 15, skipping a group without pixels
    assign group = !low_pending_q;
    assign writing = low_pending_q || high_pending_q;
    assign final_group = writing && !(low_pending_q && high_pending_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_pending_q <= 1'b0;
            high_pending_q <= 1'b0;
        end else if (set_valid) begin
            low_pending_q <= pixel_valid[7:0] != '0;
            high_pending_q <= pixel_valid[15:8] != '0;
        end else if (low_pending_q) begin
            low_pending_q <= 1'b0;
        end else begin
            high_pending_q <= 1'b0;
        end
    end

    // Give bank k link (k - c[3:1]) mod 8 of the group
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            logic [3:0] source;
            source = {group, 3'(k) - channel_q[3:1]};
            write_enable[k] = writing && hold_valid_q[source];
            write_addr[k] = {half_q, source, channel_q[7:4]};
            write_pixel[k] = hold_q[source];
        end
    end

    assign write_upper = channel_q[0];

    // Mark the last write of a line on the edge that registers it at the banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_write_q <= 1'b0;
            last_write_half_q <= 1'b0;
        end else begin
            last_write_q <= final_group && channel_q == 8'd255;
            last_write_half_q <= half_q;
            if (!test_mode) begin
                assert (!(set_valid && writing));
                assert (!(set_valid && pixel_valid == '0));
            end
        end
    end

    assign last_write = last_write_q;
    assign last_write_half = last_write_half_q;

endmodule
