-- SIZES
const
  DEPTH: 2;                       -- FIFO slots
  PACKETS: 2;                     -- packets accepted over a whole run

type
  id_t: 0..PACKETS - 1;
  count_t: 0..PACKETS;
  slot_t: 0..DEPTH - 1;
  pointer_t: 0..2 * DEPTH - 1;    -- binary or Gray value of a FIFO pointer
  kind_t: enum { POINT, READ, COMMAND };
  send_t: enum { NONE, SEND_POINT, SEND_READ, SEND_COMMAND };
  lane_t: enum { LANE_STAY, LANE_DROP, LANE_RECORD };
  fab_state_t: enum { F_RUN, F_STOP, F_CLEAR, F_HOLD, F_RELEASE };
  out_t: enum { OUT_EMPTY, OUT_RECORD, OUT_RESPONSE };

  packet_t: record
    kind: kind_t;
    id: id_t;
  end;

  -- port reset in one domain, asserted at once and released through two flops
  chain_t: record
    sync1: boolean;
    sync2: boolean;
  end;

var
  -- PORT RESETS
  core_port: boolean;             -- core_rst_n asserted
  fab_port: boolean;              -- fab_rst_n asserted

  -- FAB DOMAIN
  fab_fab: chain_t;
  fab_core: chain_t;
  fab_both: chain_t;              -- both port resets, which preset the handshake
  fab_state: fab_state_t;
  ack_sync1: boolean;
  ack_sync2: boolean;
  open_sync1: boolean;
  open_sync2: boolean;
  rptr_sync1: pointer_t;
  rptr_sync2: pointer_t;
  pin_valid: boolean;
  pin: packet_t;
  ready_q: boolean;
  wbin: pointer_t;
  wgray: pointer_t;
  slot: array [slot_t] of packet_t;

  -- CORE DOMAIN
  core_core: chain_t;
  core_fab: chain_t;
  core_both: chain_t;
  req_sync1: boolean;
  req_sync2: boolean;
  wptr_sync1: pointer_t;
  wptr_sync2: pointer_t;
  hold: boolean;                  -- core_fab_rst
  pending: boolean;
  core_rst: boolean;
  open_q: boolean;
  map_ready: boolean;
  rbin: pointer_t;
  rgray: pointer_t;
  dec_valid: boolean;
  dec: packet_t;
  idle_q: boolean;
  lane_valid: boolean;            -- a point in hash, fold, the lane queue or a lane
  lane_id: id_t;
  rsp_valid: boolean;
  rsp_id: id_t;
  out: out_t;
  out_id: id_t;

  -- METASTABILITY
  -- A source that changed at its own latest edge may be sampled late by the
  -- next edge of the other clock. Reset chains are sampled without it.
  fresh_req: boolean;
  fresh_wptr: pointer_t;          -- bits of wgray that changed
  fresh_rptr: pointer_t;

  -- CHECKER
  power_up: boolean;              -- first reset, held until both domains are in reset
  next_id: count_t;               -- id of the next accepted packet
  expected: count_t;              -- id the core must read next
  lost_below: count_t;            -- packets below this id were flushed
  unanswered: 0..2;               -- reads taken by regs and not yet answered
  unanswered_id: array [0..1] of id_t;
  last_response: count_t;         -- id of the latest response out, PACKETS for none

-- FUNCTIONS
function gray(value: pointer_t): pointer_t;
begin
  return value ^ (value >> 1);
end;

function binary(value: pointer_t): pointer_t;
var result: pointer_t;
begin
  result := value;
  if (value >> 1) % 2 = 1 then
    result := value ^ 1;
  end;
  return result;
end;

-- sample a Gray pointer, taking the old value of every late and fresh bit
function sample(old: pointer_t; source: pointer_t; fresh: pointer_t; late: pointer_t): pointer_t;
var result: pointer_t;
var weight: 0..2 * DEPTH;
var bit: 0..1;
begin
  result := 0;
  weight := 1;
  for i: 0..1 do
    if (fresh >> i) % 2 = 1 & (late >> i) % 2 = 1 then
      bit := (old >> i) % 2;
    else
      bit := (source >> i) % 2;
    end;
    result := result + bit * weight;
    weight := weight * 2;
  end;
  return result;
