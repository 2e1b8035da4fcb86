// Current epoch, plane rotation, packet counts per epoch and the drain decision.
module epoch_tracker
  import pool_pkg::*;
#(
  localparam int EPOCHS = 8,
  localparam int COUNT_W = 10,
  localparam int TIMER_W = 9,
  localparam int HALVES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,

  // STROBES
  input  logic epoch_start_valid,
  input  logic [EPOCH_W-1:0] epoch_start_id,
  input  logic epoch_end_valid,
  input  logic [EPOCH_W-1:0] epoch_end_id,

  // COMMIT AND RETIRE
  input  logic commit,                 // one edge after the scheduler took the commit
  input  logic retire_busy,
  output logic commit_allowed,
  output logic drained,                // the draining epoch ends at this edge

  // EPOCH STATE
  output logic [EPOCH_W-1:0] epoch_cur,          // drives the pin only
  output logic [EPOCH_W-1:0] current_epoch,
  output logic [HALVES-1:0][EPOCH_W-1:0] lookup_epoch,  // one copy for each spine half
  output logic [PLANE_W-1:0] plane_cur,
  output logic [PLANE_W-1:0] plane_next,
  output logic [PLANE_W-1:0] plane_drain,
  output logic drain_live
);

  // The timers hold cycles since an edge minus one, because the decision that
  // they feed takes effect at the following edge.
  localparam int DRAIN_TIME = S_CYCLES + 2;
  localparam int BLIND_TIME = R_CYCLES + S_CYCLES + 2;
  localparam int TRUST_TIME = R_CYCLES - 1;

  // STROBE REGISTERS
  // Gated with the raw pin, so that a strobe at the first edge with rst_n
  // high is counted.
  logic start_valid;
  logic [EPOCH_W-1:0] start_id;
  logic end_valid;
  logic [EPOCH_W-1:0] end_id;

  always_ff @(posedge clk) begin
    start_valid <= rst_n_pin & epoch_start_valid;
    start_id <= epoch_start_id;
    end_valid <= rst_n_pin & epoch_end_valid;
    end_id <= epoch_end_id;
  end

  logic [EPOCHS-1:0] start_hit;
  logic [EPOCHS-1:0] end_hit;

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      start_hit[epoch] = start_valid && start_id == EPOCH_W'(epoch);
      end_hit[epoch] = end_valid && end_id == EPOCH_W'(epoch);
    end
  end

  // PACKET COUNTS
  // An epoch's count is cleared when the epoch becomes the next one, and it
  // is trusted only if that happened at least R cycles after reset.
  logic [EPOCHS-1:0][COUNT_W-1:0] count;
  logic [EPOCHS-1:0] trusted;
  logic [EPOCH_W-1:0] epoch_fresh;
  logic [TIMER_W-1:0] since_reset;

  assign epoch_fresh = current_epoch + EPOCH_W'(2);

  // Both neighbours of every count are formed from the count alone, bit by
  // bit, so that the strobes only choose between them and no carry chain
  // follows them.
  logic [EPOCHS-1:0][COUNT_W-1:0] count_up;
  logic [EPOCHS-1:0][COUNT_W-1:0] count_down;
  logic [EPOCHS-1:0] count_full;
  logic [EPOCHS-1:0] count_zero;

  always_comb begin
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      count_full[epoch] = &count[epoch];
      count_zero[epoch] = ~|count[epoch];
      for (int position = 0; position < COUNT_W; position++) begin
        logic ones_below;
        logic zeros_below;
        ones_below = 1'b1;
        zeros_below = 1'b1;
        for (int lower = 0; lower < position; lower++) begin
          ones_below &= count[epoch][lower];
          zeros_below &= !count[epoch][lower];
        end
        count_up[epoch][position] = count[epoch][position] ^ (ones_below && !count_full[epoch]);
        count_down[epoch][position] = count[epoch][position] ^ (zeros_below && !count_zero[epoch]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      trusted <= '0;
    end else begin
      for (int epoch = 0; epoch < EPOCHS; epoch++) begin
        if (commit && epoch_fresh == EPOCH_W'(epoch)) begin
          count[epoch] <= '0;
          trusted[epoch] <= since_reset >= TIMER_W'(TRUST_TIME);
        end else if (start_hit[epoch] && !end_hit[epoch]) begin
          count[epoch] <= count_up[epoch];
        end else if (end_hit[epoch] && !start_hit[epoch]) begin
          count[epoch] <= count_down[epoch];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (since_reset != TIMER_W'(R_CYCLES)) begin
      since_reset <= since_reset + TIMER_W'(1);
    end
  end

  // DRAIN
  logic [TIMER_W-1:0] since_commit;
  logic [EPOCH_W-1:0] epoch_drain;
  logic drain_empty;

  assign epoch_drain = current_epoch - EPOCH_W'(1);
  assign drain_empty = trusted[epoch_drain] && count[epoch_drain] == '0;
  assign drained = drain_live && since_commit >= TIMER_W'(DRAIN_TIME) && (drain_empty || since_commit >= TIMER_W'(BLIND_TIME));
  assign commit_allowed = !drain_live && !retire_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_commit <= '0;
    end else if (commit) begin
      since_commit <= '0;
    end else if (since_commit != TIMER_W'(BLIND_TIME)) begin
      since_commit <= since_commit + TIMER_W'(1);
    end
  end

  // EPOCH AND PLANES
  // The pin, the engine and each half of the lookup resolution get their own
  // register of the epoch, so that none of them loads the others. Synthesis
  // must keep the copies.
  logic [EPOCH_W-1:0] epoch_new;

  assign epoch_new = current_epoch + EPOCH_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= '0;
      epoch_cur <= '0;
      lookup_epoch <= '0;
      plane_cur <= 2'd0;
      plane_next <= 2'd1;
      plane_drain <= 2'd2;
      drain_live <= 1'b0;
    end else if (commit) begin
      current_epoch <= epoch_new;
      epoch_cur <= epoch_new;
      lookup_epoch <= {HALVES{epoch_new}};
      plane_cur <= plane_next;
      plane_next <= plane_drain;
      plane_drain <= plane_cur;
      drain_live <= 1'b1;
    end else if (drained) begin
      drain_live <= 1'b0;
    end
  end

endmodule
