// Deskew FIFO reset edges

`timescale 1ns / 1ps

module fifo_reset_tb;
  import roa_model::*;

  localparam real CORE_PERIOD = 10.0;
  localparam real LINK_PERIOD = 24.75;
  localparam real REG_PERIOD = 29.7;
  localparam real EDGE_WINDOW = 1.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int LINK_RESETS = 32;
  localparam int CORE_RESETS = 8;
  localparam int BOTH_RESETS = 8;

  logic core_clk = 0;
  logic link_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 1;
  logic link_rst_n = 1;
  logic reg_rst_n = 1;
  logic [255:0] link_data = '0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [10:0] scan_out;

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
    .m_axis_tready(1'b1),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'h0),
    .reg_wdata(32'h0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(11'b0),
    .scan_out(scan_out)
  );

  // Clocks of unrelated periods, so that every reset meets the clocks at another phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(3.1);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end
  initial begin
    #(7.3);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // Framing words on every link, so that the aligners lock between resets, or packets of 1,024 words
  localparam int PACKET_CYCLE = 1060;
  bit packets = 0;
  int packet_step = 0;
  logic [15:0] packet_word;

  always_comb begin
    if (packet_step < 32) packet_word = FRAMING_WORD;
    else if (packet_step == 32) packet_word = 16'hA5F1;
    else if (packet_step < 32 + 1 + 1024) begin
      int position;
      position = packet_step - 33;
      packet_word = position[0] ? 16'h1234 : {7'b1100101, position[1], position[9:2]};
    end else if (packet_step == 32 + 1 + 1024) packet_word = 16'hA5F4;
    else packet_word = FRAMING_WORD;
  end

  always @(posedge link_clk) begin
    link_data <= packets ? {LINKS{packet_word}} : {LINKS{FRAMING_WORD}};
    packet_step <= packets && packet_step < PACKET_CYCLE - 1 ? packet_step + 1 : 0;
  end

  // Last clock edges and reset pin events
  real core_rise = -1.0e9;
  real link_rise = -1.0e9;
  real core_pin_fall = -1.0e9;
  real link_pin_fall = -1.0e9;
  real link_pin_rise = -1.0e9;
  int link_edges_since_release = 0;
  always @(posedge core_clk) core_rise = $realtime;
  always @(posedge link_clk) begin
    link_rise = $realtime;
    link_edges_since_release++;
  end
  always @(negedge core_rst_n) core_pin_fall = $realtime;
  always @(negedge link_rst_n) link_pin_fall = $realtime;
  always @(posedge link_rst_n) begin
    link_pin_rise = $realtime;
    link_edges_since_release = 0;
  end

  bit watching = 0;
  int failures = 0;
  int read_changes = 0;
  int write_changes = 0;
  int release_edges_min = 1000;
  int release_edges_max = 0;
  int lock_edges_min = 1000;
  int lock_edges_max = 0;
  bit measuring = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) $display("FIFO RESET FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // A read side's reset moves only on a core edge, or at once when the core reset pin asserts
  function automatic void read_side_change(int link, logic value);
    if (!watching) return;
    read_changes++;
    if ($realtime - core_rise <= EDGE_WINDOW) return;
    if (!value && $realtime == core_pin_fall) return;
    fail($sformatf("the read side of link %0d %s %0.3f ns after the last core edge", link,
                   value ? "leaves reset" : "enters reset", $realtime - core_rise));
  endfunction

  // A write side's reset moves only on a link edge, or at once when either reset pin asserts
  function automatic void write_side_change(int link, logic value);
    if (!watching) return;
    write_changes++;
    if (value && link == 0 && measuring) begin
      if (link_edges_since_release < release_edges_min) release_edges_min = link_edges_since_release;
      if (link_edges_since_release > release_edges_max) release_edges_max = link_edges_since_release;
    end
    if ($realtime - link_rise <= EDGE_WINDOW) return;
    if (!value && ($realtime == link_pin_fall || $realtime == core_pin_fall)) return;
    fail($sformatf("the write side of link %0d %s %0.3f ns after the last link edge", link,
                   value ? "leaves reset" : "enters reset", $realtime - link_rise));
  endfunction

  for (genvar i = 0; i < LINKS; i++) begin : g_watch
    always @(dut.g_link[i].u_fifo.core_rst_n) read_side_change(i, dut.g_link[i].u_fifo.core_rst_n);
    always @(dut.g_link[i].u_fifo.link_rst_n) write_side_change(i, dut.g_link[i].u_fifo.link_rst_n);
  end

  // Link edges from the release of a link reset to the lock of link 0
  always @(posedge dut.g_link[0].u_aligner.locked) begin
    if (measuring) begin
      if (link_edges_since_release < lock_edges_min) lock_edges_min = link_edges_since_release;
      if (link_edges_since_release > lock_edges_max) lock_edges_max = link_edges_since_release;
    end
  end

  // A write side arms only between lines or past the middle of a line: never while its aligner is in the
  // first half of a packet that it does not write, as after a core reset released in the middle of a line
  bit watching_arms = 0;
  int arm_faults = 0;
  for (genvar i = 0; i < LINKS; i++) begin : g_arm
    always @(posedge link_clk) begin
      if (watching_arms && dut.g_link[i].u_fifo.active_q && !dut.g_link[i].u_fifo.writing_q &&
          dut.g_link[i].u_aligner.state_q == 2'd1 && dut.g_link[i].u_aligner.position_q >= 10'd4 &&
          dut.g_link[i].u_aligner.position_q <= 10'd511) begin
        arm_faults++;
        if (arm_faults <= 4)
          fail($sformatf("link %0d armed at payload position %0d, in the first half of a line that it does not write", i,
                         dut.g_link[i].u_aligner.position_q));
      end
    end
  end

  // Assert a reset at a phase of the core clock, and release it after its length plus a sweep step
  task automatic pulse(bit core, bit link, real phase, real extra);
    @(posedge core_clk);
    #(phase * CORE_PERIOD);
    if (core) core_rst_n = 1'b0;
    if (link) link_rst_n = 1'b0;
    #(RESET_LENGTH + extra);
    if (core) core_rst_n = 1'b1;
    if (link) link_rst_n = 1'b1;
    #(1000.0);
  endtask

  initial begin
    $display("fifo reset: core %0.2f ns, link %0.2f ns, register %0.2f ns", CORE_PERIOD, LINK_PERIOD,
             REG_PERIOD);

    // power-up reset
    #(1.0);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(300.0);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(1000.0);
    watching = 1;

    // link resets, asserted and released at phases across the core and link periods
    measuring = 1;
    for (int k = 0; k < LINK_RESETS; k++) pulse(0, 1, (k + 0.5) / LINK_RESETS, k * LINK_PERIOD / LINK_RESETS);
    measuring = 0;
    $display("fifo reset: %0d link resets, %0d read side and %0d write side changes so far", LINK_RESETS,
             read_changes, write_changes);

    // core resets
    for (int k = 0; k < CORE_RESETS; k++) pulse(1, 0, (k + 0.25) / CORE_RESETS, k * LINK_PERIOD / CORE_RESETS);
    $display("fifo reset: %0d core resets", CORE_RESETS);

    // both together, then a link reset inside a core reset and a core reset inside a link reset
    for (int k = 0; k < BOTH_RESETS; k++) pulse(1, 1, (k + 0.75) / BOTH_RESETS, k * LINK_PERIOD / BOTH_RESETS);
    for (int k = 0; k < 4; k++) begin
      @(posedge core_clk);
      #((k + 0.3) * CORE_PERIOD / 4.0);
      core_rst_n = 1'b0;
      #(60.0 + 7.0 * k);
      link_rst_n = 1'b0;
      #(RESET_LENGTH);
      link_rst_n = 1'b1;
      #(90.0 + 5.0 * k);
      core_rst_n = 1'b1;
      #(1000.0);
      @(posedge core_clk);
      #((k + 0.6) * CORE_PERIOD / 4.0);
      link_rst_n = 1'b0;
      #(50.0 + 11.0 * k);
      core_rst_n = 1'b0;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      #(70.0 + 3.0 * k);
      link_rst_n = 1'b1;
      #(1000.0);
    end
    $display("fifo reset: %0d resets of both domains, 8 overlapping", BOTH_RESETS);

    // core resets released in the middle of a line, then two whole lines
    packets = 1;
    for (int k = 0; k < 4; k++) begin
      wait (packet_step == 33 + 100 + 150 * k);
      #((k + 0.4) * CORE_PERIOD / 4.0);
      core_rst_n = 1'b0;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      watching_arms = 1;
      repeat (2 * PACKET_CYCLE) @(posedge link_clk);
      watching_arms = 0;
    end
    packets = 0;
    $display("fifo reset: 4 core resets released within a line, %0d arms in a first half", arm_faults);

    $display("fifo reset: %0d read side and %0d write side changes", read_changes, write_changes);
    $display("FIGURE write_side_release_link_edges %0d %0d", release_edges_min, release_edges_max);
    $display("FIGURE lock_link_edges %0d %0d", lock_edges_min, lock_edges_max);
    if (read_changes == 0 || write_changes == 0) fail("no reset change was seen");
    if (failures == 0) $display("FIFO RESET PASS");
    else $display("FIFO RESET FAIL: %0d faults (resets off their clock, or arms in a first half)", failures);
    $finish;
  end

endmodule
