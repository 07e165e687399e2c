const
  BANKS: 2;
  INDICES: 3;
  TAGS: 2;
  STAMPS: 4;                       -- 2-bit stamp and epoch
  COUNT_MAX: 2;                    -- count saturates here
  QUEUE_DEPTH: 1;                  -- lane queue, and the credits at reset
  POINTS: 3;                       -- points in one run
  DEPTH: 7;                        -- issue history and forwarded copies
  STAGES: 8;                       -- tracking stages e0 to e7
  SWEEP_END: 2 * (INDICES - 1) + 9;
  CLEAR_END: INDICES + 2;

type
  bank_t: scalarset(BANKS);
  index_t: 0..INDICES-1;
  tag_t: scalarset(TAGS);
  stamp_t: 0..STAMPS-1;
  count_t: 0..COUNT_MAX;
  queue_t: 0..QUEUE_DEPTH;
  source_t: 0..DEPTH;              -- 0 the SRAM word, d the copy of the issue d cycles back
  stage_t: 0..STAGES-1;
  copy_t: 0..DEPTH-1;              -- 0 the fold register, j shadow j
  command_t: 0..3;
  maint_t: enum {IDLE, CLEARING, SWEEPING};
  timer_t: 0..SWEEP_END;
  flight_t: 0..5;
  budget_t: 0..POINTS;

  entry_t: record
    valid: boolean;
    tag: tag_t;
    stamp: stamp_t;
    count: count_t;
  end;

  point_t: record
    valid: boolean;
    fold: boolean;
    associate: boolean;
    bank: bank_t;
    index: index_t;
    tag: tag_t;
  end;

  slot_t: record
    valid: boolean;                -- a point holds the slot
    history: boolean;              -- its set takes part in the issue compare
    fold: boolean;
    associate: boolean;
    bank: bank_t;
    index: index_t;
    tag: tag_t;
    source: source_t;
    reads: boolean;
    expect: entry_t;               -- reference entry after this point
    writes: boolean;               -- known from e4
    job: boolean;                  -- known from e4
  end;

  port_t: record
    read: boolean;                 -- address register
    read_index: index_t;
    out_valid: boolean;            -- SRAM output after a read
    out_index: index_t;
    out: entry_t;
    captured: boolean;             -- capture register
    capture_index: index_t;
    capture: entry_t;
    pending: boolean;              -- write register
    held: boolean;
    write_index: index_t;
    write: entry_t;
  end;

  sweep_t: record
    valid: boolean;
    index: index_t;
    kill: array [bank_t] of boolean;
  end;

var
  -- ISSUE
  waiting: point_t;
  slot: array [stage_t] of slot_t;
  credits: queue_t;

  -- DATA PATH
  port: array [bank_t] of port_t;
  sram: array [bank_t] of array [index_t] of entry_t;
  merge: entry_t;
  result: array [copy_t] of entry_t;
  live: array [copy_t] of boolean;   -- valid bits of the fold register and shadows
  bus_valid: array [bank_t] of boolean;
  bus_index: index_t;
  bus_entry: entry_t;

  -- MAINTENANCE
  maint: maint_t;
  timer: timer_t;
  clear_request: boolean;
  sweep_request: boolean;
  sweep_stage: array [3..4] of sweep_t;
  map_ready: boolean;
  points_left: budget_t;
  clears_left: 0..1;
  barriers_left: 0..1;             -- one sweep or one lowering of the age limit
  bank_stalls: 0..2;               -- cycles in a row lost to bank stalls
  epoch: stamp_t;
  age_limit: stamp_t;

  -- LANE QUEUE AND REFERENCE
  queued: queue_t;
  reference: array [bank_t] of array [index_t] of entry_t;

-- FUNCTIONS

function aged(e: entry_t; now: stamp_t; limit: stamp_t): boolean;
begin
  if !e.valid then
    return false;
  endif;
  return (now + STAMPS - e.stamp) % STAMPS > limit;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.tag = b.tag & a.stamp = b.stamp & a.count = b.count;
