// Shift of a random pattern through every scan chain of a routed netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam real PERIOD = 10.0;

  // DUT PORTS
  // Only the clock and the scan ports are driven. The other inputs float, which a shift
  // never reads.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CHAINS
  // Length and inversion of each chain come as plusargs, from the walk of the netlist.
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int window = 64;
  int longest = 0;
  int flops = 0;
  int checked = 0;
  int errors = 0;
  string level = "netlist";

  initial begin
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("level=%s", level));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end

    // SHIFT
    // A bit driven in cycle n leaves a chain of length L in cycle n + L.
    @(posedge clk);
    for (int cycle = 0; cycle < longest + window; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
        sent[chain].push_back(scan_in[chain]);
      end
      #(PERIOD - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + window) begin
          checked++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ inverted[chain])) begin
            errors++;
            if (errors <= 10) begin
              $display("SCAN SHIFT cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end
      end
      @(posedge clk);
    end

    $display("FIGURE scan_shift_errors_%s %0d", level, errors);
    if (errors != 0 || checked != CHAINS * window) begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each", CHAINS, flops, window);
    end
    $finish;
  end

endmodule
