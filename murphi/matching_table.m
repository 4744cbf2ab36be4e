const
  MT_DEPTH: 3;                          -- 4 to 16 in the design
  IB_DEPTH: 3;                          -- input buffer from the switch
  OQ_DEPTH: 3;                          -- 8 in the design, one more than the pick-to-result cycles
  EX_LATENCY: 2;                        -- pick to output queue, 7 in the design
  NSLOT: 4;
  NTAG: 16;
  WMAX: 16;
  PAIR_WINDOW: 2;                       -- W x (two-input slots) = MT_DEPTH - 1
  PEER_WINDOW: 3;                       -- one above the program rule, held by the reserved entry
  CHAIN_WINDOW: 9;                      -- MT_DEPTH + OQ_DEPTH + IB_DEPTH
  LOOP_WINDOW: 1;                       -- TAGINC waits for its own iteration to retire
  LOOP_FANOUT_WINDOW: 2;                -- past the program rule at every W, one token runs the loop
  FANOUT_WINDOW: 9;                     -- MT_DEPTH + OQ_DEPTH + IB_DEPTH
  TWO_OWN_WINDOW: 2;                    -- one above the program rule (design review, O1)
  OWN_CHAIN_WINDOW: 2;                  -- W x (two-own slots) = MT_DEPTH - 1
  TAGINC_LOAD_WINDOW: 1;                -- W x (two-input slots) + TAGINC slots = MT_DEPTH - 1
  WRAP_WINDOW: 16;                      -- one-input slots only
  DEST_WINDOW: 2;
  DEST_PAIR_WINDOW: 1;                  -- W x (two-input plus two-own slots) = MT_DEPTH - 1
  KEEP_ENTRY: 1;                        -- 1: one entry kept free while own results are pending
  HOLD_ENTRY: 1;                        -- 1: a slot sending both results here holds a second entry
  DEST_AT_PICK: 1;                      -- 1: DEST read at the pick and carried, 0: read at the result

type
  slot_t: 0..NSLOT-1;
  operand_t: 0..1;                      -- 0 is A
  tag_t: 0..NTAG-1;                     -- counted from the oldest unretired iteration
  window_t: 1..WMAX;
  issue_t: 0..WMAX;
  feeder_t: 0..1;
  ib_count_t: 0..IB_DEPTH;
  ib_index_t: 0..IB_DEPTH-1;
  mt_count_t: 0..MT_DEPTH;
  mt_index_t: 0..MT_DEPTH-1;
  oq_count_t: 0..OQ_DEPTH;
  oq_index_t: 0..OQ_DEPTH-1;
  ex_index_t: 0..EX_LATENCY-1;
  program_t: enum { PAIR, PAIR_PEER, CHAIN, CHAIN_PEER, LOOP, LOOP_RETIRE_FIRST, LOOP_FANOUT, FANOUT, FANOUT_PEER, FANOUT_PAIR,
              TWO_OWN, OWN_CHAIN, TAGINC_LOAD, LOOP_WRAP, DEST_ADD, DEST_DROP, DEST_DROP_PAIR };
  kind_t: enum { ONE_INPUT, TWO_INPUT, TAGINC };
  route_t: enum { NONE, LOCAL, RETIRE, AWAY, LOAD };
  port_t: enum { SWITCH_PORT, PARTNER_PORT };

  token_t: record
    slot: slot_t;
    operand: operand_t;
    tag: tag_t;
  end;

  entry_t: record
    slot: slot_t;
    tag: tag_t;
    a: boolean;                         -- present bits
    b: boolean;
    held: boolean;                      -- second entry held since allocation
  end;

  result_t: record
    slot: slot_t;                       -- producing slot, selects the destinations
    tag: tag_t;                         -- TAGINC has already added one
  end;

  dest_t: record
    route: route_t;
    slot: slot_t;
    operand: operand_t;
  end;
  dests_t: array [0..1] of dest_t;

  feed_t: record
    enabled: boolean;
    once: boolean;                      -- issues iteration 0 only, a loop makes the rest
    port: port_t;
    slot: slot_t;
    operand: operand_t;
  end;

const
  PROGRAM: PAIR;                        -- one program per run, set by scripts/run_models.sh