end;

procedure invalidate(var e: entry_t);
begin
  e.valid := false;
  undefine e.tag;
  undefine e.stamp;
  undefine e.count;
end;

-- One point applied to an entry, used by the reference and by the loop
procedure apply(p_fold: boolean; p_associate: boolean; p_tag: tag_t; now: stamp_t;
                limit: stamp_t; var e: entry_t; var writes: boolean; var job: boolean);
var
  hit: boolean;
begin
  hit := e.valid;
  if hit then
    hit := e.tag = p_tag;
  endif;
  writes := false;
  job := false;
  if p_fold then
    if hit then
      e.stamp := now;
      if e.count < COUNT_MAX then
        e.count := e.count + 1;
      endif;
      writes := true;
      job := p_associate;
    elsif !e.valid | aged(e, now, limit) then
      e.valid := true;
      e.tag := p_tag;
      e.stamp := now;
      e.count := 1;
      writes := true;
      job := p_associate;
    endif;
  else
    job := p_associate & hit;
  endif;
end;

function busy(): boolean;
begin
  return exists k: stage_t do slot[k].valid end;
end;

function associates_in_flight(): flight_t;
var
  n: flight_t;
begin
  n := 0;
  for k := 0 to 4 do
    if slot[k].valid then
      if slot[k].associate then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure empty_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
  s.history := false;
end;

-- CLOCK CYCLE

procedure cycle(incoming: point_t; pop: boolean; command: command_t)
var
  stall_held: boolean;
  stall_second: boolean;
  stall_credit: boolean;
  issue: boolean;
  accessed: boolean;
  source: source_t;
  start: boolean;
  entry: entry_t;
  writes: boolean;
  job: boolean;
  ref_writes: boolean;
  ref_job: boolean;
  refund: boolean;
  popped: boolean;
  next_slot: array [stage_t] of slot_t;
  next_port: array [bank_t] of port_t;
  next_result: array [copy_t] of entry_t;
  next_live: array [copy_t] of boolean;
  next_merge: entry_t;
  sweep_read: boolean;
  sweep_index: index_t;
  kill: sweep_t;
  bus_load: boolean;
