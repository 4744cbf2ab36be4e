const
  ESCAPE: 1;                            -- 1: priority class with reserved places, 0: no escape
  TAGS: 1;                              -- 1: tokens carry their tag, 0: their class only
  WINDOW: 16;                           -- W with TAGS = 1
  CHAINS: 4;                            -- tokens of one iteration in flight, one per chain
  FEEDERS: 2;                           -- feeder f starts chains f, f + FEEDERS and so on
  DETACHED: 0;                          -- last chains of feeder 0 that retirement does not wait for
  RESERVE: 1;                           -- places kept for priority tokens in buffers and tables
  QUEUE_RESERVE: 1;                     -- the same in the output and own queues
  FEED_RULE: 1;                         -- 0: feeders ignore the class rule at the edge ports
  IB_DEPTH: 2;                          -- PE input buffer, 3 in the design
  LB_DEPTH: 2;                          -- switch link input buffer, 3 in the design
  MT_DEPTH: 2;                          -- 4 in the design
  OQ_DEPTH: 2;                          -- output and own queue, 8 places in the design
  QMAX: 2;                              -- largest of the queue depths
  HOPS: 5;                              -- longest chain

type
  pe_t: 0..2;
  buffer_t: 0..4;                       -- PE input buffers 0 to 2, then links 0 and 1
  link_t: 0..1;
  feeder_t: 0..FEEDERS-1;
  hop_t: 0..HOPS;                       -- slot of the chain the token is bound for
  tag_t: 0..WINDOW-1;                   -- counted from the oldest unretired iteration
  chain_t: 0..CHAINS;
  fed_t: 0..WINDOW*CHAINS;
  count_t: 0..63;
  qcount_t: 0..QMAX;
  qindex_t: 0..QMAX-1;
  mt_count_t: 0..MT_DEPTH;
  mt_index_t: 0..MT_DEPTH-1;
  program_t: enum { TILE_LOOP, PARTNER_LOOP, SHARED_INPUT, OWN_LOOP, PARTNER_OWN };
  route_t: enum { TO_LINK, TO_PARTNER, TO_OWN, TO_END };

  token_t: record
    hop: hop_t;
    tag: tag_t;                         -- 0 with TAGS = 0
    priority: boolean;                  -- of the oldest iteration, sticky
    waited: boolean;                    -- retirement waits for the end of its chain
  end;

  queue_t: record
    count: qcount_t;
    entry: array [qindex_t] of token_t;
  end;

  table_t: record
    count: mt_count_t;
    entry: array [mt_index_t] of token_t; -- sorted, priority entries first
  end;

const
  PROGRAM: TILE_LOOP;                   -- one program per run, set by scripts/run_models.sh

var
  -- FEEDERS AND ITERATION WINDOW
  fed: array [feeder_t] of fed_t;       -- tokens since the oldest iteration began, or with
                                        -- TAGS = 0 chains of the current iteration
  done: array [tag_t] of chain_t;       -- waited chains ended, TAGS = 1
  ahead: array [feeder_t] of boolean;   -- every chain of the oldest iteration issued, TAGS = 0
  open: chain_t;                        -- chains of the oldest iteration to place, TAGS = 0
  oldest: count_t;                      -- waited priority tokens in flight, TAGS = 0

  -- NETWORK
  buffer: array [buffer_t] of queue_t;

  -- PES
  mt: array [pe_t] of table_t;
  oq: array [pe_t] of queue_t;          -- results for the switch and the partner
  lq: array [pe_t] of queue_t;          -- own queue

-- PROGRAMS
-- A chain is a row of one-input slots. It is fed at slot 0 and ends after its last slot
-- with a retire token or a collector word, which always leave, or for a detached chain
-- with a slot without destinations. Every iteration starts CHAINS chains.
-- TILE_LOOP: PE 0 (tile 0, PE 1), PE 1 (tile 1, PE 0), PE 0. Link 0 is tile 1's west input
-- and link 1 tile 0's east input. Feeder 1 reaches PE 0 from column 1 through link 1.
-- PARTNER_LOOP: the same slots on the two PEs of one tile, over the pod bypass. Feeder 1
-- reaches PE 0 through link 0.
-- SHARED_INPUT: PE 0 (tile 5, PE 0), PE 1 (tile 3, PE 0), PE 2 (tile 5, PE 1). Link 0 is
-- tile 5's south input, which also carries both feeders' tokens, and link 1 the path east.
-- OWN_LOOP: three slots of PE 0, each sending to the next through the own queue.
-- PARTNER_OWN: PE 0, PE 0, PE 1, PE 1, PE 0, so own and partner tokens meet at both
-- bypass ports.

