// Self-checking testbench of one cluster partition at its own ports.
module cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pool_pkg::*;

  localparam int PLANES = 3;
  localparam int SLOTS = 256;
  localparam int WORD_BITS = 32;
  localparam int BANK_CODES = 8;          // values of the 3-bit bank fields
  localparam int HISTORY = 8;
  localparam int HOT = 16;

  typedef struct packed {
    logic rst_n;
    logic [PORTS-1:0] req_valid;
    logic [3*PORTS-1:0] req_bank;
    logic [INDEX_W*PORTS-1:0] req_index;
    logic [PLANE_W*PORTS-1:0] req_plane;
    logic [PORTS-1:0] req_live;
    logic wr_valid;
    logic wr_copy;
    logic [2:0] wr_bank;
    logic wr_set;
    logic [INDEX_W-1:0] wr_slot;
    logic wr_clear;
    logic [INDEX_W-1:0] wr_clear_slot;
    logic [PLANE_W-1:0] wr_plane;
    logic [PLANE_W-1:0] wr_src_plane;
    logic [ENTRY_W-1:0] wr_data;
    logic ret_valid;
    logic [2:0] ret_bank;
    logic [2:0] ret_word;
    logic [PLANE_W-1:0] ret_plane_cur;
    logic [PLANE_W-1:0] ret_plane_next;
  } drive_t;

  // DUT PORTS
  logic clk = 1'b0;
  drive_t drive;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0] rsp_hit;
  logic [ENTRY_W*PORTS-1:0] rsp_entry;
  logic ret_free_valid;
  logic [WORD_BITS-1:0] ret_free;
  logic scan_en = 1'b0;
  logic [CLUSTER_CHAINS-1:0] scan_in = '0;
  logic [CLUSTER_CHAINS-1:0] scan_out;

