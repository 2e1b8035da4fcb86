// Four-state run of the pool from unknown inputs, which no control output may follow after reset.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pool_pkg::*;

  localparam real PERIOD = 0.888;
  localparam int PRE_RESET_CYCLES = 3;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic [REQ_W-1:0] req [PORTS];
  logic [RSP_W-1:0] rsp [PORTS];
  logic [HDR_W-1:0] hdr_in = 'x;
  logic [HDR_W-1:0] hdr_out;
  logic cfg_in_valid = 1'bx;
  logic [CFG_W-1:0] cfg_in_data = 'x;
  logic cfg_in_ready;
  logic cfg_cpl_valid;
  logic [CPL_W-1:0] cfg_cpl_data;
  logic cfg_cpl_ready = 1'bx;
  logic epoch_start_valid = 1'bx;
  logic [EPOCH_W-1:0] epoch_start_id = 'x;
  logic epoch_end_valid = 1'bx;
  logic [EPOCH_W-1:0] epoch_end_id = 'x;
  logic [EPOCH_W-1:0] epoch_cur;
  logic scan_en = 1'b0;                 // a mode pin, tied off in functional mode
  logic [CHAINS-1:0] scan_in = 'x;
  logic [CHAINS-1:0] scan_out;

  initial begin
    foreach (req[port]) begin
      req[port] = 'x;
    end
  end