function length(): hop_t;
begin
  if PROGRAM = PARTNER_OWN then
    return 5;
  end;
  return 3;
end;

function site(h: hop_t): pe_t;
begin
  switch PROGRAM
  case TILE_LOOP, PARTNER_LOOP:
    return h % 2;
  case SHARED_INPUT:
    return h;
  case PARTNER_OWN:
    if h = 2 | h = 3 then
      return 1;
    end;
  end;
  return 0;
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

function route(h: hop_t): route_t;
begin
  if h + 1 = length() then
    return TO_END;
  elsif site(h + 1) = site(h) then
    return TO_OWN;
  elsif partners(site(h), site(h + 1)) then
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

-- CLASS RULES

function ordinary(t: token_t): boolean;
begin
  return ESCAPE = 1 & !t.priority;
end;

function need(t: token_t): 1..RESERVE+1;
begin
  if ordinary(t) then
    return RESERVE + 1;
  end;
  return 1;
end;

function queue_need(t: token_t): 1..QUEUE_RESERVE+1;
begin
  if ordinary(t) then
    return QUEUE_RESERVE + 1;
  end;
  return 1;
end;

function capacity(b: buffer_t): qcount_t;
begin
  if b < 3 then
    return IB_DEPTH;
  end;
  return LB_DEPTH;
end;

function own_pending(p: pe_t; priority_only: boolean): boolean;
begin
  for i: qindex_t do
    if i < lq[p].count then
      if !priority_only | lq[p].entry[i].priority then
        return true;
      end;
    end;
  end;
  return false;
end;

-- While an own result is pending, a token from the switch or the partner leaves one entry
-- free. With the escape a priority token counts only pending priority own results.
function table_room(p: pe_t; t: token_t; own: boolean): boolean;
var
  keep: 0..1;
begin
  keep := 0;
  if !own & own_pending(p, ESCAPE = 1 & t.priority) then
    keep := 1;
  end;
  return mt[p].count + need(t) + keep <= MT_DEPTH;
end;

function buffer_room(b: buffer_t; t: token_t): boolean;
begin
  return buffer[b].count + need(t) <= capacity(b);
end;

-- Every pick needs a place in both queues. With the escape an ordinary pick needs
-- QUEUE_RESERVE more in each queue that it takes a place in.
function queue_room(q: queue_t; t: token_t; taken: boolean): boolean;
begin
  if taken then
    return q.count + queue_need(t) <= OQ_DEPTH;
  end;
  return q.count < OQ_DEPTH;
end;

-- Entry a queue offers: its head, or with the escape its oldest priority entry
function offered(q: queue_t): qindex_t;
begin
  if ESCAPE = 1 then
    for i: qindex_t do
      if i < q.count then
        if q.entry[i].priority then
          return i;
        end;
      end;
    end;
  end;
  return 0;
end;

function priority_in(q: queue_t): qcount_t;
var
  n: qcount_t;
begin
  n := 0;
  for i: qindex_t do
    if i < q.count then
      if q.entry[i].priority then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function priority_entries(p: pe_t): mt_count_t;
var
  n: mt_count_t;
begin
  n := 0;
  for i: mt_index_t do
    if i < mt[p].count then
      if mt[p].entry[i].priority then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- QUEUES AND TABLES
-- Tokens only turn from ordinary to priority, so the class rules are checked where a token
-- enters an element.