begin
  -- ISSUE STALLS
  stall_held := false;
  stall_second := false;
  stall_credit := false;
  if waiting.valid then
    if slot[6].valid & slot[0].valid then
      stall_held := slot[6].writes & slot[6].bank = waiting.bank
                    & slot[0].reads & slot[0].bank = waiting.bank;
    endif;
    if slot[5].valid & slot[4].valid then
      stall_second := slot[5].writes & slot[5].bank = waiting.bank
                      & slot[4].writes & slot[4].bank = waiting.bank
                      & slot[5].index != slot[4].index;
    endif;
    stall_credit := waiting.associate & credits = 0;
  endif;
  issue := waiting.valid & map_ready & maint = IDLE & !clear_request & !sweep_request
           & !stall_held & !stall_second & !stall_credit;
  accessed := issue & (waiting.fold | waiting.associate);
  if stall_held | stall_second then
    assert bank_stalls < 2 "deadlock: a point stalled on its bank three cycles in a row";
    bank_stalls := bank_stalls + 1;
  else
    bank_stalls := 0;
  endif;

  -- HISTORY COMPARE
  source := 0;
  if accessed then
    for d := DEPTH to 1 by -1 do
      if slot[d-1].history then
        if slot[d-1].bank = waiting.bank & slot[d-1].index = waiting.index then
          source := d;
        endif;
      endif;
    endfor;
  endif;

  -- MAINTENANCE START
  start := maint = IDLE & (clear_request | sweep_request) & !busy();

  -- LOOP, E3 TO E4
  undefine next_result;
  for j: copy_t do
    next_live[j] := false;
  endfor;
  writes := false;
  job := false;
  if slot[3].valid then
    if slot[3].source = 0 then
      entry := merge;
    else
      assert live[slot[3].source - 1] "forwarded copy missing";
      entry := result[slot[3].source - 1];
    endif;
    apply(slot[3].fold, slot[3].associate, slot[3].tag, epoch, age_limit, entry, writes, job);
    assert same(entry, slot[3].expect) "data: loop result differs from the reference";
    next_result[0] := entry;
    next_live[0] := slot[3].history;
  endif;
  for j := 1 to DEPTH-1 do
    if live[j-1] then
      next_result[j] := result[j-1];
      next_live[j] := true;
    endif;
  endfor;
  if start then
    for j: copy_t do
      next_live[j] := false;
    endfor;
    undefine next_result;
  endif;

  -- SLOTS
  for k := STAGES-1 to 1 by -1 do
    next_slot[k] := slot[k-1];
  endfor;
  empty_slot(next_slot[0]);
  if accessed then
    next_slot[0].valid := true;
    next_slot[0].history := true;
    next_slot[0].fold := waiting.fold;
    next_slot[0].associate := waiting.associate;
    next_slot[0].bank := waiting.bank;
    next_slot[0].index := waiting.index;
    next_slot[0].tag := waiting.tag;
    next_slot[0].source := source;
    next_slot[0].reads := source = 0;
  endif;
  if slot[3].valid then
    next_slot[4].writes := writes;
    next_slot[4].job := job;
    undefine next_slot[4].fold;
    undefine next_slot[4].tag;
    undefine next_slot[4].source;
    undefine next_slot[4].reads;
    undefine next_slot[4].expect;
  endif;
  if slot[4].valid then
    undefine next_slot[5].associate;
    undefine next_slot[5].job;
  endif;
  next_slot[7].history := false;
  if slot[6].valid then
    undefine next_slot[7].bank;
    undefine next_slot[7].index;
    undefine next_slot[7].writes;
  endif;
  if start then
    for k: stage_t do
      next_slot[k].history := false;
    endfor;
  endif;

  -- REFERENCE, IN ISSUE ORDER
  if accessed then
    entry := reference[waiting.bank][waiting.index];
    apply(waiting.fold, waiting.associate, waiting.tag, epoch, age_limit, entry,
          ref_writes, ref_job);
    reference[waiting.bank][waiting.index] := entry;
    next_slot[0].expect := entry;
  endif;

  -- SWEEP READS AND AGE TEST
  sweep_read := maint = SWEEPING & timer % 2 = 0 & timer <= 2 * (INDICES - 1);
  sweep_index := 0;
  if sweep_read then
    sweep_index := timer / 2;
  endif;
  undefine kill;
  kill.valid := false;
  if maint = SWEEPING & exists b: bank_t do port[b].captured end then
    kill.valid := true;
    for b: bank_t do
      assert port[b].captured "sweep read lost";
      kill.index := port[b].capture_index;
      kill.kill[b] := aged(port[b].capture, epoch, age_limit);
    endfor;
  endif;

  -- MERGE REGISTER, E3
  undefine next_merge;
  if slot[2].valid then
    if slot[2].reads then
      assert port[slot[2].bank].captured "capture missing";
      for b: bank_t do
        assert b = slot[2].bank | !port[b].captured "two banks captured";
      endfor;
      next_merge := port[slot[2].bank].capture;
    endif;
  endif;

  -- BANK PORTS AND SRAM
  for b: bank_t do
    next_port[b] := port[b];

    next_port[b].captured := port[b].out_valid;
    undefine next_port[b].capture;
    undefine next_port[b].capture_index;
    if port[b].out_valid then
      next_port[b].capture := port[b].out;
      next_port[b].capture_index := port[b].out_index;
    endif;

    next_port[b].out_valid := port[b].read;
    undefine next_port[b].out;
    undefine next_port[b].out_index;
    if port[b].read then
      next_port[b].out := sram[b][port[b].read_index];
      next_port[b].out_index := port[b].read_index;
    elsif port[b].pending then
      sram[b][port[b].write_index] := port[b].write;
      next_port[b].pending := false;
      next_port[b].held := false;
      undefine next_port[b].write_index;
      undefine next_port[b].write;
    endif;
    if port[b].pending & port[b].read then
      assert !port[b].held "write held twice";
      next_port[b].held := true;
    endif;

    if bus_valid[b] then
      if port[b].pending & port[b].read then
        assert port[b].write_index = bus_index "ownership: held write overwritten by another set";
      endif;
      next_port[b].pending := true;
      next_port[b].held := false;
      next_port[b].write_index := bus_index;
      next_port[b].write := bus_entry;
    endif;

    next_port[b].read := false;
    undefine next_port[b].read_index;
    if accessed & source = 0 & waiting.bank = b then
      next_port[b].read := true;
      next_port[b].read_index := waiting.index;
    endif;
    if sweep_read then
      next_port[b].read := true;
      next_port[b].read_index := sweep_index;
    endif;
  endfor;

  -- WRITE BUS, E5
  bus_load := false;
  for b: bank_t do
    bus_valid[b] := false;
  endfor;
  if slot[4].valid then
    if slot[4].writes then
      bus_valid[slot[4].bank] := true;
      bus_index := slot[4].index;
      bus_entry := result[0];
      bus_load := true;
    endif;
  endif;
  if maint = CLEARING & timer < INDICES then
    for b: bank_t do
      bus_valid[b] := true;
    endfor;
    bus_index := timer;
    invalidate(bus_entry);
    bus_load := true;
  endif;
  if sweep_stage[4].valid then
    for b: bank_t do
      bus_valid[b] := sweep_stage[4].kill[b];
    endfor;
    bus_index := sweep_stage[4].index;
    invalidate(bus_entry);
    bus_load := true;
  endif;
  if !bus_load then
    undefine bus_index;
    undefine bus_entry;
  endif;
  sweep_stage[4] := sweep_stage[3];
  sweep_stage[3] := kill;

  -- LANE QUEUE AND CREDITS
  refund := false;
  popped := pop & queued > 0;
  if popped then
    queued := queued - 1;
  endif;
  if slot[4].valid then
    refund := slot[4].associate & !slot[4].job;
    if slot[4].job then
      assert queued < QUEUE_DEPTH | popped "lane queue overflow";
      queued := queued + 1;
    endif;
  endif;
  credits := credits + (popped ? 1 : 0) + (refund ? 1 : 0)
             - ((accessed & waiting.associate) ? 1 : 0);

  -- MAINTENANCE
  if maint = CLEARING & timer = CLEAR_END | maint = SWEEPING & timer = SWEEP_END then
    for b: bank_t do
      assert !port[b].pending & !bus_valid[b] "maintenance ended with a write pending";
    endfor;
    if maint = CLEARING then
      map_ready := true;
    endif;
    maint := IDLE;
    undefine timer;
  elsif maint != IDLE then
    timer := timer + 1;
  endif;
  if start then
    timer := 0;
    if clear_request then
      maint := CLEARING;
      for b: bank_t do
        for i: index_t do
          invalidate(reference[b][i]);
        endfor;
      endfor;
    else
      maint := SWEEPING;
      for b: bank_t do
        for i: index_t do
          if aged(reference[b][i], epoch, age_limit) then
            invalidate(reference[b][i]);
          endif;
        endfor;
      endfor;
    endif;
    clear_request := false;
    sweep_request := false;
  endif;
  if command = 1 then
    clear_request := true;
  elsif command = 2 then
    sweep_request := true;
    epoch := (epoch + 1) % STAMPS;
  elsif command = 3 then
    age_limit := age_limit - 1;
  endif;

  -- REGISTERS
  slot := next_slot;
  port := next_port;
  result := next_result;
  live := next_live;
  merge := next_merge;

  -- INPUT, HELD UNTIL TAKEN
  if issue | !waiting.valid then
    waiting := incoming;
    if incoming.valid then
      points_left := points_left - 1;
    endif;
  endif;
  if command = 1 then
    clears_left := clears_left - 1;
  elsif command >= 2 then
    barriers_left := barriers_left - 1;
  endif;
