// Scan shift through every chain

`timescale 1ns/1ps

module scan_tb;
  parameter int CHAINS = 11;

  // Shift mode: every clock from one 25 MHz tester edge, resets held off
  logic clock = 1'b0;
  always #20 clock = ~clock;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire m_axis_tuser;
  wire [31:0] reg_rdata;
  wire reg_ack;

  roa dut (
    .core_clk(clock),
    .link_clk(clock),
    .reg_clk(clock),
    .core_rst_n(1'b1),
    .link_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .link_data(256'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int traced[CHAINS];
  bit inverted[CHAINS];
  logic [CHAINS-1:0] driven[$];
  logic [CHAINS-1:0] seen[$];

  // Drive one shift cycle: sample scan_out and apply the next scan_in between the rising edges
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clock);
    seen.push_back(scan_out);
    scan_in = value;
    driven.push_back(value);
  endtask

  initial begin
    int window;
    int marker;
    int random_start;
    int random_bits;
    int seed;
    int passed;
    int failed;

    // Chain lengths and inversions from the netlist trace; -1 marks a chain that the trace could not follow
    window = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced[chain]))
        $fatal(1, "scan: no +length%0d", chain);
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value))
        $fatal(1, "scan: no +inverted%0d", chain);
      inverted[chain] = value[0];
      if (traced[chain] > window) window = traced[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Allow twice the longest traced chain, so that a longer chain still shows its length
    window = 2 * window + 16;
    random_bits = window;
    $display("scan: %0d chains, window of %0d cycles", CHAINS, window);

    // Flush every chain with zeros
    $display("scan: flushing");
    repeat (window) shift('0);

    // Shift a single one and time its arrival
    $display("scan: shifting a marker");
    marker = driven.size();
    shift('1);
    repeat (window) shift('0);

    // Shift a random pattern longer than every chain, then flush it out
    $display("scan: shifting %0d random bits into every chain", random_bits);
    random_start = driven.size();
    repeat (random_bits) shift(CHAINS'($urandom()));
    repeat (window) shift('0);

    // Judge each chain by the marker and by the pattern
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured;
      int ones;
      int length;
      int errors;
      int unknown;
      measured = -1;
      ones = 0;
      for (int cycle = marker + 1; cycle < random_start; cycle++) begin
        if ($isunknown(seen[cycle][chain])) begin
          ones++;
        end else if ((seen[cycle][chain] ^ inverted[chain]) == 1'b1) begin
          ones++;
          if (measured < 0) measured = cycle - marker;
        end
      end
      if (ones != 1) measured = -1;

      length = traced[chain] >= 0 ? traced[chain] : measured;
      errors = 0;
      unknown = 0;
      if (length > 0) begin
        for (int cycle = random_start; cycle < random_start + random_bits; cycle++) begin
          if ($isunknown(seen[cycle + length][chain])) unknown++;
          else if ((seen[cycle + length][chain] ^ inverted[chain]) !== driven[cycle][chain]) errors++;
        end
      end

      if (traced[chain] > 0 && measured == traced[chain] && errors == 0 && unknown == 0) begin
        passed++;
        $display("scan: chain %0d: traced %0d, marker after %0d cycles, %0d random bits out intact: pass",
                 chain, traced[chain], measured, random_bits);
      end else begin
        failed++;
        $display("scan: chain %0d: traced %0d, marker after %0d cycles (%0d ones seen), %0d of %0d random bits wrong, %0d unknown: FAIL",
                 chain, traced[chain], measured, ones, errors, random_bits, unknown);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS");
    $finish;
  end
endmodule