procedure push(var q: queue_t; t: token_t; room: qcount_t; kept: qcount_t);
begin
  assert q.count < room "queue overflow";
  q.entry[q.count] := t;
  q.count := q.count + 1;
  assert q.count - priority_in(q) + kept <= room | ESCAPE = 0 "ordinary token in a reserved place";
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
  if x.priority != y.priority then
    return x.priority;
  elsif x.waited != y.waited then
    return x.waited;
  elsif x.hop != y.hop then
    return x.hop < y.hop;
  end;
  return x.tag < y.tag;
end;

-- The table is kept as a sorted set and the pick may take any entry of the preferred class,
-- which covers every age order.
procedure allocate(p: pe_t; t: token_t);
var
  k: mt_index_t;
  swap: token_t;
begin
  assert mt[p].count < MT_DEPTH "matching table overflow";
  k := mt[p].count;
  mt[p].entry[k] := t;
  mt[p].count := mt[p].count + 1;
  for i: mt_index_t do
    if k > 0 then
      if before(mt[p].entry[k], mt[p].entry[k - 1]) then
        swap := mt[p].entry[k];
        mt[p].entry[k] := mt[p].entry[k - 1];
        mt[p].entry[k - 1] := swap;
        k := k - 1;
      end;
    end;
  end;
  assert mt[p].count - priority_entries(p) + RESERVE <= MT_DEPTH | ESCAPE = 0
         "ordinary token in a reserved entry";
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

-- ITERATION WINDOW
-- With TAGS = 1 a retirement moves every tag down by one, and the tokens of the new oldest
-- iteration become priority tokens. A detached token of the retired iteration keeps tag 0
-- and its class.

procedure renumber(var t: token_t);
begin
  if t.tag > 0 then
    t.tag := t.tag - 1;
    if ESCAPE = 1 & t.tag = 0 then
      t.priority := true;
    end;
  else
    assert !t.waited "waited token of a retired iteration";
  end;
end;

procedure renumber_queue(var q: queue_t);
begin
  for i: qindex_t do
    if i < q.count then
      renumber(q.entry[i]);
    end;
  end;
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

procedure retire_tags();
begin
  for i: tag_t do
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
    renumber_queue(buffer[b]);
  end;
  for p: pe_t do
    renumber_queue(oq[p]);
    renumber_queue(lq[p]);
    for i: mt_index_t do
      if i < mt[p].count then
        renumber(mt[p].entry[i]);
      end;
    end;
    sort_table(p);
  end;
end;

-- An iteration is also held until every feeder has issued it, which only matters for a
-- feeder of detached chains.
procedure try_retire();
begin
  while done[0] = CHAINS - DETACHED & forall f: feeder_t do fed[f] >= share(f) endforall do
    retire_tags();
  end;
end;

procedure end_chain(t: token_t);
begin
  if TAGS = 1 & t.waited then
    assert done[t.tag] < CHAINS - DETACHED "chain ended twice";
    done[t.tag] := done[t.tag] + 1;
    try_retire();
  elsif t.priority & t.waited then
    oldest := oldest - 1;
  end;
end;

-- A retire token or collector word at the front of the output queue always leaves, so it
-- is sent at once. Its state would not change which states can stop.
procedure send_ends(p: pe_t);
var
  k: qindex_t;
  t: token_t;
begin
  for i: qindex_t do
    if oq[p].count > 0 then
      k := offered(oq[p]);
      t := oq[p].entry[k];
      if t.hop = length() then
        remove(oq[p], k);
        end_chain(t);
      end;
    end;
  end;
end;

function unfed(f: feeder_t): chain_t;
begin
  if TAGS = 1 | ahead[f] then
    return 0;
  end;
  return share(f) - fed[f];
end;

function unfed_chains(): chain_t;
var
  n: chain_t;
begin
  n := 0;
  for f: feeder_t do
    n := n + unfed(f);
  end;
  return n;
end;

startstate "reset"
begin
  for f: feeder_t do
    fed[f] := 0;
    ahead[f] := false;
  end;
  for i: tag_t do
    done[i] := 0;
  end;
  open := 0;
  oldest := 0;
  for b: buffer_t do
    buffer[b].count := 0;
    undefine buffer[b].entry;
  end;
  for p: pe_t do
    mt[p].count := 0;
    undefine mt[p].entry;
    oq[p].count := 0;
    undefine oq[p].entry;
    lq[p].count := 0;
    undefine lq[p].entry;
  end;
