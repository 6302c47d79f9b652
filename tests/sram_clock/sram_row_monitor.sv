// Wordline monitor of one SRAM macro

module sram_row_monitor #(
  parameter int BANK = 0
) (
  input  logic       core_clk,
  input  logic       clk0,
  input  logic       csb0,
  input  logic [8:0] addr0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [8:0] addr1,
  input  int         milestone,
  output int         stops,
  output int         meetings
);

  // The macro stores the select and address at each rising edge of a port clock and drives that row's
  // wordline from the inverted clock, so the row stays on until the port's next rising edge. A row is
  // addr[8:2], since the column multiplexer picks one of four words with addr[1:0]. Before its first
  // clean edge a port may hold any row, because the macro powers up in an unknown state.
  typedef enum logic [1:0] {OFF, ON, UNKNOWN} wordline_t;

  localparam int REPORTS = 3;

  wordline_t  state [2] = '{UNKNOWN, UNKNOWN};
  logic [6:0] row [2] = '{7'd0, 7'd0};
  bit         edge_seen [2] = '{1'b0, 1'b0};
  bit         stopped [2] = '{1'b0, 1'b0};
  bit         meeting = 1'b0;
  int         reports = 0;

  initial begin
    stops = 0;
    meetings = 0;
  end

  // Report the first few failures after every milestone of the testbench
  always @(milestone) reports = 0;

  function automatic string describe(int port);
    if (state[port] == UNKNOWN) return "an unknown row";
    return $sformatf("row %0d", row[port]);
  endfunction

  function automatic void note(string text);
    if (reports < REPORTS) $display("sram_clock: monitor: bank %0d: %s at %0t: FAIL", BANK, text, $realtime);
    reports++;
  endfunction

  // Load the select at a rising port edge
  function automatic void take_edge(int port, logic clock, logic select_n, logic [8:0] address);
    if (clock !== 1'b1) begin
      // A rise to an unknown level may or may not have loaded the select
      if (!(state[port] == OFF && select_n === 1'b1)) state[port] = UNKNOWN;
      return;
    end
    edge_seen[port] = 1'b1;
    if (select_n === 1'b1) begin
      state[port] = OFF;
    end else if (select_n === 1'b0 && !$isunknown(address[8:2])) begin
      state[port] = ON;
      row[port] = address[8:2];
    end else begin
      state[port] = UNKNOWN;
    end
  endfunction

  always @(posedge clk0) take_edge(0, clk0, csb0, addr0);
  always @(posedge clk1) take_edge(1, clk1, csb1, addr1);

  // Judge each core cycle at its falling edge, once the port edges of its rising edge have passed
  always @(negedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (!edge_seen[port] && state[port] != OFF) begin
        if (!stopped[port]) begin
          stops++;
          note($sformatf("port %0d clock stopped for a core cycle with %s on", port, describe(port)));
        end
        stopped[port] = 1'b1;
      end else begin
        stopped[port] = 1'b0;
      end
      edge_seen[port] = 1'b0;
    end

    if (state[0] != OFF && state[1] != OFF
        && (state[0] == UNKNOWN || state[1] == UNKNOWN || row[0] == row[1])) begin
      if (!meeting) begin
        meetings++;
        note($sformatf("port 0 on %s while port 1 is on %s", describe(0), describe(1)));
      end
      meeting = 1'b1;
    end else begin
      meeting = 1'b0;
    end
  end

endmodule
