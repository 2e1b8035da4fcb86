// Reference model of the pool as it is seen at the top ports.
package pool_model;

  import pool_pkg::*;

  // PACKET CODES
  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_COMMIT = 2;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_NO_SLOT = 1;
  localparam int STATUS_BAD_OPCODE = 2;
  localparam int STATUS_BAD_BANK = 3;

  // SIZES
  localparam int LATENCY = 8;
  localparam int SLOTS = 256;
  localparam int WORDS = SLOTS / 32;
  localparam int EPOCHS = 8;
  localparam int BANK_SLOTS = 8;      // bank field values, whatever BANKS is
  localparam int COUNT_MAX = 1023;
  localparam int STAGING = 64;
  localparam int CPL_BUFFER = 4;

  // The drain of an epoch is not tied to an exact cycle. Its lookups may still
  // hit for this many cycles after the condition holds, and must miss after.
  localparam int DRAIN_DELAY = 4;

  // Outputs show their reset values once rst_n has been low at two edges, since
  // the reset is registered before it reaches the logic.
  localparam int RESET_DELAY = 2;

  // Placement pipeline between the staging buffer and the completion buffer.
  localparam int PLACE_PIPELINE = 4;

  // SLOT STATES
  localparam byte SLOT_FREE = 0;       // free, and known to the allocator
  localparam byte SLOT_HELD = 1;       // allocated and not yet returned
  localparam byte SLOT_RETIRING = 2;   // returned by the retire now running
  localparam byte SLOT_UNSURE = 3;     // cleared while a retire ran, may have been missed by it

  // PACKET FIELDS
  function automatic bit [CFG_W-1:0] encode_packet(int opcode, int tag, int cluster, int bank,
                                                   bit insert, bit supersede, int old_index,
                                                   bit [ENTRY_W-1:0] entry);
    bit [CFG_W-1:0] beat;
    beat = '0;
    beat[255:252] = 4'(opcode);
    beat[251:236] = 16'(tag);
    beat[235:234] = 2'(cluster);
    beat[233:231] = 3'(bank);
    beat[230] = insert;
    beat[229] = supersede;
    beat[228:221] = 8'(old_index);
    beat[127:0] = entry;
    return beat;
  endfunction

  function automatic bit [REQ_W-1:0] encode_request(int cluster, int bank, int index, int epoch);
    return {1'b1, 2'(cluster), 3'(bank), 8'(index), 3'(epoch)};
  endfunction

  class packet;
    int seq;
    int tag;
    int opcode;
    int cluster;
    int bank;
    bit insert;
    bit supersede;
    int old_index;
    bit [ENTRY_W-1:0] entry;
    bit [CFG_W-1:0] beat;
    int accepted;

    function new(bit [CFG_W-1:0] data);
      beat = data;
      opcode = int'(data[255:252]);
      tag = int'(data[251:236]);
      cluster = int'(data[235:234]);
      bank = int'(data[233:231]);
      insert = data[230];
      supersede = data[229];
      old_index = int'(data[228:221]);
      entry = data[127:0];
    endfunction
  endclass

  class lookup;
    int step;
    int port;
    int cluster;
    int bank;
    int index;
    int epoch;
    int pin_epoch;                // epoch_cur as sampled with the request
    bit shadowed;                 // a lower port named the same bank in this cycle
    bit disrupted;                // a reset came before the response
    bit known;                    // expected value computed at the reset
    bit [RSP_W-1:0] expected;
    bit [RSP_W-1:0] response;
    int response_step;
    bit late_reported;

    function new();
      shadowed = 1'b0;
      disrupted = 1'b0;
      known = 1'b0;
      late_reported = 1'b0;
      expected = '0;
      response = '0;
    endfunction
  endclass

  class epoch_change;
    int step;                     // edge from which epoch_cur shows the new value
    int old_epoch;
    int new_epoch;
    byte trust;                   // count of the old epoch: 0 untrusted, 1 trusted, 2 either
    int live_until = -1;          // first request step at which the old epoch may miss
    int dead_from = -1;           // first request step at which it must miss
  endclass

  class pool_ref;

    // TABLES
    bit [SLOTS-1:0] valid [EPOCHS][CLUSTERS][BANK_SLOTS];
    bit [ENTRY_W-1:0] entry [CLUSTERS][BANK_SLOTS][SLOTS];
    byte slot_state [CLUSTERS][BANK_SLOTS][SLOTS];
    int free_slots [CLUSTERS][BANK_SLOTS];
    int epoch;                    // current epoch, as told by commit completions
    int commits_done;

    // EPOCH PIN AND DRAIN
    int pin_epoch;
    bit pin_known;
    bit in_reset;
    epoch_change changes [$];
    int release_step;
    int count [EPOCHS];
    byte trust [EPOCHS];
    bit window_open;
    int window_change;            // change whose retire the window belongs to
    int windows;

    // PACKETS
    packet pending [int];         // by sequence number
    int seq_of_tag [int];
    int commit_seqs [$];
    int next_seq;
    int commits_accepted;
    int pending_writes;
    bit [CPL_W-1:0] held_cpl;
    bit held_valid;
    int commit_shown;             // step at which epoch_cur changed with no completion offered

    // LOOKUPS
    lookup waiting [PORTS][$];
    lookup deferred [$];

    // RESULTS
    int errors;
    int checked_lookups;
    int hits;
    int hit_count [EPOCHS][CLUSTERS][BANK_SLOTS];
    int either_lookups;
    int latency_min;
    int latency_max;
    int write_completions;
    int no_slot_completions;
    packet last_completed;
    int last_slot;

    function new();
      errors = 0;
      checked_lookups = 0;
      hits = 0;
      either_lookups = 0;
      latency_min = 1 << 30;
      latency_max = -1;
      write_completions = 0;
      no_slot_completions = 0;
      windows = 0;
      next_seq = 0;
      in_reset = 1'b1;
      last_completed = null;
      last_slot = 0;
      foreach (hit_count[e, c, b])
        hit_count[e][c][b] = 0;
      hard_reset(0);
    endfunction

    function void fail(int step, string text);
      errors++;
      if (errors <= 40)
        $display("BENCH FAIL step %0d: %s", step, text);
      if (errors == 40)
        $display("BENCH FAIL further errors not printed");
    endfunction

    // RESET
    function void hard_reset(int step);
      foreach (valid[e, c, b])
        valid[e][c][b] = '0;
      foreach (slot_state[c, b, s])
        slot_state[c][b][s] = SLOT_FREE;
      foreach (free_slots[c, b])
        free_slots[c][b] = SLOTS;
      foreach (count[e]) begin
        count[e] = 0;
        trust[e] = 0;
      end
      epoch = 0;
      commits_done = 0;
      pin_epoch = 0;
      pin_known = 1'b0;
      changes.delete();
      window_open = 1'b0;
      window_change = -1;
      pending.delete();
      seq_of_tag.delete();
      commit_seqs.delete();
      commits_accepted = 0;
      pending_writes = 0;
      held_valid = 1'b0;
      commit_shown = -1;
      release_step = step;
    endfunction

    // Requests still waiting keep the answer that the old tables give. A reset
    // may cut them off, so a zero response is accepted for them as well.
    function void reset(int step);
      flush_deferred(step);
      foreach (waiting[p]) begin
        foreach (waiting[p][i]) begin
          lookup q = waiting[p][i];
          if (!q.disrupted) begin
            q.disrupted = 1'b1;
            q.known = commits_done >= changes.size();
            if (q.known)
              q.expected = predict_fixed(q);
          end
        end
      end
      foreach (deferred[i])
        fail(step, $sformatf("lookup of port %0d at step %0d never judged", deferred[i].port, deferred[i].step));
      deferred.delete();
      hard_reset(step);
      in_reset = 1'b1;
    endfunction

    function void release_reset(int step);
      release_step = step;
      pin_known = 1'b0;
      in_reset = 1'b0;
    endfunction

    // EPOCH PIN
    function void epoch_sample(int step, bit [EPOCH_W-1:0] value, bit reset_seen, bit cpl_valid, bit [CPL_W-1:0] cpl_data);
      epoch_change change;
      int old_count;
      if (in_reset || reset_seen) begin
        pin_epoch = 0;
        return;
      end
      if (!pin_known) begin
        if (value != 0)
          fail(step, $sformatf("epoch_cur is %0d after reset", value));
        pin_epoch = int'(value);
        pin_known = 1'b1;
        return;
      end
      if (int'(value) == pin_epoch)
        return;

      // a commit took effect at the previous edge
      if (int'(value) != (pin_epoch + 1) % EPOCHS)
        fail(step, $sformatf("epoch_cur moved from %0d to %0d", pin_epoch, value));
      if (commits_accepted <= changes.size())
        fail(step, $sformatf("epoch_cur moved to %0d without a commit waiting", value));
      if (changes.size() > 0) begin
        epoch_change last = changes[$];
        if (last.live_until < 0)
          fail(step, $sformatf("commit to epoch %0d took effect at step %0d, while epoch %0d could not yet be drained",
                               value, step - 1, last.old_epoch));
        else if (step - 1 <= last.live_until)
          fail(step, $sformatf("commit to epoch %0d took effect at step %0d, but epoch %0d could be drained from step %0d only",
                               value, step - 1, last.old_epoch, last.live_until));
      end
      // with no completion waiting, the commit's own completion is offered in this cycle
      commit_shown = cpl_valid ? -1 : step;
      if (cpl_valid && cpl_data[59:56] == 4'(OPCODE_COMMIT) && int'(cpl_data[25:23]) != int'(value))
        fail(step, $sformatf("commit completion for epoch %0d offered as epoch_cur became %0d", cpl_data[25:23], value));

      change = new();
      change.step = step - 1;
      change.old_epoch = pin_epoch;
      change.new_epoch = int'(value);
      change.trust = trust[pin_epoch];
      changes.push_back(change);
      pin_epoch = int'(value);

      // the epoch after the new one becomes next, and its count starts afresh
      old_count = (change.new_epoch + 1) % EPOCHS;
      count[old_count] = 0;
      if (change.step - release_step >= R_CYCLES + 2)
        trust[old_count] = 1;
      else if (change.step - release_step < R_CYCLES - 2)
        trust[old_count] = 0;
      else
        trust[old_count] = 2;
    endfunction

    // STROBES
    function void strobes(int step, bit start_valid, int start_id, bit end_valid, int end_id);
      for (int e = 0; e < EPOCHS; e++) begin
        int delta;
        delta = ((start_valid && start_id == e) ? 1 : 0) - ((end_valid && end_id == e) ? 1 : 0);
        count[e] = count[e] + delta;
        if (count[e] < 0)
          count[e] = 0;
        if (count[e] > COUNT_MAX)
          count[e] = COUNT_MAX;
      end
    endfunction

    function bit drain_condition(epoch_change change, int step, bit trusted_rule);
      if (step < change.step + S_CYCLES + 3)
        return 1'b0;
      if (trusted_rule)
        return count[change.old_epoch] == 0;
      return step >= change.step + R_CYCLES + S_CYCLES + 3;
    endfunction

    function void end_step(int step);
      epoch_change change;
      if (changes.size() == 0)
        return;
      change = changes[$];
      if (change.live_until < 0 && drain_condition(change, step, change.trust != 0))
        change.live_until = step;
      if (change.dead_from < 0 && drain_condition(change, step, change.trust == 1))
        change.dead_from = step + DRAIN_DELAY;
    endfunction

    // RETIRE WINDOW
    // The retire can start once the old epoch may be drained. A slot that is clear in
    // the current and the next epoch from then on can come back before the next commit.
    function void begin_step(int step);
      epoch_change change;
      if (window_open || changes.size() == 0 || window_change == changes.size() - 1)
        return;
      if (commits_done < changes.size())
        return;
      change = changes[$];
      if (change.live_until < 0 || step <= change.live_until)
        return;
      open_window();
    endfunction

    function void open_window();
      int current = epoch;
      int next = (epoch + 1) % EPOCHS;
      window_open = 1'b1;
      window_change = changes.size() - 1;
      windows++;
      foreach (slot_state[c, b, s]) begin
        if ((slot_state[c][b][s] == SLOT_HELD || slot_state[c][b][s] == SLOT_UNSURE)
            && !valid[current][c][b][s] && !valid[next][c][b][s])
          slot_state[c][b][s] = SLOT_RETIRING;
      end
    endfunction

    function void close_window();
      if (!window_open)
        return;
      window_open = 1'b0;
      foreach (slot_state[c, b, s]) begin
        if (slot_state[c][b][s] == SLOT_RETIRING) begin
          slot_state[c][b][s] = SLOT_FREE;
          free_slots[c][b]++;
        end
      end
    endfunction

    // CONFIGURATION STREAM
    function void accept(int step, packet item);
      item.seq = next_seq++;
      item.accepted = step;
      if (seq_of_tag.exists(item.tag))
        fail(step, $sformatf("bench reused tag %0d", item.tag));
      pending[item.seq] = item;
      seq_of_tag[item.tag] = item.seq;
      if (item.opcode == OPCODE_COMMIT) begin
        commit_seqs.push_back(item.seq);
        commits_accepted++;
      end
      if (item.opcode == OPCODE_WRITE)
        pending_writes++;
    endfunction

    function int in_pool();
      return pending.num();
    endfunction

    // A completion offered and not taken stays on the bus unchanged.
    function void cpl_sample(int step, bit cpl_valid, bit [CPL_W-1:0] data, bit taken);
      if (held_valid && (!cpl_valid || data != held_cpl))
        fail(step, "completion withdrawn or changed before it was taken");
      held_valid = cpl_valid && !taken;
      held_cpl = data;
      if (cpl_valid && taken)
        completion(step, data);
    endfunction

    function void completion(int step, bit [CPL_W-1:0] data);
      int status = int'(data[63:60]);
      int opcode = int'(data[59:56]);
      int tag = int'(data[55:40]);
      int cluster = int'(data[39:38]);
      int bank = int'(data[37:35]);
      bit inserted = data[34];
      int slot = int'(data[33:26]);
      int cpl_epoch = int'(data[25:23]);
      packet item;
      int first;
      string who;

      last_completed = null;
      if (!seq_of_tag.exists(tag)) begin
        fail(step, $sformatf("completion with unknown tag %0d (status %0d opcode %0d)", tag, status, opcode));
        return;
      end
      item = pending[seq_of_tag[tag]];
      who = $sformatf("packet %0d (tag %0d, opcode %0d)", item.seq, tag, item.opcode);
      if (data[22:0] != 0)
        fail(step, $sformatf("%s: reserved completion bits set", who));
      if (opcode != item.opcode)
        fail(step, $sformatf("%s: completion carries opcode %0d", who, opcode));
      if (!inserted && slot != 0)
        fail(step, $sformatf("%s: slot %0d returned with inserted 0", who, slot));

      // order against commits
      void'(pending.first(first));
      if (item.opcode == OPCODE_COMMIT && first != item.seq)
        fail(step, $sformatf("%s: commit completed before packet %0d ahead of it", who, first));
      if (item.opcode != OPCODE_COMMIT && commit_seqs.size() > 0 && commit_seqs[0] < item.seq)
        fail(step, $sformatf("%s: completed before the commit %0d ahead of it", who, commit_seqs[0]));

      if (item.opcode == OPCODE_COMMIT)
        complete_commit(step, item, status, cluster, bank, cpl_epoch, who);
      else if (item.opcode != OPCODE_WRITE) begin
        if (status != STATUS_BAD_OPCODE)
          fail(step, $sformatf("%s: status %0d, expected %0d (bad opcode)", who, status, STATUS_BAD_OPCODE));
      end
      else
        complete_write(step, item, status, cluster, bank, inserted, slot, cpl_epoch, who);

      pending.delete(item.seq);
      seq_of_tag.delete(tag);
      if (item.opcode == OPCODE_COMMIT)
        void'(commit_seqs.pop_front());
      if (item.opcode == OPCODE_WRITE)
        pending_writes--;
      last_completed = item;
      last_slot = slot;
    endfunction

    function void complete_commit(int step, packet item, int status, int cluster, int bank, int cpl_epoch, string who);
      int next = (epoch + 1) % EPOCHS;
      if (status != STATUS_DONE || cluster != 0 || bank != 0)
        fail(step, $sformatf("%s: commit completion status %0d cluster %0d bank %0d", who, status, cluster, bank));
      if (cpl_epoch != next)
        fail(step, $sformatf("%s: commit completion names epoch %0d, expected %0d", who, cpl_epoch, next));
      if (commits_done >= changes.size())
        fail(step, $sformatf("%s: commit completed before epoch_cur changed", who));
      if (commit_shown >= 0)
        fail(step, $sformatf("%s: commit completion offered at step %0d, but epoch_cur showed %0d from step %0d",
                             who, step, next, commit_shown));
      commit_shown = -1;

      close_window();
      commits_done++;
      epoch = next;
      valid[(epoch + 1) % EPOCHS] = valid[epoch];
      begin_step(step);
    endfunction

    function void complete_write(int step, packet item, int status, int cluster, int bank, bit inserted,
                                 int slot, int cpl_epoch, string who);
      int current = epoch;
      int next = (epoch + 1) % EPOCHS;
      bit old_valid;
      int c = item.cluster;
      int b = item.bank;

      if (cluster != item.cluster || bank != item.bank)
        fail(step, $sformatf("%s: completion names cluster %0d bank %0d, packet %0d %0d", who, cluster, bank, c, b));
      if (item.bank >= BANKS) begin
        if (status != STATUS_BAD_BANK || inserted)
          fail(step, $sformatf("%s: status %0d inserted %0d for bank %0d, expected status %0d",
                               who, status, inserted, b, STATUS_BAD_BANK));
        return;
      end
      write_completions++;

      if (item.insert && status == STATUS_NO_SLOT) begin
        no_slot_completions++;
        if (inserted)
          fail(step, $sformatf("%s: no-slot completion with inserted 1", who));
        if (free_slots[c][b] != 0)
          fail(step, $sformatf("%s: no-slot status while cluster %0d bank %0d has %0d free slots",
                               who, c, b, free_slots[c][b]));
        return;
      end
      if (status != STATUS_DONE) begin
        fail(step, $sformatf("%s: status %0d, expected %0d", who, status, STATUS_DONE));
        return;
      end
      if (cpl_epoch != next)
        fail(step, $sformatf("%s: completion names epoch %0d, expected %0d", who, cpl_epoch, next));
      if (inserted != item.insert)
        fail(step, $sformatf("%s: inserted %0d for a packet with insert %0d", who, inserted, item.insert));

      old_valid = item.supersede && valid[next][c][b][item.old_index];

      if (item.insert && inserted) begin
        byte state = slot_state[c][b][slot];
        if (valid[current][c][b][slot] || valid[next][c][b][slot])
          fail(step, $sformatf("%s: slot %0d of cluster %0d bank %0d handed out while valid in epoch %0d or %0d",
                               who, slot, c, b, current, next));
        else if (state == SLOT_HELD)
          fail(step, $sformatf("%s: slot %0d of cluster %0d bank %0d handed out while still allocated or live",
                               who, slot, c, b));
        if (state == SLOT_FREE)
          free_slots[c][b]--;
        slot_state[c][b][slot] = SLOT_HELD;
        entry[c][b][slot] = item.entry;
        valid[next][c][b][slot] = 1'b1;
      end

      if (old_valid) begin
        valid[next][c][b][item.old_index] = 1'b0;
        if (window_open && !valid[current][c][b][item.old_index]
            && slot_state[c][b][item.old_index] == SLOT_HELD)
          slot_state[c][b][item.old_index] = SLOT_UNSURE;
      end
    endfunction

    // LOOKUPS
    function void lookups(int step, bit [REQ_W-1:0] request [PORTS]);
      for (int p = 0; p < PORTS; p++) begin
        lookup q;
        if (!request[p][16])
          continue;
        q = new();
        q.step = step;
        q.port = p;
        q.cluster = int'(request[p][15:14]);
        q.bank = int'(request[p][13:11]);
        q.index = int'(request[p][10:3]);
        q.epoch = int'(request[p][2:0]);
        q.pin_epoch = pin_epoch;
        for (int lower = 0; lower < p; lower++)
          if (request[lower][16] && request[lower][15:11] == request[p][15:11])
            q.shadowed = 1'b1;
        waiting[p].push_back(q);
      end
    endfunction

    // 1 live, 0 not live, 2 either (cycles in which both answers are allowed)
    function int liveness(lookup q);
      epoch_change last;
      if (q.epoch == q.pin_epoch)
        return 1;
      foreach (changes[i])
        if (changes[i].step == q.step && changes[i].new_epoch == q.epoch)
          return 2;
      last = null;
      foreach (changes[i])
        if (changes[i].step < q.step)
          last = changes[i];
      if (last == null)
        return 0;
      if (last.old_epoch != q.epoch)
        return 0;
      if (last.live_until < 0 || q.step < last.live_until)
        return 1;
      if (last.dead_from >= 0 && q.step >= last.dead_from)
        return 0;
      return 2;
    endfunction

    function bit [RSP_W-1:0] miss();
      return {1'b1, 1'b0, {ENTRY_W{1'b0}}};
    endfunction

    function bit [RSP_W-1:0] table_answer(lookup q);
      if (q.shadowed || q.bank >= BANKS || !valid[q.epoch][q.cluster][q.bank][q.index])
        return miss();
      return {1'b1, 1'b1, entry[q.cluster][q.bank][q.index]};
    endfunction

    function bit [RSP_W-1:0] predict_fixed(lookup q);
      return liveness(q) == 1 ? table_answer(q) : miss();
    endfunction

    function void judge(lookup q);
      int live = liveness(q);
      bit [RSP_W-1:0] answer = table_answer(q);
      string where = $sformatf("port %0d request at step %0d (cluster %0d bank %0d index %0d epoch %0d)",
                               q.port, q.step, q.cluster, q.bank, q.index, q.epoch);
      checked_lookups++;
      if (q.shadowed) begin
        live = 1;
        where = {where, " behind a lower port"};
      end
      if (live == 2)
        either_lookups++;
      if (live == 1 && q.response != answer)
        fail(q.response_step, $sformatf("%s: expected %s, seen %s", where, describe(answer), describe(q.response)));
      else if (live == 0 && q.response != miss())
        fail(q.response_step, $sformatf("%s: epoch not live, expected a miss, seen %s", where, describe(q.response)));
      else if (live == 2 && q.response != miss() && q.response != answer)
        fail(q.response_step, $sformatf("%s: expected %s or a miss, seen %s", where, describe(answer), describe(q.response)));
      if (q.response[128]) begin
        hits++;
        hit_count[q.epoch][q.cluster][q.bank]++;
      end
    endfunction

    function string describe(bit [RSP_W-1:0] value);
      if (!value[129])
        return $sformatf("no response (%0h)", value);
      if (!value[128])
        return value[127:0] == 0 ? "a miss" : $sformatf("a miss with entry %0h", value[127:0]);
      return $sformatf("a hit with entry %0h", value[127:0]);
    endfunction

    function void flush_deferred(int step);
      while (deferred.size() > 0 && commits_done >= changes.size()) begin
        lookup q = deferred.pop_front();
        judge(q);
      end
    endfunction

    // A response is judged once the model holds every commit that the pin has shown.
    function void response(int step, int port, bit [RSP_W-1:0] value, bit reset_seen);
      lookup q = waiting[port].size() > 0 ? waiting[port][0] : null;
      if (reset_seen && value != 0)
        fail(step, $sformatf("port %0d response %0h while in reset", port, value));
      if (value[129]) begin
        int latency;
        if (q == null) begin
          fail(step, $sformatf("port %0d response with no request waiting: %s", port, describe(value)));
          return;
        end
        void'(waiting[port].pop_front());
        latency = step - q.step;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail(step, $sformatf("port %0d request at step %0d answered after %0d cycles", port, q.step, latency));
        q.response = value;
        q.response_step = step;
        if (q.disrupted) begin
          if (q.known && value != q.expected)
            fail(step, $sformatf("port %0d request at step %0d, cut by reset: expected %s or nothing, seen %s",
                                 port, q.step, describe(q.expected), describe(value)));
          return;
        end
        deferred.push_back(q);
        flush_deferred(step);
        return;
      end

      if (value != 0)
        fail(step, $sformatf("port %0d response not valid but not zero: %0h", port, value));
      if (q == null)
        return;
      if (step - q.step < LATENCY)
        return;
      if (q.disrupted) begin
        void'(waiting[port].pop_front());
        return;
      end
      if (!q.late_reported)
        fail(step, $sformatf("port %0d request at step %0d not answered after %0d cycles", port, q.step, LATENCY));
      q.late_reported = 1'b1;
      if (step - q.step > 2 * LATENCY)
        void'(waiting[port].pop_front());
    endfunction

    // FINAL CHECKS
    function void finish(int step);
      flush_deferred(step);
      if (deferred.size() > 0)
        fail(step, $sformatf("%0d responses never judged: the model is missing %0d commit completions",
                             deferred.size(), changes.size() - commits_done));
    endfunction

  endclass

endpackage
