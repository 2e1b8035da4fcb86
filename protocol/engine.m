const
  WORDS: 2;                   -- bitmap words of the one bank
  WORD_SLOTS: 2;
  WINDOW: 1;                  -- lookahead window, 4 in the design
  I_CYCLES: 2;
  DRAIN_MIN: 3;               -- S + 3 with S = 0
  DRAIN_MAX: 3;               -- R + S + 3, shortened
  WAIT_LIMIT: 12;             -- longest wait of the oldest packet
  COMPLETIONS: 4;
  COMPLETION_STALL: 2;        -- nothing is placed with fewer free entries
  READY_RUN: 0;               -- longest run with cfg_cpl_ready low

  -- FIXES
  -- Each is 1 as designed. Setting one to 0 brings back the hazard it closes.
  RETIRE_WAITS_FOR_ALLOCATION: 1;
  ALLOCATION_WAITS_FOR_RETIRE: 1;
  REFILL_EXCLUDES_RETIRE: 1;  -- no refill and retire of one word at once
  CACHE_WRITE_WAITS_FOR_REFILL: 1;
  NO_SLOT_COMPLETES: 1;
  SAME_SLOT_CLEAR_DROPPED: 1;

  SLOTS: WORDS * WORD_SLOTS;

  -- Planes are kept by role and shifted at a commit. The rotation of
  -- plane numbers is checked in the message model.
  CUR: 0;
  NEXT: 1;
  DRAIN: 2;

type
  plane_t: 0 .. 2;
  slot_t: 0 .. SLOTS - 1;
  word_t: 0 .. WORDS - 1;
  bit_t: 0 .. WORD_SLOTS - 1;
  table_t: array [slot_t] of boolean;
  word_set_t: array [bit_t] of boolean;

  command_t: enum { WRITE, COMMIT };
  config_t: record
    command: command_t;
    insert: boolean;
    supersede: boolean;
    old_index: slot_t;
  end;

  arrival_t: enum { NOTHING, INSERT, SUPERSEDE, REPLACE, COMMIT_ARRIVES };

  operation_t: record
    valid: boolean;
    copy: boolean;
    set_valid: boolean;
    set_slot: slot_t;
    clear_valid: boolean;
    clear_slot: slot_t;
  end;

  -- A retire read is issued at edge t, registered by the cluster at t + 1,
  -- answered from a cluster register at t + 2 and registered by the engine
  -- at t + 3. It is written into the cache or the bitmap from t + 4 on.
  retire_phase_t: enum { RETIRE_WAITING, RETIRE_ISSUED, RETIRE_CLUSTER,
                         RETIRE_ANSWERED, RETIRE_RETURNED, RETIRE_WRITTEN };

var
  -- SWITCH
  busy: boolean;              -- the bank has a lookup in the slot scheduled now
  busy_run: 0 .. I_CYCLES;
  ready_run: 0 .. READY_RUN;

  -- ENGINE
  window: array [0 .. WINDOW - 1] of config_t;
  queued: 0 .. WINDOW;
  wait: 0 .. WAIT_LIMIT;
  issue: operation_t;         -- edge 3 register
  drain_live: boolean;
  since_commit: 0 .. DRAIN_MAX;
  completions: 0 .. COMPLETIONS;

  -- ALLOCATION
  cache_valid: boolean;
  cache_word: word_t;
  cache: word_set_t;
  summary: array [word_t] of boolean;
  bitmap: table_t;
  refill_valid: boolean;
  refill_word: word_t;
  refill_data: word_set_t;

  -- RETIRE
  retiring: boolean;
  retire_phase: array [word_t] of retire_phase_t;
  retire_free: array [word_t] of word_set_t;

  -- CLUSTER
  operation: operation_t;     -- edge 4 register
  plane: array [plane_t] of table_t;

  -- REFERENCE
  table_cur: table_t;
  table_drain: table_t;
  table_next: table_t;

-- FUNCTIONS

function slot_of(w: word_t; b: bit_t): slot_t;
begin
  return w * WORD_SLOTS + b;
end;

function word_of(s: slot_t): word_t;
begin
  return s / WORD_SLOTS;
end;

function bit_of(s: slot_t): bit_t;
begin
  return s % WORD_SLOTS;
end;

function allocates(op: operation_t): boolean;
begin
  if !op.valid then
    return false;
  end;
  return op.set_valid;
end;

function allocates_slot(op: operation_t; s: slot_t): boolean;
begin
  if !allocates(op) then
    return false;
  end;
  return op.set_slot = s;
end;