end;

function fresh_bits(before: pointer_t; after: pointer_t): pointer_t;
begin
  return before ^ after;
end;

-- every late bit is a fresh bit
function subset(late: pointer_t; fresh: pointer_t): boolean;
begin
  for i: 0..1 do
    if (late >> i) % 2 = 1 & (fresh >> i) % 2 = 0 then
      return false;
    end;
  end;
  return true;
end;

function is_barrier(kind: kind_t): boolean;
begin
  return kind = READ | kind = COMMAND;
end;

function fab_request(): boolean;
begin
  return fab_state = F_STOP | fab_state = F_CLEAR | fab_state = F_HOLD;
end;

function fab_rst(): boolean;
begin
  return fab_state = F_CLEAR | fab_state = F_HOLD | fab_state = F_RELEASE;
end;

function fab_core_rst(): boolean;
begin
  return fab_fab.sync2 | fab_core.sync2 | fab_state != F_RUN;
end;

function in_ready(): boolean;
begin
  return ready_q & !fab_core_rst();
end;

function points_idle(): boolean;
begin
  return !lane_valid & out = OUT_EMPTY;
end;

-- one edge of a chain, port asserted means the asynchronous set is held
procedure chain_edge(var chain: chain_t; port: boolean);
begin
  chain.sync2 := chain.sync1;
  chain.sync1 := port;
end;

procedure chain_set(var chain: chain_t);
begin
  chain.sync1 := true;
  chain.sync2 := true;
end;

procedure clear_slots();
begin
  for s: slot_t do
    undefine slot[s];
  end;
end;

-- FAB CLOCK EDGE
ruleset send: send_t; late: pointer_t do
rule "fab_clk edge"
  (send = NONE | (in_ready() & next_id < PACKETS))
  & subset(late, fresh_rptr)
==>
var
  any: boolean;
  preset: boolean;
  ack: boolean;
  ready: boolean;
  stopped: boolean;
  clearing: boolean;
  next_state: fab_state_t;
  next_pin_valid: boolean;
  next_pin: packet_t;
  next_wbin: pointer_t;
  next_ready: boolean;
  used: 0..4 * DEPTH;
  new_wgray: pointer_t;
