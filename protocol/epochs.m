const
  EPOCHS: 4;                  -- epoch values, 8 in the design
  WORDS: 1;                   -- bitmap words of the one bank
  WORD_SLOTS: 1;
  PACKETS: 2;                 -- packets in the switch pipeline
  STAGING: 1;                 -- staging buffer
  OPERATIONS: 2;              -- write operations on their way to the bank
  S_CYCLES: 0;
  R_CYCLES: 4;
  DRAIN_MARGIN: 3;            -- drain no earlier than S + DRAIN_MARGIN after the commit
  TRUST_DELAY: R_CYCLES;      -- a count cleared this long after reset is trusted

  -- FIXES
  -- Each is 1 as designed. Setting one to 0 brings back the hazard it closes.
  TRUST_RULE: 1;              -- counts cleared too soon after reset are not trusted
  BROADCAST_COPY: 1;          -- the plane copy travels with the commit
  RETIRE_WAITS_FOR_ALLOCATION: 1;
  ALLOCATION_WAITS_FOR_RETIRE: 1;
  SAME_SLOT_CLEAR_DROPPED: 1; -- no clear of the slot that the same write sets

  SLOTS: WORDS * WORD_SLOTS;
  COMMIT_LIMIT: R_CYCLES + S_CYCLES + DRAIN_MARGIN;

type
  epoch_t: 0 .. EPOCHS - 1;
  plane_t: 0 .. 2;
  slot_t: 0 .. SLOTS - 1;
  word_t: 0 .. WORDS - 1;
  bit_t: 0 .. WORD_SLOTS - 1;
  packet_id_t: 0 .. PACKETS - 1;
  table_t: array [slot_t] of boolean;
  word_set_t: array [bit_t] of boolean;

  packet_t: record
    active: boolean;          -- between its start and end strobes
    epoch: epoch_t;
    age: 0 .. R_CYCLES;
    fresh: boolean;           -- started after the last reset
  end;

  strobe_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  command_t: enum { WRITE, COMMIT };
  config_t: record
    command: command_t;
    insert: boolean;
    supersede: boolean;
    old_index: slot_t;
  end;

  operation_kind_t: enum { PLANE_WRITE, PLANE_COPY };
  operation_t: record
    kind: operation_kind_t;
    plane: plane_t;
    source: plane_t;
    set_valid: boolean;
    set_slot: slot_t;
    clear_valid: boolean;
    clear_slot: slot_t;
  end;

  retire_state_t: enum { RETIRE_IDLE, RETIRE_ISSUE, RETIRE_READ, RETIRE_RETURN };

var
  -- SWITCH
  packet: array [packet_id_t] of packet_t;

  -- EPOCH TRACKER
  start_reg: strobe_t;
  end_reg: strobe_t;
  count: array [epoch_t] of 0 .. PACKETS;
  trusted: array [epoch_t] of boolean;
  since_commit: 0 .. COMMIT_LIMIT;
  since_reset: 0 .. TRUST_DELAY;

  -- ENGINE
  epoch_cur: epoch_t;
  plane_cur: plane_t;
  plane_next: plane_t;
  plane_drain: plane_t;
  drain_live: boolean;
  staging: array [0 .. STAGING - 1] of config_t;
  staged: 0 .. STAGING;
  operation: array [0 .. OPERATIONS - 1] of operation_t;
  in_flight: 0 .. OPERATIONS;
  copy_pending: boolean;
  retire: retire_state_t;
  retire_word: word_t;
  retire_free: word_set_t;
  bitmap: table_t;

  -- CLUSTER
  plane: array [plane_t] of table_t;

  -- REFERENCE
  table_cur: table_t;
  table_drain: table_t;
  table_next: table_t;
  copied: boolean;            -- the next plane has received its copy

-- FUNCTIONS

