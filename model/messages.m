-- Laatzen-SPF message model: two cores, each with its prefetcher and L2, and
-- the L3 directory that moves line ownership between them. Every message is
-- handled in one step by its receiver, and a message that the receiver's state
-- does not expect is an error.

const
  -- true holds snoops as soon as the test is asked for, before the tracker drains
  NAIVE_BIST: false;
  STORES: 1;
  PREFETCHES: 2;

type
  Core: scalarset(2);
  Line: scalarset(2);
  Status: enum { GRANTED, MERGED, ALREADY_OWNED, REFUSED };
  Result: enum { MISS, RELEASED, IN_FLIGHT };
  Bist: enum { BIST_IDLE, BIST_QUIESCE, BIST_HOLD, BIST_TEST, BIST_DONE };
  Phase: enum { PH_SNOOP, PH_INVALIDATE };

  BlockLine: record
    in_flight: boolean;
    written: boolean;
    snooped: boolean;
    pending: boolean;
  end;

  L2Line: record
    owned: boolean;
    dirty: boolean;
    miss: boolean;
    demand: boolean;
    prefetch: boolean;
  end;

  Fill: record
    valid: boolean;
    status: Status;
  end;

  Answer: record
    valid: boolean;
    result: Result;
  end;

  L3Line: record
    owned: boolean;
    owner: Core;
    busy: boolean;
    requester: Core;
    phase: Phase;
  end;

var
  block: array [Core] of array [Line] of BlockLine;
  bist: array [Core] of Bist;
  l2: array [Core] of array [Line] of L2Line;
  l3: array [Line] of L3Line;

  -- channels
  request: array [Core] of array [Line] of boolean;
  fill: array [Core] of array [Line] of Fill;
  snoop: array [Core] of array [Line] of boolean;
  answer: array [Core] of array [Line] of Answer;
  get: array [Core] of array [Line] of boolean;
  data: array [Core] of array [Line] of boolean;
  invalidate: array [Core] of array [Line] of boolean;
  invalidate_ack: array [Core] of array [Line] of boolean;

  stores_left: array [Core] of 0..STORES;
  prefetches_left: array [Core] of 0..PREFETCHES;

-- block states
function stores_open(c: Core): boolean;
begin
  return bist[c] = BIST_IDLE | bist[c] = BIST_DONE;
end;

function snoops_open(c: Core): boolean;
begin
  return bist[c] = BIST_IDLE | bist[c] = BIST_QUIESCE | bist[c] = BIST_DONE;
end;

function tracker_empty(c: Core): boolean;
begin
  return forall l: Line do !block[c][l].in_flight end;
end;

function quiet(): boolean;
begin
  return forall c: Core do
           (bist[c] = BIST_IDLE | bist[c] = BIST_DONE) &
           forall l: Line do
             !request[c][l] & !fill[c][l].valid & !snoop[c][l] &
             !answer[c][l].valid & !get[c][l] & !data[c][l] &
             !invalidate[c][l] & !invalidate_ack[c][l]
           end
         end &
         forall l: Line do !l3[l].busy end;
end;

procedure l2_send_fill(c: Core; l: Line; s: Status);
begin
  assert !fill[c][l].valid "second grant for one request";
  fill[c][l].valid := true;
  fill[c][l].status := s;
end;

startstate
begin
  for c: Core do
    for l: Line do
      clear block[c][l];
      clear l2[c][l];
      request[c][l] := false;
      fill[c][l].valid := false;
      undefine fill[c][l].status;
      snoop[c][l] := false;
      answer[c][l].valid := false;
      undefine answer[c][l].result;
      get[c][l] := false;
      data[c][l] := false;
      invalidate[c][l] := false;
      invalidate_ack[c][l] := false;
    end;
    bist[c] := BIST_IDLE;
    stores_left[c] := STORES;
    prefetches_left[c] := PREFETCHES;
  end;
  for l: Line do
    l3[l].owned := false;
    undefine l3[l].owner;
    l3[l].busy := false;
    undefine l3[l].requester;
    undefine l3[l].phase;
  end;