end;

-- the epoch and the age limit change only behind a barrier, with fold empty
function allowed(command: command_t): boolean;
begin
  switch command
  case 1:
    return clears_left > 0 & map_ready;
  case 2:
    return barriers_left > 0 & !busy() & !waiting.valid & maint = IDLE & map_ready
           & !clear_request & !sweep_request;
  case 3:
    return barriers_left > 0 & age_limit > 0 & !busy() & !waiting.valid & maint = IDLE
           & map_ready & !clear_request & !sweep_request;
  else
    return true;
  endswitch;
end;

-- ONE CLOCK CYCLE

ruleset
  pop: boolean;
  command: command_t
do
  rule "no point"
    allowed(command) & (!pop | queued > 0)
  ==>
  var
    incoming: point_t;
  begin
    undefine incoming;
    incoming.valid := false;
    cycle(incoming, pop, command);
  end;

  ruleset
    kind: 1..3;
    bank: bank_t;
    index: index_t;
    tag: tag_t
  do
    rule "point"
      -- ingest takes no packet before the post-reset clear has finished
      points_left > 0 & map_ready & allowed(command) & (!pop | queued > 0)
    ==>
    var
      incoming: point_t;
    begin
      incoming.valid := true;
      incoming.fold := kind != 2;
      incoming.associate := kind != 1;
      incoming.bank := bank;
      incoming.index := index;
      incoming.tag := tag;
      cycle(incoming, pop, command);
    end;
  end;