begin
  -- values of this cycle
  any := fab_fab.sync2 | fab_core.sync2;
  preset := fab_both.sync2;
  ack := ack_sync2;
  ready := in_ready();
  stopped := fab_core_rst();
  clearing := fab_rst();

  -- handshake state
  next_state := fab_state;
  switch fab_state
  case F_RUN:
    if ack then
      assert power_up "fab side got an acknowledge it did not request";
    end;
    if any then
      next_state := F_STOP;
    end;
  case F_STOP:
    if ack then
      next_state := F_CLEAR;
    end;
  case F_CLEAR:
    if !ack then
      assert power_up "acknowledge fell while the write side was clearing";
    end;
    next_state := F_HOLD;
  case F_HOLD:
    if !ack then
      assert power_up "acknowledge fell while the fab side held its request";
    end;
    if !any then
      next_state := F_RELEASE;
    end;
  case F_RELEASE:
    if !ack then
      if any then
        next_state := F_STOP;
      else
        next_state := F_RUN;
      end;
    end;
  end;

  -- port transfer
  next_pin_valid := false;
  undefine next_pin;
  if send != NONE then
    if core_rst | hold | fab_state != F_RUN then
      error "a transfer was accepted while the logic behind it was in reset";
    end;
    next_pin_valid := true;
    switch send
    case SEND_POINT: next_pin.kind := POINT;
    case SEND_READ: next_pin.kind := READ;
    case SEND_COMMAND: next_pin.kind := COMMAND;
    end;
    next_pin.id := next_id;
    next_id := next_id + 1;
  end;

  -- FIFO write and room
  next_wbin := wbin;
  if clearing then
    next_wbin := 0;
    next_pin_valid := false;
    undefine next_pin;
    clear_slots();
    lost_below := next_id;
  elsif pin_valid then
    if !isundefined(slot[wbin % DEPTH].id) then
      error "FIFO overflow";
    end;
    slot[wbin % DEPTH] := pin;
    next_wbin := (wbin + 1) % (2 * DEPTH);
  end;

  used := (wbin + 2 * DEPTH - binary(rptr_sync2)) % (2 * DEPTH);
  if pin_valid then
    used := used + 1;
  end;
  if ready then
    used := used + 1;
  end;
  next_ready := used < DEPTH & open_sync2 & !clearing;

  -- synchronizers into fab_clk
  ack_sync2 := ack_sync1;
  ack_sync1 := hold;
  if preset then
    ack_sync1 := true;
    ack_sync2 := true;
  end;
  open_sync2 := open_sync1;
  open_sync1 := open_q;
  rptr_sync2 := rptr_sync1;
  rptr_sync1 := sample(rptr_sync1, rgray, fresh_rptr, late);
  fresh_rptr := 0;
  chain_edge(fab_fab, fab_port);
  chain_edge(fab_core, core_port);
  chain_edge(fab_both, fab_port & core_port);

  -- both resets preset the sequence while they are asserted
  if preset then
    next_state := F_STOP;
  end;

  -- registers
  fresh_req := fab_request() != (next_state = F_STOP | next_state = F_CLEAR | next_state = F_HOLD);
  fab_state := next_state;
  pin_valid := next_pin_valid;
  undefine pin;
  if next_pin_valid then
    pin := next_pin;
  end;
  ready_q := next_ready;
  wbin := next_wbin;
  new_wgray := gray(next_wbin);
  fresh_wptr := fresh_bits(wgray, new_wgray);
  wgray := new_wgray;
end;
end;

-- CORE CLOCK EDGE
ruleset late: pointer_t; late_req: boolean; response_ready: boolean; lane_act: lane_t;
        clear_done: boolean do
rule "core_clk edge"
  subset(late, fresh_wptr) & (!late_req | fresh_req)
  & (!response_ready | out != OUT_EMPTY)
  & (lane_act != LANE_RECORD | out = OUT_EMPTY | response_ready)
  & (lane_act = LANE_STAY | lane_valid)
  & (!clear_done | !map_ready & !core_rst)
==>
var
  request: boolean;
  next_hold: boolean;
  next_pending: boolean;
  empty: boolean;
  taken: boolean;
  read: boolean;
  next_dec_valid: boolean;
  next_dec: packet_t;
  next_lane_valid: boolean;
  next_lane_id: id_t;
  next_out: out_t;
  next_out_id: id_t;
  next_rsp_valid: boolean;
  next_rsp_id: id_t;
  next_map_ready: boolean;
  next_idle: boolean;
  next_open: boolean;
  next_rbin: pointer_t;
  packet: packet_t;
  new_rgray: pointer_t;