function copying(op: operation_t): boolean;
begin
  if !op.valid then
    return false;
  end;
  return op.copy;
end;

-- Until its copy lands the next plane holds a released table, and the copy
-- source stands for it.
function in_use(s: slot_t): boolean;
begin
  if plane[CUR][s] then
    return true;
  end;
  if !copying(issue) & !copying(operation) & plane[NEXT][s] then
    return true;
  end;
  if drain_live & plane[DRAIN][s] then
    return true;
  end;
  return allocates_slot(issue, s) | allocates_slot(operation, s);
end;

function in_pool(s: slot_t): boolean;
var w: word_t;
begin
  w := word_of(s);
  if cache_valid & cache_word = w then
    return cache[bit_of(s)];
  end;
  if refill_valid & refill_word = w then
    return refill_data[bit_of(s)];
  end;
  return summary[w] & bitmap[s];
end;

function retire_in_flight(w: word_t): boolean;
begin
  if !retiring then
    return false;
  end;
  return retire_phase[w] != RETIRE_WAITING & retire_phase[w] != RETIRE_WRITTEN;
end;

function cache_empty(): boolean;
begin
  if !cache_valid then
    return true;
  end;
  return forall b: bit_t do !cache[b] end;
end;

function any_summary(): boolean;
begin
  return exists w: word_t do summary[w] end;
end;

function no_free_slot(): boolean;
begin
  return cache_empty() & !any_summary() & !refill_valid;
end;

function lowest_cached(): bit_t;
begin
  for b: bit_t do
    if cache[b] then
      return b;
    end;
  end;
  error "allocation from an empty cache";
end;

function retire_done(): boolean;
begin
  if !retiring then
    return true;
  end;
  return forall w: word_t do retire_phase[w] = RETIRE_WRITTEN end;
end;

-- A bitmap word is read only while its summary bit is set.
procedure forget_word(w: word_t);
begin
  for b: bit_t do
    undefine bitmap[slot_of(w, b)];
  end;
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

-- RESET

startstate "reset"
begin
  busy := false;
  busy_run := 0;
  ready_run := 0;

  undefine window;
  queued := 0;
  wait := 0;
  clear_operation(issue);
  drain_live := false;
  undefine since_commit;
  completions := 0;

  cache_valid := false;
  undefine cache_word;
  undefine cache;
  for w: word_t do
    summary[w] := true;
  end;
  refill_valid := false;
  undefine refill_word;
  undefine refill_data;

  retiring := false;
  undefine retire_phase;
  undefine retire_free;

  clear_operation(operation);
  for s: slot_t do
    bitmap[s] := true;
    for p: plane_t do
      plane[p][s] := false;
    end;
    table_cur[s] := false;
    table_next[s] := false;
  end;
  undefine plane[DRAIN];
  undefine table_drain;
end;

-- CLOCK

