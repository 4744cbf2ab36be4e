const
  NTAG: 2;                              -- tags in the model, 16 in the design
  NSEQ: 2;                              -- sequence numbers per iteration (OPS)
  NADDR: 2;
  ITERS: 3;                             -- iteration 2 reuses tag 0
  WINDOW: 2;
  NVAL: ITERS * NSEQ + 1;               -- 0 is the initial memory value
  NOPS: NTAG * NSEQ;

type
  tag_t: 0..NTAG-1;
  seq_t: 0..NSEQ-1;
  addr_t: 0..NADDR-1;
  val_t: 0..NVAL-1;
  iter_t: 0..ITERS;
  count_t: 0..NOPS;
  slot_t: 0..NOPS-1;
  op_t: enum { OP_LOAD, OP_STORE };
  kind_t: enum { LOAD_ADDR, STORE_ADDR, STORE_DATA, SKIP };

  pending_t: record
    load_addr: boolean;
    store_addr: boolean;
    store_data: boolean;
    skip: boolean;
  end;

  entry_t: record
    load_addr: boolean;
    store_addr: boolean;
    store_data: boolean;
    skip: boolean;
    issued: boolean;
    has_data: boolean;
    addr: addr_t;
    value: val_t;                       -- store data, or load data once read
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
  golden: array [addr_t] of val_t;      -- memory in program order
  expected: array [iter_t] of array [seq_t] of val_t;

  -- ARRAY AND NETWORK
  admitted: iter_t;
  pending: array [tag_t] of array [seq_t] of pending_t;
  pending_iter: array [tag_t] of iter_t;
  retire_pending: array [tag_t] of boolean;

  -- MEMORY UNIT
  entry: array [tag_t] of array [seq_t] of entry_t;
  issue_tag: tag_t;
  issue_seq: seq_t;
  issue_iter: iter_t;
  done_tag: tag_t;
  done_seq: seq_t;
  finished: iter_t;
  reads_out: count_t;                   -- loads issued without read data
  writes_out: count_t;                  -- stores issued without response
  responses: count_t;                   -- write responses not yet taken by the done pointer
  read_order: array [slot_t] of position_t;
  read_count: count_t;

  -- AXI CONTROLLER
  ar_queue: array [slot_t] of request_t;
  ar_count: count_t;
  aw_queue: array [slot_t] of request_t;
  aw_count: count_t;
  r_queue: array [slot_t] of val_t;
  r_count: count_t;
  b_count: count_t;
  memory: array [addr_t] of val_t;

  -- ITERATION WINDOW
  retired: iter_t;
  marked: array [tag_t] of boolean;

-- HELPERS

function store_value(iter: iter_t; seq: seq_t): val_t;
begin
  return iter * NSEQ + seq + 1;
end;

function complete(e: entry_t): boolean;
begin
  return e.skip | e.load_addr | (e.store_addr & e.store_data);
end;

procedure clear_entry(var e: entry_t);
begin
  e.load_addr := false;
  e.store_addr := false;
  e.store_data := false;
  e.skip := false;
  e.issued := false;
  e.has_data := false;
  undefine e.addr;
  undefine e.value;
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
      pending[t][s].load_addr := false;
      pending[t][s].store_addr := false;
      pending[t][s].store_data := false;
      pending[t][s].skip := false;
      clear_entry(entry[t][s]);
    end;
  end;
  issue_tag := 0;
  issue_seq := 0;
  issue_iter := 0;
  done_tag := 0;
  done_seq := 0;
  finished := 0;
  reads_out := 0;
  writes_out := 0;
  responses := 0;
  undefine read_order;
  read_count := 0;
  undefine ar_queue;
  ar_count := 0;
  undefine aw_queue;
  aw_count := 0;
  undefine r_queue;
  r_count := 0;
  b_count := 0;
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

-- The finished run starts again, so that its last state is not taken for a deadlock
rule "next run"
  retired = ITERS
==>
begin
  start_run();
end;

-- ARRAY: admit an iteration, steering each operation to a transfer or a skip

ruleset skipped: 0..(1 << NSEQ) - 1 do
rule "admit"
  admitted < ITERS & admitted - retired < WINDOW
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
      pending[t][s].skip := true;
    elsif program_op[s] = OP_LOAD then
      pending[t][s].load_addr := true;
      expected[admitted][s] := golden[program_addr[s]];
    else
      pending[t][s].store_addr := true;
      pending[t][s].store_data := true;
      golden[program_addr[s]] := store_value(admitted, s);
    end;
  end;
  admitted := admitted + 1;
end;
end;

-- NETWORK: requests reach the unit in any order

procedure accept(t: tag_t; s: seq_t; k: kind_t);
var
  i: iter_t;
begin
  alias e: entry[t][s] do
  i := pending_iter[t];
  switch k
  case LOAD_ADDR:
    if e.load_addr | e.store_addr | e.store_data | e.skip then
      error "request for a busy entry";
    end;
    e.load_addr := true;
    e.addr := program_addr[s];
  case STORE_ADDR:
    if e.load_addr | e.store_addr | e.skip then
      error "request for a busy entry";
    end;
    e.store_addr := true;
    e.addr := program_addr[s];
  case STORE_DATA:
    if e.load_addr | e.store_data | e.skip then
      error "request for a busy entry";
    end;
    e.store_data := true;
    e.value := store_value(i, s);
  case SKIP:
    if e.load_addr | e.store_addr | e.store_data | e.skip then
      error "request for a busy entry";
    end;
    e.skip := true;
  end;
  end;
end;

procedure check_tag_done(t: tag_t);
begin
  if !retire_pending[t] then
    if forall s: seq_t do
      !pending[t][s].load_addr & !pending[t][s].store_addr
      & !pending[t][s].store_data & !pending[t][s].skip
    endforall then
      undefine pending_iter[t];
    end;
  end;