end;

ruleset c: Core; l: Line do

  -- a demand store reaches the lanes and the L2 together
  rule "store"
    stores_left[c] > 0 & stores_open(c)
  ==>
  begin
    stores_left[c] := stores_left[c] - 1;
    if block[c][l].pending then
      block[c][l].pending := false;
    elsif block[c][l].in_flight then
      block[c][l].written := true;
    end;
    if l2[c][l].owned then
      l2[c][l].dirty := true;
    else
      l2[c][l].demand := true;
      if !l2[c][l].miss then
        l2[c][l].miss := true;
        get[c][l] := true;
      end;
    end;
  end;

  -- the issue unit reserves a way and sends an RFO
  rule "issue"
    prefetches_left[c] > 0 & stores_open(c) &
    !block[c][l].in_flight & !block[c][l].pending
  ==>
  begin
    prefetches_left[c] := prefetches_left[c] - 1;
    block[c][l].in_flight := true;
    block[c][l].written := false;
    block[c][l].snooped := false;
    request[c][l] := true;
  end;

  -- L2 takes the RFO
  rule "l2 request"
    request[c][l]
  ==>
  begin
    request[c][l] := false;
    if l2[c][l].owned then
      l2_send_fill(c, l, ALREADY_OWNED);
    elsif l2[c][l].miss then
      l2[c][l].prefetch := true;
    else
      l2[c][l].miss := true;
      l2[c][l].prefetch := true;
      get[c][l] := true;
    end;
  end;

  rule "l2 refuses request"
    request[c][l] & !l2[c][l].owned & !l2[c][l].miss
  ==>
  begin
    request[c][l] := false;
    l2_send_fill(c, l, REFUSED);
  end;

  -- grant at the fill port
  rule "block grant"
    fill[c][l].valid
  ==>
  begin
    assert block[c][l].in_flight "grant for a line that is not in flight";
    assert bist[c] != BIST_TEST "grant during the memory test";
    block[c][l].in_flight := false;
    if fill[c][l].status = GRANTED & !block[c][l].written & !block[c][l].snooped then
      block[c][l].pending := true;
    end;
    block[c][l].written := false;
    block[c][l].snooped := false;
    fill[c][l].valid := false;
    undefine fill[c][l].status;
  end;

  -- snoop at the snoop port
  rule "block snoop"
    snoop[c][l] & snoops_open(c)
  ==>
  begin
    assert !answer[c][l].valid "snoop while an answer waits";
    snoop[c][l] := false;
    answer[c][l].valid := true;
    if block[c][l].in_flight then
      block[c][l].snooped := true;
      answer[c][l].result := IN_FLIGHT;
    elsif block[c][l].pending then
      assert !l2[c][l].dirty "released a written line";
      block[c][l].pending := false;
      answer[c][l].result := RELEASED;
    else
      answer[c][l].result := MISS;
    end;
  end;

  -- L3 starts a transaction for a request from an L2
  rule "l3 get"
    get[c][l] & !l3[l].busy
  ==>
  begin
    get[c][l] := false;
    assert !(l3[l].owned & l3[l].owner = c) "request from the owner";
    l3[l].busy := true;
    l3[l].requester := c;
    if !l3[l].owned then
      l3[l].owned := true;
      l3[l].owner := c;
      undefine l3[l].phase;
      data[c][l] := true;
    else
      l3[l].phase := PH_SNOOP;
      snoop[l3[l].owner][l] := true;
    end;
  end;

  rule "l3 answer"
    answer[c][l].valid
  ==>
  begin
    assert l3[l].busy & l3[l].phase = PH_SNOOP & l3[l].owned & l3[l].owner = c "unexpected answer";
    answer[c][l].valid := false;
    undefine answer[c][l].result;
    l3[l].phase := PH_INVALIDATE;
    invalidate[c][l] := true;
  end;

  rule "l2 invalidate"
    invalidate[c][l]
  ==>
  begin
    assert l2[c][l].owned "invalidate for a line the L2 does not own";
    invalidate[c][l] := false;
    l2[c][l].owned := false;
    l2[c][l].dirty := false;
    invalidate_ack[c][l] := true;
  end;

  rule "l3 invalidate ack"
    invalidate_ack[c][l]
  ==>
  begin
    assert l3[l].busy & l3[l].phase = PH_INVALIDATE & l3[l].owned & l3[l].owner = c "unexpected invalidate ack";
    invalidate_ack[c][l] := false;
    l3[l].owner := l3[l].requester;
    undefine l3[l].phase;
    data[l3[l].requester][l] := true;
  end;

  -- ownership arrives at the L2, which ends the L3 transaction
  rule "l2 data"
    data[c][l]
  ==>
  begin
    assert l3[l].busy & l3[l].requester = c & l3[l].owned & l3[l].owner = c "unexpected data";
    assert l2[c][l].miss & !l2[c][l].owned "data without a miss";
    data[c][l] := false;
    l3[l].busy := false;
    undefine l3[l].requester;
    l2[c][l].owned := true;
    l2[c][l].miss := false;
    if l2[c][l].demand then
      l2[c][l].dirty := true;
    end;
    if l2[c][l].prefetch then
      if l2[c][l].demand then
        l2_send_fill(c, l, MERGED);
      else
        l2_send_fill(c, l, GRANTED);
      end;
    end;
    l2[c][l].demand := false;
    l2[c][l].prefetch := false;
  end;

