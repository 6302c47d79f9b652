// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;
  localparam realtime CORE_HALF = 6.6665;
  localparam realtime LINK_HALF = 16.6665;
  localparam realtime REG_HALF = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam logic [15:0] FRAMING = 16'hF628;
  localparam logic [15:0] SOF = 16'hA5F1;
  localparam logic [15:0] EOL = 16'hA5F4;

  // Clocks run from time zero, at unrelated phases
  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic reg_clk = 1'b0;
  initial begin
    #1.3;
    forever #CORE_HALF core_clk = ~core_clk;
  end
  initial begin
    #4.1;
    forever #LINK_HALF link_clk = ~link_clk;
  end
  initial begin
    #7.7;
    forever #REG_HALF reg_clk = ~reg_clk;
  end

  // Resets start unknown and are driven low at time zero, so that the asynchronous resets see an edge
  logic core_rst_n;
  logic link_rst_n;
  logic reg_rst_n;

  logic [255:0] link_data = '0;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [10:0] scan_in = '0;
  logic test_mode = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [10:0] scan_out;

  roa dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .reg_rst_n(reg_rst_n),
    .link_data(link_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Reset nets that test_mode switches between the pins and the synchronizers
  localparam int RESET_NETS = 11;
  wire [RESET_NETS-1:0] reset_nets = {dut.core_rst_sync_n, dut.link_rst_sync_n, dut.reg_rst_sync_n,
                                      dut.fifo_pointer_rst_n, dut.fifo_write_rst_n,
                                      dut.fifo_read_rst_n, dut.line_seq_rst_n, dut.cds_rst_n,
                                      dut.bank_rst_n, dut.reader_rst_n, dut.regs_rst_n};
  bit counting_moves = 1'b0;
  int reset_moves = 0;
  always @(reset_nets) begin
    if (counting_moves) reset_moves++;
  end

  // Checks, counted by output
  bit checking = 1'b0;
  int samples[string];
  int unknown[string];
  int beats = 0;
  int acks = 0;

  function automatic void check(string name, logic known_needed, logic value_unknown);
    if (!known_needed) return;
    samples[name]++;
    if (value_unknown) begin
      if (unknown[name] < 5) $display("xprop: %s unknown at %0t", name, $realtime);
      unknown[name]++;
    end
  endfunction

  // Sample the core and register outputs before each rising edge of their clock
  always @(negedge core_clk) begin
    if (checking) begin
      check("m_axis_tvalid", 1'b1, $isunknown(m_axis_tvalid));
      check("m_axis_tlast", 1'b1, $isunknown(m_axis_tlast));
      check("m_axis_tuser", 1'b1, $isunknown(m_axis_tuser));
      check("m_axis_tdata while valid", m_axis_tvalid !== 1'b0, $isunknown(m_axis_tdata));
      check("scan_out", 1'b1, $isunknown(scan_out));
      if (m_axis_tvalid === 1'b1 && m_axis_tready) beats++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      check("reg_ack", 1'b1, $isunknown(reg_ack));
      check("reg_rdata while acknowledged", reg_ack !== 1'b0, $isunknown(reg_rdata));
      if (reg_ack === 1'b1) acks++;
    end
  end

  // Hold ready low through reset and for 2 us after it, so that an unreset flop on the output cannot settle
  // through ready, then at random. Drive the scan inputs at random too.
  bit ready_free = 1'b0;
  always @(posedge core_clk) begin
    #1;
    m_axis_tready <= ready_free && $urandom_range(0, 3) != 0;
    scan_in <= 11'($urandom());
  end

  // Every link sends framing words, one SOF line, then framing words again
  int link_word_count = 0;
  logic [15:0] link_word;
  logic [15:0] sample;
  always @(posedge link_clk) begin
    #2;
    if (link_word_count < 24 || link_word_count > 24 + 1025) begin
      link_word = FRAMING;
    end else if (link_word_count == 24) begin
      link_word = SOF;
    end else if (link_word_count == 24 + 1025) begin
      link_word = EOL;
    end else begin
      int position;
      position = link_word_count - 25;
      sample = 16'($urandom());
      case (position % 4)
        0: link_word = {7'b1100101, 1'b0, 8'(position / 4)};
        2: link_word = {7'b1100101, 1'b1, 8'(position / 4)};
        default: link_word = sample;
      endcase
    end
    link_data <= {16{link_word}};
    link_word_count++;
  end

  // Every link sends its framing words and the SOF line again
  task automatic restart_links();
    @(posedge link_clk);
    link_word_count = 0;
  endtask

  // Wait at most 400 register cycles for the acknowledge to reach a level
  int lost_accesses = 0;
  task automatic wait_ack(input logic level, input logic [7:0] address);
    bit seen = 1'b0;
    fork
      begin
        wait (reg_ack === level);
        seen = 1'b1;
      end
      #16000;
    join_any
    disable fork;
    if (!seen) begin
      $display("xprop: acknowledge of address %0h never went to %b", address, level);
      lost_accesses++;
    end
  endtask

  // One register access, four-phase, from the register side
  logic [31:0] read_value;
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    wait_ack(1'b1, address);
    read_value = reg_rdata;
    @(posedge reg_clk);
    #1;
    reg_req <= 1'b0;
    reg_we <= 1'($urandom());
    reg_addr <= 8'($urandom());
    reg_wdata <= $urandom();
    wait_ack(1'b0, address);
  endtask

  // One reset alone at its minimum length
  task automatic pulse(ref logic reset_n, input string name);
    $display("xprop: %s for %0.0f ns at %0t", name, RESET_LENGTH, $realtime);
    reset_n = 1'b0;
    #RESET_LENGTH;
    reset_n = 1'b1;
    #3000;
  endtask

  // Change test_mode and return how many reset nets moved with it
  task automatic set_test_mode(input logic value, output int moved);
    logic [RESET_NETS-1:0] previous;
    previous = reset_nets;
    test_mode = value;
    #0.1;
    moved = $countones(previous ^ reset_nets);
    $display("xprop: test_mode to %b at %0t, %0d of %0d reset nets moved", value, $realtime, moved, RESET_NETS);
  endtask

  // Stop a run that hangs
  initial begin
    #400000;
    $display("xprop: no end after 400 us: FAIL");
    $error("XPROP FAIL");
    $finish;
  end

  initial begin
    int seed;
    int failed;
    int passed;
    int moved;
    int broken_moves;
    bit held_asserted;
    int beats_before;
    logic [31:0] lines_before;
    logic [31:0] lines_after;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);

    // Apply every reset together for the minimum length from power-up
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0t, checking", $realtime);

    // Read the identity register, and write the link enables with their reset value
    access(1'b0, 8'h00, 32'h0);
    access(1'b1, 8'h01, 32'h0000FFFF);
    access(1'b0, 8'h01, 32'h0);
    #2000;
    ready_free = 1'b1;

    // Wait for the line to leave, at most 120 us
    fork
      wait (beats >= 1024);
      #120000;
    join_any
    disable fork;
    $display("xprop: %0d beats out at %0t", beats, $realtime);

    // Each reset alone, then an access
    pulse(core_rst_n, "core reset");
    pulse(link_rst_n, "link reset");
    pulse(reg_rst_n, "register reset");
    access(1'b0, 8'h02, 32'h0);

    // Raise test_mode 1 ns after the resets are released, against the rule, while the synchronizers still
    // hold the resets. Without delays no pulse can show, but each reset net must follow test_mode at once.
    $display("xprop: test_mode raised 1 ns after the resets are released, against the rule");
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #1;
    set_test_mode(1'b1, broken_moves);
    #400;
    set_test_mode(1'b0, moved);
    broken_moves += moved;
    #3000;

    // Change test_mode only while every reset is asserted
    $display("xprop: test_mode raised and lowered while every reset is asserted");
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    held_asserted = reset_nets == '0;
    reset_moves = 0;
    counting_moves = 1'b1;
    set_test_mode(1'b1, moved);
    #RESET_LENGTH;
    held_asserted &= reset_nets == '0;
    set_test_mode(1'b0, moved);
    #RESET_LENGTH;
    held_asserted &= reset_nets == '0;
    counting_moves = 1'b0;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    restart_links();

    // Read the line count before and after the next line
    access(1'b0, 8'h08, 32'h0);
    lines_before = read_value;
    beats_before = beats;
    fork
      wait (beats >= beats_before + 1024);
      #120000;
    join_any
    disable fork;
    #1000;
    access(1'b0, 8'h08, 32'h0);
    lines_after = read_value;
    $display("xprop: %0d beats out after the test_mode changes, line count %0d, then %0d", beats - beats_before,
             lines_before, lines_after);
    access(1'b0, 8'h00, 32'h0);

    // Report each output
    passed = 0;
    failed = 0;
    foreach (samples[name]) begin
      if (unknown.exists(name) && unknown[name] > 0) begin
        failed++;
        $display("xprop: %s unknown in %0d of %0d samples: FAIL", name, unknown[name], samples[name]);
      end else begin
        passed++;
        $display("xprop: %s known in all %0d samples: pass", name, samples[name]);
      end
    end
    if (lost_accesses != 0) begin
      failed++;
      $display("xprop: %0d register accesses not completed: FAIL", lost_accesses);
    end
    if (broken_moves == 0) begin
      failed++;
      $display("xprop: test_mode out of reset: no reset net moved with it, expected some: FAIL");
    end else begin
      passed++;
      $display("xprop: test_mode out of reset: %0d reset net changes with it, as expected: pass", broken_moves);
    end
    if (!held_asserted || reset_moves != 0) begin
      failed++;
      $display("xprop: test_mode under reset: %0d reset net events, held asserted %b: FAIL", reset_moves,
               held_asserted);
    end else begin
      passed++;
      $display("xprop: test_mode under reset: all %0d reset nets held asserted and still: pass", RESET_NETS);
    end
    if (lines_before !== 32'd0 || lines_after !== 32'd1 || beats - beats_before < 1024) begin
      failed++;
      $display("xprop: line after test_mode under reset: %0d beats, line count %0d then %0d: FAIL",
               beats - beats_before, lines_before, lines_after);
    end else begin
      passed++;
      $display("xprop: line after test_mode under reset: 1024 beats, line count 0 then 1: pass");
    end
    if (beats == 0 || acks == 0) begin
      failed++;
      $display("xprop: %0d beats and %0d acknowledge samples, too few to check the data: FAIL", beats, acks);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $error("XPROP FAIL");
    else $display("XPROP PASS");
    $finish;
  end
endmodule
