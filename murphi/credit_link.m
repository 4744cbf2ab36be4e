const
  DEPTH: 3;           -- input buffer entries, credits per link
  SEQS: 8;            -- above the four tokens a sender can have in flight
  CREDIT_BYPASS: 1;   -- 1: the grant counts the arriving credit

type
  sender_t: 0..1;
  seq_t: 0..SEQS-1;
  count_t: 0..DEPTH;
  entry_t: 0..DEPTH-1;

  token_t: record
    src: sender_t;
    seq: seq_t;
  end;

var
  -- RUN MODE
  -- In the free run sender 0 is alone, always has a token and never meets
  -- back-pressure, so it must send on every cycle. Other runs are unconstrained.
  free: boolean;

  -- SENDERS
  credit: array [sender_t] of count_t;
  next_seq: array [sender_t] of seq_t;
  link_vld: array [sender_t] of boolean;   -- sender output flop, seen by the receiver
  link_seq: array [sender_t] of seq_t;

  -- RECEIVER
  buffer: array [sender_t] of array [entry_t] of seq_t;
  fill: array [sender_t] of count_t;
  crd: array [sender_t] of boolean;        -- receiver credit flop, seen by the sender
  out_vld: boolean;
  out_tok: token_t;
  last_grant: sender_t;
  lost: array [sender_t] of boolean;       -- head lost the last arbitration

  -- SINK
  expect: array [sender_t] of seq_t;

function inc(x: seq_t): seq_t;
begin
  if x = SEQS - 1 then
    return 0;
  else
    return x + 1;
  end;
end;

function bit(b: boolean): 0..1;
begin
  if b then
    return 1;
  else
    return 0;
  end;
end;

function drained(): boolean;
begin
  for s: sender_t do
    if link_vld[s] | fill[s] != 0 | crd[s] | credit[s] != DEPTH then
      return false;
    end;
  end;
  return !out_vld;
end;

ruleset f: boolean do
  startstate "reset"
    undefine buffer;
    undefine link_seq;
    undefine out_tok;
    free := f;
    for s: sender_t do
      credit[s] := DEPTH;
      next_seq[s] := 0;
      link_vld[s] := false;
      fill[s] := 0;
      crd[s] := false;
      lost[s] := false;
      expect[s] := 0;
    end;
    out_vld := false;
    last_grant := 1;
  end;
end;

ruleset want_0: boolean; want_1: boolean; ready: boolean do
  rule "clock"
    !free | (want_0 & !want_1 & ready)
  ==>
  var
    want: array [sender_t] of boolean;
    request: array [sender_t] of boolean;
    send: array [sender_t] of boolean;
    crd_in: array [sender_t] of boolean;
    take: boolean;
    winner: sender_t;
  begin
    want[0] := want_0;
    want[1] := want_1;
    crd_in := crd;

    -- SINK
    -- The output register is the next link flop, so it empties after one cycle and
    -- back-pressure acts on the grant instead (ready is the downstream credit).
    if out_vld then
      assert out_tok.seq = expect[out_tok.src] "token lost, duplicated or out of order";
      expect[out_tok.src] := inc(expect[out_tok.src]);
    end;

    -- ARBITRATION
    -- Round robin: on a collision the sender that did not win last time wins.
    for s: sender_t do
      request[s] := fill[s] != 0;
    end;
    take := (request[0] | request[1]) & ready;
    if request[0] & request[1] then
      winner := 1 - last_grant;
    elsif request[0] then
      winner := 0;
    else
      winner := 1;
    end;

    for s: sender_t do
      if take & request[s] & winner != s then
        assert !lost[s] "head lost arbitration twice in a row";
        lost[s] := true;
      elsif take & winner = s then
        lost[s] := false;
      end;
    end;

    -- OUTPUT REGISTER
    if take then
      out_tok.src := winner;
      out_tok.seq := buffer[winner][0];
      out_vld := true;
      last_grant := winner;
    elsif out_vld then
      out_vld := false;
      undefine out_tok;
    end;

    -- INPUT BUFFERS
    -- The credit flop is set by the pop itself, so the credit is on the wire in the
    -- cycle after the entry leaves.
    for s: sender_t do
      if take & winner = s then
        for i: entry_t do
          if i + 1 < fill[s] then
            buffer[s][i] := buffer[s][i + 1];
          end;
        end;
        undefine buffer[s][fill[s] - 1];
        fill[s] := fill[s] - 1;
        crd[s] := true;
      else
        crd[s] := false;
      end;

      if link_vld[s] then
        assert fill[s] + bit(take & winner = s) < DEPTH "input buffer overflow";
        buffer[s][fill[s]] := link_seq[s];
        fill[s] := fill[s] + 1;
      end;
    end;

    -- SENDERS
    -- The grant looks at the credit wire before the count registers it, so a sender
    -- with an empty count still sends in a cycle where a credit arrives.
    for s: sender_t do
      if CREDIT_BYPASS = 1 then
        send[s] := want[s] & (credit[s] != 0 | crd_in[s]);
      else
        send[s] := want[s] & credit[s] != 0;
      end;
      assert credit[s] + bit(crd_in[s]) - bit(send[s]) <= DEPTH "credit count overflow";
      credit[s] := credit[s] + bit(crd_in[s]) - bit(send[s]);
      link_vld[s] := send[s];
      if send[s] then
        link_seq[s] := next_seq[s];
        next_seq[s] := inc(next_seq[s]);
      else
        undefine link_seq[s];
      end;
    end;

    if free then
      assert send[0] "sender stalled with no contention or back-pressure";
    end;
  end;
end;

-- PROPERTIES
invariant "credits conserved"
  forall s: sender_t do
    credit[s] + bit(link_vld[s]) + fill[s] + bit(crd[s]) = DEPTH
  end;

invariant "idle fields undefined"
  forall s: sender_t do
    (link_vld[s] | isundefined(link_seq[s]))
    & forall i: entry_t do i < fill[s] | isundefined(buffer[s][i]) end
  end
  & (out_vld | isundefined(out_tok.seq));

-- The free run sends on every cycle by construction, so it is left out of the drain check.
liveness "array can drain"
  free | drained();
