const
  -- Left out: data, two-input and two-own slots, STEER, loads and memory units, collectors
  -- other than as sinks, the switch output registers, credit loops and arbitration order,
  -- execute latency, the cycle by which the tiles see a new oldest tag and the two cycles by
  -- which the window sees the held tags. Every token goes to a one-input slot, so none merges
  -- in the table, and a token of R never meets a table entry of its own.
  OLDEST: 1;                            -- 0: no storage for R, as before the fix of D1
  STORE: 1;                             -- 0: tokens of R take table entries like the others
  PENDING: 1;                           -- 0: a TAGINC of a retired iteration keeps its place
  LANES: 1;                             -- 0: no fourth entry and credit for R
  QUEUE_RESERVE: 2;                     -- queue places kept for R, 2 of 10 in the design
  DRAIN: 1;                             -- 0: retirement does not wait for the tokens of R
  INVARIANTS: 1;                        -- 0: deadlock only, to see whether a failure hangs
  WINDOW: 16;                           -- W
  CHAINS: 4;                            -- tokens of one iteration in flight, one per chain
  FEEDERS: 2;                           -- feeder f starts chains f, f + FEEDERS and so on
  DETACHED: 0;                          -- last chains of feeder 0, which retirement does not count
  IB_DEPTH: 2;                          -- ordinary entries of a PE input buffer, 3 in the design
  LB_DEPTH: 2;                          -- ordinary entries of a link buffer, 3 in the design
  MT_DEPTH: 2;                          -- 4 in the design
  OQ_DEPTH: 4;                          -- places of the output and own queues, 10 in the design
  QMAX: 4;                              -- largest of the buffer and queue depths
  PLACES: 10;                           -- store places and pending TAGINCs in use at one PE
  SLOTS: 7;                             -- slot SLOTS is a retire token or collector word

type
  pe_t: 0..2;
  buffer_t: 0..4;                       -- PE input buffers 0 to 2, then links 0 and 1
  link_t: 0..1;
  feeder_t: 0..FEEDERS-1;
  slot_t: 0..SLOTS;
  tag_t: -2..WINDOW-1;                  -- counted from the oldest unretired iteration R
  chain_t: 0..CHAINS;
  fed_t: 0..WINDOW*CHAINS;
  qcount_t: 0..QMAX;
  qindex_t: 0..QMAX-1;
  mt_count_t: 0..MT_DEPTH;
  mt_index_t: 0..MT_DEPTH-1;
  place_count_t: 0..PLACES;
  place_index_t: 0..PLACES-1;
  program_t: enum { TILE_LOOP, PARTNER_LOOP, SHARED_INPUT, OWN_LOOP, PARTNER_OWN, THREE_TAGINC };
  route_t: enum { TO_LINK, TO_PARTNER, TO_OWN, TO_END };

  token_t: record
    slot: slot_t;                       -- slot the token is bound for
    tag: tag_t;
    waited: boolean;                    -- retirement counts the end of its chain
  end;

  queue_t: record
    count: qcount_t;
    entry: array [qindex_t] of token_t; -- in arrival order
  end;

  buffer_record_t: record
    queue: queue_t;                     -- ordinary entries
    lane: boolean;                      -- fourth entry taken
    old: token_t;                       -- its token
  end;

  table_t: record
    count: mt_count_t;
    entry: array [mt_index_t] of token_t; -- sorted
  end;

  place_t: record
    token: token_t;
    pending: boolean;                   -- TAGINC in the pending register of its slot
  end;

  store_t: record
    count: place_count_t;
    entry: array [place_index_t] of place_t; -- sorted
  end;

const
  PROGRAM: TILE_LOOP;                   -- one program per run, set by scripts/run_models.sh

