// SRAM port clocks around a drained half

`timescale 1ns/1ps

module sram_clock_tb;
  localparam realtime CORE_HALF = 6.6665;
  localparam realtime LINK_HALF = 16.6665;
  localparam realtime REG_HALF = 20.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam int BANKS = 8;
  localparam int LINKS = 16;
  localparam int LEAD_IN = 40;
  localparam int GAP = 12;
  localparam int LOST_LINK = 5;
  localparam int LOSS_POSITION = 700;
  localparam int TOP_ADDRESS = 255;
  localparam logic [15:0] FRAMING = 16'hF628;
  localparam logic [15:0] SOF = 16'hA5F1;
  localparam logic [15:0] SOL = 16'hA5F2;
  localparam logic [15:0] EOL = 16'hA5F4;
  localparam logic [15:0] RESET_SAMPLE = 16'h0100;
  localparam logic [7:0] ABANDON_COUNT = 8'h0B;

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
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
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
    .m_axis_tready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(11'b0),
    .scan_out(scan_out)
  );

  // Wordline monitor and access probes at the pins of every macro
  int stops [BANKS];
  int meetings [BANKS];
  logic [BANKS-1:0] read_top = '0;
  logic [BANKS-1:0] written_top = '0;
  int reads_in_window = 0;
  int port_edges [2] = '{0, 0};

  // Print the monitor's findings since the last milestone with every milestone
  int milestone = 0;
  int stops_before = 0;
  int meetings_before = 0;
  realtime milestone_time = 0.0;

  function automatic void reach(string text);
    $display("sram_clock: %s at %0t; monitor since %0t: %0d stops, %0d meetings%s", text, $realtime, milestone_time,
             stops.sum() - stops_before, meetings.sum() - meetings_before,
             stops.sum() != stops_before || meetings.sum() != meetings_before ? ": FAIL" : "");
    stops_before = stops.sum();
    meetings_before = meetings.sum();
    milestone_time = $realtime;
    milestone++;
  endfunction

  // A window opens at power-up and whenever every bank has read address 255, the last word of half 0,
  // and closes when every bank has written it again. A window with no read in it is the case of the
  // finding: the read port last held the row that the write port is about to open.
  bit window_open = 1'b1;
  realtime window_start = 0.0;
  int windows_opened = 1;
  int windows_clean = 0;

  function automatic void take_read(int bank, logic [8:0] address);
    if (window_open) reads_in_window++;
    if (address == TOP_ADDRESS) read_top[bank] = 1'b1;
    if (read_top == '1) begin
      read_top = '0;
      written_top = '0;
      reads_in_window = 0;
      window_open = 1'b1;
      window_start = $realtime;
      windows_opened++;
      reach($sformatf("half 0 drained, every bank read address %0d last", TOP_ADDRESS));
    end
  endfunction

  function automatic void take_write(int bank, logic [8:0] address);
    if (!window_open || address != TOP_ADDRESS) return;
    written_top[bank] = 1'b1;
    if (written_top == '1) begin
      window_open = 1'b0;
      if (reads_in_window == 0) windows_clean++;
      reach($sformatf("address %0d of every bank written, %0d reads since %0t", TOP_ADDRESS, reads_in_window,
                      window_start));
    end
  endfunction

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    sram_row_monitor #(.BANK(k)) u_monitor (
      .core_clk(core_clk),
      .clk0(dut.g_bank[k].u_bank.u_sram.u_macro.clk0),
      .csb0(dut.g_bank[k].u_bank.u_sram.u_macro.csb0),
      .addr0(dut.g_bank[k].u_bank.u_sram.u_macro.addr0),
      .clk1(dut.g_bank[k].u_bank.u_sram.u_macro.clk1),
      .csb1(dut.g_bank[k].u_bank.u_sram.u_macro.csb1),
      .addr1(dut.g_bank[k].u_bank.u_sram.u_macro.addr1),
      .milestone(milestone),
      .stops(stops[k]),
      .meetings(meetings[k])
    );

    always @(posedge dut.g_bank[k].u_bank.u_sram.u_macro.clk0) begin
      if (core_rst_n === 1'b0) port_edges[0]++;
      if (dut.g_bank[k].u_bank.u_sram.u_macro.clk0 === 1'b1 && dut.g_bank[k].u_bank.u_sram.u_macro.csb0 === 1'b0)
        take_write(k, dut.g_bank[k].u_bank.u_sram.u_macro.addr0);
    end

    always @(posedge dut.g_bank[k].u_bank.u_sram.u_macro.clk1) begin
      if (core_rst_n === 1'b0) port_edges[1]++;
      if (dut.g_bank[k].u_bank.u_sram.u_macro.clk1 === 1'b1 && dut.g_bank[k].u_bank.u_sram.u_macro.csb1 === 1'b0)
        take_read(k, dut.g_bank[k].u_bank.u_sram.u_macro.addr1);
    end
  end

  // Every column of every line carries its own pixel
  function automatic logic [15:0] pixel(int link, int channel, int line);
    return 16'(((link * 256 + channel) * 5 + line * 977) % 32768);
  endfunction

  function automatic logic [15:0] payload(int link, int position, int line);
    int channel;
    channel = position / 4;
    case (position % 4)
      0: return {7'b1100101, 1'b0, 8'(channel)};
      1: return RESET_SAMPLE;
      2: return {7'b1100101, 1'b1, 8'(channel)};
      default: return RESET_SAMPLE + pixel(link, channel, line);
    endcase
  endfunction

  // Drive one word on every link at the next link edge
  task automatic send(logic [LINKS-1:0][15:0] words);
    @(posedge link_clk);
    link_data <= words;
  endtask

  // One line packet. The lost link sends four wrong tags in a row from its loss position, which unlocks
  // its aligner in the middle of the line.
  task automatic send_line(int line, bit sof, int lost_link);
    logic [LINKS-1:0][15:0] words;
    repeat (GAP) send({LINKS{FRAMING}});
    $display("sram_clock: line %0d (%s) starts on the links at %0t%s", line, sof ? "SOF" : "SOL", $realtime,
             lost_link >= 0 ? $sformatf(", link %0d loses lock at word %0d", lost_link, LOSS_POSITION) : "");
    send({LINKS{sof ? SOF : SOL}});
    for (int position = 0; position < 1024; position++) begin
      for (int link = 0; link < LINKS; link++) begin
        words[link] = payload(link, position, line);
        if (link == lost_link && position >= LOSS_POSITION && position < LOSS_POSITION + 8 && position % 2 == 0)
          words[link] = 16'h0000;
      end
      send(words);
    end
    send({LINKS{EOL}});
  endtask

  // Lines of the case, and the lines that must leave
  bit line_sof[$];
  int lost_line = -1;
  int due_lines[$];
  bit due_sof[$];
  int errors = 0;

  function automatic void fail(string text);
    if (errors < 10) $display("sram_clock: %s at %0t: FAIL", text, $realtime);
    errors++;
  endfunction

  // Check every beat against its line; a core reset cuts the line that is leaving
  int beat = 0;
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1) begin
      if (due_lines.size() == 0) begin
        fail("beat with no line due");
      end else begin
        int link;
        int channel;
        link = beat / 64;
        if (m_axis_tuser !== (beat == 0 && due_sof[0])) fail($sformatf("line %0d beat %0d TUSER %b", due_lines[0], beat, m_axis_tuser));
        if (m_axis_tlast !== (beat == 1023)) fail($sformatf("line %0d beat %0d TLAST %b", due_lines[0], beat, m_axis_tlast));
        for (int word = 0; word < 4; word++) begin
          channel = 4 * (beat % 64) + word;
          if (m_axis_tdata[16*word +: 16] !== pixel(link, channel, due_lines[0]))
            fail($sformatf("line %0d beat %0d column %0d: %h, expected %h", due_lines[0], beat, link * 256 + channel,
                           m_axis_tdata[16*word +: 16], pixel(link, channel, due_lines[0])));
        end
        beat++;
        if (beat == 1024) begin
          $display("sram_clock: line %0d left whole at %0t", due_lines[0], $realtime);
          void'(due_lines.pop_front());
          void'(due_sof.pop_front());
          beat = 0;
        end
      end
    end
  end

  always @(negedge core_rst_n) begin
    if (beat > 0) begin
      $display("sram_clock: line %0d cut by the core reset after %0d beats", due_lines[0], beat);
      void'(due_lines.pop_front());
      void'(due_sof.pop_front());
      beat = 0;
    end
  end

  // One core reset of the minimum length, asserted 1 ns after a core edge
  task automatic core_reset(string reason);
    #1;
    reach($sformatf("core reset %s", reason));
    core_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    reach("core reset released");
  endtask

  // One register read, four-phase
  logic [31:0] read_value;
  task automatic read_register(logic [7:0] address);
    @(posedge reg_clk);
    #1;
    reg_we <= 1'b0;
    reg_addr <= address;
    reg_req <= 1'b1;
    fork
      wait (reg_ack === 1'b1);
      #16000;
    join_any
    disable fork;
    read_value = reg_ack === 1'b1 ? reg_rdata : 'x;
    @(posedge reg_clk);
    #1;
    reg_req <= 1'b0;
    fork
      wait (reg_ack === 1'b0);
      #16000;
    join_any
    disable fork;
  endtask

  initial begin
    string name;
    int windows_needed;
    realtime limit;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("case=%s", name)) name = "abandon";

    // Set up the case
    case (name)
      "powerup": begin
        line_sof = '{1'b1, 1'b0};
        due_lines = '{0, 1};
        windows_needed = 1;
      end
      "abandon": begin
        line_sof = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
        lost_line = 1;
        due_lines = '{0, 4, 5};
        windows_needed = 2;
      end
      "reset": begin
        line_sof = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1};
        due_lines = '{0, 3, 6};
        windows_needed = 3;
      end
      default: begin
        $display("sram_clock: unknown case %s: FAIL", name);
        $error("SRAM CLOCK FAIL");
        $finish;
      end
    endcase
    foreach (due_lines[n]) due_sof.push_back(line_sof[due_lines[n]]);
    limit = (LEAD_IN + (line_sof.size() + 2) * (1026 + GAP)) * 2.0 * LINK_HALF;
    $display("sram_clock: case %s, %0d lines, %0d must leave", name, line_sof.size(), due_lines.size());

    // Power up with every reset asserted and the clocks running
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #RESET_LENGTH;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    reach($sformatf("power-up reset released, %0d port 0 and %0d port 1 edges on the %0d macros during it",
                    port_edges[0], port_edges[1], BANKS));

    fork
      // Links: framing words to lock, then the lines of the case
      begin
        repeat (LEAD_IN) send({LINKS{FRAMING}});
        foreach (line_sof[n]) send_line(n, line_sof[n], n == lost_line ? LOST_LINK : -1);
        forever send({LINKS{FRAMING}});
      end

      // Core resets: the first just after half 0's last reads, before the cycle that follows them, and the
      // second once that half has drained again and been idle for 40 cycles
      begin
        if (name == "reset") begin
          wait (windows_opened == 2);
          core_reset("in the cycle after the last reads of half 0");
          wait (windows_opened == 3);
          repeat (40) @(posedge core_clk);
          core_reset("40 cycles after half 0 drained");
        end
        wait (0);
      end

      // End when every due line has left, or at the time limit
      begin
        wait (due_lines.size() == 0);
        repeat (200) @(posedge core_clk);
      end
      #limit;
    join_any
    disable fork;

    // Report
    reach("end of the case");
    if (due_lines.size() != 0) fail($sformatf("%0d lines still due, next line %0d", due_lines.size(), due_lines[0]));
    if (windows_clean < windows_needed)
      fail($sformatf("%0d of %0d windows reached address %0d of every bank with no read between", windows_clean,
                     windows_needed, TOP_ADDRESS));
    else
      $display("sram_clock: %0d windows reached address %0d of every bank with no read between: pass", windows_clean,
               TOP_ADDRESS);
    if (name == "abandon") begin
      read_register(ABANDON_COUNT);
      if (read_value !== 32'd1) fail($sformatf("ABANDON_COUNT %0d, expected 1", read_value));
      else $display("sram_clock: ABANDON_COUNT 1: pass");
    end
    if (stops.sum() != 0 || meetings.sum() != 0) begin
      $display("sram_clock: monitor: %0d stopped port clocks with a row on, %0d meetings of two ports on one row: FAIL",
               stops.sum(), meetings.sum());
      errors++;
    end else begin
      $display("sram_clock: monitor: no port clock stopped with a row on, no two ports on one row, in %0d banks: pass",
               BANKS);
    end
    if (errors == 0) begin
      $display("SRAM CLOCK PASS");
    end else begin
      $display("SRAM CLOCK FAIL");
      $error("SRAM CLOCK FAIL");
    end
    $finish;
  end

endmodule
