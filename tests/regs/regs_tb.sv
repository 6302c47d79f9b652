// Register file counter testbench

`timescale 1ns / 1ps

module regs_tb;

    localparam logic [7:0] ADDR_FIRST_COUNT = 8'h08;
    localparam int COUNTS = 5;
    localparam int TAG = 4;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        request_seen = 1'b0;
    logic        access = 1'b0;
    logic        access_write = 1'b0;
    logic [7:0]  access_addr = '0;
    logic [15:0] access_wdata = '0;
    logic [31:0] read_data;
    logic [4:0]  events = '0;

    logic [COUNTS-1:0][31:0] model = '0;
    logic        tag_event = 1'b0;
    int          errors = 0;
    int          reads = 0;
    int          pending_reads = 0;
    int          clears = 0;
    int          pending_clears = 0;

    always begin
        #5 clk = !clk;
    end

    roa_regs #(
        .DESKEW_DEPTH(14)
    ) dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .request_seen  (request_seen),
        .access        (access),
        .access_write  (access_write),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .read_data     (read_data),
        .locked        ('0),
        .flushing      ('0),
        .flush_overflow('0),
        .channel_done  (events[TAG]),
        .pixel_valid   (16'h0001),
        .tag_error     (16'h0001),
        .line_sent     (events[0]),
        .frame_sent    (events[1]),
        .overrun_event (events[2]),
        .abandon_event (events[3]),
        .link_enable   (),
        .offset        ()
    );

    function automatic void fail(string message);
        errors++;
        if (errors <= 10) begin
            $display("FAIL at %0t: %s", $realtime, message);
        end
    endfunction

    // Follow every counter, and check each read of one, on each edge
    // The tag count takes its event one edge after the input, through the register file's own register.
    always @(posedge clk) begin
        if (rst_n) begin
            for (int n = 0; n < COUNTS; n++) begin
                logic selected;
                logic counted;
                selected = access_addr == ADDR_FIRST_COUNT + 8'(n);
                counted = n == TAG ? tag_event : events[n];
                if (access && !access_write && selected) begin
                    reads++;
                    if (dut.carry_q[n]) begin
                        pending_reads++;
                    end
                    if (read_data !== model[n]) begin
                        fail($sformatf("count %0d reads 0x%08h, expected 0x%08h", n, read_data, model[n]));
                    end
                end
                if (access && access_write && selected) begin
                    clears++;
                    if (dut.carry_q[n]) begin
                        pending_clears++;
                    end
                    model[n] = 32'(counted);
                end else if (counted) begin
                    model[n] = model[n] + 32'd1;
                end
            end
            tag_event = events[TAG];
        end
    end

    // Carry out one access, which lands on the edge that many edges from now (at least two)
    // The select loads on the edge before, while no request is seen.
    task automatic access_at(int edges, bit write, int count);
        repeat (edges - 2) @(negedge clk);
        access_addr = ADDR_FIRST_COUNT + 8'(count);
        access_write = write;
        access_wdata = 16'h5A5A;
        @(negedge clk);
        request_seen = 1'b1;
        access = 1'b1;
        @(negedge clk);
        request_seen = 1'b0;
        access = 1'b0;
    endtask

    // Edges from now to the one on which the lower half of a count wraps, with an event on every edge
    function automatic int edges_to_wrap(int count);
        return 32'h10000 - int'(model[count][15:0]);
    endfunction

    initial begin
        int offsets [5] = '{-1, 0, 1, 2, 3};

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        events = '1;
        repeat (2) @(negedge clk);

        // Read each count around its wraps
        // Every count takes an event on every edge, so all wrap together; each wrap places one read, on the
        // edge before the wrap, the edge of the wrap, or in one of the three edges after it.
        $display("regs: reading each count around the wrap of its lower half");
        for (int count = 0; count < COUNTS; count++) begin
            foreach (offsets[k]) begin
                int wrap;
                wrap = edges_to_wrap(count);
                if (wrap + offsets[k] < 2) begin
                    wrap += 32'h10000;
                end
                access_at(wrap + offsets[k], 1'b0, count);
            end
        end
        $display("regs: %0d reads, %0d of them with the carry pending", reads, pending_reads);

        // Clear each count on the edge of its wrap and on the next, with the carry pending
        $display("regs: clearing each count on the edge of its wrap and on the next");
        for (int count = 0; count < COUNTS; count++) begin
            for (int offset = 0; offset < 2; offset++) begin
                int wrap;
                wrap = edges_to_wrap(count);
                if (wrap + offset < 2) begin
                    wrap += 32'h10000;
                end
                access_at(wrap + offset, 1'b1, count);
                access_at(4, 1'b0, count);
            end
        end
        $display("regs: %0d clears, %0d of them with the carry pending", clears, pending_clears);

        // Random events and accesses
        $display("regs: random events and accesses");
        for (int step = 0; step < 120000; step++) begin
            @(negedge clk);
            events = 5'($urandom);
            if ($urandom_range(0, 15) == 0) begin
                access_at(2, $urandom_range(0, 31) == 0, $urandom_range(0, COUNTS - 1));
            end
        end
        events = '0;
        for (int count = 0; count < COUNTS; count++) begin
            access_at(3, 1'b0, count);
        end
        $display("regs: %0d reads, %0d of them with the carry pending; %0d clears, %0d with the carry pending",
                 reads, pending_reads, clears, pending_clears);

        if (pending_reads < COUNTS || pending_clears < COUNTS) begin
            fail("too few accesses met a pending carry");
        end
        if (errors == 0) begin
            $display("REGS PASS");
        end else begin
            $display("REGS FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