var
  -- FEEDERS AND ITERATION WINDOW
  fed: array [feeder_t] of fed_t;       -- tokens since R began
  done: array [0..WINDOW-1] of chain_t; -- counted chains ended

  -- NETWORK
  buffer: array [buffer_t] of buffer_record_t;

  -- PES
  mt: array [pe_t] of table_t;
  st: array [pe_t] of store_t;          -- operand store of R
  oq: array [pe_t] of queue_t;          -- results for the switch and the partner
  lq: array [pe_t] of queue_t;          -- own queue

-- PROGRAMS
-- A chain is a row of one-input slots. It is fed at its first slot and ends after its last
-- with a retire token or a collector word, which always leave, or, for a chain that
-- retirement does not count, with a slot without destinations. The chains of one iteration
-- go to different slots, so an iteration sends one token to each place of the store.
-- TILE_LOOP: PE 0 (tile 0, PE 1), PE 1 (tile 1, PE 0), PE 0. Link 0 is tile 1's west input
-- and link 1 tile 0's east input. Feeder 1 reaches PE 0 from column 1 through link 1.
-- PARTNER_LOOP: the same slots on the two PEs of one tile, over the pod bypass. Feeder 1
-- reaches PE 0 through link 0.
-- SHARED_INPUT: PE 0 (tile 5, PE 0), PE 1 (tile 3, PE 0), PE 2 (tile 5, PE 1). Link 0 is
-- tile 5's south input, which also carries both feeders' tokens, and link 1 the path east.
-- OWN_LOOP: three slots of PE 0, each sending to the next through the own queue.
-- PARTNER_OWN: PE 0, PE 0, PE 1, PE 1, PE 0, so own and partner tokens meet at both
-- bypass ports.
-- THREE_TAGINC: PE 0 with TAGINC slots 0 to 2 (design review D2). Feeder 0 feeds slots 0
-- and 1 through PE 0's input buffer, and feeder 1 feeds slots 5 and 4 through link 0. Slot
-- 0 sends to own slot 2, slot 1 to own slot 3 and slot 5 to own slot 6, which have no
-- destinations, and slot 4 sends the retire token. Run with MT_DEPTH = 4, the table that
-- the program rule needs for three TAGINC slots.

function length(): slot_t;
begin
  if PROGRAM = PARTNER_OWN then
    return 5;
  end;
  return 3;
end;

function next_slot(s: slot_t): slot_t;
begin
  if PROGRAM = THREE_TAGINC then
    switch s
    case 0:
      return 2;
    case 1:
      return 3;
    case 5:
      return 6;
    end;
    return SLOTS;
  elsif s + 1 < length() then
    return s + 1;
  end;
  return SLOTS;
end;

function taginc(s: slot_t): boolean;
begin
  return PROGRAM = THREE_TAGINC & s < 3;
end;

function site(s: slot_t): pe_t;
begin
  switch PROGRAM
  case TILE_LOOP, PARTNER_LOOP:
    return s % 2;
  case SHARED_INPUT:
    return s;
  case PARTNER_OWN:
    if s = 2 | s = 3 then
      return 1;
    end;
  end;
  return 0;
end;

-- Store places that one slot number stands for, one per chain through it
function places(s: slot_t): chain_t;
begin
  if PROGRAM = THREE_TAGINC then
    return 1;
  end;
  return CHAINS;
end;

function partners(p: pe_t; q: pe_t): boolean;
begin
  return (PROGRAM = PARTNER_LOOP | PROGRAM = PARTNER_OWN) & p != q;
end;

function link_from(p: pe_t): link_t;
begin
  if PROGRAM = SHARED_INPUT then
    return 1 - p;
  end;
  return p;
end;

function route(p: pe_t; s: slot_t): route_t;
begin
  if s = SLOTS then
    return TO_END;
  elsif site(s) = p then
    return TO_OWN;
  elsif partners(p, site(s)) then
    return TO_PARTNER;
  end;
  return TO_LINK;
end;

function feed_buffer(f: feeder_t): buffer_t;
begin
  if PROGRAM = SHARED_INPUT | (f = 1 & PROGRAM != TILE_LOOP) then
    return 3;
  elsif f = 1 then
    return 4;
  end;
  return 0;