var
  -- PROGRAM
  program: program_t;
  window: window_t;
  kind: array [slot_t] of kind_t;
  dest: array [slot_t] of dests_t;
  feed: array [feeder_t] of feed_t;
  has_loads: boolean;
  rewritten: boolean;                   -- the one DEST write has been made
  load_slot: slot_t;                    -- load data destination
  load_operand: operand_t;

  -- FEEDERS AND ITERATION WINDOW
  issued: array [feeder_t] of issue_t;  -- next iteration, counted from the oldest
  marked: array [0..WMAX-1] of boolean; -- retire token has arrived
  away: array [0..WMAX-1] of boolean;   -- switch result has left, FANOUT, TWO_OWN and OWN_CHAIN
  requested: array [0..WMAX-1] of boolean;  -- load address has reached the memory unit
  returned: array [0..WMAX-1] of boolean;   -- its data has entered the array
  retired_last: boolean;                -- ghost for the liveness check

  -- PARTNER PE QUEUE HEAD
  peer_vld: boolean;
  peer: token_t;
  prefer_peer: boolean;

  -- INPUT BUFFER
  ib: array [ib_index_t] of token_t;
  ib_count: ib_count_t;

  -- MATCHING TABLE, in allocation order
  mt: array [mt_index_t] of entry_t;
  mt_count: mt_count_t;
  reserved: mt_count_t;                 -- free entries held for own results

  -- EXECUTE
  ex_vld: array [ex_index_t] of boolean;
  ex: array [ex_index_t] of result_t;
  ex_dest: array [ex_index_t] of dests_t;  -- DEST at the pick

  -- OUTPUT QUEUE
  oq: array [oq_index_t] of result_t;
  oq_count: oq_count_t;
  oq_dest: array [oq_index_t] of dests_t;  -- DEST of the result
  head_sent0: boolean;                  -- dest0 of the head has left

  -- OWN QUEUE, results for this PE's own table
  lq: array [oq_index_t] of result_t;
  lq_count: oq_count_t;
  lq_dest: array [oq_index_t] of dests_t;
  lq_sent0: boolean;

-- HELPERS

function one_input(s: slot_t): boolean;
begin
  return kind[s] != TWO_INPUT;
end;

-- The new iteration t + 1 must be admitted. Written as ((t - oldest) mod 16) + 1 < W the
-- test is the same except for a TAGINC whose own iteration has already retired, which it
-- would block for good.
-- The bound stops at NTAG - 1, because at NTAG every distance would be below it
function admitted(t: tag_t): boolean;
begin
  if window < NTAG - 1 then
    return (t + 1) % NTAG < window;
  end;
  return (t + 1) % NTAG < NTAG - 1;
end;

function in_flight(): 0..EX_LATENCY;
var
  n: 0..EX_LATENCY;
