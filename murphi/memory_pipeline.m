const
  NTAG: 2;                              -- tags in the model, 16 in the design
  NSEQ: 2;                              -- OPS
  NADDR: 2;
  ITERS: 3;                             -- iteration 2 reuses tag 0
  WINDOW: 2;
  READ_LIMIT: 2;                        -- loads in flight, 8 in the design
  NVAL: ITERS * NSEQ + 1;               -- 0 is the initial memory value
  NOPS: NTAG * NSEQ;
  NKIND: 4;
  NOFFER: NTAG * NSEQ * NKIND;          -- offer NOFFER presents no request
  LOAD_ADDR: 0;                         -- request kinds
  STORE_ADDR: 1;
  STORE_DATA: 2;
  SKIP: 3;

type
  tag_t: 0..NTAG-1;
  seq_t: 0..NSEQ-1;
  addr_t: 0..NADDR-1;
  val_t: 0..NVAL-1;
  iter_t: 0..ITERS;
  count_t: 0..NOPS;
  slot_t: 0..NOPS-1;
  op_t: enum { OP_LOAD, OP_STORE };
  kind_t: 0..NKIND-1;

  state_t: record                       -- entry flops
    load_addr: boolean;
    store_addr: boolean;
    store_data: boolean;
    skip: boolean;
    issued: boolean;                    -- ghost, the design counts instead
    has_data: boolean;                  -- ghost
  end;

  word_t: record                        -- reorder-buffer word
    addr: addr_t;
    value: val_t;
  end;

  position_t: record
    tag: tag_t;
    seq: seq_t;
  end;

  request_t: record
    addr: addr_t;
    value: val_t;
  end;

var
  -- PROGRAM AND REFERENCE
  program_op: array [seq_t] of op_t;
  program_addr: array [seq_t] of addr_t;
  golden: array [addr_t] of val_t;
  expected: array [iter_t] of array [seq_t] of val_t;

  -- ARRAY AND NETWORK
  admitted: iter_t;
  pending: array [tag_t] of array [seq_t] of array [kind_t] of boolean;
  pending_iter: array [tag_t] of iter_t;
  retire_pending: array [tag_t] of boolean;

  -- REQUEST REGISTER
  in_vld: boolean;
  in_pos: position_t;
  in_kind: kind_t;
  in_value: val_t;                      -- address or store data

  -- ENTRY TABLE AND STORE
  entry: array [tag_t] of array [seq_t] of state_t;
  ram: array [tag_t] of array [seq_t] of word_t;

  -- ISSUE
  issue_pos: position_t;
  issue_iter: iter_t;
  s1_vld: boolean;
  s1_load: boolean;
  s1_pos: position_t;
  s1_word: word_t;
  ar_vld: boolean;
  ar_addr: addr_t;
  aw_vld: boolean;
  aw_req: request_t;
  issued_count: count_t;                -- operations between the done and issue pointers
  reads_out: count_t;
  writes_out: count_t;
  loads_ready: count_t;                 -- read data the done pointer has not yet used
  read_fifo: array [slot_t] of position_t;
  read_count: count_t;

  -- DONE AND RETURN
  done_pos: position_t;
  finished: iter_t;
  responses: count_t;
  r1_vld: boolean;
  r1_pos: position_t;
  r1_value: val_t;
  ret_vld: boolean;
  ret_pos: position_t;
  ret_value: val_t;
  last_load_iter: iter_t;               -- ghost, order of load data tokens
  last_load_seq: seq_t;

  -- AXI CONTROLLER
  ar_queue: array [slot_t] of addr_t;
  ar_count: count_t;
  aw_queue: array [slot_t] of request_t;
  aw_count: count_t;
  memory: array [addr_t] of val_t;

  -- ITERATION WINDOW
  retired: iter_t;
  marked: array [tag_t] of boolean;

-- HELPERS

function store_value(iter: iter_t; seq: seq_t): val_t;
begin
  return iter * NSEQ + seq + 1;
end;

function complete(e: state_t): boolean;
begin
  return e.skip | e.load_addr | (e.store_addr & e.store_data);
end;

function busy_for(e: state_t; k: kind_t): boolean;
begin
  switch k
  case LOAD_ADDR:
    return e.load_addr | e.store_addr | e.store_data | e.skip;
  case STORE_ADDR:
    return e.load_addr | e.store_addr | e.skip;
  case STORE_DATA:
    return e.load_addr | e.store_data | e.skip;
  else
    return e.load_addr | e.store_addr | e.store_data | e.skip;
  end;
end;

procedure advance(var p: position_t);
begin
  if p.seq = NSEQ - 1 then
    p.seq := 0;
    p.tag := (p.tag + 1) % NTAG;
  else
    p.seq := p.seq + 1;
  end;