end;

-- FEEDERS
-- A feeder issues its chains of the oldest iteration before any later one. With TAGS = 0
-- the window is left open, which covers every W.

function issuable(f: feeder_t): boolean;
begin
  return TAGS = 0 | fed[f] / share(f) < WINDOW;
end;

function fed_token(f: feeder_t): token_t;
var
  t: token_t;
  chain: chain_t;
begin
  t.hop := 0;
  if TAGS = 1 then
    t.tag := fed[f] / share(f);
    chain := fed[f] % share(f);
    t.priority := ESCAPE = 1 & t.tag = 0;
  else
    t.tag := 0;
    chain := fed[f];
    t.priority := ESCAPE = 1 & !ahead[f];
  end;
  t.waited := f != 0 | chain < share(f) - DETACHED;
  return t;
end;

function feed_room(f: feeder_t): boolean;
begin
  if FEED_RULE = 0 then
    return buffer[feed_buffer(f)].count < capacity(feed_buffer(f));
  end;
  return buffer_room(feed_buffer(f), fed_token(f));
end;

ruleset f: feeder_t do
rule "feed"
  open = 0 & issuable(f) & feed_room(f)
==>
var
  t: token_t;
begin
  t := fed_token(f);
  push(buffer[feed_buffer(f)], t, capacity(feed_buffer(f)), RESERVE);
  if TAGS = 1 then
    fed[f] := fed[f] + 1;
    try_retire();
  elsif !ahead[f] | DETACHED > 0 then
    if t.priority & t.waited then
      oldest := oldest + 1;
    end;
    fed[f] := fed[f] + 1;
    if fed[f] = share(f) then
      ahead[f] := true;
      fed[f] := 0;
    end;
  end;
end;
end;

-- INPUT BUFFERS AND LINKS
-- Each move is a rule of its own, which covers every arbitration order and every timing. A
-- sender sees its receiver's free places directly. The credit loop and the output
-- registers of the switch are left out, because a token is loaded into them only with a
-- place held for it at the receiver.
-- A PE input buffer delivers to its table, a link buffer to the input buffer of the PE that
-- holds the token's slot. PE 2 of SHARED_INPUT ends every chain and its results only leave,
-- so it takes its tokens as they come and its own buffer, table and queues are left out.

function buffer_ready(b: buffer_t): boolean;
var
  t: token_t;
begin
  if buffer[b].count = 0 then
    return false;
  end;
  t := buffer[b].entry[offered(buffer[b])];
  if b < 3 then
    return table_room(b, t, false);
  elsif site(t.hop) = 2 then
    return true;
  end;
  return buffer_room(site(t.hop), t);
end;

ruleset b: buffer_t do
rule "buffer sends"
  open = 0 & buffer_ready(b)
==>
var
  k: qindex_t;
  t: token_t;
begin
  k := offered(buffer[b]);
  t := buffer[b].entry[k];
  remove(buffer[b], k);
  if b < 3 then
    assert site(t.hop) = b "token at the wrong PE";
    allocate(b, t);
  elsif site(t.hop) = 2 then
    end_chain(t);
  else
    push(buffer[site(t.hop)], t, capacity(site(t.hop)), RESERVE);
  end;
end;
end;

-- PICK
-- A place is taken at the pick and execute only delays the result, so the result enters its
-- queue at once.

function pick_ready(p: pe_t; k: mt_index_t): boolean;
var
  t: token_t;
  own: boolean;
begin
  if k >= mt[p].count then
    return false;
  end;
  t := mt[p].entry[k];
  own := route(t.hop) = TO_OWN;
  return (ESCAPE = 0 | t.priority | !mt[p].entry[0].priority)
         & queue_room(oq[p], t, true) & queue_room(lq[p], t, own);
end;

ruleset p: pe_t; k: mt_index_t do
rule "pick"
  open = 0 & pick_ready(p, k)
==>
var
  t: token_t;
  r: route_t;
