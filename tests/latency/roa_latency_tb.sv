// Line latency from the last bank write

`timescale 1ns / 1ps

module roa_latency_tb;
  import roa_model::*;

  localparam real CORE_PERIOD = 10.0;
  localparam real LINK_PERIOD = 2.5 * CORE_PERIOD;
  localparam real REG_PERIOD = 3.0 * CORE_PERIOD;
  localparam int LINES = 4;
  localparam int GAP = 12;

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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  initial begin
    #(2.7);
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // Aligned links: framing words, then lines of 1,026 words with gaps
  int link_cycle = 0;
  always @(posedge link_clk) begin
    int first;
    int position;
    int line;
    logic [15:0] word;
    link_cycle++;
    first = 40;
    line = (link_cycle - first) / (1026 + GAP);
    position = (link_cycle - first) % (1026 + GAP);
    if (link_cycle < first || line >= LINES || position >= 1026) word = FRAMING_WORD;
    else if (position == 0) word = line == 0 ? SOF_MARKER : SOL_MARKER;
    else if (position == 1025) word = EOL_MARKER;
    else if ((position - 1) % 2 == 0) word = tag_word((position - 1) % 4 == 2, (position - 1) / 4);
    else word = 16'h0400 + 16'((position * 7 + line) % 4096);
    link_data <= {LINKS{word}};
  end

  // Bank writes and first beats, as the SRAMs and the port see them on core_clk
  logic [7:0] writing;
  for (genvar k = 0; k < 8; k++) begin : g_probe
    assign writing[k] = !dut.g_bank[k].u_bank.u_sram.u_macro.csb0 && !dut.g_bank[k].u_bank.u_sram.u_macro.web0;
  end

  longint edge_count = 0;
  longint last_write = -1;
  int beat = 0;
  int lines_seen = 0;
  int latency_max = 0;
  int errors = 0;
  always @(posedge core_clk) begin
    edge_count++;
    if (core_rst_n) begin
      if (m_axis_tvalid) begin
        if (beat == 0) begin
          int latency;
          latency = int'(edge_count - last_write);
          $display("line %0d: first beat %0d core edges after the last bank write", lines_seen, latency);
          if (latency > latency_max) latency_max = latency;
          if (latency > 6) begin
            errors++;
            $error("line %0d: latency %0d is over 6", lines_seen, latency);
          end
        end
        beat++;
        if (m_axis_tlast) begin
          if (beat != LINE_BEATS) begin
            errors++;
            $error("line %0d has %0d beats", lines_seen, beat);
          end
          beat = 0;
          lines_seen++;
        end
      end
      if (writing != 0) last_write = edge_count;
    end
  end

  initial begin
    #(1.0);
    core_rst_n = 0;
    link_rst_n = 0;
    reg_rst_n = 0;
    #(300.0);
    core_rst_n = 1;
    link_rst_n = 1;
    reg_rst_n = 1;
    $display("latency: %0d lines of aligned links, TREADY high", LINES);
    wait (lines_seen == LINES || $realtime > 200000.0);
    if (lines_seen != LINES) begin
      errors++;
      $error("%0d of %0d lines left the block", lines_seen, LINES);
    end
    $display("FIGURE line_latency %0d", latency_max);
    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

endmodule