ruleset arrival: arrival_t; old_index: slot_t; next_busy: boolean;
        drain: boolean; ready: boolean do
  rule "clock edge"
    (old_index != 0 -> (arrival = SUPERSEDE | arrival = REPLACE))
    & (arrival != NOTHING -> queued < WINDOW)
    & (next_busy -> busy_run < I_CYCLES)
    & (!ready -> ready_run < READY_RUN)
    & (drain -> (drain_live & since_commit >= DRAIN_MIN))
    & ((drain_live & since_commit = DRAIN_MAX) -> drain)
  ==>
  var
    chosen: 0 .. WINDOW;      -- WINDOW when nothing is placed
    placed: boolean;
    barrier: boolean;
    allocated: boolean;
    committed: boolean;
    slot: slot_t;
    request: config_t;
    next_issue: operation_t;
    refill_start: boolean;
    refill_target: word_t;
    retire_start: boolean;
    retire_target: word_t;
    writer: 0 .. WORDS;       -- WORDS when no free set is written
    into_cache: boolean;
    written: word_set_t;
    answer: word_set_t;
    pool_before: table_t;
  begin
    for s: slot_t do
      pool_before[s] := in_pool(s);
    end;

    -- scheduler
    chosen := WINDOW;
    placed := false;
    allocated := false;
    committed := false;
    barrier := false;
    clear_operation(next_issue);
    if completions <= COMPLETIONS - COMPLETION_STALL then
      for i: 0 .. WINDOW - 1 do
        if chosen = WINDOW & !barrier & i < queued then
          if window[i].command = COMMIT then
            if i = 0 & !drain_live & retire_done() & !issue.valid & !operation.valid then
              chosen := i;
              committed := true;
            end;
            barrier := true;
          elsif window[i].insert then
            if NO_SLOT_COMPLETES = 1 & no_free_slot() then
              chosen := i;
            elsif !busy & !cache_empty() then
              if ALLOCATION_WAITS_FOR_RETIRE = 0 | !retire_in_flight(cache_word) then
                chosen := i;
                placed := true;
                allocated := true;
              end;
            end;
          elsif !busy then
            chosen := i;
            placed := true;
          end;
        end;
      end;
    end;

    if chosen < WINDOW then
      request := window[chosen];
      for i: 0 .. WINDOW - 1 do
        if i >= chosen & i + 1 < queued then
          window[i] := window[i + 1];
        end;
      end;
      queued := queued - 1;
      undefine window[queued];
      if completions = COMPLETIONS then
        error "completion buffer overflow";
      end;
      completions := completions + 1;
    end;

    if placed then
      next_issue.valid := true;
      next_issue.copy := false;
      next_issue.set_valid := allocated;
      if allocated then
        slot := slot_of(cache_word, lowest_cached());
        if in_use(slot) then
          error "slot allocated while in use";
        end;
        cache[bit_of(slot)] := false;
        next_issue.set_slot := slot;
      end;
      next_issue.clear_valid := request.supersede;
      if request.supersede then
        if allocated & request.old_index = slot & SAME_SLOT_CLEAR_DROPPED = 1 then
          next_issue.clear_valid := false;
        else
          next_issue.clear_slot := request.old_index;
        end;
        table_next[request.old_index] := false;
      end;
      if allocated then
        table_next[slot] := true;
      end;
    end;

    -- commit with its broadcast copy
    if committed then
      if plane[NEXT] != table_next then
        error "next plane incomplete at the commit";
      end;
      plane[DRAIN] := plane[CUR];
      plane[CUR] := plane[NEXT];
      undefine plane[NEXT];
      drain_live := true;
      since_commit := 0;
      table_drain := table_cur;
      table_cur := table_next;
      next_issue.valid := true;
      next_issue.copy := true;
      next_issue.set_valid := false;
      next_issue.clear_valid := false;
    elsif drain_live & !drain then
      since_commit := since_commit + 1;
    end;

    -- refill, first on the bitmap port
    -- The cache is tested after this cycle's allocation, so a refill starts
    -- in the cycle that takes the last cached slot.
    refill_start := false;
    if cache_empty() & !refill_valid then
      for w: word_t do
        if !refill_start & summary[w] then
          if REFILL_EXCLUDES_RETIRE = 0 | !retire_in_flight(w) then
            refill_start := true;
            refill_target := w;
          end;
        end;
      end;
    end;

    -- retire read
    retire_start := false;
    if retiring then
      for w: word_t do
        if !retire_start & retire_phase[w] = RETIRE_WAITING then
          retire_start := true;
          retire_target := w;
        end;
      end;
      if retire_start then
        if RETIRE_WAITS_FOR_ALLOCATION = 1 & (allocated | allocates(issue) | allocates(operation)) then
          retire_start := false;
        end;
        if REFILL_EXCLUDES_RETIRE = 1 then
          if refill_valid & refill_word = retire_target then
            retire_start := false;
          end;
          if refill_start & refill_target = retire_target then
            retire_start := false;
          end;
        end;
      end;
    end;

    -- free set into the cache or the bitmap
    -- The target is chosen before the edge. A free set for the cached word
    -- waits while a refill starts, because the refill empties the cache.
    writer := WORDS;
    into_cache := false;
    for w: word_t do
      if writer = WORDS & retiring then
        if retire_phase[w] = RETIRE_RETURNED then
          if cache_valid & cache_word = w then
            if CACHE_WRITE_WAITS_FOR_REFILL = 0 | !refill_start then
              writer := w;
              into_cache := true;
            end;
          elsif !refill_start then
            writer := w;
          end;
        end;
      end;
    end;

    -- cluster
    for w: word_t do
      if retiring then
        if retire_phase[w] = RETIRE_CLUSTER then
          for b: bit_t do
            answer[b] := !plane[CUR][slot_of(w, b)] & !plane[NEXT][slot_of(w, b)];
          end;
          retire_free[w] := answer;
        end;
      end;
    end;
    if operation.valid then
      if committed then
        error "operation lands across a commit";
      end;
      if operation.copy then
        plane[NEXT] := plane[CUR];
      else
        if operation.set_valid then
          if plane[CUR][operation.set_slot] | plane[NEXT][operation.set_slot] then
            error "set lands on a valid slot";
          end;
          if drain_live & plane[DRAIN][operation.set_slot] then
            error "set lands on a slot valid in the draining epoch";
          end;
          plane[NEXT][operation.set_slot] := true;
        end;
        if operation.clear_valid then
          plane[NEXT][operation.clear_slot] := false;
        end;
      end;
    end;
    operation := issue;
    issue := next_issue;

    -- allocation state
    if writer < WORDS then
      written := retire_free[writer];
      if into_cache then
        cache := written;
      else
        for b: bit_t do
          bitmap[slot_of(writer, b)] := retire_free[writer][b];
        end;
        summary[writer] := exists b: bit_t do retire_free[writer][b] end;
        if !summary[writer] then
          forget_word(writer);
        end;
      end;
      retire_phase[writer] := RETIRE_WRITTEN;
      undefine retire_free[writer];
    end;
    if refill_valid then
      cache_valid := true;
      cache_word := refill_word;
      cache := refill_data;
      refill_valid := false;
      undefine refill_word;
      undefine refill_data;
    end;
    if refill_start then
      refill_valid := true;
      refill_word := refill_target;
      for b: bit_t do
        refill_data[b] := bitmap[slot_of(refill_target, b)];
      end;
      summary[refill_target] := false;
      forget_word(refill_target);
      cache_valid := false;
      undefine cache_word;
      undefine cache;
    end;

    -- retire pipeline
    if retiring then
      for w: word_t do
        switch retire_phase[w]
          case RETIRE_ISSUED:
            retire_phase[w] := RETIRE_CLUSTER;
          case RETIRE_CLUSTER:
            retire_phase[w] := RETIRE_ANSWERED;
          case RETIRE_ANSWERED:
            retire_phase[w] := RETIRE_RETURNED;
        end;
      end;
      if retire_start then
        retire_phase[retire_target] := RETIRE_ISSUED;
      end;
      if retire_done() & !drain then
        retiring := false;
        undefine retire_phase;
        undefine retire_free;
      end;
    end;

    -- drain
    -- The drained plane is not read again until the next copy overwrites it.
    if drain then
      drain_live := false;
      undefine since_commit;
      undefine plane[DRAIN];
      undefine table_drain;
      retiring := true;
      for w: word_t do
        retire_phase[w] := RETIRE_WAITING;
      end;
      undefine retire_free;
    end;

    -- completions
    if ready & completions > 0 then
      completions := completions - 1;
    end;
    if ready then
      ready_run := 0;
    else
      ready_run := ready_run + 1;
    end;

    -- next packet
    if arrival != NOTHING then
      request.command := arrival = COMMIT_ARRIVES ? COMMIT : WRITE;
      request.insert := arrival = INSERT | arrival = REPLACE;
      request.supersede := arrival = SUPERSEDE | arrival = REPLACE;
      if request.supersede then
        request.old_index := old_index;
      else
        undefine request.old_index;
      end;
      if arrival = COMMIT_ARRIVES then
        undefine request.insert;
        undefine request.supersede;
      end;
      window[queued] := request;
      queued := queued + 1;
    end;

    -- progress
    if chosen = 0 | queued = 0 then
      wait := 0;
    elsif wait = WAIT_LIMIT then
      error "oldest packet waits past the limit";
    else
      wait := wait + 1;
    end;

    busy := next_busy;
    if next_busy then
      busy_run := busy_run + 1;
    else
      busy_run := 0;
    end;

    -- A written free set is in the pool, and a slot leaves the pool only
    -- by allocation.
    if writer < WORDS then
      for b: bit_t do
        if written[b] & !in_pool(slot_of(writer, b)) then
          error "free set written out of the pool";
        end;
      end;
    end;
    for s: slot_t do
      if pool_before[s] & !in_pool(s) then
        if !allocated | s != slot then
          error "slot lost from the pool";
        end;
      end;
    end;
  end;
end;

-- PROPERTIES

invariant "current plane holds the committed table"
  plane[CUR] = table_cur;

invariant "draining plane holds its table while live"
  drain_live -> plane[DRAIN] = table_drain;

invariant "next plane holds the batch once settled"
  (!issue.valid & !operation.valid) -> plane[NEXT] = table_next;

invariant "pool slots are unused"
  forall s: slot_t do
    in_pool(s) -> !in_use(s)
  end;

invariant "cached word is out of the summary"
  cache_valid -> !summary[cache_word];

invariant "refilled word is out of the summary"
  refill_valid -> (!summary[refill_word] & !cache_valid);