end;

function share(f: feeder_t): chain_t;
begin
  return (CHAINS + FEEDERS - 1 - f) / FEEDERS;
end;

function counted_chains(): chain_t;
begin
  if PROGRAM = THREE_TAGINC then
    return 1;
  end;
  return CHAINS - DETACHED;
end;

-- MECHANISM

function store_on(): boolean;
begin
  return OLDEST = 1 & STORE = 1;
end;

function pending_on(): boolean;
begin
  return store_on() & PENDING = 1;
end;

function lanes_on(): boolean;
begin
  return OLDEST = 1 & LANES = 1;
end;

function drain_on(): boolean;
begin
  return OLDEST = 1 & DRAIN = 1;
end;

-- ITERATIONS
-- A token is of R when its tag is R, which is how the buffers and queues classify it. A
-- token at its TAGINC slot counts for the iteration that it starts, in the table, the
-- store and the pending register alike.

function counted(t: token_t): tag_t;
begin
  if taginc(t.slot) then
    return t.tag + 1;
  end;
  return t.tag;
end;

function admitted(t: token_t): boolean;
begin
  return !taginc(t.slot) | t.tag + 1 < WINDOW;
end;

function result(t: token_t): token_t;
var
  r: token_t;
begin
  r.slot := next_slot(t.slot);
  r.tag := counted(t);
  r.waited := t.waited;
  return r;
end;

-- QUEUES
-- With the storage for R, a queue or buffer offers its first token of R, and otherwise its
-- first token.

function offered(var q: queue_t): qindex_t;
begin
  if OLDEST = 1 then
    for i: qindex_t do
      if i < q.count then
        if q.entry[i].tag = 0 then
          return i;
        end;
      end;
    end;
  end;
  return 0;
end;

procedure push(var q: queue_t; t: token_t);
begin
  q.entry[q.count] := t;
  q.count := q.count + 1;
end;

procedure remove(var q: queue_t; k: qindex_t);
begin
  for i: qindex_t do
    if i >= k & i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    end;
  end;
  undefine q.entry[q.count - 1];
  q.count := q.count - 1;
end;

function before(x: token_t; y: token_t): boolean;
begin
  if x.tag != y.tag then
    return x.tag < y.tag;
  elsif x.slot != y.slot then
    return x.slot < y.slot;
  end;
  return x.waited & !y.waited;
end;

function place_before(x: place_t; y: place_t): boolean;
begin
  if x.pending != y.pending then
    return x.pending;
  end;
  return before(x.token, y.token);
end;

-- BUFFERS

function capacity(b: buffer_t): qcount_t;
begin
  if b < 3 then
    return IB_DEPTH;
  end;
  return LB_DEPTH;
end;

function to_lane(b: buffer_t; t: token_t): boolean;
begin
  return lanes_on() & t.tag = 0 & !buffer[b].lane;
end;

function buffer_room(b: buffer_t; t: token_t): boolean;
begin
  return to_lane(b, t) | buffer[b].queue.count < capacity(b);
end;

procedure enter_buffer(b: buffer_t; t: token_t);
begin
  if to_lane(b, t) then
    buffer[b].lane := true;
    buffer[b].old := t;
  else
    push(buffer[b].queue, t);
  end;
end;

function front(b: buffer_t): token_t;
begin
  if buffer[b].lane then
    return buffer[b].old;
  end;
  return buffer[b].queue.entry[offered(buffer[b].queue)];
end;

procedure take_front(b: buffer_t);
begin
  if buffer[b].lane then
    buffer[b].lane := false;
    undefine buffer[b].old;
  else
    remove(buffer[b].queue, offered(buffer[b].queue));
  end;
end;

function buffer_held(b: buffer_t): boolean;
begin
  return buffer[b].lane | buffer[b].queue.count > 0;
end;

function front_oldest(b: buffer_t): boolean;
var
  t: token_t;