begin
  t := mt[p].entry[k];
  r := route(t.hop);
  free_entry(p, k);
  t.hop := t.hop + 1;
  if r = TO_OWN then
    push(lq[p], t, OQ_DEPTH, QUEUE_RESERVE);
  elsif r != TO_END | t.waited then
    push(oq[p], t, OQ_DEPTH, QUEUE_RESERVE);
    send_ends(p);
  end;
end;
end;

-- OUTPUT QUEUE
-- One output register serves the switch and the bypass.

function output_ready(p: pe_t): boolean;
var
  t: token_t;
begin
  if oq[p].count = 0 then
    return false;
  end;
  t := oq[p].entry[offered(oq[p])];
  if partners(p, site(t.hop)) then
    return table_room(site(t.hop), t, false);
  end;
  return buffer_room(3 + link_from(p), t);
end;

ruleset p: pe_t do
rule "output queue sends"
  open = 0 & output_ready(p)
==>
var
  k: qindex_t;
  t: token_t;
begin
  k := offered(oq[p]);
  t := oq[p].entry[k];
  remove(oq[p], k);
  if partners(p, site(t.hop)) then
    allocate(site(t.hop), t);
  else
    push(buffer[3 + link_from(p)], t, LB_DEPTH, RESERVE);
  end;
  send_ends(p);
end;
end;

-- OWN QUEUE
-- The own queue and the partner's output queue take turns at the bypass port, so either
-- may go first.

ruleset p: pe_t do
rule "own queue returns"
  open = 0 & lq[p].count > 0 & table_room(p, lq[p].entry[offered(lq[p])], true)
==>
var
  k: qindex_t;
  t: token_t;
begin
  k := offered(lq[p]);
  t := lq[p].entry[k];
  assert site(t.hop) = p "own token for another PE";
  remove(lq[p], k);
  allocate(p, t);
end;
end;

-- RETIREMENT WITHOUT TAGS
-- With TAGS = 0, when the oldest iteration retires each chain of the next one is found
-- among the ordinary tokens, or is taken as ended or as not yet issued by its feeder.
-- Nothing else moves until every chain is placed. The choices cover every way the tags
-- could fall, and some that they cannot, so a pass holds for every W but a deadlock must
-- be confirmed with TAGS = 1.

procedure found(var t: token_t);
begin
  t.priority := true;
  if t.waited then
    oldest := oldest + 1;
  end;
  open := open - 1;
end;

rule "retire"
  TAGS = 0 & ESCAPE = 1 & open = 0 & oldest = 0 & forall f: feeder_t do ahead[f] endforall
==>
begin
  open := CHAINS;
end;

rule "chains already ended"
  open > 0
==>
begin
  open := 0;
end;

ruleset f: feeder_t do
rule "chain not yet issued"
  open > 0 & unfed(f) < share(f)
==>
begin
  if ahead[f] then
    ahead[f] := false;
    fed[f] := share(f) - 1;
  else
    fed[f] := fed[f] - 1;
  end;
  open := open - 1;
end;
end;

ruleset b: buffer_t; i: qindex_t do
rule "chain found in a buffer"
  open > 0 & i < buffer[b].count & !buffer[b].entry[i].priority
==>
begin
  found(buffer[b].entry[i]);
end;
end;

ruleset p: pe_t; i: qindex_t do
rule "chain found in an output queue"
  open > 0 & i < oq[p].count & !oq[p].entry[i].priority
==>
begin
  found(oq[p].entry[i]);
  send_ends(p);
end;
end;

ruleset p: pe_t; i: qindex_t do
rule "chain found in an own queue"
  open > 0 & i < lq[p].count & !lq[p].entry[i].priority
==>
begin
  found(lq[p].entry[i]);
end;
end;

ruleset p: pe_t; i: mt_index_t do
rule "chain found in a table"
  open > 0 & i < mt[p].count & !mt[p].entry[i].priority
==>
var
  t: token_t;
begin
  t := mt[p].entry[i];
  free_entry(p, i);
  found(t);
  allocate(p, t);
end;
end;

-- PROPERTIES
-- Every move takes a token one step along its chain, so a run that can never retire again
-- ends in a state without moves, which the verifier reports as a deadlock.

invariant "one iteration of priority tokens"
  oldest + open + unfed_chains() <= CHAINS;