end;

ruleset t: tag_t; s: seq_t do
  rule "deliver load address"
    pending[t][s].load_addr
  ==>
  begin
    pending[t][s].load_addr := false;
    accept(t, s, LOAD_ADDR);
    check_tag_done(t);
  end;

  rule "deliver store address"
    pending[t][s].store_addr
  ==>
  begin
    pending[t][s].store_addr := false;
    accept(t, s, STORE_ADDR);
    check_tag_done(t);
  end;

  rule "deliver store data"
    pending[t][s].store_data
  ==>
  begin
    pending[t][s].store_data := false;
    accept(t, s, STORE_DATA);
    check_tag_done(t);
  end;

  rule "deliver skip"
    pending[t][s].skip
  ==>
  begin
    pending[t][s].skip := false;
    accept(t, s, SKIP);
    check_tag_done(t);
  end;
end;

ruleset t: tag_t do
  rule "deliver retire token"
    retire_pending[t]
  ==>
  begin
    if marked[t] then
      error "retire token for a marked tag";
    end;
    marked[t] := true;
    retire_pending[t] := false;
    check_tag_done(t);
  end;
end;

-- MEMORY UNIT: issue in program order

rule "issue"
  issue_iter < ITERS & complete(entry[issue_tag][issue_seq])
  & !entry[issue_tag][issue_seq].issued
==>
begin
  alias e: entry[issue_tag][issue_seq] do
  if e.skip then
    e.issued := true;
  elsif e.load_addr then
    if writes_out = 0 then
      ar_queue[ar_count].addr := e.addr;
      ar_count := ar_count + 1;
      read_order[read_count].tag := issue_tag;
      read_order[read_count].seq := issue_seq;
      read_count := read_count + 1;
      reads_out := reads_out + 1;
      e.issued := true;
    end;
  else
    if reads_out = 0 then
      aw_queue[aw_count].addr := e.addr;
      aw_queue[aw_count].value := e.value;
      aw_count := aw_count + 1;
      writes_out := writes_out + 1;
      e.issued := true;
    end;
  end;
  if e.issued then
    if issue_seq = NSEQ - 1 then
      issue_seq := 0;
      issue_tag := (issue_tag + 1) % NTAG;
      issue_iter := issue_iter + 1;
    else
      issue_seq := issue_seq + 1;
    end;
  end;
  end;
end;

-- MEMORY UNIT: responses

rule "read data"
  r_count > 0
==>
begin
  if read_count = 0 then
    error "read data with no load outstanding";
  end;
  alias e: entry[read_order[0].tag][read_order[0].seq] do
    if !e.load_addr | !e.issued | e.has_data then
      error "read data for an entry that does not wait for it";
    end;
    e.value := r_queue[0];
    e.has_data := true;
  end;
  for i: slot_t do
    if i < read_count - 1 then
      read_order[i] := read_order[i + 1];
    end;
    if i < r_count - 1 then
      r_queue[i] := r_queue[i + 1];
    end;
  end;
  undefine read_order[read_count - 1];
  undefine r_queue[r_count - 1];
  read_count := read_count - 1;
  r_count := r_count - 1;
  reads_out := reads_out - 1;
end;

rule "write response"
  b_count > 0
==>
begin
  if writes_out = 0 then
    error "write response with no store outstanding";
  end;
  b_count := b_count - 1;
  writes_out := writes_out - 1;
  responses := responses + 1;
end;

-- MEMORY UNIT: finish in program order

rule "finish"
  finished < ITERS & entry[done_tag][done_seq].issued
==>
var
  ready: boolean;
begin
  alias e: entry[done_tag][done_seq] do
  ready := false;
  if e.skip then
    ready := true;
  elsif e.load_addr then
    if e.has_data then
      if e.value != expected[finished][done_seq] then
        error "load returned a value other than the last earlier store";
      end;
      ready := true;
    end;
  elsif responses > 0 then
    responses := responses - 1;
    ready := true;
  end;
  if ready then
    clear_entry(e);
    if done_seq = NSEQ - 1 then
      done_seq := 0;
      done_tag := (done_tag + 1) % NTAG;
      finished := finished + 1;
    else
      done_seq := done_seq + 1;
    end;
  end;
  end;
end;

-- AXI CONTROLLER: each channel in order, reads against writes in any order

rule "controller reads"
  ar_count > 0
==>
begin
  r_queue[r_count] := memory[ar_queue[0].addr];
  r_count := r_count + 1;
  for i: slot_t do
    if i < ar_count - 1 then
      ar_queue[i] := ar_queue[i + 1];
    end;
  end;
  undefine ar_queue[ar_count - 1];
  ar_count := ar_count - 1;
end;

rule "controller writes"
  aw_count > 0
==>
begin
  memory[aw_queue[0].addr] := aw_queue[0].value;
  b_count := b_count + 1;
  for i: slot_t do
    if i < aw_count - 1 then
      aw_queue[i] := aw_queue[i + 1];
    end;
  end;
  undefine aw_queue[aw_count - 1];
  aw_count := aw_count - 1;
end;

-- ITERATION WINDOW

rule "retire"
  retired < ITERS & marked[retired % NTAG] & finished > retired
==>
begin
  marked[retired % NTAG] := false;
  retired := retired + 1;
end;

-- PROPERTIES

invariant "memory holds the last store of every address"
  retired = ITERS -> forall a: addr_t do memory[a] = golden[a] endforall;

invariant "done pointer never passes the issue pointer"
  finished <= issue_iter;

liveness "every iteration retires"
  retired = ITERS;