`ifdef BANKS_8
  cluster_b8 dut (
`else
  cluster dut (
`endif
    .clk(clk),
    .rst_n(drive.rst_n),
    .req_valid(drive.req_valid),
    .req_bank(drive.req_bank),
    .req_index(drive.req_index),
    .req_plane(drive.req_plane),
    .req_live(drive.req_live),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_entry(rsp_entry),
    .wr_valid(drive.wr_valid),
    .wr_copy(drive.wr_copy),
    .wr_bank(drive.wr_bank),
    .wr_set(drive.wr_set),
    .wr_slot(drive.wr_slot),
    .wr_clear(drive.wr_clear),
    .wr_clear_slot(drive.wr_clear_slot),
    .wr_plane(drive.wr_plane),
    .wr_src_plane(drive.wr_src_plane),
    .wr_data(drive.wr_data),
    .ret_valid(drive.ret_valid),
    .ret_bank(drive.ret_bank),
    .ret_word(drive.ret_word),
    .ret_plane_cur(drive.ret_plane_cur),
    .ret_plane_next(drive.ret_plane_next),
    .ret_free_valid(ret_free_valid),
    .ret_free(ret_free),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  real period_ns = 1.0;
  int edge_no = 0;                        // last rising edge, the first is 1
  int clock_edges = 0;
  int edge_limit = 20000;
  int errors = 0;
  bit [63:0] rng = 64'h6a09_e667_f3bc_c908;
  drive_t plan;                           // sampled at the next edge
  drive_t history [HISTORY];              // what each recent edge sampled

  // REFERENCE TABLES
  bit [SLOTS-1:0] bits [PLANES][BANK_CODES];
  bit [ENTRY_W-1:0] memory [BANK_CODES][SLOTS];
  bit known [BANK_CODES][SLOTS];
  int hot [HOT];

  // EXPECTED RESPONSES OF THE NEXT EDGE
  bit [PORTS-1:0] expect_valid;
  bit [PORTS-1:0] expect_hit;
  bit [PORTS-1:0] expect_either;          // the word at wr_slot, before or after the write
  bit [PORTS-1:0] expect_other_known;
  bit [ENTRY_W-1:0] expect_entry [PORTS];
  bit [ENTRY_W-1:0] expect_other [PORTS];
  int expect_where [PORTS][3];            // bank, slot and plane, for messages

  // COUNTS
  int lookups_judged = 0;
  int hits_judged = 0;
  int quiet_edges = 0;
  int retires_judged = 0;
  int writes_applied = 0;
  int copies_applied = 0;
  int resets_done = 0;
  int write_meets = 0;                    // lookup and write in one bank at one edge
  int plane_meets = 0;                    // the looked-up bit changes at the edge that reads it
  int reset_writes = 0;                   // write that takes effect at a reset edge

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

  function automatic int hot_or_any(int percent);
    return chance(percent) ? hot[below(HOT)] : below(SLOTS);
  endfunction

  function void error(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL edge %0d: %s", edge_no, text);
  endfunction

  // PORT FIELDS
  function automatic int req_bank_of(drive_t d, int p);
    return int'(d.req_bank[3*p +: 3]);
  endfunction

  function automatic int req_index_of(drive_t d, int p);
    return int'(d.req_index[INDEX_W*p +: INDEX_W]);
  endfunction

  function automatic int req_plane_of(drive_t d, int p);
    return int'(d.req_plane[PLANE_W*p +: PLANE_W]);
  endfunction

  // Fields without a valid bit carry random values, which the partition must ignore.
  function automatic drive_t idle();
    drive_t d;
    d.rst_n = 1'b1;
    d.req_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      d.req_bank[3*p +: 3] = 3'(below(BANK_CODES));
      d.req_index[INDEX_W*p +: INDEX_W] = INDEX_W'(below(SLOTS));
      d.req_plane[PLANE_W*p +: PLANE_W] = PLANE_W'(below(4));
    end
    d.req_live = PORTS'(random_word());
    d.wr_valid = 1'b0;
    d.wr_copy = 1'(below(2));
    d.wr_bank = 3'(below(BANK_CODES));
    d.wr_set = 1'(below(2));
    d.wr_slot = INDEX_W'(below(SLOTS));
    d.wr_clear = 1'(below(2));
    d.wr_clear_slot = INDEX_W'(below(SLOTS));
    d.wr_plane = PLANE_W'(below(4));
    d.wr_src_plane = PLANE_W'(below(4));
    d.wr_data = random_entry();
    d.ret_valid = 1'b0;
    d.ret_bank = 3'(below(BANK_CODES));
    d.ret_word = 3'(below(8));
    d.ret_plane_cur = PLANE_W'(below(4));
    d.ret_plane_next = PLANE_W'(below(4));
    return d;
  endfunction

  // OPERATIONS
  function automatic void lookup(inout drive_t d, input int p, input int bank, input int index, input int plane,
                                 input bit live = 1'b1);
    d.req_valid[p] = 1'b1;
    d.req_bank[3*p +: 3] = 3'(bank);
    d.req_index[INDEX_W*p +: INDEX_W] = INDEX_W'(index);
    d.req_plane[PLANE_W*p +: PLANE_W] = PLANE_W'(plane);
    d.req_live[p] = live;
  endfunction

  function automatic void write(inout drive_t d, input int bank, input int plane, input bit set, input int slot,
                                input bit clear, input int clear_slot);
    d.wr_valid = 1'b1;
    d.wr_copy = 1'b0;
    d.wr_bank = 3'(bank);
    d.wr_plane = PLANE_W'(plane);
    d.wr_set = set;
    d.wr_slot = INDEX_W'(slot);
    d.wr_clear = clear;
    d.wr_clear_slot = INDEX_W'(clear_slot);
    d.wr_data = random_entry();
  endfunction

  function automatic void copy(inout drive_t d, input int plane, input int source);
    d.wr_valid = 1'b1;
    d.wr_copy = 1'b1;
    d.wr_plane = PLANE_W'(plane);
    d.wr_src_plane = PLANE_W'(source);
  endfunction

  function automatic void retire(inout drive_t d, input int bank, input int word, input int current, input int next);
    d.ret_valid = 1'b1;
    d.ret_bank = 3'(bank);
    d.ret_word = 3'(word);
    d.ret_plane_cur = PLANE_W'(current);
    d.ret_plane_next = PLANE_W'(next);
  endfunction

  // RANDOM TRAFFIC
  // Lookups take distinct bank codes, so codes past BANKS and a few repeated banks give the
  // misses that the schedule never asks for.
  function automatic void random_lookups(inout drive_t d, input int percent);
    int order [BANK_CODES];
    for (int i = 0; i < BANK_CODES; i++)
      order[i] = i;
    for (int i = BANK_CODES - 1; i > 0; i--) begin
      int j = below(i + 1);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int p = 0; p < PORTS; p++)
      if (chance(percent))
        lookup(d, p, chance(5) ? below(BANK_CODES) : order[p], hot_or_any(70), chance(4) ? 3 : below(PLANES),
               chance(95));
  endfunction

  // A write never names a bank that the lookups of the edge before use, unless it is sent to
  // meet one of them on purpose, and then it writes the SRAM.
  function automatic void random_operation(inout drive_t d, input drive_t prior, input int percent,
                                           input int meet_percent);
    bit [BANK_CODES-1:0] busy = '0;
    int choices [$];
    bit meet;
    int bank;
    if (!chance(percent))
      return;
    if (chance(12)) begin
      int plane = below(PLANES);
      copy(d, plane, chance(10) ? plane : below(PLANES));
      return;
    end

    for (int p = 0; p < PORTS; p++)
      if (prior.rst_n && prior.req_valid[p])
        busy[req_bank_of(prior, p)] = 1'b1;
    meet = chance(meet_percent);
    for (int b = 0; b < BANKS; b++)
      if (busy[b] == meet)
        choices.push_back(b);
    if (choices.size() == 0)
      return;
    bank = choices[below(choices.size())];
    write(d, bank, below(PLANES), meet || chance(75), hot_or_any(60), chance(40), hot_or_any(70));
    if (chance(5))
      d.wr_clear_slot = d.wr_slot;
  endfunction

  function automatic void random_retire(inout drive_t d, input int percent);
    int current;
    if (!chance(percent))
      return;
    current = below(PLANES);
    retire(d, chance(8) ? BANKS + below(BANK_CODES - BANKS) : below(BANKS), below(8), current,
           (current + 1 + below(PLANES - 1)) % PLANES);
  endfunction

  function automatic drive_t random_cycle(int lookup_pct, int operation_pct, int meet_pct, int retire_pct);
    drive_t d = idle();
    random_lookups(d, lookup_pct);
    random_operation(d, drive, operation_pct, meet_pct);
    random_retire(d, retire_pct);
    return d;
  endfunction

  // REFERENCE MODEL
  function automatic drive_t sampled(int back);
    return history[(edge_no + HISTORY - back) % HISTORY];
  endfunction

  function automatic bit [WORD_BITS-1:0] free_set(drive_t d);
    int bank = int'(d.ret_bank);
    int word = int'(d.ret_word);
    if (bank >= BANKS)
      return '0;
    return ~(bits[d.ret_plane_cur][bank][WORD_BITS*word +: WORD_BITS] |
             bits[d.ret_plane_next][bank][WORD_BITS*word +: WORD_BITS]);
  endfunction

  // Lookups read their plane bit and the SRAM at this edge, before the operation that the
  // edge before sampled takes effect.
  function automatic void read_lookups(drive_t lookups, drive_t operation);
    bit write_takes_sram = operation.rst_n && operation.wr_valid && !operation.wr_copy && operation.wr_set;
    expect_valid = lookups.rst_n ? lookups.req_valid : '0;
    expect_hit = '0;
    expect_either = '0;
    expect_other_known = '0;
    for (int p = 0; p < PORTS; p++) begin
      int bank = req_bank_of(lookups, p);
      int index = req_index_of(lookups, p);
      int plane = req_plane_of(lookups, p);
      bit first = 1'b1;
      expect_entry[p] = '0;
      expect_other[p] = '0;
      expect_where[p] = '{bank, index, plane};
      if (!expect_valid[p])
        continue;
      for (int q = 0; q < p; q++)
        if (lookups.req_valid[q] && req_bank_of(lookups, q) == bank)
          first = 1'b0;
      if (!first || !lookups.req_live[p] || bank >= BANKS || plane >= PLANES)
        continue;

      if (operation.rst_n && operation.wr_valid && operation.wr_plane == PLANE_W'(plane)) begin
        if (operation.wr_copy && operation.wr_src_plane < PLANES &&
            bits[operation.wr_src_plane][bank][index] != bits[plane][bank][index])
          plane_meets++;
        if (!operation.wr_copy && int'(operation.wr_bank) == bank &&
            ((operation.wr_set && int'(operation.wr_slot) == index && !bits[plane][bank][index]) ||
             (operation.wr_clear && int'(operation.wr_clear_slot) == index && bits[plane][bank][index])))
          plane_meets++;
      end
      if (write_takes_sram && int'(operation.wr_bank) == bank)
        write_meets++;

      if (!bits[plane][bank][index])
        continue;
      expect_hit[p] = 1'b1;
      if (write_takes_sram && int'(operation.wr_bank) == bank) begin
        expect_either[p] = 1'b1;
        expect_entry[p] = operation.wr_data;
        expect_other[p] = memory[bank][operation.wr_slot];
        expect_other_known[p] = known[bank][operation.wr_slot];
      end else begin
        expect_entry[p] = memory[bank][index];
        if (!known[bank][index])
          error($sformatf("reference: bank %0d slot %0d is valid without a write", bank, index));
      end
    end
  endfunction

  function automatic void apply(drive_t d);
    int bank = int'(d.wr_bank);
    int plane = int'(d.wr_plane);
    if (d.wr_copy) begin
      copies_applied++;
      if (plane < PLANES && d.wr_src_plane < PLANES)
        for (int b = 0; b < BANK_CODES; b++)
          bits[plane][b] = bits[d.wr_src_plane][b];
      return;
    end
    writes_applied++;
    if (bank >= BANKS || plane >= PLANES)
      return;
    if (d.wr_set) begin
      memory[bank][d.wr_slot] = d.wr_data;
      known[bank][d.wr_slot] = 1'b1;
      bits[plane][bank][d.wr_slot] = 1'b1;
    end
    if (d.wr_clear)
      bits[plane][bank][d.wr_clear_slot] = 1'b0;
  endfunction

  function automatic void clear_tables();
    foreach (bits[k, b])
      bits[k][b] = '0;
    foreach (known[b, s])
      known[b][s] = 1'b0;
  endfunction

  // CHECKS
  function automatic void check_quiet();
    quiet_edges++;
    if (rsp_valid !== '0 || rsp_hit !== '0 || rsp_entry !== '0)
      error($sformatf("response in reset: valid %b hit %b", rsp_valid, rsp_hit));
    if (ret_free_valid !== 1'b0 || ret_free !== '0)
      error($sformatf("free set in reset: valid %b free %h", ret_free_valid, ret_free));
  endfunction

  function automatic void check_lookups();
    for (int p = 0; p < PORTS; p++) begin
      logic [ENTRY_W-1:0] entry = rsp_entry[ENTRY_W*p +: ENTRY_W];
      bit entry_ok;
      if (!expect_valid[p]) begin
        if (rsp_valid[p] !== 1'b0 || rsp_hit[p] !== 1'b0 || entry !== '0)
          error($sformatf("port %0d: response with no lookup (valid %b hit %b)", p, rsp_valid[p], rsp_hit[p]));
        continue;
      end
      lookups_judged++;
      if (expect_hit[p])
        hits_judged++;
      entry_ok = entry === expect_entry[p] ||
                 (expect_either[p] && (!expect_other_known[p] || entry === expect_other[p]));
      if (rsp_valid[p] !== 1'b1 || rsp_hit[p] !== expect_hit[p] || !entry_ok)
        error($sformatf("port %0d, bank %0d slot %0d plane %0d: valid %b hit %b, expected hit %b%s", p,
                        expect_where[p][0], expect_where[p][1], expect_where[p][2], rsp_valid[p], rsp_hit[p],
                        expect_hit[p], entry_ok ? "" : " and another entry"));
    end
  endfunction

  function automatic void check_retire(bit due, bit [WORD_BITS-1:0] before_update, bit [WORD_BITS-1:0] after_update);
    if (!due) begin
      if (ret_free_valid !== 1'b0 || ret_free !== '0)
        error($sformatf("free set with no retire read: valid %b free %h", ret_free_valid, ret_free));
      return;
    end
    retires_judged++;
    // The interface leaves open whether a plane update at the reading edge is seen.
    if (ret_free_valid !== 1'b1 || (ret_free !== before_update && ret_free !== after_update))
      error($sformatf("free set: valid %b free %h, expected %h", ret_free_valid, ret_free, before_update));
  endfunction

  // One rising edge of the partition. Outputs are judged once the second reset edge has cleared
  // them, and not at the first edge of a reset, which the interface leaves open.
  function automatic void process_edge();
    drive_t now = sampled(0);
    drive_t prior = sampled(1);
    bit retire_due = prior.rst_n && prior.ret_valid;
    bit [WORD_BITS-1:0] free_before = '0;
    bit [WORD_BITS-1:0] free_after = '0;

    if (!now.rst_n && !prior.rst_n)
      check_quiet();
    else if (now.rst_n && resets_done > 0)
      check_lookups();

    read_lookups(sampled(2), prior);

    if (retire_due)
      free_before = free_set(prior);
    if (prior.rst_n && prior.wr_valid) begin
      if (!now.rst_n)
        reset_writes++;
      apply(prior);
    end
    if (retire_due)
      free_after = free_set(prior);
    if (now.rst_n && resets_done > 0)
      check_retire(retire_due, free_before, free_after);

    if (!now.rst_n) begin
      if (prior.rst_n)
        resets_done++;
      clear_tables();
    end
  endfunction

  // RUN CONTROL
  // The plan is driven after the falling edge and sampled at the next rising edge. Runs wait
  // for that, and what they plan then applies to the edge after.
  event cycle_done;

  always @(negedge clk) begin
    edge_no++;
    process_edge();
    history[(edge_no + 1) % HISTORY] = plan;
    drive = plan;
    plan = idle();
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_random(int cycles, int lookup_pct, int operation_pct, int meet_pct, int retire_pct);
    repeat (cycles) begin
      plan = random_cycle(lookup_pct, operation_pct, meet_pct, retire_pct);
      step();
    end
  endtask

  task automatic run_idle(int cycles);
    repeat (cycles)
      step();
  endtask

  // Reset stays low for at least 4 cycles. The ports carry random traffic meanwhile, which
  // the partition must drop.
  task automatic reset_partition(int cycles);
    repeat (cycles) begin
      plan = random_cycle(60, 60, 50, 40);
      plan.rst_n = 1'b0;
      step();
    end
  endtask

  // Lookups on ports 0 to BANKS - 1, one bank each, and codes past BANKS on the rest.
  function automatic void lookup_all_banks(inout drive_t d, input int index, input int plane);
    for (int b = 0; b < BANKS; b++)
      lookup(d, b, b, index, plane);
    for (int p = BANKS; p < PORTS; p++)
      lookup(d, p, BANKS + (p - BANKS) % (BANK_CODES - BANKS), index, plane);
  endfunction

  function automatic int slot_where(int plane, int bank, bit value);
    int start = below(SLOTS);
    for (int i = 0; i < SLOTS; i++)
      if (bits[plane][bank][(start + i) % SLOTS] == value)
        return (start + i) % SLOTS;
    return -1;
  endfunction

  // SAME-EDGE CASES
  // A copy into the plane that lookups read at the same edge. Slot x goes from clear to set and
  // slot y from set to clear, and the lookups see the plane before the copy.
  task automatic meet_copy(int plane, int source);
    int x = below(SLOTS);
    int y = (x + 1 + below(SLOTS - 1)) % SLOTS;
    for (int b = 0; b < BANKS; b++) begin
      write(plan, b, source, 1'b1, x, 1'b1, y);
      step();
      write(plan, b, plane, 1'b1, y, 1'b1, x);
      step();
    end
    step();

    lookup_all_banks(plan, x, plane);
    step();
    copy(plan, plane, source);
    lookup_all_banks(plan, x, plane);
    step();
    lookup_all_banks(plan, y, plane);
    step();

    for (int b = 0; b < BANKS; b++) begin
      write(plan, b, plane, 1'b1, y, 1'b1, x);
      step();
    end
    step();
    lookup_all_banks(plan, y, plane);
    step();
    copy(plan, plane, source);
    lookup_all_banks(plan, x, plane);
    step();
    lookup_all_banks(plan, y, plane);
    step();
  endtask

  // A write that meets a lookup of its bank: a set of the looked-up slot, a clear of it while
  // another slot is set, and a set and clear of that slot.
  task automatic meet_write(int bank, int plane);
    int x = slot_where(plane, bank, 1'b0);
    int z;
    int w;
    int p = below(PORTS);

    lookup(plan, p, bank, x, plane);
    step();
    write(plan, bank, plane, 1'b1, x, chance(50), (x + 1 + below(SLOTS - 1)) % SLOTS);
    lookup(plan, p, bank, x, plane);
    step();
    step();

    z = x;
    w = (z + 1 + below(SLOTS - 1)) % SLOTS;
    lookup(plan, p, bank, z, plane);
    step();
    write(plan, bank, plane, 1'b1, w, 1'b1, z);
    step();
    lookup(plan, p, bank, z, plane);
    lookup(plan, (p + 1) % PORTS, BANK_CODES - 1, w, plane);
    step();
    lookup(plan, p, bank, w, plane);
    step();

    lookup(plan, p, bank, w, plane);
    step();
    write(plan, bank, plane, 1'b1, w, 1'b1, w);
    step();
    lookup(plan, p, bank, w, plane);
    step();
    step();
  endtask

  // EVERY SLOT LINE
  // A fault in the set or keep line of one slot of one bank shows only when an operation names that slot,
  // so every slot of every bank takes each of these once, starting from empty planes:
  // - sets fill plane 0, which is then copied into plane 1;
  // - a set and a clear of the same slot in one write empty plane 1 again;
  // - copies from the empty plane 2 empty plane 0, each with a set of one slot that it must ignore;
  // - clears of the next slot into plane 2 name the slot in wr_slot with wr_set low.
  // Each plane is looked up in full once it has settled, beside the later operations. A slot that a fault
  // sets wrongly is read before the next copy or clear can hide it.
  task automatic slot_lines();
    // fill
    for (int slot = 0; slot < SLOTS; slot++)
      for (int b = 0; b < BANKS; b++) begin
        write(plan, b, 0, 1'b1, slot, 1'b0, 0);
        step();
      end
    copy(plan, 1, 0);
    step();

    // set and clear of one slot, with plane 0 looked up
    for (int slot = 0; slot < SLOTS; slot++)
      for (int b = 0; b < BANKS; b++) begin
        write(plan, b, 1, 1'b1, slot, 1'b1, slot);
        if (b == 0)
          lookup_all_banks(plan, slot, 0);
        step();
      end

    // copies that carry a set, each followed by a lookup of that slot
    for (int slot = 0; slot < SLOTS; slot++) begin
      copy(plan, 0, 2);
      plan.wr_set = 1'b1;
      plan.wr_slot = INDEX_W'(slot);
      plan.wr_clear = 1'b0;
      lookup_all_banks(plan, slot, 0);
      step();
    end

    // clears with wr_set low, with plane 1 and the slot before in plane 2 looked up
    for (int slot = 0; slot < SLOTS; slot++)
      for (int b = 0; b < BANKS; b++) begin
        write(plan, b, 2, 1'b0, slot, 1'b1, slot + 1);
        if (b == 0)
          lookup_all_banks(plan, slot, 1);
        if (b == 1 && slot > 0)
          lookup_all_banks(plan, slot - 1, 2);
        step();
      end
    lookup_all_banks(plan, SLOTS - 1, 2);
    step();
    run_idle(4);
  endtask

  // RUNS
  // Lookups and operations that meet at one edge, with the other cases that only the
  // partition defines, then random traffic in which a tenth of the writes meet a lookup, and
  // last every slot line.
  task automatic test_meet();
    edge_limit = 6000 + 3 * BANKS * SLOTS + SLOTS;
    reset_partition(4);
    for (int k = 0; k < PLANES; k++) begin
      meet_copy(k, (k + 1) % PLANES);
      meet_copy(k, (k + 2) % PLANES);
      for (int b = 0; b < BANKS; b++)
        meet_write(b, k);
    end

    // plane 3, a copy onto itself, retire reads past BANKS, a repeated bank behind a port
    // that is not live
    for (int b = 0; b < BANKS; b++) begin
      write(plan, b, 0, 1'b1, 7, 1'b0, 0);
      step();
    end
    copy(plan, 1, 0);
    step();
    copy(plan, 2, 0);
    step();
    lookup_all_banks(plan, 7, 3);
    step();
    copy(plan, 1, 1);
    lookup(plan, 0, 2, 7, 1, 1'b0);
    lookup(plan, 5, 2, 7, 1);
    lookup(plan, 6, 3, 7, 1);
    step();
    for (int b = 0; b < BANK_CODES; b++) begin
      retire(plan, b, 0, 0, 1);
      step();
    end
    run_idle(4);

    run_random(3000, 80, 70, 10, 40);
    run_idle(6);
    if (plane_meets < PLANES * (4 * BANKS + 3 * BANKS))
      error($sformatf("only %0d lookups met a change of their own plane bit", plane_meets));

    reset_partition(4);
    slot_lines();
  endtask

  // A reset that arrives while the write port carries a write, and holds it for the whole reset,
  // once for every slot. Ahead of it the slot is set in all three planes and cleared in one. The
  // first cycle after each reset carries lookups of that slot in every bank and a write.
  task automatic test_reset_write();
    edge_limit = 8000;
    reset_partition(4);
    for (int slot = 0; slot < SLOTS; slot++) begin
      drive_t held;
      int bank = slot % BANKS;
      int other = (slot + 1 + below(SLOTS - 1)) % SLOTS;

      hot[below(HOT)] = slot;
      for (int k = 0; k < PLANES; k++) begin
        write(plan, bank, k, 1'b1, slot, 1'b0, 0);
        step();
      end
      write(plan, bank, (slot + 1) % PLANES, 1'b0, other, 1'b1, slot);
      step();
      lookup(plan, slot % PORTS, bank, slot, (slot + 1) % PLANES);
      step();
      lookup(plan, slot % PORTS, bank, slot, (slot + 2) % PLANES);
      step();
      run_random(3, 60, 60, 0, 30);
      write(plan, (bank + 1) % BANKS, below(PLANES), 1'b1, slot, chance(30), other);
      step();

      held = idle();
      write(held, bank, slot % PLANES, 1'b1, slot, chance(30), other);
      repeat (4 + slot % 3) begin
        plan = held;
        random_lookups(plan, 60);
        plan.rst_n = 1'b0;
        step();
      end

      lookup_all_banks(plan, slot, 0);
      write(plan, (bank + 2) % BANKS, 0, 1'b1, other, 1'b0, 0);
      step();
      lookup_all_banks(plan, slot, 1);
      step();
      lookup_all_banks(plan, slot, 2);
      step();
      lookup(plan, 0, (bank + 2) % BANKS, other, 0);
      step();
    end
    run_idle(6);
    if (reset_writes < SLOTS)
      error($sformatf("only %0d resets met a write", reset_writes));
  endtask

  // Random traffic with resets in it, and an access on every port in the first cycle after each.
  task automatic test_traffic();
    edge_limit = 8000;
    reset_partition(4 + below(4));
    repeat (4) begin
      run_random(1500, 75, 65, 5, 35);
      reset_partition(4 + below(3));
      plan = random_cycle(100, 100, 0, 100);
      step();
    end
    run_random(500, 75, 65, 5, 35);
    run_idle(6);
  endtask

  // WATCHDOG
  always @(posedge clk) begin
    clock_edges++;
    if (clock_edges == edge_limit + 100) begin
      error($sformatf("watchdog: run did not finish within %0d cycles", edge_limit));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "meet";
    if ($value$plusargs("seed=%d", seed))
      rng = rng ^ {32'(seed), 32'(seed) * 32'h9e37_79b9};
    for (int i = 0; i < HOT; i++)
      hot[i] = below(SLOTS);
    clear_tables();
    foreach (memory[b, s])
      memory[b][s] = '0;
    foreach (expect_entry[p]) begin
      expect_entry[p] = '0;
      expect_other[p] = '0;
    end
    expect_valid = '0;
    expect_hit = '0;
    expect_either = '0;
    expect_other_known = '0;

    // Edges before the first one sampled nothing.
    for (int i = 0; i < HISTORY; i++) begin
      history[i] = idle();
      history[i].req_valid = '0;
      history[i].wr_valid = 1'b0;
      history[i].ret_valid = 1'b0;
    end
    plan = idle();
    plan.rst_n = 1'b0;
    history[1] = plan;
    drive = plan;
    plan = idle();

    case (test_name)
      "meet": test_meet();
      "reset_write": test_reset_write();
      "traffic": test_traffic();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d edges, %0d lookups judged (%0d hits), %0d writes and %0d copies, %0d free sets, %0d resets (%0d quiet edges)",
             test_name, edge_no, lookups_judged, hits_judged, writes_applied, copies_applied, retires_judged,
             resets_done, quiet_edges);
    $display("run %s: %0d lookups met a write in their bank, %0d met a change of their plane bit, %0d writes met a reset edge",
             test_name, write_meets, plane_meets, reset_writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
