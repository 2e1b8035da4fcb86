// Self-checking top-level testbench of the pool against its reference model.
module pool_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pool_pkg::*;
  import pool_model::*;

  localparam int PAIRS = CLUSTERS * BANK_SLOTS;
  localparam int LOOKAHEAD = 128;
  localparam int IN_POOL_MAX = STAGING + CPL_BUFFER + PLACE_PIPELINE;
  localparam int BITMAP_WORDS = 256;      // the engine clears each after reset, one a cycle

  // LOOKUP SCHEDULES
  localparam int LOOKUP_OFF = 0;
  localparam int LOOKUP_RUNS = 1;         // each port holds a bank for 1 to B cycles
  localparam int LOOKUP_EXACT = 2;        // each port holds a bank for exactly B cycles
  localparam int LOOKUP_HOLD = 3;         // port 0 holds one bank for I cycles, then leaves it for one
  localparam int LOOKUP_SWEEP = 4;        // every slot of every bank, slot by slot

  // WRITE KINDS
  localparam int WRITE_INSERT = 0;
  localparam int WRITE_REPLACE = 1;
  localparam int WRITE_DELETE = 2;
  localparam int WRITE_NOTHING = 3;
  localparam int WRITE_MIXED = 4;         // chosen from the bank's occupancy
  localparam int WRITE_STALE = 5;         // insert, and supersede a slot that is not valid
  localparam int WRITE_STALE_DELETE = 6;  // supersede a slot that is not valid
  localparam int WRITE_DELETE_NEW = 7;    // delete a slot written in this batch
  localparam int WRITE_DELETE_AT = 8;     // delete the slot that the plan names
  localparam int WRITE_REPLACE_AT = 9;    // insert, and supersede the slot that the plan names

  // PACKET PLANS
  localparam int PLAN_SPREAD = 0;         // write to a bank that the three writes before did not name
  localparam int PLAN_BANK = 1;
  localparam int PLAN_HELD = 2;           // write to a bank that will be busy when the write is placed
  localparam int PLAN_COMMIT = 3;
  localparam int PLAN_RAW = 4;            // packet with a given opcode, or a write to a bank past BANKS

  typedef struct packed {
    int kind;
    int pair;
    int write;
    int opcode;
    int slot;
  } plan_t;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [REQ_W-1:0] req [PORTS];
  logic [RSP_W-1:0] rsp [PORTS];
  logic [HDR_W-1:0] hdr_in = '0;
  logic [HDR_W-1:0] hdr_out;
  logic cfg_in_valid = 1'b0;
  logic [CFG_W-1:0] cfg_in_data = '0;
  logic cfg_in_ready;
  logic cfg_cpl_valid;
  logic [CPL_W-1:0] cfg_cpl_data;
  logic cfg_cpl_ready = 1'b0;
  logic epoch_start_valid = 1'b0;
  logic [EPOCH_W-1:0] epoch_start_id = '0;
  logic epoch_end_valid = 1'b0;
  logic [EPOCH_W-1:0] epoch_end_id = '0;
  logic [EPOCH_W-1:0] epoch_cur;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // RUN STATE
  pool_ref model;
  event cycle_done;
  string test_name;
  real period_ns = 1.0;
  int step_no = 0;
  int step_limit = 20000;
  bit rst_next = 1'b0;
  bit rst_prev1 = 1'b0;
  bit rst_prev2 = 1'b1;              // no edge before the first one
  bit judging = 1'b0;                // outputs are judged once a reset has acted
  bit outputs_known = 1'b0;
  int ready_deadline = -1;
  bit [HDR_W-1:0] hdr_sent [3];
  int changes_seen = 0;
  int bench_errors = 0;
  bit [63:0] rng = 64'h2545_f491_4f6c_dd1d;

  // LOOKUP STATE
  int plan_pair [LOOKAHEAD][PORTS];
  int planned_to = 0;
  int run_pair [PORTS];
  int run_left [PORTS];
  int lookup_mode = LOOKUP_OFF;
  int hold_pair = 0;
  bit hold_turn = 1'b1;
  int favour_pair = -1;
  int favour_pct = 0;
  int stale_pct = 0;
  int collide_pct = 0;
  int bad_bank_pct = 0;
  int focus_epoch = 0;
  int focus_until = -1;
  int sweep_start = 0;
  int sweep_slots = SLOTS;           // slots 0 to sweep_slots - 1 of every bank
  int sweep_epochs [$];
  bit [REQ_W-1:0] request [PORTS];

  // PACKET STATE
  int flight_epoch [$];
  int flight_end [$];
  int late_epoch [$];
  int late_due [$];
  int late_residence [$];
  int extra_start [$];
  int packet_rate = 0;
  int residence_min = R_CYCLES / 2;
  int residence_max = R_CYCLES;
  bit late_at_change = 1'b0;
  bit boundary_armed = 1'b0;
  int boundary_residence = 60;
  int watch_span = 0;                // after the next change, ports 0 to 3 look up the old epoch this long

  // CONFIGURATION STATE
  plan_t plans [$];
  packet offer;
  int tag_counter = 1;
  int last_pairs [$];
  int spread_exclude = -1;
  bit [SLOTS-1:0] targeted [CLUSTERS][BANK_SLOTS];
  int batch_slots [PAIRS][$];
  int deleted_slot [PAIRS];
  int cpl_ready_pct = 100;
  bit cpl_stall = 1'b0;
  bit commit_noise = 1'b0;           // commits carry random bits and a missing bank in the fields that they ignore

  // MEASUREMENTS
  bit rate_on = 1'b0;
  int rate_first = -1;
  int rate_last = -1;
  int rate_writes = 0;
  int rate_waiting = 0;
  int rate_waiting_last = 0;
  int rate_refills = 0;
  int rate_windows_first = 0;
  int rate_windows_last = 0;
  int refill_word [PAIRS];
  int pair_completions [PAIRS][$];
  int kept_own_slot = 0;             // inserts given the slot that they supersede

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit [ENTRY_W-1:0] random_entry();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic int pair_of(int cluster, int bank);
    return cluster * BANK_SLOTS + bank;
  endfunction

  function void error(string text);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH FAIL step %0d: %s", step_no, text);
  endfunction

  // LOOKUP SCHEDULE
  function automatic int pick_pair(bit [PAIRS-1:0] excluded);
    int candidates [$];
    if (favour_pair >= 0 && !excluded[favour_pair] && chance(favour_pct))
      return favour_pair;
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair % BANK_SLOTS < BANKS && !excluded[pair])
        candidates.push_back(pair);
    return candidates[below(candidates.size())];
  endfunction

  // Each cycle of a sweep serves one group of eight banks, one bank a port. With a single group every bank is
  // busy in every cycle, so the sweep leaves them idle for one cycle after every I.
  function automatic int sweep_groups();
    return (BANKS * CLUSTERS + PORTS - 1) / PORTS;
  endfunction

  function automatic int sweep_count(int t);
    int position = t - sweep_start;
    if (position < 0)
      return -1;
    if (sweep_groups() == 1) begin
      if (position % (I_CYCLES + 1) == I_CYCLES)
        return -1;
      position = position - position / (I_CYCLES + 1);
    end
    return position < sweep_groups() * sweep_slots * sweep_epochs.size() ? position : -1;
  endfunction

  // A bank that a port leaves stays idle for the next cycle, so no bank is busy for longer than one run.
  function automatic void plan_step(int t);
    bit [PAIRS-1:0] busy = '0;
    bit [PAIRS-1:0] freed = '0;
    if (lookup_mode == LOOKUP_SWEEP) begin
      int count = sweep_count(t);
      int groups = sweep_groups();
      for (int p = 0; p < PORTS; p++) begin
        int position = count < 0 ? -1 : (count % groups) * PORTS + (p + count / groups) % PORTS;
        plan_pair[t % LOOKAHEAD][p] = position >= 0 && position < BANKS * CLUSTERS
                                      ? pair_of(position / BANKS, position % BANKS) : -1;
      end
      return;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (run_left[p] > 0)
        busy[run_pair[p]] = 1'b1;
      else if (run_pair[p] >= 0) begin
        freed[run_pair[p]] = 1'b1;
        run_pair[p] = -1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      bit [PAIRS-1:0] excluded;
      int pair;
      int length;
      if (run_left[p] > 0 || lookup_mode == LOOKUP_OFF)
        continue;
      excluded = busy | freed;
      if (lookup_mode == LOOKUP_HOLD)
        excluded[hold_pair] = 1'b1;
      if (lookup_mode == LOOKUP_HOLD && p == 0 && hold_turn) begin
        pair = hold_pair;
        length = I_CYCLES;
      end
      else begin
        pair = pick_pair(excluded);
        length = lookup_mode == LOOKUP_EXACT ? B_CYCLES : 1 + below(B_CYCLES);
        if (lookup_mode == LOOKUP_HOLD && p == 0)
          length = 1;
      end
      if (lookup_mode == LOOKUP_HOLD && p == 0)
        hold_turn = !hold_turn;
      run_pair[p] = pair;
      run_left[p] = length;
      busy[pair] = 1'b1;
    end
    for (int p = 0; p < PORTS; p++) begin
      plan_pair[t % LOOKAHEAD][p] = run_left[p] > 0 ? run_pair[p] : -1;
      if (run_left[p] > 0)
        run_left[p]--;
    end
  endfunction

  function automatic void extend_plan();
    while (planned_to < step_no + LOOKAHEAD - 1) begin
      planned_to++;
      plan_step(planned_to);
    end
  endfunction

  // A new schedule starts with the next cycle. Banks in use now are left idle for one cycle.
  function automatic void set_lookup_mode(int mode);
    lookup_mode = mode;
    hold_turn = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      run_pair[p] = plan_pair[step_no % LOOKAHEAD][p];
      run_left[p] = 0;
    end
    planned_to = step_no;
    extend_plan();
  endfunction

  function automatic bit held_at(int pair, int t);
    if (t > planned_to)
      return 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (plan_pair[t % LOOKAHEAD][p] == pair)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every port looks up at step t. The last bank of each cluster is named by ports 0 to 3 at turn 0 and
  // by ports 4 to 7 at turn 1, and bank 0 of each cluster by the other four.
  function automatic void plan_all_ports(int t, int turn);
    for (int p = 0; p < PORTS; p++) begin
      int cluster = (p + 2 * (p / 4)) % CLUSTERS;
      plan_pair[t % LOOKAHEAD][p] = pair_of(cluster, p / 4 == turn ? BANKS - 1 : 0);
    end
  endfunction

  // LOOKUP REQUESTS
  function automatic int pick_epoch(int port);
    int total;
    int k;
    if (focus_until >= step_no && port < 4)
      return focus_epoch;
    if (chance(stale_pct))
      return below(EPOCHS);
    total = flight_epoch.size() + late_epoch.size();
    if (total == 0)
      return model.pin_epoch;
    k = below(total);
    return k < flight_epoch.size() ? flight_epoch[k] : late_epoch[k - flight_epoch.size()];
  endfunction

  function automatic int pick_index(int epoch, int cluster, int bank);
    if (chance(80)) begin
      int start = below(SLOTS);
      for (int k = 0; k < SLOTS; k++)
        if (model.valid[epoch][cluster][bank][(start + k) % SLOTS])
          return (start + k) % SLOTS;
    end
    return below(SLOTS);
  endfunction

  function automatic void make_requests();
    int users [$];
    for (int p = 0; p < PORTS; p++) begin
      int pair = plan_pair[step_no % LOOKAHEAD][p];
      int cluster;
      int bank;
      int epoch;
      int index;
      request[p] = '0;
      if (pair < 0)
        continue;
      cluster = pair / BANK_SLOTS;
      bank = pair % BANK_SLOTS;
      if (lookup_mode == LOOKUP_SWEEP) begin
        int round = sweep_count(step_no) / sweep_groups();
        epoch = sweep_epochs[round / sweep_slots];
        index = round % sweep_slots;
      end
      else begin
        epoch = pick_epoch(p);
        index = pick_index(epoch, cluster, bank);
      end
      request[p] = encode_request(cluster, bank, index, epoch);
      if (BANKS < BANK_SLOTS && chance(bad_bank_pct))
        request[p][13:11] = 3'(BANKS + below(BANK_SLOTS - BANKS));
      users.push_back(p);
    end

    // protocol error: a higher port copies the request of a lower one
    if (users.size() >= 2 && chance(collide_pct)) begin
      int first = below(users.size() - 1);
      int second = first + 1 + below(users.size() - first - 1);
      request[users[second]] = request[users[first]];
    end
  endfunction

  // PACKETS AND STROBES
  function automatic int residence();
    return residence_min + below(residence_max - residence_min + 1);
  endfunction

  function automatic void make_strobes(output bit start_valid, output int start_id,
                                       output bit end_valid, output int end_id);
    int length;
    start_valid = 1'b0;
    start_id = 0;
    end_valid = 1'b0;
    end_id = 0;
    if (flight_end.size() > 0 && flight_end[0] <= step_no) begin
      end_valid = 1'b1;
      end_id = flight_epoch.pop_front();
      void'(flight_end.pop_front());
    end
    if (late_due.size() > 0 && late_due[0] <= step_no) begin
      start_valid = 1'b1;
      start_id = late_epoch.pop_front();
      void'(late_due.pop_front());
      flight_epoch.push_back(start_id);
      length = late_residence.pop_front();
      flight_end.push_back(step_no + length);
    end
    else if (extra_start.size() > 0) begin
      start_valid = 1'b1;
      start_id = extra_start.pop_front();
    end
    else if (chance(packet_rate)) begin
      start_valid = 1'b1;
      start_id = model.pin_epoch;
      flight_epoch.push_back(start_id);
      length = residence();
      flight_end.push_back(step_no + length);
    end
  endfunction

  // Packets stamped just before a commit carry the old epoch, and their start strobes may come up to S cycles after the change.
  function automatic void on_epoch_change(int change_step, int old_epoch);
    if (late_at_change) begin
      int dues [3] = '{step_no, step_no + 3, change_step + S_CYCLES};
      int length;
      foreach (dues[i]) begin
        late_epoch.push_back(old_epoch);
        late_due.push_back(dues[i]);
        length = residence();
        late_residence.push_back(length);
      end
    end
    if (watch_span > 0) begin
      focus_epoch = old_epoch;
      focus_until = change_step + watch_span;
      watch_span = 0;
    end
    if (boundary_armed) begin
      boundary_armed = 1'b0;
      late_epoch.push_back(old_epoch);
      late_due.push_back(change_step + S_CYCLES);
      late_residence.push_back(boundary_residence);
      focus_epoch = old_epoch;
      focus_until = change_step + S_CYCLES + boundary_residence - 1;
      $display("boundary packet: epoch %0d, stamped at step %0d, start strobe at step %0d, lookups until step %0d",
               old_epoch, change_step, change_step + S_CYCLES, focus_until);
    end
  endfunction

  // CONFIGURATION PACKETS
  function automatic int spread_pair();
    int pair;
    do
      pair = pick_pair('0);
    while (pair == spread_exclude || pair inside {last_pairs});
    return pair;
  endfunction

  function automatic void note_pair(int pair);
    last_pairs.push_back(pair);
    if (last_pairs.size() > 3)
      void'(last_pairs.pop_front());
  endfunction

  // The write reaches the window after the packets ahead of it, at about one a cycle.
  function automatic int held_pair();
    int estimate = step_no + model.in_pool() + 2;
    int candidates [$];
    for (int pair = 0; pair < PAIRS; pair++)
      if (pair % BANK_SLOTS < BANKS && !(pair inside {last_pairs})
          && held_at(pair, estimate) && held_at(pair, estimate + 3))
        candidates.push_back(pair);
    if (candidates.size() == 0)
      return spread_pair();
    return candidates[below(candidates.size())];
  endfunction

  function automatic int pick_target(int cluster, int bank);
    int next = (model.epoch + 1) % EPOCHS;
    int start = below(SLOTS);
    for (int k = 0; k < SLOTS; k++) begin
      int slot = (start + k) % SLOTS;
      if (model.valid[next][cluster][bank][slot] && !targeted[cluster][bank][slot])
        return slot;
    end
    return -1;
  endfunction

  function automatic int pick_new_target(int pair);
    int next = (model.epoch + 1) % EPOCHS;
    int cluster = pair / BANK_SLOTS;
    int bank = pair % BANK_SLOTS;
    foreach (batch_slots[pair][i]) begin
      int slot = batch_slots[pair][i];
      if (model.valid[next][cluster][bank][slot] && !targeted[cluster][bank][slot])
        return slot;
    end
    return -1;
  endfunction

  // The allocator is likely to hand out the lowest free slot, so a stale supersede names it.
  function automatic int pick_invalid(int cluster, int bank);
    int next = (model.epoch + 1) % EPOCHS;
    for (int slot = 0; slot < SLOTS; slot++)
      if (model.slot_state[cluster][bank][slot] == SLOT_FREE && !model.valid[next][cluster][bank][slot])
        return slot;
    return below(SLOTS);
  endfunction

  function automatic int next_tag();
    do
      tag_counter = (tag_counter + 1) % 65536;
    while (model.seq_of_tag.exists(tag_counter));
    return tag_counter;
  endfunction

  function automatic packet make_packet(plan_t plan);
    int next = (model.epoch + 1) % EPOCHS;
    int tag = next_tag();
    int pair;
    int cluster;
    int bank;
    int write;
    int occupancy;
    int old_index = 0;
    bit insert = 1'b0;
    bit supersede = 1'b0;
    bit [ENTRY_W-1:0] entry;
    bit [CFG_W-1:0] beat;
    packet item;

    if (plan.kind == PLAN_COMMIT) begin
      beat = encode_packet(OPCODE_COMMIT, tag, 0, 0, 1'b0, 1'b0, 0, '0);
      if (commit_noise) begin
        beat[235:0] = 236'({random_entry(), random_entry()});
        if (BANKS < BANK_SLOTS)
          beat[233:231] = 3'(BANKS + below(BANK_SLOTS - BANKS));
      end
      item = new(beat);
      return item;
    end
    if (plan.kind == PLAN_RAW) begin
      beat = {random_entry(), random_entry()};
      beat[255:252] = 4'(plan.opcode);
      beat[251:236] = 16'(tag);
      if (plan.opcode == OPCODE_WRITE)
        beat[233:231] = 3'(BANKS + below(BANK_SLOTS - BANKS));
      item = new(beat);
      return item;
    end

    case (plan.kind)
      PLAN_SPREAD: pair = spread_pair();
      PLAN_HELD: pair = held_pair();
      default: pair = plan.pair;
    endcase
    note_pair(pair);
    cluster = pair / BANK_SLOTS;
    bank = pair % BANK_SLOTS;
    occupancy = $countones(model.valid[next][cluster][bank]);

    write = plan.write;
    if (write == WRITE_MIXED) begin
      int roll = below(100);
      if (occupancy < 24)
        write = roll < 70 ? WRITE_INSERT : roll < 90 ? WRITE_REPLACE : roll < 95 ? WRITE_DELETE : WRITE_NOTHING;
      else
        write = roll < 60 ? WRITE_REPLACE : roll < 80 ? WRITE_INSERT : roll < 95 ? WRITE_DELETE : WRITE_NOTHING;
    end

    case (write)
      WRITE_INSERT:
        insert = 1'b1;
      WRITE_DELETE_AT, WRITE_REPLACE_AT: begin
        insert = write == WRITE_REPLACE_AT;
        supersede = 1'b1;
        old_index = plan.slot;
        targeted[cluster][bank][old_index] = 1'b1;
      end
      WRITE_REPLACE, WRITE_DELETE, WRITE_DELETE_NEW: begin
        old_index = write == WRITE_DELETE_NEW ? pick_new_target(pair) : pick_target(cluster, bank);
        insert = write == WRITE_REPLACE;
        if (old_index >= 0) begin
          supersede = 1'b1;
          targeted[cluster][bank][old_index] = 1'b1;
          if (write == WRITE_DELETE_NEW)
            deleted_slot[pair] = old_index;
        end
        else
          old_index = 0;
      end
      WRITE_STALE, WRITE_STALE_DELETE: begin
        insert = write == WRITE_STALE;
        supersede = 1'b1;
        old_index = pick_invalid(cluster, bank);
      end
      default: ;
    endcase
    entry = random_entry();
    beat = encode_packet(OPCODE_WRITE, tag, cluster, bank, insert, supersede, old_index, entry);
    item = new(beat);
    return item;
  endfunction

  function automatic void push_plan(int kind, int pair, int write, int opcode);
    plan_t plan;
    plan.kind = kind;
    plan.pair = pair;
    plan.write = write;
    plan.opcode = opcode;
    plan.slot = -1;
    plans.push_back(plan);
  endfunction

  function automatic void push_spread(int count);
    repeat (count)
      push_plan(PLAN_SPREAD, 0, WRITE_MIXED, OPCODE_WRITE);
  endfunction

  function automatic void push_bank(int pair, int write);
    push_plan(PLAN_BANK, pair, write, OPCODE_WRITE);
  endfunction

  function automatic void push_delete_at(int pair, int slot);
    push_bank(pair, WRITE_DELETE_AT);
    plans[$].slot = slot;
  endfunction

  function automatic void push_commit();
    push_plan(PLAN_COMMIT, 0, 0, OPCODE_COMMIT);
  endfunction

  // COMPLETIONS
  function automatic void after_completion();
    packet item = model.last_completed;
    int pair;
    bit inserted;
    if (item == null)
      return;
    if (item.opcode == OPCODE_COMMIT) begin
      foreach (batch_slots[p])
        batch_slots[p].delete();
      return;
    end
    if (item.opcode != OPCODE_WRITE || item.bank >= BANKS)
      return;
    pair = pair_of(item.cluster, item.bank);
    inserted = cfg_cpl_data[34];
    if (item.supersede)
      targeted[item.cluster][item.bank][item.old_index] = 1'b0;
    if (cfg_cpl_data[63:60] == 4'(STATUS_DONE))
      pair_completions[pair].push_back(step_no);
    if (inserted)
      batch_slots[pair].push_back(model.last_slot);
    if (inserted && item.supersede && model.last_slot == item.old_index)
      kept_own_slot++;
    if (!rate_on || cfg_cpl_data[63:60] != 4'(STATUS_DONE))
      return;
    if (rate_first < 0) begin
      rate_first = step_no;
      rate_waiting = 0;
      rate_writes = 0;
      rate_refills = 0;
      rate_windows_first = model.windows;
    end
    else begin
      rate_writes++;
      rate_last = step_no;
      rate_waiting_last = rate_waiting;
      rate_windows_last = model.windows;
    end
    if (inserted && refill_word[pair] != model.last_slot / 32) begin
      refill_word[pair] = model.last_slot / 32;
      rate_refills++;
    end
  endfunction

  function automatic void rate_start();
    rate_on = 1'b1;
    rate_first = -1;
    rate_last = -1;
    foreach (refill_word[p])
      refill_word[p] = -1;
  endfunction

  function automatic real rate_percent();
    rate_on = 1'b0;
    if (rate_waiting_last == 0)
      return 0.0;
    return 100.0 * rate_writes / rate_waiting_last;
  endfunction

  // OUTPUT CHECKS
  function automatic void check_outputs(bit reset_seen);
    if (reset_seen) begin
      outputs_known = 1'b1;
      if (cfg_in_ready !== 1'b0)
        error($sformatf("cfg_in_ready is %b in reset", cfg_in_ready));
      if (cfg_cpl_valid !== 1'b0)
        error($sformatf("cfg_cpl_valid is %b in reset", cfg_cpl_valid));
      if (epoch_cur !== '0)
        error($sformatf("epoch_cur is %0d in reset", epoch_cur));
    end
    if (outputs_known) begin
      if ($isunknown(cfg_in_ready) || $isunknown(cfg_cpl_valid) || $isunknown(epoch_cur))
        error("unknown value on a control output");
      if (cfg_cpl_valid === 1'b1 && $isunknown(cfg_cpl_data))
        error("unknown value in a completion");
      foreach (rsp[p])
        if ($isunknown(rsp[p]))
          error($sformatf("unknown value in the response of port %0d", p));
    end
    if (step_no >= 3 && hdr_out !== hdr_sent[(step_no - 2) % 3])
      error("hdr_out is not hdr_in of two cycles before");
    if (ready_deadline >= 0 && cfg_in_ready === 1'b1)
      ready_deadline = -1;
    if (ready_deadline >= 0 && step_no > ready_deadline) begin
      error("cfg_in_ready did not rise within 300 cycles of reset");
      ready_deadline = -1;
    end
    if (model.in_pool() > IN_POOL_MAX)
      error($sformatf("the pool holds %0d packets", model.in_pool()));
  endfunction

  // ONE CYCLE
  // Inputs are driven and outputs are read at the falling edge, and both belong to the next rising edge, numbered step_no.
  function automatic void cycle();
    bit reset_seen;
    bit start_valid;
    bit end_valid;
    int start_id;
    int end_id;
    bit taken;
    bit [HDR_W-1:0] header;

    step_no++;

    // outputs of this cycle
    reset_seen = !rst_prev1 && !rst_prev2;
    if (reset_seen)
      judging = 1'b1;
    model.begin_step(step_no);
    if (rate_on && rate_first >= 0 && model.pending_writes > 0)
      rate_waiting++;

    // Before the first reset has acted the outputs hold whatever the registers powered up with.
    if (judging) begin
      check_outputs(reset_seen);
      model.epoch_sample(step_no, epoch_cur, reset_seen, cfg_cpl_valid, cfg_cpl_data);
      if (model.changes.size() > changes_seen) begin
        changes_seen = model.changes.size();
        on_epoch_change(model.changes[$].step, model.changes[$].old_epoch);
      end
      for (int p = 0; p < PORTS; p++)
        model.response(step_no, p, rsp[p], reset_seen);
    end

    // reset
    if (rst_next && !rst_prev1) begin
      model.release_reset(step_no);
      changes_seen = 0;
      ready_deadline = step_no + 300;
    end

    // completions
    cfg_cpl_ready = rst_next && !cpl_stall && chance(cpl_ready_pct);
    if (rst_next && !model.in_reset) begin
      taken = cfg_cpl_valid && cfg_cpl_ready;
      model.cpl_sample(step_no, cfg_cpl_valid, cfg_cpl_data, taken);
      if (taken)
        after_completion();
    end

    // configuration beat
    if (offer == null && plans.size() > 0) begin
      plan_t plan = plans.pop_front();
      offer = make_packet(plan);
    end
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;
    if (offer != null) begin
      cfg_in_valid = 1'b1;
      cfg_in_data = offer.beat;
      if (cfg_in_ready === 1'b1) begin
        if (rst_next && !model.in_reset)
          model.accept(step_no, offer);
        offer = null;
      end
    end

    if (!rst_next && rst_prev1) begin
      model.reset(step_no);
      changes_seen = 0;
      foreach (targeted[c, b])
        targeted[c][b] = '0;
      foreach (batch_slots[p])
        batch_slots[p].delete();
    end

    // lookups and strobes
    extend_plan();
    make_requests();
    make_strobes(start_valid, start_id, end_valid, end_id);
    if (rst_next) begin
      model.lookups(step_no, request);
      model.strobes(step_no, start_valid, start_id, end_valid, end_id);
    end
    model.end_step(step_no);

    // drive
    for (int k = 0; k < HDR_W / 32; k++)
      header[32 * k +: 32] = random_word();
    hdr_sent[step_no % 3] = header;
    hdr_in = header;
    rst_n = rst_next;
    for (int p = 0; p < PORTS; p++)
      req[p] = request[p];
    epoch_start_valid = start_valid;
    epoch_start_id = 3'(start_id);
    epoch_end_valid = end_valid;
    epoch_end_id = 3'(end_id);
    rst_prev2 = rst_prev1;
    rst_prev1 = rst_next;

    if (step_no == step_limit) begin
      error($sformatf("watchdog: run did not finish within %0d cycles", step_limit));
      report();
    end
    -> cycle_done;
  endfunction

  always @(negedge clk)
    if (model != null)
      cycle();

  // RUN CONTROL
  // Runs wait for the cycle to be driven, and what they change applies to the next one.
  task automatic step();
    @(cycle_done);
  endtask

  task automatic run(int steps);
    repeat (steps)
      step();
  endtask

  task automatic reset_pool(int length);
    rst_next = 1'b0;
    run(length);
    rst_next = 1'b1;
  endtask

  function automatic bit idle();
    return plans.size() == 0 && offer == null && model.in_pool() == 0;
  endfunction

  task automatic run_until_idle();
    while (!idle())
      step();
  endtask

  task automatic run_until_commits(int commits);
    while (model.commits_done < commits)
      step();
  endtask

  task automatic run_until_step(int target);
    while (step_no < target)
      step();
  endtask

  task automatic start_traffic(int rate);
    set_lookup_mode(LOOKUP_RUNS);
    packet_rate = rate;
    residence_min = R_CYCLES / 4;
    residence_max = R_CYCLES;
    late_at_change = 1'b1;
    stale_pct = 4;
  endtask

  task automatic commit_now();
    int target = model.commits_done + 1;
    push_commit();
    run_until_commits(target);
  endtask

  // Looks up the first slots of every bank in each of the epochs.
  task automatic sweep(int epochs [$], int slots);
    int length;
    sweep_epochs = epochs;
    sweep_slots = slots;
    sweep_start = step_no + 1;
    length = sweep_groups() * slots * epochs.size();
    if (sweep_groups() == 1)
      length += length / I_CYCLES;
    set_lookup_mode(LOOKUP_SWEEP);
    run_until_step(sweep_start + length);
    set_lookup_mode(LOOKUP_OFF);
  endtask

  task automatic sweep_current();
    int epochs [$] = '{model.pin_epoch};
    sweep(epochs, SLOTS);
  endtask

  // A sweep of half the slots outlasts R + S + 3 cycles, the latest drain.
  task automatic sweep_draining();
    int epochs [$] = '{(model.pin_epoch + EPOCHS - 1) % EPOCHS};
    sweep(epochs, SLOTS / 2);
  endtask

  // The retire walks every bitmap word of the pool, at most one a cycle, so 500 cycles leave a wide margin.
  task automatic wait_retire();
    while (!model.window_open)
      step();
    run(500);
  endtask

  // Inserts go round the banks of the pool, so that neighbours in the stream name different banks.
  function automatic void push_fill(int per_bank);
    for (int i = 0; i < per_bank; i++)
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        for (int bank = 0; bank < BANKS; bank++)
          push_bank(pair_of(cluster, bank), WRITE_INSERT);
  endfunction

  function automatic void push_delete_all();
    for (int i = 0; i < SLOTS; i++)
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        for (int bank = 0; bank < BANKS; bank++)
          push_bank(pair_of(cluster, bank), WRITE_DELETE);
  endfunction

  // A bank allocates from slot 0 after a reset, so these inserts are given the slot that they supersede.
  function automatic void push_replace_first();
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int bank = 0; bank < BANKS; bank++) begin
        push_bank(pair_of(cluster, bank), WRITE_REPLACE_AT);
        plans[$].slot = 0;
      end
  endfunction

  // Slot 32w+i stays when i mod 8 is w, so every word keeps slots at positions that every other word frees.
  function automatic void push_delete_thin();
    for (int slot = 0; slot < SLOTS; slot++)
      if ((slot % 32) % 8 != slot / 32)
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          for (int bank = 0; bank < BANKS; bank++)
            push_delete_at(pair_of(cluster, bank), slot);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.1f", name, value);
  endfunction

  function automatic void figure_int(string name, int value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic finish_run();
    set_lookup_mode(LOOKUP_OFF);
    repeat (LATENCY + 2)
      step();
    report();
  endtask

  function automatic void report();
    model.finish(step_no);
    if (model.in_pool() != 0)
      error($sformatf("%0d packets never completed", model.in_pool()));
    if (model.latency_max >= 0) begin
      figure_int("lookup_latency_min_cycles", model.latency_min);
      figure_int("lookup_latency_max_cycles", model.latency_max);
    end
    $display("run %s: %0d cycles, %0d lookups judged (%0d hits, %0d in an open drain window), %0d writes completed (%0d without a slot), %0d commits, %0d retire windows",
             test_name, step_no, model.checked_lookups, model.hits, model.either_lookups,
             model.write_completions, model.no_slot_completions, model.commits_done, model.windows);
    if (model.errors + bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors + bench_errors);
    $finish;
  endfunction

  // RUNS
  // Sustained update rate with all ports busy, and the activity for power.
  task automatic test_workload();
    real placed;
    real bitmap;
    step_limit = 6000;
    reset_pool(8);
    start_traffic(90);
    rate_start();
    repeat (3) begin
      push_spread(1024);
      push_commit();
    end
    run_until_commits(3);
    run_until_idle();
    placed = rate_percent();

    // The bitmap port is not visible at the pins. We estimate its load from the model: one refill
    // read whenever a bank's allocations move to another 32-slot word, and one write for every word
    // of the pool at each retire that started while the rate was measured.
    bitmap = 100.0 * (rate_refills + (rate_windows_last - rate_windows_first) * CLUSTERS * BANKS * WORDS)
             / (rate_last - rate_first);
    run(R_CYCLES + S_CYCLES + 8);
    figure("update_placed_pct", placed);
    figure("bitmap_port_pct", bitmap);
    if (placed < 95.0)
      error($sformatf("update rate %0.1f%% is below 95%%", placed));
  endtask

  // A reset of the minimum width in busy traffic. Every port looks up in its last cycle and in the two
  // cycles after it, the last bank of every cluster included, while a beat waits for cfg_in_ready and a
  // start strobe comes in the first cycle after it.
  task automatic test_reset_mid();
    int first;
    bit ready_early = 1'b0;
    step_limit = 2600;
    reset_pool(8);
    start_traffic(90);
    push_spread(300);
    push_commit();
    push_spread(2000);
    run_until_commits(1);
    run(150);
    plans.delete();
    push_spread(200);
    push_commit();

    first = step_no + 5;
    plan_all_ports(first - 1, 1);
    plan_all_ports(first, 0);
    plan_all_ports(first + 1, 1);
    reset_pool(4);
    for (int p = 0; p < PORTS; p++)
      if (request[p][16] !== 1'b1)
        error($sformatf("port %0d offered no lookup in the last cycle of reset", p));
    packet_rate = 100;
    step();
    packet_rate = 90;
    if (cfg_in_valid !== 1'b1)
      error("no beat offered in the first cycle after reset");
    if (epoch_start_valid !== 1'b1)
      error("no start strobe in the first cycle after reset");
    for (int p = 0; p < PORTS; p++)
      if (request[p][16] !== 1'b1)
        error($sformatf("port %0d offered no lookup in the first cycle after reset", p));

    // Nothing for the lookups sampled in reset, then a miss on every port. The engine leaves reset one
    // edge after the pin and clears the bitmap one word a cycle, so cfg_in_ready stays low until then.
    while (step_no <= first + BITMAP_WORDS) begin
      if (cfg_in_ready !== 1'b0 && !ready_early) begin
        ready_early = 1'b1;
        error($sformatf("cfg_in_ready is %b %0d cycles after reset, before the bitmap can be clear", cfg_in_ready,
                        step_no - first));
      end
      if (step_no == first + LATENCY - 1)
        for (int p = 0; p < PORTS; p++)
          if (rsp[p] !== '0)
            error($sformatf("port %0d answered a lookup sampled in reset: %s", p, model.describe(rsp[p])));
      if (step_no == first + LATENCY || step_no == first + LATENCY + 1)
        for (int p = 0; p < PORTS; p++)
          if (rsp[p] !== model.miss())
            error($sformatf("port %0d request at step %0d, after reset: expected a miss, seen %s", p,
                            step_no - LATENCY, model.describe(rsp[p])));
      step();
    end
    run_until_commits(1);
    run_until_idle();
    run(100);
  endtask

  // DR-2: commit into an idle switch, with a packet stamped in the boundary cycle whose start strobe comes S cycles later.
  task automatic test_dr2();
    step_limit = 2600;
    reset_pool(8);
    start_traffic(90);
    push_spread(250);
    push_commit();
    push_spread(200);
    push_commit();
    run_until_commits(2);

    // empty the switch, then change the next table
    packet_rate = 0;
    late_at_change = 1'b0;
    push_spread(120);
    while (!idle() || flight_epoch.size() > 0 || late_epoch.size() > 0)
      step();
    boundary_armed = 1'b1;
    push_commit();
    run_until_commits(3);
    run_until_step(focus_until + 80);
  endtask

  // DR-3: fill a bank, then replace entries in it within the same batch.
  task automatic test_dr3();
    int full = pair_of(1, BANKS > 3 ? 3 : BANKS - 1);
    step_limit = 2400;
    reset_pool(8);
    start_traffic(90);
    spread_exclude = full;
    for (int i = 0; i < SLOTS; i++) begin
      push_bank(full, WRITE_INSERT);
      if (i % 2 == 1)
        push_spread(1);
    end
    repeat (8)
      push_bank(full, WRITE_REPLACE);
    repeat (2)
      push_bank(full, WRITE_INSERT);
    push_spread(20);
    push_commit();
    repeat (6)
      push_bank(full, WRITE_REPLACE);
    push_spread(20);
    push_commit();
    run_until_commits(2);
    run_until_idle();
    run(60);

    // A no-slot completion reaches the empty head while completions are held back. At eight banks the
    // errors run has no bad-bank completion, the other status with bit 0 set.
    cpl_stall = 1'b1;
    push_bank(full, WRITE_INSERT);
    do
      step();
    while (offer != null || plans.size() > 0 || cfg_cpl_valid !== 1'b1);
    run(3);
    cpl_stall = 1'b0;
    run_until_idle();
    run(20);
    if (model.no_slot_completions != 17)
      error($sformatf("%0d no-slot completions, expected 17", model.no_slot_completions));
  endtask

  // DR-4 and the plane-copy case: a slot written and deleted in one batch comes back after the retire,
  // and a bank that a batch leaves alone serves the new epoch with its old contents.
  task automatic test_dr4();
    int full = pair_of(0, BANKS - 1);
    int reuse;
    step_limit = 2600;
    reset_pool(8);
    start_traffic(90);
    favour_pair = full;
    favour_pct = 20;
    for (int i = 0; i < SLOTS; i++) begin
      push_bank(full, WRITE_INSERT);
      if (i % 2 == 1)
        push_bank(pair_of(0, (i / 2) % (BANKS - 1)), WRITE_MIXED);
    end
    push_bank(full, WRITE_DELETE_NEW);
    push_commit();
    for (int i = 0; i < 30 * (BANKS - 1); i++)
      push_bank(pair_of(0, i % (BANKS - 1)), WRITE_MIXED);
    push_commit();
    run_until_commits(2);
    run_until_idle();
    run(100);
    if (model.hit_count[2][0][BANKS - 1] == 0)
      error("no lookup hit the bank that the second batch left alone");

    reuse = deleted_slot[full];
    push_bank(full, WRITE_INSERT);
    push_bank(full, WRITE_INSERT);
    run_until_idle();
    if (model.slot_state[0][BANKS - 1][reuse] != SLOT_HELD)
      error($sformatf("slot %0d, written and deleted in one batch, was not handed out again", reuse));
    run(40);
  endtask

  // DR-6 and the retire case: a burst into one bank while the retire runs, then a bank held for I cycles at a time,
  // then short batches that write every bank while their retires run, and last, inserts that meet the retire
  // read of their own word.
  task automatic test_dr6();
    int burst = pair_of(2, BANKS > 5 ? 5 : BANKS - 1);
    int held = pair_of(3, BANKS > 6 ? 6 : BANKS - 1);
    int words_ahead = (burst / BANK_SLOTS * BANKS + burst % BANK_SLOTS) * WORDS;   // retire reads before the burst bank's
    int epochs [$];
    int start;
    int widest;
    real placed;
    step_limit = 4500 + 160 * CLUSTERS * BANKS;
    reset_pool(8);
    start_traffic(90);
    spread_exclude = burst;
    for (int i = 0; i < 96; i++) begin
      push_bank(burst, WRITE_INSERT);
      push_spread(1);
    end
    repeat (32)
      push_bank(burst, WRITE_DELETE_NEW);
    push_commit();
    run_until_commits(1);
    run(200);

    rate_start();
    for (int i = 0; i < 160; i++)
      push_bank(burst, i % 4 == 3 ? WRITE_DELETE_NEW : i % 4 == 1 ? WRITE_REPLACE : WRITE_INSERT);
    run_until_idle();
    placed = rate_percent();
    figure("single_bank_placed_pct", placed);

    hold_pair = held;
    set_lookup_mode(LOOKUP_HOLD);
    run(4);
    start = pair_completions[held].size();
    repeat (4)
      push_bank(held, WRITE_INSERT);
    run_until_idle();
    widest = 0;
    for (int i = start + 1; i < pair_completions[held].size(); i++)
      if (pair_completions[held][i] - pair_completions[held][i - 1] > widest)
        widest = pair_completions[held][i] - pair_completions[held][i - 1];
    figure_int("held_bank_write_gap_cycles", widest);
    if (pair_completions[held].size() - start != 4)
      error("writes into the held bank did not all complete");
    if (widest > I_CYCLES + 1)
      error($sformatf("a write into the held bank waited %0d cycles as the oldest", widest));
    set_lookup_mode(LOOKUP_RUNS);
    push_commit();
    run_until_commits(2);
    run_until_idle();

    // Short batches whose writes go to every bank while the retire walks the bitmap. With no packets in
    // flight each epoch drains S + 3 cycles after its commit, and the banks stay nearly empty, so the
    // words that the retire reads are the ones that the banks allocate from.
    packet_rate = 0;
    late_at_change = 1'b0;
    spread_exclude = -1;
    repeat (16) begin
      push_spread(240);
      push_commit();
    end
    run_until_commits(18);
    run_until_idle();

    // Inserts into the burst bank stepped across the retire read of its cached word. After a reset the
    // bank allocates from word 0, which the retire reaches no sooner than one cycle for each word ahead
    // of it. One insert every other cycle from just before then covers meeting points up to a third
    // later. The entries stay, so an insert placed after the read takes the lowest free slot, which is
    // the one that a stale free set would hand out a second time.
    reset_pool(8);
    set_lookup_mode(LOOKUP_OFF);
    commit_now();
    while (!model.window_open)
      step();
    run(words_ahead - 4);
    repeat (30) begin
      push_bank(burst, WRITE_INSERT);
      run(2);
    end
    run_until_idle();

    // word 0 of every bank in the new epoch
    commit_now();
    epochs = '{model.pin_epoch};
    sweep(epochs, SLOTS / WORDS);
  endtask

  // Every bank filled alone under busy lookups, so that its inserts wait in the window while the allocator
  // prepares its next slots, and one insert more finds no slot. Every slot of every bank is then looked up.
  task automatic test_bank_fill();
    step_limit = 10000 + 300 * CLUSTERS * BANKS;
    reset_pool(8);
    start_traffic(90);
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      for (int bank = 0; bank < BANKS; bank++)
        repeat (SLOTS + 1)
          push_bank(pair_of(cluster, bank), WRITE_INSERT);
    run_until_idle();
    if (model.no_slot_completions != CLUSTERS * BANKS)
      error($sformatf("%0d no-slot completions, expected %0d", model.no_slot_completions, CLUSTERS * BANKS));
    commit_now();
    sweep_current();

    // Retire reads of words that the batch changes. The last bank of each cluster and the other banks take
    // turns: a batch refills the slots that the retire before returned, one in every word, and deletes
    // another slot in every word, and its own retire must return neither. Five rounds make each plane
    // current for the deletes and next for the refills. Pushes go bank by bank across the clusters, so
    // that the first banks of each cluster change ahead of the retire.
    set_lookup_mode(LOOKUP_RUNS);
    for (int round = 0; round < 5; round++) begin
      int first = round % 2 == 0 ? 0 : BANKS - 1;
      int last = round % 2 == 0 ? BANKS - 2 : BANKS - 1;
      int no_slot = model.no_slot_completions;
      commit_now();
      for (int bank = first; bank <= last; bank++)
        for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
          if (round >= 2)
            repeat (WORDS)
              push_bank(pair_of(cluster, bank), WRITE_INSERT);
          for (int word = 0; word < WORDS; word++)
            push_delete_at(pair_of(cluster, bank), 32 * word + (7 * round + 3 * word) % 32);
        end
      wait_retire();
      for (int bank = first; bank <= last; bank++)
        for (int cluster = 0; cluster < CLUSTERS; cluster++)
          push_bank(pair_of(cluster, bank), WRITE_INSERT);
      run_until_idle();
      if (model.no_slot_completions - no_slot != CLUSTERS * (last - first + 1))
        error($sformatf("round %0d: %0d no-slot completions, expected %0d", round, model.no_slot_completions - no_slot,
                        CLUSTERS * (last - first + 1)));
    end
  endtask

  // DR-7: reset with packets of epoch 0 in flight, so that their end strobes hide new packets, then commit at once.
  task automatic test_dr7();
    step_limit = 2400;
    reset_pool(8);
    start_traffic(90);
    push_spread(600);
    run(500);
    plans.delete();
    rst_next = 1'b0;
    run(2);
    push_commit();
    push_spread(100);
    push_commit();
    run(4);
    rst_next = 1'b1;
    run_until_commits(1);
    watch_span = R_CYCLES + S_CYCLES + 3 + 3 * DRAIN_DELAY;
    run_until_commits(2);
    run_until_idle();
    run_until_step(focus_until + LATENCY);
  endtask

  // Reset with 200 packets in flight whose starts are lost, one start and one end every cycle, and a commit 1,000 cycles later.
  task automatic test_reset_uncounted();
    int release_step;
    step_limit = 2600;
    reset_pool(8);
    start_traffic(100);
    residence_min = 208;
    residence_max = 208;
    late_at_change = 1'b0;
    run(200);
    reset_pool(8);
    release_step = step_no + 1;
    push_spread(300);
    run_until_step(release_step + 995);
    if (!idle())
      error("writes before the commit were not done by cycle 995");
    push_commit();
    run_until_commits(1);
    push_spread(40);
    push_commit();
    watch_span = R_CYCLES + S_CYCLES + 3 + 3 * DRAIN_DELAY;
    run_until_commits(2);
    run_until_idle();
    $display("commits after reset took effect at cycles %0d and %0d",
             model.changes[0].step - release_step, model.changes[1].step - release_step);
    run_until_step(focus_until + LATENCY);
  endtask

  // Busy runs of exactly B cycles, with every fourth write naming a bank that will be busy.
  task automatic test_busy_runs();
    real placed;
    step_limit = 2400;
    reset_pool(8);
    start_traffic(90);
    set_lookup_mode(LOOKUP_EXACT);
    rate_start();
    for (int i = 0; i < 1024; i++)
      if (i % 4 == 3)
        push_plan(PLAN_HELD, 0, WRITE_MIXED, OPCODE_WRITE);
      else
        push_spread(1);
    push_commit();
    run_until_commits(1);
    run_until_idle();
    placed = rate_percent();
    run(100);
    figure("busy_run_placed_pct", placed);
    if (placed < 95.0)
      error($sformatf("update rate %0.1f%% with busy runs of B cycles is below 95%%", placed));
  endtask

  // Every bank of the pool filled, thinned, refilled, emptied and refilled, with every slot looked up in each
  // epoch, then a reset with full tables. Inserts follow a commit at once, so that they reach the next plane
  // before the retire reads it, and the two batches that delete land in different planes. Each epoch value is
  // looked up once while it drains with packets in flight and a trusted count.
  task automatic test_full_banks();
    int full = BANKS * CLUSTERS;
    int no_slot_expected = 0;
    int kept;
    step_limit = 80000;
    reset_pool(8);
    packet_rate = 20;
    residence_min = R_CYCLES / 4;
    residence_max = R_CYCLES / 2;
    late_at_change = 1'b1;
    commit_noise = 1'b1;

    // fill, the last two words in batches of their own
    push_fill(SLOTS - 64);
    commit_now();
    push_fill(32);
    sweep_current();
    run_until_idle();
    commit_now();
    push_fill(32);
    sweep_current();
    run_until_idle();
    wait_retire();
    push_fill(1);
    no_slot_expected += full;
    run_until_idle();
    commit_now();
    sweep_draining();
    sweep_current();
    commit_now();

    // thin out, then refill once the retire is over
    push_delete_thin();
    sweep_draining();
    sweep_current();
    run_until_idle();
    commit_now();
    sweep_draining();
    sweep_current();
    commit_now();
    push_fill(SLOTS - SLOTS / 8 + 1);
    no_slot_expected += full;
    sweep_draining();
    sweep_current();
    run_until_idle();
    commit_now();
    sweep_draining();
    sweep_current();
    commit_now();
    sweep_draining();
    sweep_current();
    commit_now();

    // empty, two commits with no writes, refill
    push_delete_all();
    sweep_draining();
    run_until_idle();
    commit_now();
    sweep_draining();
    sweep_current();
    commit_now();
    sweep_current();
    commit_now();
    push_fill(SLOTS + 1);
    no_slot_expected += full;
    sweep_current();
    run_until_idle();
    commit_now();
    sweep_current();
    commit_now();
    sweep_draining();

    // reset with every plane full, and a first insert into each bank that supersedes its own slot
    reset_pool(4);
    sweep_current();
    commit_now();
    kept = kept_own_slot;
    push_replace_first();
    push_fill(SLOTS);
    no_slot_expected += full;
    sweep_current();
    run_until_idle();
    if (kept_own_slot - kept != full)
      error($sformatf("%0d inserts were given the slot that they supersede, expected %0d", kept_own_slot - kept, full));
    commit_now();
    sweep_current();
    if (model.no_slot_completions != no_slot_expected)
      error($sformatf("%0d no-slot completions, expected %0d", model.no_slot_completions, no_slot_expected));
  endtask

  // Protocol errors of the switch and of the configuration stream.
  task automatic test_errors();
    int stalled_at;
    bit ready_fell;
    step_limit = 3600;
    reset_pool(8);
    start_traffic(90);
    stale_pct = 6;
    bad_bank_pct = 2;
    commit_noise = 1'b1;

    // start strobes for epochs that are not live; epoch 2 becomes next at the first commit
    for (int i = 0; i < 12; i++)
      extra_start.push_back(i % 3 == 2 ? 5 : 2);

    cpl_ready_pct = 70;
    for (int i = 0; i < 60; i++) begin
      push_spread(1);
      case (i % 10)
        1: push_plan(PLAN_RAW, 0, 0, i % 20 == 1 ? 0 : 3);
        3: push_plan(PLAN_RAW, 0, 0, i % 20 == 3 ? 7 : 15);
        5: push_bank(pair_of(i % CLUSTERS, 0), WRITE_STALE);
        7: push_bank(pair_of(i % CLUSTERS, 1), WRITE_STALE_DELETE);
        9: push_bank(pair_of(i % CLUSTERS, 2), WRITE_NOTHING);
        default: ;
      endcase
      if (BANKS < BANK_SLOTS && i % 5 == 4)
        push_plan(PLAN_RAW, 0, 0, OPCODE_WRITE);
    end
    push_commit();
    run_until_commits(1);
    run_until_idle();
    cpl_ready_pct = 100;

    // two lookups to one bank in a cycle
    collide_pct = 30;
    run(60);
    collide_pct = 0;

    // completion backpressure
    cpl_stall = 1'b1;
    push_spread(150);
    push_commit();
    push_spread(50);
    stalled_at = step_no;
    ready_fell = 1'b0;
    while (step_no < stalled_at + 150) begin
      step();
      if (cfg_in_ready === 1'b0)
        ready_fell = 1'b1;
    end
    if (!ready_fell)
      error("cfg_in_ready never fell while completions were held back");
    cpl_stall = 1'b0;
    run_until_commits(2);
    run_until_idle();

    // a write, a bad opcode and a bad bank, each completing into an empty buffer while completions are held back
    for (int kind = 0; kind < 3; kind++) begin
      cpl_stall = 1'b1;
      case (kind)
        0: push_bank(pair_of(1, 2), WRITE_INSERT);
        1: push_plan(PLAN_RAW, 0, 0, 9);
        default: push_plan(PLAN_RAW, 0, 0, BANKS < BANK_SLOTS ? OPCODE_WRITE : 12);
      endcase
      do
        step();
      while (offer != null || plans.size() > 0 || cfg_cpl_valid !== 1'b1);
      run(3);
      cpl_stall = 1'b0;
      run_until_idle();
    end

    // epoch 2 drains at the next commit, whatever strobes it took before it became next
    push_spread(60);
    push_commit();
    watch_span = R_CYCLES + S_CYCLES + 40;
    run_until_commits(3);
    run_until_idle();
    run_until_step(focus_until + LATENCY);
  endtask

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MAIN
  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ {32'(seed), 32'(seed) * 32'h9e37_79b9};
    foreach (req[p])
      req[p] = '0;
    foreach (run_pair[p]) begin
      run_pair[p] = -1;
      run_left[p] = 0;
    end
    foreach (plan_pair[t, p])
      plan_pair[t][p] = -1;
    foreach (deleted_slot[p])
      deleted_slot[p] = -1;
    foreach (targeted[c, b])
      targeted[c][b] = '0;
    foreach (hdr_sent[k])
      hdr_sent[k] = '0;
    offer = null;

    case (test_name)
      "workload": test_workload();
      "reset_mid": test_reset_mid();
      "dr2_boundary": test_dr2();
      "dr3_full_bank": test_dr3();
      "dr4_reuse": test_dr4();
      "dr6_one_bank": test_dr6();
      "bank_fill": test_bank_fill();
      "dr7_reset_commit": test_dr7();
      "reset_uncounted": test_reset_uncounted();
      "busy_runs": test_busy_runs();
      "errors": test_errors();
      "full_banks": test_full_banks();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