end;

procedure clear_entry(p: position_t);
begin
  entry[p.tag][p.seq].load_addr := false;
  entry[p.tag][p.seq].store_addr := false;
  entry[p.tag][p.seq].store_data := false;
  entry[p.tag][p.seq].skip := false;
  entry[p.tag][p.seq].issued := false;
  entry[p.tag][p.seq].has_data := false;
  -- the design keeps the old word; the model forgets it so that a stale read is an error
  undefine ram[p.tag][p.seq];
end;

procedure release_tag(t: tag_t);
begin
  if !retire_pending[t]
     & forall s: seq_t do forall k: kind_t do !pending[t][s][k] endforall endforall then
    undefine pending_iter[t];
  end;
end;

-- START

procedure start_run();
begin
  for a: addr_t do
    golden[a] := 0;
    memory[a] := 0;
  end;
  undefine expected;
  admitted := 0;
  undefine pending_iter;
  for t: tag_t do
    retire_pending[t] := false;
    marked[t] := false;
    for s: seq_t do
      for k: kind_t do
        pending[t][s][k] := false;
      end;
      entry[t][s].load_addr := false;
      entry[t][s].store_addr := false;
      entry[t][s].store_data := false;
      entry[t][s].skip := false;
      entry[t][s].issued := false;
      entry[t][s].has_data := false;
    end;
  end;
  undefine ram;
  in_vld := false;
  undefine in_pos;
  undefine in_kind;
  undefine in_value;
  issue_pos.tag := 0;
  issue_pos.seq := 0;
  issue_iter := 0;
  s1_vld := false;
  s1_load := false;
  undefine s1_pos;
  undefine s1_word;
  ar_vld := false;
  undefine ar_addr;
  aw_vld := false;
  undefine aw_req;
  issued_count := 0;
  reads_out := 0;
  writes_out := 0;
  loads_ready := 0;
  undefine read_fifo;
  read_count := 0;
  done_pos.tag := 0;
  done_pos.seq := 0;
  finished := 0;
  responses := 0;
  r1_vld := false;
  undefine r1_pos;
  undefine r1_value;
  ret_vld := false;
  undefine ret_pos;
  undefine ret_value;
  undefine last_load_iter;
  undefine last_load_seq;
  undefine ar_queue;
  ar_count := 0;
  undefine aw_queue;
  aw_count := 0;
  retired := 0;
end;

ruleset op0: op_t; op1: op_t; a0: addr_t; a1: addr_t do
startstate "program"
begin
  program_op[0] := op0;
  program_op[1] := op1;
  program_addr[0] := a0;
  program_addr[1] := a1;
  start_run();
end;
end;

-- Every state change moves a pointer, counter or message forward, so the only cycle in the
-- state graph is this one. A state in which every rule leaves the state unchanged is then a
-- deadlock, which the stuttering check reports.
rule "next run"
  retired = ITERS
==>
begin
  start_run();
end;

-- ARRAY: admission and retire tokens take effect at the next clock edge

ruleset skipped: 0..(1 << NSEQ) - 1 do
rule "admit"
  admitted < ITERS & admitted < retired + WINDOW
==>
var
  t: tag_t;
begin
  t := admitted % NTAG;
  if !isundefined(pending_iter[t]) then
    error "requests of two iterations in flight for one tag";
  end;
  pending_iter[t] := admitted;
  retire_pending[t] := true;
  for s: seq_t do
    if ((skipped >> s) & 1) = 1 then
      pending[t][s][SKIP] := true;
    elsif program_op[s] = OP_LOAD then
      pending[t][s][LOAD_ADDR] := true;
      expected[admitted][s] := golden[program_addr[s]];
    else
      pending[t][s][STORE_ADDR] := true;
      pending[t][s][STORE_DATA] := true;
      golden[program_addr[s]] := store_value(admitted, s);
    end;
  end;
  admitted := admitted + 1;
end;
end;

ruleset t: tag_t do
rule "retire token"
  retire_pending[t]
==>
begin
  if marked[t] then
    error "retire token for a marked tag";
  end;
  marked[t] := true;
  retire_pending[t] := false;
  release_tag(t);
end;
end;

-- CLOCK: one rule per cycle, inputs are the rule parameters

ruleset offer: 0..NOFFER; ar_rdy: boolean; aw_rdy: boolean; ret_rdy: boolean;
        r_in: boolean; b_in: boolean do
rule "cycle"
  (offer = NOFFER
   | pending[offer / (NSEQ * NKIND)][(offer / NKIND) % NSEQ][offer % NKIND])
  & (!ar_rdy | ar_vld) & (!aw_rdy | aw_vld) & (!ret_rdy | ret_vld)
  & (!r_in | ar_count > 0) & (!b_in | aw_count > 0)