`ifdef BANKS_8
  pool_b8 dut (
`else
  pool dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .proc0_req(req[0]),
    .proc1_req(req[1]),
    .proc2_req(req[2]),
    .proc3_req(req[3]),
    .proc4_req(req[4]),
    .proc5_req(req[5]),
    .proc6_req(req[6]),
    .proc7_req(req[7]),
    .proc0_rsp(rsp[0]),
    .proc1_rsp(rsp[1]),
    .proc2_rsp(rsp[2]),
    .proc3_rsp(rsp[3]),
    .proc4_rsp(rsp[4]),
    .proc5_rsp(rsp[5]),
    .proc6_rsp(rsp[6]),
    .proc7_rsp(rsp[7]),
    .hdr_in(hdr_in),
    .hdr_out(hdr_out),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_in_ready(cfg_in_ready),
    .cfg_cpl_valid(cfg_cpl_valid),
    .cfg_cpl_data(cfg_cpl_data),
    .cfg_cpl_ready(cfg_cpl_ready),
    .epoch_start_valid(epoch_start_valid),
    .epoch_start_id(epoch_start_id),
    .epoch_end_valid(epoch_end_valid),
    .epoch_end_id(epoch_end_id),
    .epoch_cur(epoch_cur),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // RUN STATE
  int cycles = 3000;
  int reset_cycles = 4;
  bit checking = 1'b0;
  int unknown_samples = 0;
  int first_unknown_cycle = -1;
  int cycle = 0;
  int hits = 0;
  int completions = 0;
  int commits = 0;
  int packets_in_flight [$];

  // STIMULUS
  // Lookups follow the compiled schedule, with at most one per cluster and bank in a cycle.
  // Banks run up to 7 whatever BANKS is, so some lookups name a bank that does not exist.
  // Packets, strobes and completion backpressure are random.
  function automatic logic [REQ_W-1:0] lookup(ref bit [CLUSTERS*8-1:0] taken);
    int unsigned target;
    logic [2:0] epoch;
    if ($urandom_range(3) == 0) begin
      return '0;
    end
    do begin
      target = $urandom_range(CLUSTERS * 8 - 1);
    end while (taken[target]);
    taken[target] = 1'b1;
    epoch = $urandom_range(3) == 0 ? EPOCH_W'($urandom) : epoch_cur - EPOCH_W'($urandom_range(1));
    return {1'b1, 2'(target / 8), 3'(target % 8), 8'($urandom), epoch};
  endfunction

  function automatic logic [CFG_W-1:0] packet();
    logic [CFG_W-1:0] beat = '0;
    int unsigned kind = $urandom_range(99);
    beat[255:252] = kind < 3 ? 4'd2 : kind < 5 ? 4'($urandom) : 4'd1;
    beat[251:236] = 16'($urandom);
    beat[235:234] = 2'($urandom);
    beat[233:231] = 3'($urandom);
    beat[230] = $urandom_range(3) != 0;
    beat[229] = $urandom_range(1);
    beat[228:221] = 8'($urandom);
    beat[127:0] = {$urandom, $urandom, $urandom, $urandom};
    return beat;
  endfunction

  task automatic drive_inputs();
    bit [CLUSTERS*8-1:0] taken = '0;
    foreach (req[port]) begin
      req[port] = lookup(taken);
    end
    hdr_in = {HDR_W / 32{$urandom}};
    if (cfg_in_valid !== 1'b1 || cfg_in_ready) begin
      cfg_in_valid = $urandom_range(1);
      cfg_in_data = packet();
    end
    cfg_cpl_ready = $urandom_range(3) != 0;
    epoch_start_valid = $urandom_range(1);
    epoch_start_id = epoch_cur;
    if (epoch_start_valid) begin
      packets_in_flight.push_back(epoch_cur);
    end
    epoch_end_valid = packets_in_flight.size() > 32 || (packets_in_flight.size() > 0 && $urandom_range(1));
    epoch_end_id = epoch_end_valid ? EPOCH_W'(packets_in_flight.pop_front()) : EPOCH_W'($urandom);
    scan_in = CHAINS'({$urandom});
  endtask

  // CHECKS
  task automatic expect_known(string name, logic [RSP_W-1:0] value);
    int unknown_bits = 0;
    if (!$isunknown(value)) begin
      return;
    end
    foreach (value[bit_index]) begin
      unknown_bits += $isunknown(value[bit_index]);
    end
    unknown_samples++;
    if (first_unknown_cycle < 0) begin
      first_unknown_cycle = cycle;
    end
    if (unknown_samples <= 10) begin
      $display("XCHECK cycle %0d: %s has %0d unknown bits", cycle, name, unknown_bits);
    end
  endtask

  // Outputs are sampled just ahead of each rising edge, once the first edge that sees
  // rst_n at 1 has passed.
  always @(posedge clk) begin
    #(PERIOD / 2 - 0.05);
    if (checking) begin
      foreach (rsp[port]) begin
        expect_known($sformatf("proc%0d_rsp", port), rsp[port]);
      end
      expect_known("cfg_in_ready", RSP_W'(cfg_in_ready));
      expect_known("cfg_cpl_valid", RSP_W'(cfg_cpl_valid));
      expect_known("epoch_cur", RSP_W'(epoch_cur));
      if (cfg_cpl_valid === 1'b1) begin
        expect_known("cfg_cpl_data", RSP_W'(cfg_cpl_data));
      end

      // activity
      foreach (rsp[port]) begin
        hits += rsp[port][RSP_W-2] === 1'b1;
      end
      completions += cfg_cpl_valid === 1'b1 && cfg_cpl_ready === 1'b1;
      commits += cfg_cpl_valid === 1'b1 && cfg_cpl_ready === 1'b1 && cfg_cpl_data[59:56] == 4'd2;
    end
  end

  // SEQUENCE
  // Every input but scan_en stays unknown through reset.
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    repeat (PRE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    drive_inputs();
    @(posedge clk);
    checking = 1'b1;

    for (cycle = 1; cycle <= cycles; cycle++) begin
      #0.1;
      drive_inputs();
      @(posedge clk);
    end
    #(PERIOD / 2);

    $display("FIGURE xcheck_unknown_samples %0d", unknown_samples);
    if (unknown_samples != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset, first in cycle %0d", unknown_samples, first_unknown_cycle);
    end else begin
      $display("XCHECK PASS: %0d cycles after a reset of %0d cycles, %0d hits, %0d completions, %0d commits",
               cycles, reset_cycles, hits, completions, commits);
    end
    $finish;
  end

endmodule