begin
  -- reset handshake
  request := req_sync2;
  if !hold then
    next_hold := request;
  else
    next_hold := request | core_core.sync2 | core_fab.sync2;
  end;
  next_pending := core_core.sync2 | (pending & !(hold & !next_hold));

  -- both resets preset a core reset in progress
  if core_both.sync2 then
    next_hold := true;
    next_pending := true;
  end;

  -- output port
  next_out := out;
  if out != OUT_EMPTY then
    next_out_id := out_id;
  end;
  if response_ready then
    if out = OUT_RESPONSE then
      if unanswered = 0 then
        error "response without a read";
      end;
      if out_id != unanswered_id[0] then
        error "responses out of order";
      end;
      undefine unanswered_id[0];
      if unanswered = 2 then
        unanswered_id[0] := unanswered_id[1];
      end;
      undefine unanswered_id[1];
      unanswered := unanswered - 1;
      last_response := out_id;
    elsif out = OUT_RECORD then
      if last_response != PACKETS & out_id < last_response then
        error "record of an earlier point left after a later read response";
      end;
    end;
    next_out := OUT_EMPTY;
    undefine next_out_id;
  end;

  -- drain, a record goes ahead of a response
  next_lane_valid := lane_valid;
  if lane_valid then
    next_lane_id := lane_id;
  end;
  next_rsp_valid := rsp_valid;
  if rsp_valid then
    next_rsp_id := rsp_id;
  end;
  if lane_act = LANE_DROP then
    next_lane_valid := false;
    undefine next_lane_id;
  elsif lane_act = LANE_RECORD & next_out = OUT_EMPTY then
    next_out := OUT_RECORD;
    next_out_id := lane_id;
    next_lane_valid := false;
    undefine next_lane_id;
  elsif rsp_valid & next_out = OUT_EMPTY then
    next_out := OUT_RESPONSE;
    next_out_id := rsp_id;
    next_rsp_valid := false;
    undefine next_rsp_id;
  end;

  next_map_ready := map_ready | clear_done;

  -- decode and barrier
  next_dec_valid := dec_valid;
  if dec_valid then
    next_dec := dec;
  end;
  taken := false;
  if dec_valid then
    switch dec.kind
    case POINT:
      if !next_lane_valid then
        next_lane_valid := true;
        next_lane_id := dec.id;
        taken := true;
      end;
    else
      if idle_q & !rsp_valid then
        if lane_valid | out = OUT_RECORD then
          error "barrier acted before the earlier points had drained";
        end;
        if dec.kind = READ then
          if unanswered = 2 then
            error "third read outstanding";
          end;
          unanswered_id[unanswered] := dec.id;
          unanswered := unanswered + 1;
          next_rsp_valid := true;
          next_rsp_id := dec.id;
        end;
        taken := true;
      end;
    end;
  end;
  if taken then
    next_dec_valid := false;
    undefine next_dec;
  end;
  next_idle := false;
  if dec_valid & !taken then
    next_idle := is_barrier(dec.kind) & points_idle();
  end;

  -- FIFO read
  empty := rgray = wptr_sync2 | hold | core_rst;
  read := !empty & !next_dec_valid;
  next_rbin := rbin;
  if read then
    if isundefined(slot[rbin % DEPTH].id) then
      error "read of a FIFO slot that holds no packet";
    end;
    packet := slot[rbin % DEPTH];
    if !(packet.id = expected | expected < lost_below & packet.id = lost_below) then
      error "packet read twice, out of order or stale";
    end;
    expected := packet.id + 1;
    undefine slot[rbin % DEPTH];
    next_dec_valid := true;
    next_dec := packet;
    next_rbin := (rbin + 1) % (2 * DEPTH);
  end;
  if hold | core_rst then
    next_rbin := 0;
  end;

  next_open := map_ready & !hold & !core_rst;

  -- core reset clears every unit
  if core_rst then
    next_dec_valid := false;
    undefine next_dec;
    next_idle := false;
    next_lane_valid := false;
    undefine next_lane_id;
    next_rsp_valid := false;
    undefine next_rsp_id;
    next_out := OUT_EMPTY;
    undefine next_out_id;
    next_map_ready := false;
    unanswered := 0;
    undefine unanswered_id;
  end;

  -- synchronizers into core_clk
  req_sync2 := req_sync1;
  if !late_req then
    req_sync1 := fab_request();
  end;
  if core_both.sync2 then
    req_sync1 := true;
    req_sync2 := true;
  end;
  wptr_sync2 := wptr_sync1;
  wptr_sync1 := sample(wptr_sync1, wgray, fresh_wptr, late);
  fresh_req := false;
  fresh_wptr := 0;
  chain_edge(core_core, core_port);
  chain_edge(core_fab, fab_port);
  chain_edge(core_both, fab_port & core_port);

  -- registers
  hold := next_hold;
  pending := next_pending;
  core_rst := next_hold & next_pending;
  open_q := next_open;
  map_ready := next_map_ready;
  dec_valid := next_dec_valid;
  undefine dec;
  if next_dec_valid then
    dec := next_dec;
  end;
  idle_q := next_idle;
  lane_valid := next_lane_valid;
  undefine lane_id;
  if next_lane_valid then
    lane_id := next_lane_id;
  end;
  rsp_valid := next_rsp_valid;
  undefine rsp_id;
  if next_rsp_valid then
    rsp_id := next_rsp_id;
  end;
  out := next_out;
  undefine out_id;
  if next_out != OUT_EMPTY then
    out_id := next_out_id;
  end;
  rbin := next_rbin;
  new_rgray := gray(next_rbin);
  fresh_rptr := fresh_bits(rgray, new_rgray);
  rgray := new_rgray;