end;

-- RESET

startstate "reset"
begin
  undefine waiting;
  waiting.valid := false;
  for k: stage_t do
    empty_slot(slot[k]);
  endfor;
  credits := QUEUE_DEPTH;
  queued := 0;

  -- the SRAM powers up with stale valid entries
  for b: bank_t do
    undefine port[b];
    port[b].read := false;
    port[b].out_valid := false;
    port[b].captured := false;
    port[b].pending := false;
    port[b].held := false;
    for i: index_t do
      sram[b][i].valid := true;
      undefine sram[b][i].tag;
      sram[b][i].stamp := 0;
      sram[b][i].count := 1;
      invalidate(reference[b][i]);
    endfor;
    bus_valid[b] := false;
  endfor;
  undefine bus_index;
  undefine bus_entry;
  undefine merge;
  undefine result;
  for j: copy_t do
    live[j] := false;
  endfor;

  -- post-reset clear
  maint := CLEARING;
  timer := 0;
  clear_request := false;
  sweep_request := false;
  for s := 3 to 4 do
    undefine sweep_stage[s];
    sweep_stage[s].valid := false;
  endfor;
  map_ready := false;
  epoch := 0;
  age_limit := 1;
  points_left := POINTS;
  clears_left := 1;
  barriers_left := 1;
  bank_stalls := 0;
end;

-- PROPERTIES

invariant "data: the SRAM equals the reference when fold is empty"
  (maint != IDLE | busy() | clear_request | sweep_request | !map_ready)
  | forall b: bank_t do forall i: index_t do same(sram[b][i], reference[b][i]) end end;

invariant "credits: free entries less associating points in flight"
  credits + queued + associates_in_flight() = QUEUE_DEPTH;

invariant "no stamp wraps"
  forall b: bank_t do forall i: index_t do
    !reference[b][i].valid | (epoch + STAMPS - reference[b][i].stamp) % STAMPS <= 2
  end end;