==>
var
  offer_pos: position_t;
  offer_kind: kind_t;
  head: position_t;
  read_value: val_t;
  in_busy: boolean;
  in_drain: boolean;
  take_offer: boolean;
  issue_skip: boolean;
  issue_load: boolean;
  issue_store: boolean;
  port_used: boolean;
  done_other: boolean;
  done_load: boolean;
  ret_take: boolean;
  retire_now: boolean;
  finish_iter: boolean;
begin
  -- COMBINATIONAL DECISIONS FROM THE CURRENT STATE
  in_busy := in_vld & busy_for(entry[in_pos.tag][in_pos.seq], in_kind);
  in_drain := in_vld & (!r_in | in_kind = SKIP | in_busy);
  take_offer := offer != NOFFER & (!in_vld | in_drain);

  issue_skip := false;
  issue_load := false;
  issue_store := false;
  alias e: entry[issue_pos.tag][issue_pos.seq] do
    if issue_iter < ITERS & complete(e) & (issue_pos != done_pos | issued_count = 0) then
      if e.issued then
        error "issue pointer on an entry that is already issued";
      end;
      if e.skip then
        issue_skip := true;
      elsif e.load_addr then
        issue_load := writes_out = 0 & reads_out < READ_LIMIT & !s1_vld & (!ar_vld | ar_rdy);
      else
        issue_store := reads_out = 0 & !s1_vld & (!aw_vld | aw_rdy);
      end;
    end;
  end;
  port_used := issue_load | issue_store;

  done_other := false;
  done_load := false;
  alias c: entry[done_pos.tag][done_pos.seq] do
    if finished < ITERS & issued_count > 0 then
      if !c.issued then
        error "done pointer on an entry that is not issued";
      end;
      if c.skip | (!c.load_addr & responses > 0) then
        done_other := done_pos.seq != NSEQ - 1 | (!r1_vld & !ret_vld);
      elsif c.load_addr & loads_ready > 0 then
        if !c.has_data then
          error "done pointer takes a load whose data has not arrived";
        end;
        done_load := !port_used & !r1_vld & (!ret_vld | ret_rdy);
      end;
    end;
  end;

  ret_take := ret_vld & ret_rdy;
  retire_now := marked[retired % NTAG] & finished > retired;
  finish_iter := false;

  -- RETURN TOKEN LEAVES FOR THE ARRAY
  if ret_take then
    if ret_pos.tag != finished % NTAG then
      error "load data token of the wrong iteration";
    end;
    if ret_value != expected[finished][ret_pos.seq] then
      error "load returned a value other than the last earlier store";
    end;
    if !isundefined(last_load_iter) then
      if last_load_iter = finished & last_load_seq >= ret_pos.seq then
        error "load data out of program order";
      end;
    end;
    last_load_iter := finished;
    last_load_seq := ret_pos.seq;
    if ret_pos.seq = NSEQ - 1 then
      finish_iter := true;
    end;
    ret_vld := false;
    undefine ret_pos;
    undefine ret_value;
  end;

  -- RETURN READ, SECOND CYCLE
  if r1_vld then
    if ret_vld then
      error "return register overrun";
    end;
    ret_vld := true;
    ret_pos := r1_pos;
    ret_value := r1_value;
    r1_vld := false;
    undefine r1_pos;
    undefine r1_value;
  end;

  -- DONE POINTER
  if done_load then
    r1_vld := true;
    r1_pos := done_pos;
    r1_value := ram[done_pos.tag][done_pos.seq].value;
  end;
  if done_other & !entry[done_pos.tag][done_pos.seq].skip then
    responses := responses - 1;
  end;
  if done_other & done_pos.seq = NSEQ - 1 then
    finish_iter := true;
  end;
  if done_load then
    loads_ready := loads_ready - 1;
  end;
  if done_load | done_other then
    issued_count := issued_count - 1;
    clear_entry(done_pos);
    advance(done_pos);
  end;
  if finish_iter then
    finished := finished + 1;
  end;

  -- ISSUE, SECOND CYCLE
  if ar_vld & ar_rdy then
    ar_queue[ar_count] := ar_addr;
    ar_count := ar_count + 1;
    ar_vld := false;
    undefine ar_addr;
  end;
  if aw_vld & aw_rdy then
    aw_queue[aw_count] := aw_req;
    aw_count := aw_count + 1;
    aw_vld := false;
    undefine aw_req;
  end;
  if s1_vld then
    if s1_load then
      if ar_vld then
        error "read address register overrun";
      end;
      ar_vld := true;
      ar_addr := s1_word.addr;
      read_fifo[read_count] := s1_pos;
      read_count := read_count + 1;
    else
      if aw_vld then
        error "write address register overrun";
      end;
      aw_vld := true;
      aw_req.addr := s1_word.addr;
      aw_req.value := s1_word.value;
    end;
    s1_vld := false;
    s1_load := false;
    undefine s1_pos;
    undefine s1_word;
  end;

  -- ISSUE POINTER, reads the store before this edge writes it
  if issue_load | issue_store then
    s1_vld := true;
    s1_load := issue_load;
    s1_pos := issue_pos;
    s1_word.addr := ram[issue_pos.tag][issue_pos.seq].addr;
    if issue_store then
      s1_word.value := ram[issue_pos.tag][issue_pos.seq].value;
    end;
  end;
  if issue_load then
    reads_out := reads_out + 1;
  end;
  if issue_store then
    writes_out := writes_out + 1;
  end;
  if issue_skip | issue_load | issue_store then
    issued_count := issued_count + 1;
    entry[issue_pos.tag][issue_pos.seq].issued := true;
    advance(issue_pos);
    if issue_pos.seq = 0 then
      issue_iter := issue_iter + 1;
    end;
  end;

  -- READ DATA, takes the write port
  if r_in then
    if read_count = 0 then
      error "read data with no load outstanding";
    end;
    read_value := memory[ar_queue[0]];
    for i: slot_t do
      if i < ar_count - 1 then
        ar_queue[i] := ar_queue[i + 1];
      end;
    end;
    undefine ar_queue[ar_count - 1];
    ar_count := ar_count - 1;
    head := read_fifo[0];
    for i: slot_t do
      if i < read_count - 1 then
        read_fifo[i] := read_fifo[i + 1];
      end;
    end;
    undefine read_fifo[read_count - 1];
    read_count := read_count - 1;
    alias e: entry[head.tag][head.seq] do
      if !e.load_addr | !e.issued | e.has_data then
        error "read data for an entry that does not wait for it";
      end;
      e.has_data := true;
    end;
    ram[head.tag][head.seq].value := read_value;
    reads_out := reads_out - 1;
    loads_ready := loads_ready + 1;
  end;

  -- WRITE RESPONSE, the controller writes memory when it answers
  if b_in then
    if writes_out = 0 then
      error "write response with no store outstanding";
    end;
    memory[aw_queue[0].addr] := aw_queue[0].value;
    for i: slot_t do
      if i < aw_count - 1 then
        aw_queue[i] := aw_queue[i + 1];
      end;
    end;
    undefine aw_queue[aw_count - 1];
    aw_count := aw_count - 1;
    writes_out := writes_out - 1;
    responses := responses + 1;
  end;

  -- REQUEST REGISTER WRITES THE ENTRY
  if in_drain then
    if in_busy then
      error "request for a busy entry";
    end;
    alias e: entry[in_pos.tag][in_pos.seq] do
      switch in_kind
      case LOAD_ADDR:
        e.load_addr := true;
        ram[in_pos.tag][in_pos.seq].addr := in_value;
      case STORE_ADDR:
        e.store_addr := true;
        ram[in_pos.tag][in_pos.seq].addr := in_value;
      case STORE_DATA:
        e.store_data := true;
        ram[in_pos.tag][in_pos.seq].value := in_value;
      case SKIP:
        e.skip := true;
      end;
    end;
    in_vld := false;
    undefine in_pos;
    undefine in_kind;
    undefine in_value;
  end;

  -- REQUEST REGISTER TAKES THE OFFER
  if take_offer then
    offer_pos.tag := offer / (NSEQ * NKIND);
    offer_pos.seq := (offer / NKIND) % NSEQ;
    offer_kind := offer % NKIND;
    pending[offer_pos.tag][offer_pos.seq][offer_kind] := false;
    in_vld := true;
    in_pos := offer_pos;
    in_kind := offer_kind;
    switch offer_kind
    case LOAD_ADDR, STORE_ADDR:
      in_value := program_addr[offer_pos.seq];
    case STORE_DATA:
      in_value := store_value(pending_iter[offer_pos.tag], offer_pos.seq);
    else
      undefine in_value;
    end;
    release_tag(offer_pos.tag);
  end;

  -- ITERATION WINDOW
  if retire_now then
    marked[retired % NTAG] := false;
    retired := retired + 1;
  end;
end;
end;

-- PROPERTIES

invariant "memory holds the last store of every address"
  retired = ITERS -> forall a: addr_t do memory[a] = golden[a] endforall;

invariant "done pointer never passes the issue pointer"
  finished <= issue_iter;