end;

-- memory BIST, once per core
ruleset c: Core do

  rule "bist start"
    bist[c] = BIST_IDLE
  ==>
  begin
    if NAIVE_BIST then
      bist[c] := BIST_HOLD;
    else
      bist[c] := BIST_QUIESCE;
    end;
  end;

  rule "bist tracker drained"
    bist[c] = BIST_QUIESCE & tracker_empty(c)
  ==>
  begin
    bist[c] := BIST_HOLD;
  end;

  rule "bist run"
    bist[c] = BIST_HOLD & tracker_empty(c)
  ==>
  begin
    bist[c] := BIST_TEST;
  end;

  rule "bist end"
    bist[c] = BIST_TEST
  ==>
  begin
    for l: Line do
      assert !block[c][l].in_flight "tracker not empty after the test";
      block[c][l].pending := false;
    end;
    bist[c] := BIST_DONE;
  end;

end;

-- one owner at a time
invariant "single owner"
  forall l: Line do forall a: Core do forall b: Core do
    (a != b) -> !(l2[a][l].owned & l2[b][l].owned)
  end end end;

-- a pending line is owned by its L2 and no store has written it
invariant "pending lines owned and clean"
  forall c: Core do forall l: Line do
    block[c][l].pending -> (l2[c][l].owned & !l2[c][l].dirty)
  end end;

invariant "in flight or pending, never both"
  forall c: Core do forall l: Line do
    !(block[c][l].pending & block[c][l].in_flight)
  end end;

-- no deadlock: every reached state can still reach a state with no message
-- in flight and no test waiting
liveness "returns to quiet"
  quiet();

cover "test with the tracker waiting for a line pending in the other core"
  exists a: Core do exists b: Core do exists l: Line do
    a != b & (bist[a] = BIST_QUIESCE | bist[a] = BIST_HOLD) & block[a][l].in_flight & block[b][l].pending & l3[l].busy
  end end end;

cover "both cores test at once with crossed requests"
  exists a: Core do exists b: Core do exists x: Line do exists y: Line do
    a != b & x != y &
    bist[a] != BIST_IDLE & bist[a] != BIST_DONE & bist[b] != BIST_IDLE & bist[b] != BIST_DONE &
    block[a][y].in_flight & block[b][x].in_flight & block[a][x].pending & block[b][y].pending
  end end end end;

cover "snoop answered in flight while the grant is on its way"
  exists c: Core do exists l: Line do
    answer[c][l].valid & answer[c][l].result = IN_FLIGHT & fill[c][l].valid
  end end;

cover "grant after a merged demand store"
  exists c: Core do exists l: Line do
    fill[c][l].valid & fill[c][l].status = MERGED
  end end;