begin
  n := 0;
  for i: ex_index_t do
    if ex_vld[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function to_switch(r: route_t): boolean;
begin
  return r = RETIRE | r = AWAY | r = LOAD;
end;

-- Load data returns in iteration order, so only the oldest load without data can return.
function next_load(): 0..WMAX;
begin
  for i: 0..WMAX-1 do
    if !returned[i] then
      if requested[i] then
        return i;
      else
        return WMAX;
      end;
    end;
  end;
  return WMAX;
end;

-- The output queue sends the switch destinations of a result, the own queue the others.
function head_dest(): dest_t;
begin
  if to_switch(oq_dest[0][0].route) & !head_sent0 then
    return oq_dest[0][0];
  else
    return oq_dest[0][1];
  end;
end;

function own_head_dest(): dest_t;
begin
  if lq_dest[0][0].route = LOCAL & !lq_sent0 then
    return lq_dest[0][0];
  else
    return lq_dest[0][1];
  end;
end;

function own_head_last(): boolean;
begin
  return lq_sent0 | lq_dest[0][0].route != LOCAL | lq_dest[0][1].route != LOCAL;
end;

function has_away(d: dests_t): boolean;
begin
  return to_switch(d[0].route) | to_switch(d[1].route);
end;

-- Destinations that return to this PE
function own_count(d: dests_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for k: 0..1 do
    if d[k].route = LOCAL then
      n := n + 1;
    end;
  end;
  return n;
end;

-- DEST that the result of an operation in execute will follow
function ex_dests(i: ex_index_t): dests_t;
begin
  if DEST_AT_PICK = 1 then
    return ex_dest[i];
  end;
  return dest[ex[i].slot];
end;

function own_in_flight(): 0..EX_LATENCY;
var
  n: 0..EX_LATENCY;
begin
  n := 0;
  for i: ex_index_t do
    if ex_vld[i] then
      if own_count(ex_dests(i)) > 0 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- An own result is in execute or in the own queue
function own_pending(): boolean;
begin
  return lq_count > 0 | own_in_flight() > 0;
end;

-- Second entry held for two own destinations
function extra(d: dests_t): 0..1;
begin
  if HOLD_ENTRY = 1 & own_count(d) = 2 then
    return 1;
  end;
  return 0;
end;

function head_last(): boolean;
begin
  return head_sent0 | !to_switch(oq_dest[0][0].route) | !to_switch(oq_dest[0][1].route);
end;

function find(s: slot_t; t: tag_t): 0..MT_DEPTH;
begin
  for i: mt_index_t do
    if i < mt_count then
      if mt[i].slot = s & mt[i].tag = t then
        return i;
      end;
    end;
  end;
  return MT_DEPTH;
end;

function present(i: mt_index_t; o: operand_t): boolean;
begin
  if o = 0 then
    return mt[i].a;
  else
    return mt[i].b;
  end;
end;

function older_tag(t: tag_t): tag_t;
begin
  return (t + NTAG - 1) % NTAG;
end;

function idle(): boolean;
begin
  return ib_count = 0 & mt_count = 0 & !peer_vld & oq_count = 0 & lq_count = 0
         & forall i: ex_index_t do !ex_vld[i] endforall
         & forall f: feeder_t do issued[f] = 0 endforall
         & forall i: 0..WMAX-1 do !marked[i] & !away[i] & !requested[i] & !returned[i] endforall;
end;

-- PROGRAMS
-- PAIR: slot 0 adds A from feeder 0 and B from slot 1, and retires the iteration. Slot 1 is
-- one-input and takes its operand from feeder 1, which may lag feeder 0 by any amount.
-- PAIR_PEER is the same with feeder 1 reaching slot 1 through the partner PE, so its tokens
-- arrive on the bypass port and do not queue behind feeder 0 in the input buffer.
-- CHAIN: feeder 0 feeds a chain of two one-input slots over the bypass, and the switch side
-- of the output queue can be held back for any number of cycles. CHAIN_PEER feeds the chain
-- through the partner PE, so fed and returning tokens meet at the bypass port.
-- LOOP: slot 0 sends to TAGINC slot 1 and then retires its iteration, and slot 1 returns
-- tag + 1 to slot 0. LOOP_RETIRE_FIRST swaps the two destinations of slot 0.
-- Feeder 0 starts iteration 0 and the loop makes every later one.
-- LOOP_FANOUT: slot 1 sends both operands of slot 2 back into its own table, slot 2 retires
-- its iteration and starts the next through TAGINC slot 0, which feeds slot 1 again.
-- FANOUT: slot 0 takes feeder 0 and sends both results back into its own table, slot 1
-- retires the iteration and slot 2 sends to the switch. FANOUT_PEER feeds slot 0 through
-- the partner PE instead, so fed and returning tokens meet at the bypass port. FANOUT_PAIR
-- sends the two results of slot 0 to operand A of two-input slot 1 and, through slot 2, to
-- its operand B, so held entries and half-pairs share the table.
-- TWO_OWN: slot 0 takes feeder 0 and feeds slot 1, which sends both results back, to
-- operand B of two-input slot 2 and to slot 3. Slot 2 takes A from feeder 1 and sends to the
-- switch, and slot 3 retires the iteration. OWN_CHAIN makes slot 2 one-input and leaves
-- feeder 1 off, so the PE has no two-input slot and every token of slot 1 is an own token.
-- TAGINC_LOAD: slot 2 sends a load address and its result to TAGINC slot 1, which returns it
-- to slot 2 with the next tag. Slot 0 adds A from feeder 0 and the load data as B, and
-- retires the iteration. Feeder 1 starts slot 2 once.
-- LOOP_WRAP: TAGINC slot 0 feeds slot 1, which sends a load address and returns its result
-- to slot 0. The load data goes to slot 2, which retires the iteration. Feeder 0 starts
-- slot 1 once.
-- DEST_ADD: slot 0 takes feeder 0 and sends to slot 1, which retires the iteration, and to the
-- switch. At any time one DEST write turns the switch destination to slot 2, which sends to
-- the switch. DEST_DROP starts with both destinations here and writes the switch one back.
-- DEST_DROP_PAIR is DEST_DROP with slot 0 two-input and its B from feeder 1, so an entry can
-- hold its second entry while it waits for B, and the write can fall before its pick.

procedure set_dest(s: slot_t; d: 0..1; r: route_t; target: slot_t; o: operand_t);
begin
  dest[s][d].route := r;
  if r = LOCAL then
    dest[s][d].slot := target;
    dest[s][d].operand := o;
  else
    undefine dest[s][d].slot;
    undefine dest[s][d].operand;
  end;
end;

procedure load_program(p: program_t);
begin
  program := p;
  undefine dest;
  undefine feed;
  has_loads := false;
  undefine load_slot;
  undefine load_operand;
  for s: slot_t do
    for d: 0..1 do
      dest[s][d].route := NONE;
    end;
  end;
  for f: feeder_t do
    feed[f].enabled := false;
    feed[f].once := false;
    feed[f].port := SWITCH_PORT;
  end;

  switch p
  case PAIR, PAIR_PEER:
    if p = PAIR then
      window := PAIR_WINDOW;
    else
      window := PEER_WINDOW;
    end;
    kind[0] := TWO_INPUT;
    kind[1] := ONE_INPUT;
    set_dest(0, 0, RETIRE, 0, 0);
    set_dest(1, 0, LOCAL, 0, 1);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
    feed[1].enabled := true;
    feed[1].slot := 1;
    feed[1].operand := 0;
    if p = PAIR_PEER then
      feed[1].port := PARTNER_PORT;
    end;
  case CHAIN, CHAIN_PEER:
    window := CHAIN_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(1, 0, RETIRE, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
    if p = CHAIN_PEER then
      feed[0].port := PARTNER_PORT;
    end;
  case LOOP_FANOUT:
    window := LOOP_FANOUT_WINDOW;
    kind[0] := TAGINC;
    kind[1] := ONE_INPUT;
    kind[2] := TWO_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(1, 0, LOCAL, 2, 0);
    set_dest(1, 1, LOCAL, 2, 1);
    set_dest(2, 0, RETIRE, 0, 0);
    set_dest(2, 1, LOCAL, 0, 0);
    feed[0].enabled := true;
    feed[0].once := true;
    feed[0].slot := 1;
    feed[0].operand := 0;
  case FANOUT_PAIR:
    window := PAIR_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := TWO_INPUT;
    kind[2] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(0, 1, LOCAL, 2, 0);
    set_dest(2, 0, LOCAL, 1, 1);
    set_dest(1, 0, RETIRE, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
  case FANOUT, FANOUT_PEER:
    window := FANOUT_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := ONE_INPUT;
    kind[2] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(0, 1, LOCAL, 2, 0);
    set_dest(1, 0, RETIRE, 0, 0);
    set_dest(2, 0, AWAY, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
    if p = FANOUT_PEER then
      feed[0].port := PARTNER_PORT;
    end;
  case TWO_OWN:
    window := TWO_OWN_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := ONE_INPUT;
    kind[2] := TWO_INPUT;
    kind[3] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(1, 0, LOCAL, 2, 1);
    set_dest(1, 1, LOCAL, 3, 0);
    set_dest(2, 0, AWAY, 0, 0);
    set_dest(3, 0, RETIRE, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
    feed[1].enabled := true;
    feed[1].slot := 2;
    feed[1].operand := 0;
  case OWN_CHAIN:
    window := OWN_CHAIN_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := ONE_INPUT;
    kind[2] := ONE_INPUT;
    kind[3] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(1, 0, LOCAL, 2, 0);
    set_dest(1, 1, LOCAL, 3, 0);
    set_dest(2, 0, AWAY, 0, 0);
    set_dest(3, 0, RETIRE, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
  case TAGINC_LOAD:
    window := TAGINC_LOAD_WINDOW;
    kind[0] := TWO_INPUT;
    kind[1] := TAGINC;
    kind[2] := ONE_INPUT;
    set_dest(0, 0, RETIRE, 0, 0);
    set_dest(1, 0, LOCAL, 2, 0);
    set_dest(2, 0, LOCAL, 1, 0);
    set_dest(2, 1, LOAD, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
    feed[1].enabled := true;
    feed[1].once := true;
    feed[1].slot := 2;
    feed[1].operand := 0;
    has_loads := true;
    load_slot := 0;
    load_operand := 1;
  case LOOP_WRAP:
    window := WRAP_WINDOW;
    kind[0] := TAGINC;
    kind[1] := ONE_INPUT;
    kind[2] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    set_dest(1, 0, LOCAL, 0, 0);
    set_dest(1, 1, LOAD, 0, 0);
    set_dest(2, 0, RETIRE, 0, 0);
    feed[0].enabled := true;
    feed[0].once := true;
    feed[0].slot := 1;
    feed[0].operand := 0;
    has_loads := true;
    load_slot := 2;
    load_operand := 0;
  case DEST_ADD, DEST_DROP, DEST_DROP_PAIR:
    window := DEST_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := ONE_INPUT;
    kind[2] := ONE_INPUT;
    set_dest(0, 0, LOCAL, 1, 0);
    if p = DEST_ADD then
      set_dest(0, 1, AWAY, 0, 0);
    else
      set_dest(0, 1, LOCAL, 2, 0);
    end;
    set_dest(1, 0, RETIRE, 0, 0);
    set_dest(2, 0, AWAY, 0, 0);
    feed[0].enabled := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
    if p = DEST_DROP_PAIR then
      window := DEST_PAIR_WINDOW;
      kind[0] := TWO_INPUT;
      feed[1].enabled := true;
      feed[1].slot := 0;
      feed[1].operand := 1;
    end;
  case LOOP, LOOP_RETIRE_FIRST:
    window := LOOP_WINDOW;
    kind[0] := ONE_INPUT;
    kind[1] := TAGINC;
    if p = LOOP then
      set_dest(0, 0, LOCAL, 1, 0);
      set_dest(0, 1, RETIRE, 0, 0);
    else
      set_dest(0, 0, RETIRE, 0, 0);
      set_dest(0, 1, LOCAL, 1, 0);
    end;
    set_dest(1, 0, LOCAL, 0, 0);
    feed[0].enabled := true;
    feed[0].once := true;
    feed[0].slot := 0;
    feed[0].operand := 0;
  end;

  assert window <= WMAX "window above WMAX";
end;

startstate "reset"
begin
  load_program(PROGRAM);
  for f: feeder_t do
    issued[f] := 0;
  end;
  for i: 0..WMAX-1 do
    marked[i] := false;
    away[i] := false;
    requested[i] := false;
    returned[i] := false;
  end;
  retired_last := false;
  rewritten := false;
  peer_vld := false;
  undefine peer;
  prefer_peer := false;
  undefine ib;
  ib_count := 0;
  undefine mt;
  mt_count := 0;
  reserved := 0;
  for i: ex_index_t do
    ex_vld[i] := false;
  end;
  undefine ex;
  undefine ex_dest;
  undefine oq;
  undefine oq_dest;
  oq_count := 0;
  head_sent0 := false;
  undefine lq;
  undefine lq_dest;
  lq_count := 0;
  lq_sent0 := false;
end;

function can_push(push: 0..3): boolean;
begin
  if push = 2 then
    return true;
  elsif push = 3 then
    return has_loads & ib_count < IB_DEPTH & next_load() < WMAX;
  end;
  return feed[push].enabled
         & (feed[push].once -> issued[push] = 0)
         & issued[push] < window
         & (feed[push].port = SWITCH_PORT -> ib_count < IB_DEPTH)
         & (feed[push].port = PARTNER_PORT -> !peer_vld);
end;

-- CLOCK
-- One rule firing is one clock edge. push selects the feeder that delivers a token at this
-- edge (2 for none, 3 for load data from the memory unit through the switch), and sw_ready
-- is the switch accepting the queue head.

ruleset push: 0..3; sw_ready: boolean do
rule "clock"
  can_push(push)
==>
var
  free: mt_count_t;
  retire_now: boolean;

  self_vld: boolean;
  self: token_t;
  take_peer: boolean;
  byp_vld: boolean;
  byp: token_t;
  byp_hit: 0..MT_DEPTH;
  byp_merge: boolean;
  byp_alloc: boolean;
  byp_ready: boolean;

  sw_vld: boolean;
  sw: token_t;
  sw_hit: 0..MT_DEPTH;
  sw_same: boolean;
  sw_merge: boolean;
  sw_join: boolean;
  sw_alloc: boolean;
  sw_room: 0..2;

  a_next: array [mt_index_t] of boolean;
  b_next: array [mt_index_t] of boolean;
  space: boolean;
  pick: 0..MT_DEPTH + 2;                -- stored entry, MT_DEPTH fresh bypass, +1 fresh switch, +2 none
  picked: result_t;
  head_taken: boolean;
  head: dest_t;
  result_out: boolean;
  result: result_t;
  result_dest: dests_t;
  count: 0..MT_DEPTH + 2;
  table: array [0..MT_DEPTH + 1] of entry_t;
  load: 0..WMAX;

  own: boolean;                         -- bypass token is an own result
  drawn: boolean;                       -- it takes a reserved entry or returns one
  keep: 0..1;                           -- entry kept free while own results are pending
  byp_free: 0..2;                       -- free entries the bypass allocation takes
  added: 0..3;
  picked_held: boolean;                 -- the picked entry holds its second entry already
  released: 0..2;
begin
  free := MT_DEPTH - mt_count - reserved;
  keep := 0;
  if KEEP_ENTRY = 1 & own_pending() then
    keep := 1;
  end;
  -- As a collector word would, the switch result of a FANOUT, TWO_OWN, OWN_CHAIN or DEST
  -- iteration holds its retirement.
  retire_now := marked[0] & (away[0] | (program != FANOUT & program != FANOUT_PEER & program != TWO_OWN
                                         & program != OWN_CHAIN
                                         & program != DEST_ADD & program != DEST_DROP
                                         & program != DEST_DROP_PAIR));

  -- BYPASS PORT
  -- The own queue head and the partner's take turns. The turn passes on every cycle with a
  -- bypass token, accepted or not, so a waiting token never holds off the other source.
  self_vld := false;
  undefine self;
  if lq_count > 0 then
    head := own_head_dest();
    self_vld := true;
    self.slot := head.slot;
    self.tag := lq[0].tag;
    self.operand := head.operand;
  end;
  take_peer := peer_vld & (!self_vld | prefer_peer);
  byp_vld := self_vld | peer_vld;
  undefine byp;
  if take_peer then
    byp := peer;
  elsif self_vld then
    byp := self;
  end;
  if byp_vld then
    if one_input(byp.slot) then
      byp.operand := 0;
    end;
    prefer_peer := !take_peer;
  end;

  -- The second own token of a two-own result takes the entry held for it. Other own tokens
  -- may take the last free entry, and an own token of a two-own slot holds its second entry
  -- from the pick instead of from allocation.
  own := byp_vld & !take_peer;
  drawn := own & HOLD_ENTRY = 1 & lq_sent0 & lq_dest[0][0].route = LOCAL & lq_dest[0][1].route = LOCAL;
  byp_hit := MT_DEPTH;
  byp_merge := false;
  byp_alloc := false;
  byp_free := 0;
  if byp_vld then
    byp_hit := find(byp.slot, byp.tag);
    if byp_hit < MT_DEPTH then
      byp_merge := !present(byp_hit, byp.operand);
    elsif drawn then
      assert reserved > 0 "own token without a reserved entry";
      byp_alloc := true;
      byp_free := 0;
    elsif own then
      byp_alloc := free >= 1;
      byp_free := 1;
    elsif !one_input(byp.slot) then
      byp_alloc := free >= 2 + extra(dest[byp.slot]) + keep;    -- last entry kept for one-input slots
      byp_free := 1 + extra(dest[byp.slot]);
    else
      byp_alloc := free >= 1 + extra(dest[byp.slot]) + keep;
      byp_free := 1 + extra(dest[byp.slot]);
    end;
  end;
  if !byp_alloc then
    byp_free := 0;
  end;

  -- SWITCH PORT
  sw_vld := ib_count > 0;
  undefine sw;
  sw_hit := MT_DEPTH;
  sw_same := false;
  sw_merge := false;
  sw_join := false;
  sw_alloc := false;
  if sw_vld then
    sw := ib[0];
    if one_input(sw.slot) then
      sw.operand := 0;
    end;
    sw_hit := find(sw.slot, sw.tag);
    sw_same := byp_vld & byp.slot = sw.slot & byp.tag = sw.tag;

    if sw_hit < MT_DEPTH then
      -- An operand that the bypass writes in this cycle counts as present.
      sw_merge := !present(sw_hit, sw.operand)
                  & !(byp_merge & byp_hit = sw_hit & byp.operand = sw.operand);
    elsif sw_same then
      sw_join := byp_alloc & !one_input(sw.slot) & sw.operand != byp.operand;
    else
      if one_input(sw.slot) then
        sw_room := 1;
      else
        sw_room := 2;
      end;
      sw_alloc := free >= sw_room + extra(dest[sw.slot]) + byp_free + keep;
    end;
  end;

  -- MERGES
  for i: mt_index_t do
    if i < mt_count then
      a_next[i] := mt[i].a;
      b_next[i] := mt[i].b;
    else
      undefine a_next[i];
      undefine b_next[i];
    end;
  end;
  if byp_merge then
    if byp.operand = 0 then
      assert !a_next[byp_hit] "operand A overwritten";
      a_next[byp_hit] := true;
    else
      assert !b_next[byp_hit] "operand B overwritten";
      b_next[byp_hit] := true;
    end;
  end;
  if sw_merge then
    if sw.operand = 0 then
      assert !a_next[sw_hit] "operand A overwritten";
      a_next[sw_hit] := true;
    else
      assert !b_next[sw_hit] "operand B overwritten";
      b_next[sw_hit] := true;
    end;
  end;

  -- PICK
  -- Reserved at pick, so a place counts from the pick until its result leaves the queue.
  -- Entries written in this cycle rank behind every stored one, the bypass entry first.
  space := oq_count + in_flight() < OQ_DEPTH & lq_count + own_in_flight() < OQ_DEPTH;
  pick := MT_DEPTH + 2;
  if space then
    for i: mt_index_t do
      if pick = MT_DEPTH + 2 & i < mt_count then
        if a_next[i] & b_next[i] & (kind[mt[i].slot] != TAGINC | admitted(mt[i].tag)) then
          pick := i;
        end;
      end;
    end;
    if pick = MT_DEPTH + 2 & byp_alloc & (one_input(byp.slot) | sw_join)
       & (kind[byp.slot] != TAGINC | admitted(byp.tag)) then
      pick := MT_DEPTH;
    end;
    if pick = MT_DEPTH + 2 & sw_alloc & one_input(sw.slot)
       & (kind[sw.slot] != TAGINC | admitted(sw.tag)) then
      pick := MT_DEPTH + 1;
    end;
  end;

  undefine picked;
  picked_held := false;
  if pick < MT_DEPTH then
    picked.slot := mt[pick].slot;
    picked.tag := mt[pick].tag;
    picked_held := mt[pick].held;
  elsif pick = MT_DEPTH then
    picked.slot := byp.slot;
    picked.tag := byp.tag;
    picked_held := !own & extra(dest[byp.slot]) = 1;
  elsif pick = MT_DEPTH + 1 then
    picked.slot := sw.slot;
    picked.tag := sw.tag;
    picked_held := extra(dest[sw.slot]) = 1;
  end;
  if pick != MT_DEPTH + 2 & kind[picked.slot] = TAGINC then
    picked.tag := (picked.tag + 1) % NTAG;
  end;

  -- QUEUE HEADS LEAVE
  if lq_count > 0 & own & (byp_merge | byp_alloc) then
    if own_head_last() then
      for i: oq_index_t do
        if i + 1 < lq_count then
          lq[i] := lq[i + 1];
          lq_dest[i] := lq_dest[i + 1];
        end;
      end;
      undefine lq[lq_count - 1];
      undefine lq_dest[lq_count - 1];
      lq_count := lq_count - 1;
      lq_sent0 := false;
    else
      lq_sent0 := true;
    end;
  end;

  head_taken := false;
  if oq_count > 0 then
    head := head_dest();
    if head.route = LOAD then
      head_taken := sw_ready;
      if sw_ready then
        assert !requested[oq[0].tag] "load for a busy reorder-buffer entry";
        requested[oq[0].tag] := true;
      end;
    elsif head.route = AWAY then
      head_taken := sw_ready;
      if sw_ready then
        assert oq[0].tag < window "switch result outside the window";
        assert !away[oq[0].tag] "second switch result for one iteration";
        away[oq[0].tag] := true;
      end;
    else
      head_taken := sw_ready;
      if sw_ready then
        assert oq[0].tag < window "retire token outside the window";
        assert !marked[oq[0].tag] "second retire token for one iteration";
        marked[oq[0].tag] := true;
      end;
    end;
  end;

  if head_taken then
    if head_last() then
      for i: oq_index_t do
        if i + 1 < oq_count then
          oq[i] := oq[i + 1];
          oq_dest[i] := oq_dest[i + 1];
        end;
      end;
      undefine oq[oq_count - 1];
      undefine oq_dest[oq_count - 1];
      oq_count := oq_count - 1;
      head_sent0 := false;
    else
      head_sent0 := true;
    end;
  end;

  -- EXECUTE
  result_out := ex_vld[EX_LATENCY - 1];
  result := ex[EX_LATENCY - 1];
  undefine result_dest;
  if result_out then
    result_dest := ex_dests(EX_LATENCY - 1);
  end;
  for i: ex_index_t do
    if EX_LATENCY - 1 - i > 0 then
      ex_vld[EX_LATENCY - 1 - i] := ex_vld[EX_LATENCY - 2 - i];
      ex[EX_LATENCY - 1 - i] := ex[EX_LATENCY - 2 - i];
      ex_dest[EX_LATENCY - 1 - i] := ex_dest[EX_LATENCY - 2 - i];
    end;
  end;
  ex_vld[0] := pick != MT_DEPTH + 2;
  ex[0] := picked;
  undefine ex_dest[0];
  if ex_vld[0] & DEST_AT_PICK = 1 then
    ex_dest[0] := dest[picked.slot];
  end;
  for i: ex_index_t do
    if !ex_vld[i] then
      undefine ex[i];
      undefine ex_dest[i];
    end;
  end;

  if result_out & has_away(result_dest) then
    assert oq_count < OQ_DEPTH "output queue overflow";
    oq[oq_count] := result;
    oq_dest[oq_count] := result_dest;
    oq_count := oq_count + 1;
  end;
  if result_out & own_count(result_dest) > 0 then
    assert lq_count < OQ_DEPTH "own queue overflow";
    lq[lq_count] := result;
    lq_dest[lq_count] := result_dest;
    lq_count := lq_count + 1;
  end;

  -- TABLE WRITE
  -- Survivors keep their order, then the bypass entry, then the switch entry.
  count := 0;
  undefine table;
  for i: mt_index_t do
    if i < mt_count & pick != i then
      table[count].slot := mt[i].slot;
      table[count].tag := mt[i].tag;
      table[count].a := a_next[i];
      table[count].b := b_next[i];
      table[count].held := mt[i].held;
      count := count + 1;
    end;
  end;
  if byp_alloc & pick != MT_DEPTH then
    table[count].slot := byp.slot;
    table[count].tag := byp.tag;
    table[count].a := byp.operand = 0 | (sw_join & sw.operand = 0);
    table[count].b := byp.operand = 1 | (sw_join & sw.operand = 1) | one_input(byp.slot);
    table[count].held := !own & extra(dest[byp.slot]) = 1;
    count := count + 1;
  end;
  if sw_alloc & pick != MT_DEPTH + 1 then
    table[count].slot := sw.slot;
    table[count].tag := sw.tag;
    table[count].a := sw.operand = 0;
    table[count].b := sw.operand = 1 | one_input(sw.slot);
    table[count].held := extra(dest[sw.slot]) = 1;
    count := count + 1;
  end;
  -- RESERVATIONS
  -- A switch or partner token of a slot with two own destinations holds a second entry from
  -- allocation on, and an own token of such a slot from its pick. With DEST read at the pick,
  -- an entry whose DEST no longer sends both results here gives its held entry back there.
  added := 0;
  if byp_alloc & !own then
    added := added + extra(dest[byp.slot]);
  end;
  if sw_alloc then
    added := added + extra(dest[sw.slot]);
  end;
  released := 0;
  if pick != MT_DEPTH + 2 then
    if !picked_held then
      added := added + extra(dest[picked.slot]);
    elsif DEST_AT_PICK = 1 & extra(dest[picked.slot]) = 0 then
      released := released + 1;
    end;
  end;
  if drawn & (byp_merge | byp_alloc) then
    released := released + 1;
  end;
  assert count + reserved + added - released <= MT_DEPTH "matching table overflow";
  reserved := reserved + added - released;
  mt_count := count;
  for i: mt_index_t do
    if i < count then
      mt[i] := table[i];
    else
      undefine mt[i];
    end;
  end;

  -- PARTNER AND INPUT BUFFER
  if take_peer & (byp_merge | byp_alloc) then
    peer_vld := false;
    undefine peer;
  end;

  if sw_merge | sw_join | sw_alloc then
    for i: ib_index_t do
      if i + 1 < ib_count then
        ib[i] := ib[i + 1];
      end;
    end;
    undefine ib[ib_count - 1];
    ib_count := ib_count - 1;
  end;

  if push = 3 then
    load := next_load();
    ib[ib_count].slot := load_slot;
    ib[ib_count].operand := load_operand;
    ib[ib_count].tag := load;
    ib_count := ib_count + 1;
    returned[load] := true;
  elsif push != 2 & feed[push].port = PARTNER_PORT then
    peer_vld := true;
    peer.slot := feed[push].slot;
    peer.operand := feed[push].operand;
    peer.tag := issued[push];
    issued[push] := issued[push] + 1;
  elsif push = 0 | push = 1 then
    ib[ib_count].slot := feed[push].slot;
    ib[ib_count].operand := feed[push].operand;
    ib[ib_count].tag := issued[push];
    ib_count := ib_count + 1;
    issued[push] := issued[push] + 1;
  end;

  -- ITERATION WINDOW
  -- Tags are kept relative to the oldest unretired iteration, so a retirement moves every
  -- tag in the PE down by one. A TAGINC entry of the retired iteration wraps to NTAG - 1.
  retired_last := retire_now;
  if retire_now then
    for i: 0..WMAX-1 do
      if i + 1 < WMAX then
        marked[i] := marked[i + 1];
        away[i] := away[i + 1];
        requested[i] := requested[i + 1];
        returned[i] := returned[i + 1];
      else
        marked[i] := false;
        away[i] := false;
        requested[i] := false;
        returned[i] := false;
      end;
    end;
    for f: feeder_t do
      if issued[f] > 0 & !feed[f].once then
        issued[f] := issued[f] - 1;
      end;
    end;
    if peer_vld then
      peer.tag := older_tag(peer.tag);
    end;
    for i: ib_index_t do
      if i < ib_count then
        ib[i].tag := older_tag(ib[i].tag);
      end;
    end;
    for i: mt_index_t do
      if i < mt_count then
        mt[i].tag := older_tag(mt[i].tag);
      end;
    end;
    for i: ex_index_t do
      if ex_vld[i] then
        ex[i].tag := older_tag(ex[i].tag);
      end;
    end;
    for i: oq_index_t do
      if i < oq_count then
        oq[i].tag := older_tag(oq[i].tag);
      end;
      if i < lq_count then
        lq[i].tag := older_tag(lq[i].tag);
      end;
    end;
  end;
end;
end;

-- CONFIGURATION
-- A DEST write applies to firings picked after it, so it may fall between the allocation,
-- the pick and the result of any firing in flight.

rule "DEST write"
  !rewritten & (program = DEST_ADD | program = DEST_DROP | program = DEST_DROP_PAIR)
==>
begin
  rewritten := true;
  if program = DEST_ADD then
    set_dest(0, 1, LOCAL, 2, 0);
  else
    set_dest(0, 1, AWAY, 0, 0);
  end;
end;

-- Queued results whose DEST sent both of them back, each still to release a held entry
function queued_two_own(): oq_count_t;
var
  n: oq_count_t;
begin
  n := 0;
  for i: oq_index_t do
    if i < lq_count then
      if lq_dest[i][0].route = LOCAL & lq_dest[i][1].route = LOCAL then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- PROPERTIES

-- A held entry is released only by the second token of a queued two-own result, so one that
-- no table entry, operation in execute or such result can still release stays out for good.
invariant "every held entry waits for an operation"
  reserved <= mt_count + in_flight() + queued_two_own();

invariant "one entry per slot and tag"
  forall i: mt_index_t do forall j: mt_index_t do
    (i < j & j < mt_count) -> !(mt[i].slot = mt[j].slot & mt[i].tag = mt[j].tag)
  endforall endforall;

invariant "tokens stay inside the window"
  forall i: mt_index_t do
    i < mt_count -> (mt[i].tag < window | (kind[mt[i].slot] = TAGINC & mt[i].tag = NTAG - 1))
  endforall
  & forall i: ib_index_t do i < ib_count -> ib[i].tag < window endforall
  & forall i: oq_index_t do i < oq_count -> oq[i].tag < window endforall
  & forall i: oq_index_t do i < lq_count -> lq[i].tag < window endforall
  & (peer_vld -> peer.tag < window);

invariant "idle fields undefined"
  forall i: mt_index_t do i < mt_count | isundefined(mt[i].tag) endforall
  & forall i: ib_index_t do i < ib_count | isundefined(ib[i].tag) endforall
  & forall i: oq_index_t do i < oq_count | isundefined(oq[i].tag) endforall
  & forall i: oq_index_t do i < lq_count | isundefined(lq[i].tag) endforall
  & forall i: ex_index_t do ex_vld[i] | isundefined(ex[i].tag) endforall
  & forall i: ex_index_t do (ex_vld[i] & DEST_AT_PICK = 1) | isundefined(ex_dest[i][0].route) endforall
  & (peer_vld | isundefined(peer.tag));

-- The oldest iteration can always retire once back-pressure lets go, so every admitted
-- iteration retires in order.
liveness "the oldest iteration retires"
  retired_last | idle();