end;
end;

-- PORT RESETS
-- Both resets together preset the handshake in both domains at once.
procedure preset_both();
begin
  chain_set(fab_both);
  chain_set(core_both);
  ack_sync1 := true;
  ack_sync2 := true;
  req_sync1 := true;
  req_sync2 := true;
  fab_state := F_STOP;
  hold := true;
  pending := true;
  core_rst := true;
end;

rule "core_rst_n falls" !core_port ==>
begin
  core_port := true;
  chain_set(core_core);
  chain_set(fab_core);
  if fab_port then
    preset_both();
  end;
end;

rule "core_rst_n rises" core_port & !power_up ==>
begin
  core_port := false;
end;

rule "fab_rst_n falls" !fab_port ==>
begin
  fab_port := true;
  chain_set(fab_fab);
  chain_set(core_fab);
  if core_port then
    preset_both();
  end;
end;

rule "fab_rst_n rises" fab_port & !power_up ==>
begin
  fab_port := false;
end;

-- POWER UP
rule "power-up reset complete"
  power_up & fab_state = F_STOP & core_rst & ack_sync1 = hold & ack_sync2 = hold
  & req_sync1 = fab_request() & req_sync2 = fab_request()
==>
begin
  power_up := false;
end;

-- Both port resets are asserted, which presets the handshake on both sides
-- and its synchronizers. The first reset is held until both domains are in
-- reset, later ones for any time.
startstate "power up"
begin
  core_port := true;
  fab_port := true;
  chain_set(fab_fab);
  chain_set(fab_core);
  chain_set(core_core);
  chain_set(core_fab);
  chain_set(fab_both);
  chain_set(core_both);

  fab_state := F_STOP;
  ack_sync1 := true;
  ack_sync2 := true;
  open_sync1 := false;
  open_sync2 := false;
  rptr_sync1 := 0;
  rptr_sync2 := 0;
  pin_valid := false;
  undefine pin;
  ready_q := false;
  wbin := 0;
  wgray := 0;
  clear_slots();

  req_sync1 := true;
  req_sync2 := true;
  wptr_sync1 := 0;
  wptr_sync2 := 0;
  hold := true;
  pending := true;
  core_rst := true;
  open_q := false;
  map_ready := false;
  rbin := 0;
  rgray := 0;
  dec_valid := false;
  undefine dec;
  idle_q := false;
  lane_valid := false;
  undefine lane_id;
  rsp_valid := false;
  undefine rsp_id;
  out := OUT_EMPTY;
  undefine out_id;

  fresh_req := false;
  fresh_wptr := 0;
  fresh_rptr := 0;

  power_up := true;
  next_id := 0;
  expected := 0;
  lost_below := 0;
  unanswered := 0;
  undefine unanswered_id;
  last_response := PACKETS;
end;

-- PROPERTIES
invariant "core reset only behind a closed port"
  !power_up & core_rst -> !in_ready() & fab_state != F_RUN;

invariant "write side cleared only while the core does not read"
  !power_up & fab_rst() & fab_state != F_RELEASE -> hold;

liveness "returns to idle"
  fab_state = F_RUN & !hold & !pin_valid & !dec_valid & points_idle() & !rsp_valid;