function previous(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

function following(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCHS;
end;

function word_of(s: slot_t): word_t;
begin
  return s / WORD_SLOTS;
end;

function live(e: epoch_t): boolean;
begin
  return e = epoch_cur | (drain_live & e = previous(epoch_cur));
end;

function allocation_in_flight(): boolean;
begin
  for i: 0 .. OPERATIONS - 1 do
    if i < in_flight then
      if operation[i].kind = PLANE_WRITE then
        if operation[i].set_valid then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Before its copy lands the next plane holds a released table, and the
-- copy source stands for it.
function in_use(s: slot_t): boolean;
begin
  if plane[plane_cur][s] then
    return true;
  end;
  if copied & plane[plane_next][s] then
    return true;
  end;
  if drain_live & plane[plane_drain][s] then
    return true;
  end;
  for i: 0 .. OPERATIONS - 1 do
    if i < in_flight then
      if operation[i].kind = PLANE_WRITE then
        if operation[i].set_valid then
          if operation[i].set_slot = s then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function stampable(e: epoch_t): boolean;
begin
  if e = epoch_cur then
    return true;
  end;
  if isundefined(since_commit) then
    return false;
  end;
  return since_commit <= S_CYCLES & e = previous(epoch_cur);
end;

function retiring(w: word_t): boolean;
begin
  if retire = RETIRE_READ | retire = RETIRE_RETURN then
    return retire_word = w;
  end;
  return false;
end;

function head_is(command: command_t): boolean;
begin
  if staged = 0 then
    return false;
  end;
  return staging[0].command = command;
end;

function has_free_slot(): boolean;
begin
  return exists s: slot_t do bitmap[s] end;
end;

function insert_ready(idle: boolean): boolean;
begin
  if !head_is(WRITE) then
    return false;
  end;
  if !staging[0].insert | !idle | in_flight = OPERATIONS then
    return false;
  end;
  if BROADCAST_COPY = 0 & copy_pending then
    return false;
  end;
  return exists s: slot_t do
    bitmap[s] & (ALLOCATION_WAITS_FOR_RETIRE = 0 | !retiring(word_of(s)))
  end;
end;

function slot_choice(idle: boolean; slot: slot_t): boolean;
begin
  if insert_ready(idle) then
    return bitmap[slot] & (ALLOCATION_WAITS_FOR_RETIRE = 0 | !retiring(word_of(slot)));
  end;
  return slot = 0;
end;

function first_idle(): packet_id_t;
begin
  for p: packet_id_t do
    if !packet[p].active then
      return p;
    end;
  end;
  error "no idle packet";
end;

-- A packet at its residence limit leaves first, so the single end strobe
-- never has two packets that must use it in one cycle.
function leavable(p: packet_id_t): boolean;
begin
  if !packet[p].active then
    return false;
  end;
  return forall q: packet_id_t do
    (q != p & packet[q].active) -> packet[q].age < R_CYCLES
  end;
end;

procedure release_packet(p: packet_id_t);
begin
  packet[p].active := false;
  undefine packet[p].epoch;
  undefine packet[p].age;
  undefine packet[p].fresh;
end;

-- With the broadcast copy the drained plane is not read again until the
-- copy overwrites it.
procedure forget_drained();
begin
  if BROADCAST_COPY = 1 then
    undefine plane[plane_drain];
  end;
  undefine table_drain;
end;

procedure clear_strobe(var strobe: strobe_t);
begin
  strobe.valid := false;
  undefine strobe.epoch;
end;

procedure pop_staging();
begin
  for i: 0 .. STAGING - 1 do
    if i + 1 < staged then
      staging[i] := staging[i + 1];
    end;
  end;
  staged := staged - 1;
  undefine staging[staged];
end;

procedure push_operation(op: operation_t);
begin
  operation[in_flight] := op;
  in_flight := in_flight + 1;
end;

procedure push_copy();
var op: operation_t;
begin
  undefine op;
  op.kind := PLANE_COPY;
  op.plane := plane_next;
  op.source := plane_cur;
  op.set_valid := false;
  op.clear_valid := false;
  push_operation(op);
end;

-- RESET

procedure reset_engine();
begin
  clear_strobe(start_reg);
  clear_strobe(end_reg);
  for e: epoch_t do
    count[e] := 0;
    trusted[e] := false;
  end;
  undefine since_commit;
  since_reset := 0;

  epoch_cur := 0;
  plane_cur := 0;
  plane_next := 1;
  plane_drain := 2;
  drain_live := false;
  undefine staging;
  staged := 0;
  undefine operation;
  in_flight := 0;
  copy_pending := false;
  retire := RETIRE_IDLE;
  undefine retire_word;
  undefine retire_free;

  for s: slot_t do
    bitmap[s] := true;
    for p: plane_t do
      plane[p][s] := false;
    end;
    table_cur[s] := false;
    table_next[s] := false;
  end;
  forget_drained();
  copied := true;
end;

startstate "reset"
begin
  for p: packet_id_t do
    release_packet(p);
  end;
  reset_engine();
end;

-- SWITCH

ruleset insert: boolean; supersede: boolean; old_index: slot_t do
  rule "write sent"
    staged < STAGING & (insert | supersede) & (supersede | old_index = 0)
  ==>
  var request: config_t;
  begin
    request.command := WRITE;
    request.insert := insert;
    request.supersede := supersede;
    if supersede then
      request.old_index := old_index;
    else
      undefine request.old_index;
    end;
    staging[staged] := request;
    staged := staged + 1;
  end;
end;

rule "commit sent"
  staged < STAGING
==>
var request: config_t;
begin
  undefine request;
  request.command := COMMIT;
  staging[staged] := request;
  staged := staged + 1;
end;

-- EPOCH TRACKER

procedure count_start(e: epoch_t);
begin
  if !live(e) then
    error "start strobe counted for an epoch that is not live";
  end;
  if count[e] < PACKETS then
    count[e] := count[e] + 1;
  end;
end;

procedure count_end(e: epoch_t);
begin
  if count[e] = 0 then
    if trusted[e] then
      error "end strobe against a trusted count of zero";
    end;
  else
    count[e] := count[e] - 1;
  end;
end;

-- LOOKUPS

procedure lookup(e: epoch_t);
begin
  if e = epoch_cur then
    if plane[plane_cur] != table_cur then
      error "lookup in the current epoch sees another table";
    end;
  elsif drain_live & e = previous(epoch_cur) then
    if plane[plane_drain] != table_drain then
      error "lookup in the draining epoch sees another table";
    end;
  else
    error "lookup of a packet in flight finds its epoch retired";
  end;
end;

-- CLUSTER

procedure land(op: operation_t);
begin
  if op.plane != plane_next then
    error "operation lands outside the next plane";
  end;
  if op.kind = PLANE_COPY then
    if op.source != plane_cur then
      error "copy lands from a plane that is no longer current";
    end;
    plane[op.plane] := plane[op.source];
    copied := true;
  else
    if op.set_valid then
      if plane[plane_cur][op.set_slot] | plane[plane_next][op.set_slot] then
        error "set lands on a valid slot";
      end;
      if drain_live & plane[plane_drain][op.set_slot] then
        error "set lands on a slot valid in the draining epoch";
      end;
      plane[op.plane][op.set_slot] := true;
    end;
    if op.clear_valid then
      plane[op.plane][op.clear_slot] := false;
    end;
  end;
end;

procedure land_oldest();
var op: operation_t;
begin
  op := operation[0];
  for i: 0 .. OPERATIONS - 1 do
    if i + 1 < in_flight then
      operation[i] := operation[i + 1];
    end;
  end;
  in_flight := in_flight - 1;
  undefine operation[in_flight];
  land(op);
end;

-- ENGINE

procedure place(insert: boolean; s: slot_t);
var
  request: config_t;
  op: operation_t;
begin
  request := staging[0];
  undefine op;
  op.kind := PLANE_WRITE;
  op.plane := plane_next;
  op.set_valid := insert;
  if insert then
    if in_use(s) then
      error "slot allocated while in use";
    end;
    bitmap[s] := false;
    op.set_slot := s;
  end;
  op.clear_valid := request.supersede;
  if request.supersede then
    if insert & request.old_index = s & SAME_SLOT_CLEAR_DROPPED = 1 then
      op.clear_valid := false;
    else
      op.clear_slot := request.old_index;
    end;
  end;

  -- committed meaning: supersede, then insert
  if request.supersede then
    table_next[request.old_index] := false;
  end;
  if insert then
    table_next[s] := true;
  end;

  push_operation(op);
  pop_staging();
end;

procedure commit();
var released: plane_t;
begin
  if !copied then
    error "commit published before its plane copy";
  end;
  if plane[plane_next] != table_next then
    error "next plane incomplete at the commit";
  end;

  released := plane_drain;
  plane_drain := plane_cur;
  plane_cur := plane_next;
  plane_next := released;
  epoch_cur := following(epoch_cur);
  drain_live := true;
  since_commit := 0;

  table_drain := table_cur;
  table_cur := table_next;
  copied := false;
  if BROADCAST_COPY = 1 then
    push_copy();
  else
    copy_pending := true;
  end;
  pop_staging();
end;

-- CLOCK

-- Decisions read the state before the edge. The delays of operations,
-- retire messages and bank copies, and the idle slots of the bank, are
-- chosen freely at each edge.
ruleset enter: 0 .. EPOCHS; leave: 0 .. PACKETS; idle: boolean;
        deliver: boolean; answer: boolean; bank_copy: boolean; slot: slot_t do
  rule "clock edge"
    (deliver -> in_flight > 0)
    & (answer -> (retire = RETIRE_READ | retire = RETIRE_RETURN))
    & (bank_copy -> (copy_pending & idle & in_flight < OPERATIONS))
    & (leave < PACKETS -> leavable(leave))
    & (enter < EPOCHS -> (stampable(enter) & exists p: packet_id_t do !packet[p].active end))
    & forall p: packet_id_t do
        (packet[p].active & packet[p].age = R_CYCLES) -> leave = p
      end
    & slot_choice(idle, slot)
  ==>
  var
    drained: boolean;
    committed: boolean;
    allocated: boolean;
    sample: word_set_t;
    old: epoch_t;
    was_in_flight: 0 .. OPERATIONS;
    was_allocating: boolean;
    was_retire: retire_state_t;
    entrant: packet_id_t;
  begin
    was_in_flight := in_flight;
    was_allocating := allocation_in_flight();
    was_retire := retire;

    -- switch
    if enter < EPOCHS then
      entrant := first_idle();
      packet[entrant].active := true;
      packet[entrant].epoch := enter;
      packet[entrant].age := 0;
      packet[entrant].fresh := true;
    end;

    -- drain decision on the registered count
    -- The broadcast copy lands two cycles after the commit and the drain
    -- comes S + 3 cycles after it at the earliest, so the drain here waits
    -- for the copy instead of modelling both latencies.
    drained := false;
    if drain_live & (BROADCAST_COPY = 0 | copied) then
      old := previous(epoch_cur);
      if since_commit >= S_CYCLES + DRAIN_MARGIN & count[old] = 0 then
        if trusted[old] | since_commit >= COMMIT_LIMIT then
          drained := true;
        end;
      end;
    end;

    -- retire sample from the planes before the edge
    if answer & retire = RETIRE_READ then
      for b: bit_t do
        sample[b] := !plane[plane_cur][retire_word * WORD_SLOTS + b]
                     & !plane[plane_next][retire_word * WORD_SLOTS + b];
      end;
    end;

    -- scheduler
    committed := false;
    allocated := false;
    if head_is(WRITE) then
      if staging[0].insert then
        if insert_ready(idle) then
          place(true, slot);
          allocated := true;
        elsif !has_free_slot() then
          -- completes with status 1
          pop_staging();
        end;
      elsif idle & was_in_flight < OPERATIONS & (BROADCAST_COPY = 1 | !copy_pending) then
        place(false, 0);
      end;
    elsif head_is(COMMIT) then
      if !drain_live & retire = RETIRE_IDLE & was_in_flight = 0 then
        commit();
        committed := true;
      end;
    end;
    if bank_copy & !committed then
      push_copy();
      copy_pending := false;
    end;

    -- cluster
    if deliver then
      land_oldest();
    end;

    -- retire
    if was_retire = RETIRE_ISSUE then
      if RETIRE_WAITS_FOR_ALLOCATION = 0 | (!was_allocating & !allocated) then
        retire := RETIRE_READ;
      end;
    elsif answer & was_retire = RETIRE_READ then
      retire_free := sample;
      retire := RETIRE_RETURN;
    elsif answer & was_retire = RETIRE_RETURN then
      for b: bit_t do
        bitmap[retire_word * WORD_SLOTS + b] := retire_free[b];
      end;
      undefine retire_free;
      if retire_word = WORDS - 1 then
        retire := RETIRE_IDLE;
        undefine retire_word;
      else
        retire_word := retire_word + 1;
        retire := RETIRE_ISSUE;
      end;
    end;
    if drained then
      drain_live := false;
      undefine since_commit;
      forget_drained();
      retire := RETIRE_ISSUE;
      retire_word := 0;
    elsif !committed & !isundefined(since_commit) then
      if since_commit < COMMIT_LIMIT then
        since_commit := since_commit + 1;
      end;
    end;

    -- counts, then the clear of a commit, which wins
    if start_reg.valid then
      count_start(start_reg.epoch);
    end;
    if end_reg.valid then
      count_end(end_reg.epoch);
    end;
    if committed then
      count[following(epoch_cur)] := 0;
      trusted[following(epoch_cur)] := TRUST_RULE = 0 | since_reset >= TRUST_DELAY;
    end;
    clear_strobe(start_reg);
    if enter < EPOCHS then
      start_reg.valid := true;
      start_reg.epoch := enter;
    end;
    clear_strobe(end_reg);
    if leave < PACKETS then
      end_reg.valid := true;
      end_reg.epoch := packet[leave].epoch;
    end;
    if since_reset < TRUST_DELAY then
      since_reset := since_reset + 1;
    end;

    -- lookups sampled at this edge, then the packets move on
    for p: packet_id_t do
      if packet[p].active then
        if packet[p].fresh then
          lookup(packet[p].epoch);
        end;
        if p = leave then
          release_packet(p);
        elsif !(enter < EPOCHS & p = entrant) then
          packet[p].age := packet[p].age + 1;
        end;
      end;
    end;
  end;
end;

-- Reset for one edge. The switch runs on, so its packets in flight lose
-- their counts. A packet at its residence limit leaves before.
rule "reset edge"
  forall p: packet_id_t do
      !(packet[p].active & packet[p].age = R_CYCLES)
    end
==>
begin
  reset_engine();
  for p: packet_id_t do
    if packet[p].active then
      packet[p].fresh := false;
      packet[p].age := packet[p].age + 1;
    end;
  end;
end;

-- PROPERTIES

invariant "current plane holds the committed table"
  plane[plane_cur] = table_cur;

invariant "draining plane holds its table while live"
  drain_live -> plane[plane_drain] = table_drain;

invariant "next plane holds the batch once settled"
  (in_flight = 0 & copied) -> plane[plane_next] = table_next;

invariant "free slots are unused"
  forall s: slot_t do
    bitmap[s] -> !in_use(s)
  end;