begin
  if !buffer_held(b) then
    return false;
  end;
  t := front(b);
  return t.tag = 0;
end;

-- TABLE AND STORE
-- A token of R goes to the store, whose place for it is free unless a TAGINC of the
-- retired iteration still holds it. Any other token needs a table entry. While an own
-- result is pending, a token from the switch or the partner leaves one entry free.

function store_free(p: pe_t; s: slot_t): boolean;
var
  n: place_count_t;
begin
  n := 0;
  for i: place_index_t do
    if i < st[p].count then
      if st[p].entry[i].token.slot = s & !st[p].entry[i].pending then
        n := n + 1;
      end;
    end;
  end;
  return n < places(s);
end;

function pe_room(p: pe_t; t: token_t; own: boolean): boolean;
var
  keep: 0..1;
begin
  if store_on() & t.tag = 0 then
    return store_free(p, t.slot);
  end;
  keep := 0;
  if !own & lq[p].count > 0 then
    keep := 1;
  end;
  return mt[p].count + 1 + keep <= MT_DEPTH;
end;

procedure sort_table(p: pe_t);
var
  swap: token_t;
begin
  for n: mt_index_t do
    for i: mt_index_t do
      if i + 1 < mt[p].count then
        if before(mt[p].entry[i + 1], mt[p].entry[i]) then
          swap := mt[p].entry[i];
          mt[p].entry[i] := mt[p].entry[i + 1];
          mt[p].entry[i + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure sort_store(p: pe_t);
var
  swap: place_t;
begin
  for n: place_index_t do
    for i: place_index_t do
      if i + 1 < st[p].count then
        if place_before(st[p].entry[i + 1], st[p].entry[i]) then
          swap := st[p].entry[i];
          st[p].entry[i] := st[p].entry[i + 1];
          st[p].entry[i + 1] := swap;
        end;
      end;
    end;
  end;
end;

procedure enter_pe(p: pe_t; t: token_t);
begin
  if store_on() & t.tag = 0 then
    st[p].entry[st[p].count].token := t;
    st[p].entry[st[p].count].pending := false;
    st[p].count := st[p].count + 1;
    sort_store(p);
  else
    mt[p].entry[mt[p].count] := t;
    mt[p].count := mt[p].count + 1;
    sort_table(p);
  end;
end;

procedure free_entry(p: pe_t; k: mt_index_t);
begin
  for i: mt_index_t do
    if i >= k & i + 1 < mt[p].count then
      mt[p].entry[i] := mt[p].entry[i + 1];
    end;
  end;
  undefine mt[p].entry[mt[p].count - 1];
  mt[p].count := mt[p].count - 1;
end;

procedure free_place(p: pe_t; k: place_index_t);
begin
  for i: place_index_t do
    if i >= k & i + 1 < st[p].count then
      st[p].entry[i] := st[p].entry[i + 1];
    end;
  end;
  undefine st[p].entry[st[p].count - 1];
  st[p].count := st[p].count - 1;
end;

-- PICK
-- Every pick needs a place in both queues. A pick whose result is of R may take the places
-- kept for R. Without the storage for R the queues have only the ordinary places, as before
-- the fix of design review D1.

function queue_limit(t: token_t): qcount_t;
begin
  if OLDEST = 1 & counted(t) = 0 then
    return OQ_DEPTH;
  end;
  return OQ_DEPTH - QUEUE_RESERVE;
end;

function pick_room(p: pe_t; t: token_t): boolean;
begin
  return oq[p].count < queue_limit(t) & lq[p].count < queue_limit(t);
end;

function ready(p: pe_t; t: token_t): boolean;
begin
  return admitted(t) & pick_room(p, t);
end;

function pending_ready(p: pe_t): boolean;
begin
  return exists i: place_index_t do
    i < st[p].count & st[p].entry[i].pending & ready(p, st[p].entry[i].token)
  endexists;
end;

function store_ready(p: pe_t): boolean;
begin
  return exists i: place_index_t do
    i < st[p].count & ready(p, st[p].entry[i].token)
  endexists;
end;

-- ITERATION WINDOW

procedure end_chain(t: token_t);
begin
  if t.waited then
    done[t.tag] := done[t.tag] + 1;
  end;
end;

-- A retire token or collector word at the front of the output queue always leaves, so it
-- is sent at once.
procedure send_ends(p: pe_t);
var
  k: qindex_t;
  t: token_t;
begin
  for i: qindex_t do
    if oq[p].count > 0 then
      k := offered(oq[p]);
      t := oq[p].entry[k];
      if t.slot = SLOTS then
        remove(oq[p], k);
        end_chain(t);
      end;
    end;
  end;
end;

procedure pick(p: pe_t; t: token_t);
var
  r: token_t;
begin
  r := result(t);
  switch route(p, r.slot)
  case TO_OWN:
    push(lq[p], r);
  case TO_END:
    if r.waited then
      push(oq[p], r);
      send_ends(p);
    end;
  else
    push(oq[p], r);
    send_ends(p);
  end;
end;

function held(i: tag_t): boolean;
begin
  return exists b: buffer_t do
           (buffer[b].lane & buffer[b].old.tag = i)
           | exists k: qindex_t do
               k < buffer[b].queue.count & buffer[b].queue.entry[k].tag = i
             endexists
         endexists
         | exists p: pe_t do
             (exists k: qindex_t do k < oq[p].count & oq[p].entry[k].tag = i endexists)
             | (exists k: qindex_t do k < lq[p].count & lq[p].entry[k].tag = i endexists)
             | (exists k: mt_index_t do k < mt[p].count & counted(mt[p].entry[k]) = i endexists)
             | (exists k: place_index_t do
                  k < st[p].count & counted(st[p].entry[k].token) = i
                endexists)
           endexists;
end;

procedure renumber(var t: token_t);
begin
  t.tag := t.tag - 1;
end;

procedure renumber_queue(var q: queue_t);
begin
  for i: qindex_t do
    if i < q.count then
      renumber(q.entry[i]);
    end;
  end;
end;

-- A TAGINC in the store that took its token while its iteration was R now starts R, and
-- moves to the pending register of its slot. The register is free, because a pending
-- TAGINC counts for R and holds up its retirement.
procedure move_pending(p: pe_t);
var
  vacant: boolean;
begin
  for i: place_index_t do
    if i < st[p].count then
      if !st[p].entry[i].pending & taginc(st[p].entry[i].token.slot)
         & st[p].entry[i].token.tag < 0 then
        vacant := true;
        for j: place_index_t do
          if j < st[p].count then
            if st[p].entry[j].pending & st[p].entry[j].token.slot = st[p].entry[i].token.slot then
              vacant := false;
            end;
          end;
        end;
        if vacant then
          st[p].entry[i].pending := true;
        end;
      end;
    end;
  end;
end;

procedure retire();
begin
  assert OLDEST = 0 | !held(0) "no iteration retires while a token of it is held";
  for i: 0..WINDOW-1 do
    if i + 1 < WINDOW then
      done[i] := done[i + 1];
    else
      done[i] := 0;
    end;
  end;
  for f: feeder_t do
    fed[f] := fed[f] - share(f);
  end;
  for b: buffer_t do
    renumber_queue(buffer[b].queue);
    if buffer[b].lane then
      renumber(buffer[b].old);
    end;
  end;
  for p: pe_t do
    renumber_queue(oq[p]);
    renumber_queue(lq[p]);
    for i: mt_index_t do
      if i < mt[p].count then
        renumber(mt[p].entry[i]);
      end;
    end;
    for i: place_index_t do
      if i < st[p].count then
        renumber(st[p].entry[i].token);
      end;
    end;
    if pending_on() then
      move_pending(p);
    end;
    sort_store(p);
    send_ends(p);
  end;
end;

startstate "reset"
begin
  for f: feeder_t do
    fed[f] := 0;
  end;
  for i: 0..WINDOW-1 do
    done[i] := 0;
  end;
  for b: buffer_t do
    buffer[b].queue.count := 0;
    undefine buffer[b].queue.entry;
    buffer[b].lane := false;
    undefine buffer[b].old;
  end;
  for p: pe_t do
    mt[p].count := 0;
    undefine mt[p].entry;
    st[p].count := 0;
    undefine st[p].entry;
    oq[p].count := 0;
    undefine oq[p].entry;
    lq[p].count := 0;
    undefine lq[p].entry;
  end;
end;

-- FEEDERS
-- A feeder issues its chains of R before any later iteration, and an iteration only once
-- it is admitted. A token of R takes the fourth entry when it is free.

function fed_token(f: feeder_t): token_t;
var
  t: token_t;
  chain: chain_t;
begin
  chain := fed[f] % share(f);
  t.tag := fed[f] / share(f);
  if PROGRAM = THREE_TAGINC then
    switch f * 2 + chain
    case 0:
      t.slot := 0;
    case 1:
      t.slot := 1;
    case 2:
      t.slot := 5;
    else
      t.slot := 4;
    end;
    t.waited := t.slot = 4;
  else
    t.slot := 0;
    t.waited := f != 0 | chain < share(f) - DETACHED;
  end;
  return t;
end;

ruleset f: feeder_t do
rule "feed"
  fed[f] / share(f) < WINDOW & buffer_room(feed_buffer(f), fed_token(f))
==>
begin
  enter_buffer(feed_buffer(f), fed_token(f));
  fed[f] := fed[f] + 1;
end;
end;

-- INPUT BUFFERS AND LINKS
-- Each move is a rule of its own, which covers every arbitration order and every timing. A
-- sender sees its receiver's free places directly, and a token of R is sent on the credit
-- of the fourth entry while that entry is free. A PE input buffer delivers to its table or
-- store, a link buffer to the input buffer of the PE that holds the token's slot. PE 2 of
-- SHARED_INPUT ends every chain, so it takes its tokens as they come.

function buffer_ready(b: buffer_t): boolean;
var
  t: token_t;
begin
  if !buffer_held(b) then
    return false;
  end;
  t := front(b);
  if b < 3 then
    return pe_room(b, t, false);
  elsif site(t.slot) = 2 then
    return true;
  end;
  return buffer_room(site(t.slot), t);
end;

ruleset b: buffer_t do
rule "buffer sends"
  buffer_ready(b)
==>
var
  t: token_t;
begin
  t := front(b);
  take_front(b);
  if b < 3 then
    enter_pe(b, t);
  elsif site(t.slot) = 2 then
    end_chain(t);
  else
    enter_buffer(site(t.slot), t);
  end;
end;
end;

-- PICK
-- A pending TAGINC goes first, then a place of the store, then the table. The store and the
-- table are sorted sets and their picks may take any ready token, which covers the design's
-- lowest slot first and every age order. Execute only delays the result, so the result
-- enters its queue at once, and a pick that sends nothing holds no place.

ruleset p: pe_t; k: place_index_t do
rule "store picks"
  k < st[p].count & ready(p, st[p].entry[k].token) & (st[p].entry[k].pending | !pending_ready(p))
==>
var
  t: token_t;
begin
  t := st[p].entry[k].token;
  free_place(p, k);
  pick(p, t);
end;
end;

ruleset p: pe_t; k: mt_index_t do
rule "table picks"
  k < mt[p].count & ready(p, mt[p].entry[k]) & !store_ready(p)
==>
var
  t: token_t;
begin
  t := mt[p].entry[k];
  free_entry(p, k);
  pick(p, t);
end;
end;

-- OUTPUT QUEUE
-- One output register serves the switch and the bypass. A result of R replaces an untaken
-- ordinary token in it, so the queue offers R first.

function output_ready(p: pe_t): boolean;
var
  t: token_t;
begin
  if oq[p].count = 0 then
    return false;
  end;
  t := oq[p].entry[offered(oq[p])];
  if partners(p, site(t.slot)) then
    return pe_room(site(t.slot), t, false);
  end;
  return buffer_room(3 + link_from(p), t);
end;

ruleset p: pe_t do
rule "output queue sends"
  output_ready(p)
==>
var
  k: qindex_t;
  t: token_t;
begin
  k := offered(oq[p]);
  t := oq[p].entry[k];
  remove(oq[p], k);
  if partners(p, site(t.slot)) then
    enter_pe(site(t.slot), t);
  else
    enter_buffer(3 + link_from(p), t);
  end;
  send_ends(p);
end;
end;

-- OWN QUEUE
-- The own queue and the partner's output queue take turns at the bypass port, so either
-- may go first. The own queue keeps the results of R in order.

function own_ready(p: pe_t): boolean;
begin
  return lq[p].count > 0 & pe_room(p, lq[p].entry[offered(lq[p])], true);
end;

ruleset p: pe_t do
rule "own queue returns"
  own_ready(p)
==>
var
  k: qindex_t;
  t: token_t;
begin
  k := offered(lq[p]);
  t := lq[p].entry[k];
  remove(lq[p], k);
  enter_pe(p, t);
end;
end;

-- RETIREMENT
-- R retires once its counted chains have ended, every feeder has issued it and, with the
-- drain, the array holds none of its tokens. The window takes these with a delay, so
-- retirement is a move of its own.

rule "retire"
  done[0] = counted_chains() & (forall f: feeder_t do fed[f] >= share(f) endforall)
  & (!drain_on() | !held(0))
==>
begin
  retire();
end;

-- PROPERTIES
-- Every move other than a retirement takes a token one step along its chain, so a run that
-- can never retire again ends in a state without moves, which the verifier reports as a
-- deadlock. The invariants describe the storage for R and are not checked without it.

-- Tokens of R offered to PE p by its input buffer, its own queue and its partner
function oldest_placed(p: pe_t): boolean;
var
  t: token_t;
begin
  if p < 2 | PROGRAM != SHARED_INPUT then
    if buffer_held(p) then
      t := front(p);
      if t.tag = 0 & !pe_room(p, t, false) then
        return false;
      end;
    end;
  end;
  if lq[p].count > 0 then
    t := lq[p].entry[offered(lq[p])];
    if t.tag = 0 & !pe_room(p, t, true) then
      return false;
    end;
  end;
  if oq[p].count > 0 then
    t := oq[p].entry[offered(oq[p])];
    if t.tag = 0 & partners(p, site(t.slot)) & !pe_room(site(t.slot), t, false) then
      return false;
    end;
  end;
  return true;
end;

invariant "a token of R always has a place it can enter"
  OLDEST = 0 | INVARIANTS = 0 | forall p: pe_t do oldest_placed(p) endforall;

-- Arbitration between ready tokens is left aside, because the token that goes first frees
-- the way for the next.
function oldest_moves(): boolean;
begin
  return (exists b: buffer_t do front_oldest(b) & buffer_ready(b) endexists)
         | exists p: pe_t do
             (oq[p].count > 0 & oq[p].entry[offered(oq[p])].tag = 0 & output_ready(p))
             | (lq[p].count > 0 & lq[p].entry[offered(lq[p])].tag = 0 & own_ready(p))
             | (exists k: mt_index_t do
                  k < mt[p].count & counted(mt[p].entry[k]) = 0 & ready(p, mt[p].entry[k])
                endexists)
             | (exists k: place_index_t do
                  k < st[p].count & counted(st[p].entry[k].token) = 0
                  & ready(p, st[p].entry[k].token)
                endexists)
           endexists;
end;

invariant "the oldest iteration can always move"
  OLDEST = 0 | INVARIANTS = 0 | oldest_moves() | !held(0);
