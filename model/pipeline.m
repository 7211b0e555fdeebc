-- Laatzen-SPF pipeline model: store lanes, consume check, snoop pipeline,
-- grant decision, tracker and pending filter, cycle by cycle. The input rules
-- choose a cycle's inputs and the clock rule takes the edge. A reference
-- applies every accepted event at once in acceptance order, and the
-- pipeline's outcomes are compared with it.
--
-- Lines 0 and 1 share pending set 0 (half 0) and its partial tag, and differ
-- in the full tag. Line 2 lies in set 1 (half 1).

const
  NWAY: 2;
  NENT: 2;
  HALF_DEPTH: 3;
  WAIT_DEPTH: 3;
  STORES: 2;
  SNOOPS: 2;
  CANDIDATES: 2;
  -- the training side may stall the lanes (the lane-stall configuration)
  TRAIN_STALLS: false;
  -- the L3 side may hold snp_rsp_ready low (the snoop configuration)
  ANSWER_STALLS: false;
  -- a snoop waits for the store ahead of it on its line instead of answering
  -- "miss" at once (false is the design)
  NO_STORE_FORWARD: false;
  -- the grant ignores stores still in the pipeline (false is the design)
  NO_GRANT_FORWARD: false;
  -- a reservation leaves waiting snoops of its line alone (false is the design)
  NO_RESERVATION_RESOLVE: false;
  -- a reservation leaves stores of its line that have not looked up alone
  -- (false is the design)
  NO_STALE_STORES: false;

type
  LineId: 0..2;
  SetId: 0..1;
  Way: 0..NWAY-1;
  Ent: 0..NENT-1;
  Lane: 0..1;
  SnoopId: 0..SNOOPS-1;
  Wait: 0..2;
  Age: 0..7;
  HalfCount: 0..HALF_DEPTH;
  HalfIndex: 0..HALF_DEPTH-1;
  WaitCount: 0..WAIT_DEPTH;
  WaitIndex: 0..WAIT_DEPTH-1;
  Answer: enum { A_MISS, A_RELEASED, A_IN_FLIGHT };
  Kind: enum { K_STORE, K_SNOOP };
  RefState: enum { R_NONE, R_IN_FLIGHT, R_PENDING };
  Small: 0..7;

  -- forwarded: a grant decided from this store, which counts as having
  -- found its line in flight. stale: a request for the line was reserved
  -- after the store, which then leaves the check without effect.
  Store: record
    valid: boolean;
    line: LineId;
    forwarded: boolean;
    stale: boolean;
  end;

  PairSlot: record
    valid: boolean;
    store: array [Lane] of Store;
  end;

  HalfQueue: record
    count: HalfCount;
    line: array [HalfIndex] of LineId;
    forwarded: array [HalfIndex] of boolean;
    stale: array [HalfIndex] of boolean;
    wait: Wait;
  end;

  FilterWay: record
    valid: boolean;
    in_flight: boolean;
  end;

  Row: record
    line: LineId;
    ent: Ent;
  end;

  TrackerEntry: record
    valid: boolean;
    line: LineId;
    way: Way;
    written: boolean;
    snooped: boolean;
  end;

  PortStage: record
    valid: boolean;
    kind: Kind;
    line: LineId;
    hit: array [Way] of boolean;
    data: array [Way] of Row;
    release_ok: boolean;
    forwarded: boolean;
  end;

  SnoopIn: record
    valid: boolean;
    line: LineId;
    id: SnoopId;
  end;

  -- store_match: answered "miss" without a lookup
  SnoopWait: record
    line: LineId;
    id: SnoopId;
    cam_hit: boolean;
    store_match: boolean;
  end;

  SnoopRead: record
    valid: boolean;
    id: SnoopId;
    cam_hit: boolean;
    store_match: boolean;
    read: boolean;
  end;

  AnswerSlot: record
    id: SnoopId;
    answer: Answer;
  end;

  Grant: record
    valid: boolean;
    tag: Ent;
    line: LineId;
    granted: boolean;
    expect_pending: boolean;
    expect_stray: boolean;
  end;

  Request: record
    line: LineId;
    ent: Ent;
  end;

  Outstanding: record
    valid: boolean;
    line: LineId;
  end;

  SnoopCheck: record
    live: boolean;
    expect: Answer;
    age: Age;
    excused: boolean;
  end;

var
  -- lanes, in step: a pair slot and a skid slot
  lane_main: PairSlot;
  lane_skid: PairSlot;
  lane_ready: boolean;

  -- consume check
  half: array [SetId] of HalfQueue;
  consume_ready: boolean;
  port: PortStage;

  -- pending table: filter flops and macro rows
  filter: array [SetId] of array [Way] of FilterWay;
  row: array [SetId] of array [Way] of Row;

  tracker: array [Ent] of TrackerEntry;

  -- snoop pipeline
  snoop_in: SnoopIn;
  snoop_wait: array [WaitIndex] of SnoopWait;
  snoop_wait_count: WaitCount;
  snoop_read: SnoopRead;
  resolved: array [0..1] of AnswerSlot;
  resolved_count: 0..2;
  answer_buffer: array [0..1] of AnswerSlot;
  answer_count: 0..2;
  snoop_ready: boolean;

  -- grant input register
  grant: Grant;

  -- issue
  candidate_valid: boolean;
  candidate_line: LineId;
  issue_valid: boolean;
  issue_line: LineId;
  request_buffer: array [0..1] of Request;
  request_count: 0..2;
  l2: array [Ent] of Outstanding;

  -- reference
  ref_line: array [LineId] of RefState;
  ref_ent: array [LineId] of Ent;
  ref_written: array [Ent] of boolean;
  ref_snooped: array [Ent] of boolean;
  ref_consumed: Small;
  ref_marked: Small;
  rtl_consumed: Small;
  rtl_marked: Small;
  check: array [SnoopId] of SnoopCheck;

  -- environment
  phase: 0..4;
  in_st0: 0..3;
  in_st1: 0..3;
  in_sn: 0..3;
  in_gr: 0..(2 * NENT);
  stores_left: 0..STORES;
  snoops_left: 0..SNOOPS;
  candidates_left: 0..CANDIDATES;

function set_of(l: LineId): SetId;
begin
  if l = 2 then return 1; else return 0; end;
end;

-- filter compare on the partial tag: lines 0 and 1 share it
function ptag_match(a: LineId; b: LineId): boolean;
begin
  return set_of(a) = set_of(b);
end;

function choice_line(x: 0..3): LineId;
begin
  return x;
end;

-- every store that is accepted and has not finished its consume check
function store_in_pipeline(l: LineId): boolean;
begin
  return exists i: Lane do
           (lane_main.valid & lane_main.store[i].valid & !lane_main.store[i].stale & lane_main.store[i].line = l) |
           (lane_skid.valid & lane_skid.store[i].valid & !lane_skid.store[i].stale & lane_skid.store[i].line = l)
         end |
         exists s: SetId do exists j: HalfIndex do
           j < half[s].count & !half[s].stale[j] & half[s].line[j] = l
         end end |
         (port.valid & port.kind = K_STORE & port.line = l);
end;

function pipeline_quiet(): boolean;
begin
  return !lane_main.valid & !lane_skid.valid &
         half[0].count = 0 & half[1].count = 0 & !port.valid &
         !snoop_in.valid & snoop_wait_count = 0 & !snoop_read.valid &
         !grant.valid;
end;

-- reference events, in acceptance order
procedure ref_store(l: LineId);
begin
  if ref_line[l] = R_PENDING then
    ref_line[l] := R_NONE;
    undefine ref_ent[l];
    ref_consumed := ref_consumed + 1;
  elsif ref_line[l] = R_IN_FLIGHT then
    ref_marked := ref_marked + 1;
    ref_written[ref_ent[l]] := true;
  end;
end;

procedure ref_snoop(l: LineId; id: SnoopId);
begin
  if ref_line[l] = R_IN_FLIGHT then
    ref_snooped[ref_ent[l]] := true;
    check[id].expect := A_IN_FLIGHT;
  elsif ref_line[l] = R_PENDING then
    ref_line[l] := R_NONE;
    undefine ref_ent[l];
    check[id].expect := A_RELEASED;
  else
    check[id].expect := A_MISS;
  end;
end;

startstate
begin
  clear lane_main;
  clear lane_skid;
  for i: Lane do
    undefine lane_main.store[i].line;
    undefine lane_skid.store[i].line;
  end;
  lane_ready := true;
  for s: SetId do
    half[s].count := 0;
    undefine half[s].line;
    undefine half[s].forwarded;
    undefine half[s].stale;
    half[s].wait := 0;
    for w: Way do
      filter[s][w].valid := false;
      filter[s][w].in_flight := false;
      -- the macro rows start with old contents that match no reservation
      row[s][w].line := 1;
      row[s][w].ent := 0;
    end;
  end;
  consume_ready := true;
  port.valid := false;
  undefine port.kind;
  undefine port.line;
  undefine port.hit;
  undefine port.data;
  undefine port.release_ok;
  undefine port.forwarded;
  for e: Ent do
    tracker[e].valid := false;
    undefine tracker[e].line;
    undefine tracker[e].way;
    undefine tracker[e].written;
    undefine tracker[e].snooped;
    l2[e].valid := false;
    undefine l2[e].line;
    undefine ref_written[e];
    undefine ref_snooped[e];
  end;
  snoop_in.valid := false;
  undefine snoop_in.line;
  undefine snoop_in.id;
  undefine snoop_wait;
  snoop_wait_count := 0;
  snoop_read.valid := false;
  undefine snoop_read.id;
  undefine snoop_read.cam_hit;
  undefine snoop_read.store_match;
  undefine snoop_read.read;
  undefine resolved;
  resolved_count := 0;
  undefine answer_buffer;
  answer_count := 0;
  snoop_ready := true;
  grant.valid := false;
  undefine grant.tag;
  undefine grant.line;
  undefine grant.granted;
  undefine grant.expect_pending;
  undefine grant.expect_stray;
  candidate_valid := false;
  undefine candidate_line;
  issue_valid := false;
  undefine issue_line;
  undefine request_buffer;
  request_count := 0;
  for l: LineId do
    ref_line[l] := R_NONE;
    undefine ref_ent[l];
  end;
  ref_consumed := 0;
  ref_marked := 0;
  rtl_consumed := 0;
  rtl_marked := 0;
  for n: SnoopId do
    check[n].live := false;
    undefine check[n].expect;
    undefine check[n].age;
    undefine check[n].excused;
  end;
  phase := 0;
  undefine in_st0;
  undefine in_st1;
  undefine in_sn;
  undefine in_gr;
  stores_left := STORES;
  snoops_left := SNOOPS;
  candidates_left := CANDIDATES;
end;

-- One clock edge. Inputs: a store on each lane (3 = none), a snoop (3 = none),
-- a grant (entry and status, or none), a new candidate (3 = none), and the
-- ready inputs.
procedure clock(st0: 0..3; st1: 0..3; sn: 0..3; gr: 0..(2 * NENT); cd: 0..3;
                train_ready: boolean; rsp_ready: boolean; req_ready: boolean);
var
  pair_take: boolean;
  head_valid: array [SetId] of boolean;
  head_hit: array [SetId] of array [Way] of boolean;
  head_any: array [SetId] of boolean;
  head_blocked: array [SetId] of boolean;
  store_request: array [SetId] of boolean;
  cam_hit: boolean;
  cam_ent: Ent;
  s0_store_match: boolean;
  look_valid: boolean;
  look_from_wait: boolean;
  look_line: LineId;
  look_id: SnoopId;
  look_cam: boolean;
  look_match: boolean;
  look_hit: array [Way] of boolean;
  look_port: boolean;
  snoop_slots: 0..5;
  admit: boolean;
  winner_store: array [SetId] of boolean;
  winner_snoop: boolean;
  look_moves: boolean;
  pop: array [SetId] of boolean;
  released: boolean;
  read_answer: Answer;
  grant_ok: boolean;
  grant_pending: boolean;
  grant_ent: Ent;
  grant_set: SetId;
  grant_way: Way;
  port_marks: boolean;
  port_mark_ent: Ent;
  port_clears: boolean;
  port_clear_set: SetId;
  port_clear_way: Way;
  wait_before: WaitCount;
  alloc_line: LineId;
  in_before: boolean;
  answers_before: 0..2;
  push_answer: boolean;
  issue_match: boolean;
  issue_way_free: boolean;
  issue_way: Way;
  entry_free: boolean;
  free_ent: Ent;
  allocate: boolean;
  issue_leave: boolean;
  next_port: PortStage;
  next_read: SnoopRead;
  new_line: LineId;
  accept_snoop: boolean;
  set: SetId;
  pushes: 0..2;
  a_line: LineId;
  b_line: LineId;
  accepted: PairSlot;
  store_prio: boolean;
  leave_answer: boolean;
  moved: AnswerSlot;
  first_ent: Ent;
  free_way_found: boolean;
begin
  -- snoop latency: an answer is on the port by the fifth cycle after acceptance
  for n: SnoopId do
    if check[n].live & !check[n].excused & check[n].age >= 5 then
      assert answer_count > 0 & answer_buffer[0].id = n "snoop answered late";
    end;
  end;

  -- lanes
  pair_take := lane_main.valid & train_ready & consume_ready;

  -- store heads look up their filter set
  store_prio := false;
  for s: SetId do
    head_valid[s] := half[s].count > 0;
    head_any[s] := false;
    head_blocked[s] := false;
    for w: Way do
      head_hit[s][w] := false;
    end;
    if head_valid[s] then
      for w: Way do
        head_hit[s][w] := filter[s][w].valid & ptag_match(row[s][w].line, half[s].line[0]) & !half[s].stale[0];
        head_any[s] := head_any[s] | head_hit[s][w];
      end;
      -- a store never overtakes an older snoop of its line that still waits for the port
      for j: WaitIndex do
        if j < snoop_wait_count then
          if snoop_wait[j].line = half[s].line[0] & !snoop_wait[j].cam_hit & !snoop_wait[j].store_match then
            head_blocked[s] := true;
          end;
        end;
      end;
    end;
    store_request[s] := head_valid[s] & head_any[s] & !head_blocked[s];
    if store_request[s] & half[s].wait = 2 then
      store_prio := true;
    end;
  end;

  -- snoop input register: tracker CAM and stores still in the pipeline
  cam_hit := false;
  undefine cam_ent;
  s0_store_match := false;
  if snoop_in.valid then
    for e: Ent do
      if !cam_hit & tracker[e].valid & tracker[e].line = snoop_in.line then
        cam_hit := true;
        cam_ent := e;
      end;
    end;
    s0_store_match := store_in_pipeline(snoop_in.line) & !NO_STORE_FORWARD;
  end;

  -- snoop lookup: the oldest waiting snoop, else the input register
  look_valid := false;
  look_from_wait := false;
  undefine look_line;
  undefine look_id;
  look_cam := false;
  look_match := false;
  if snoop_wait_count > 0 then
    look_valid := true;
    look_from_wait := true;
    look_line := snoop_wait[0].line;
    look_id := snoop_wait[0].id;
    look_cam := snoop_wait[0].cam_hit;
    look_match := snoop_wait[0].store_match;
  elsif snoop_in.valid then
    look_valid := true;
    look_line := snoop_in.line;
    look_id := snoop_in.id;
    look_cam := cam_hit;
    look_match := s0_store_match;
  end;
  look_port := false;
  for w: Way do
    look_hit[w] := false;
  end;
  -- the input register asks before its compares are known; its release is
  -- then suppressed at the port stage
  if look_valid & (!look_from_wait | (!look_cam & !look_match)) then
    set := set_of(look_line);
    for w: Way do
      look_hit[w] := filter[set][w].valid & !filter[set][w].in_flight & ptag_match(row[set][w].line, look_line);
      look_port := look_port | look_hit[w];
    end;
  end;
  snoop_slots := resolved_count + answer_count;
  if snoop_read.valid then snoop_slots := snoop_slots + 1; end;
  admit := snoop_slots <= 3;

  -- macro read port
  for s: SetId do
    winner_store[s] := false;
  end;
  winner_snoop := false;
  if store_request[0] & half[0].wait = 2 then
    winner_store[0] := true;
  elsif store_request[1] & half[1].wait = 2 then
    winner_store[1] := true;
  elsif look_valid & look_port & admit then
    winner_snoop := true;
  elsif store_request[0] then
    winner_store[0] := true;
  elsif store_request[1] then
    winner_store[1] := true;
  end;
  look_moves := look_valid & admit & (!look_port | winner_snoop);

  -- port stage: compares and effects of the read issued at the last edge
  released := false;
  port_marks := false;
  undefine port_mark_ent;
  port_clears := false;
  undefine port_clear_set;
  undefine port_clear_way;
  if port.valid then
    set := set_of(port.line);
    for w: Way do
      if port.hit[w] & filter[set][w].valid & port.data[w].line = port.line then
        if !filter[set][w].in_flight then
          if port.kind = K_STORE then
            rtl_consumed := rtl_consumed + 1;
            port_clears := true;
            port_clear_set := set;
            port_clear_way := w;
          elsif port.release_ok then
            released := true;
            assert ref_line[port.line] != R_PENDING "released a line that the reference still holds";
            port_clears := true;
            port_clear_set := set;
            port_clear_way := w;
          end;
        elsif port.kind = K_STORE then
          port_marks := true;
          port_mark_ent := port.data[w].ent;
        end;
      end;
    end;
  end;

  if snoop_read.valid then
    if snoop_read.cam_hit then
      read_answer := A_IN_FLIGHT;
    elsif snoop_read.store_match then
      read_answer := A_MISS;
    elsif snoop_read.read & released then
      read_answer := A_RELEASED;
    else
      read_answer := A_MISS;
    end;
  end;

  -- grant decision, with forwarding from older stores and the snoop of this cycle
  grant_ok := false;
  grant_pending := false;
  if grant.valid then
    grant_ent := grant.tag;
    grant_ok := tracker[grant_ent].valid & tracker[grant_ent].line = grant.line;
    assert grant_ok = !grant.expect_stray "stray decision differs from the reference";
    if grant_ok then
      grant_pending := grant.granted & !tracker[grant_ent].written & !tracker[grant_ent].snooped &
                       !(store_in_pipeline(grant.line) & !NO_GRANT_FORWARD) &
                       !(snoop_in.valid & cam_hit & cam_ent = grant_ent);
      assert grant_pending = grant.expect_pending "grant outcome differs from the reference";
    end;
  end;

  -- issue: filter check, free way, free entry, output buffer room
  allocate := false;
  issue_leave := false;
  if issue_valid then
    set := set_of(issue_line);
    issue_match := false;
    free_way_found := false;
    undefine issue_way;
    for w: Way do
      if filter[set][w].valid & ptag_match(row[set][w].line, issue_line) then
        issue_match := true;
      end;
      if !free_way_found & !filter[set][w].valid then
        free_way_found := true;
        issue_way := w;
      end;
    end;
    entry_free := false;
    undefine free_ent;
    for e: Ent do
      if !entry_free & !tracker[e].valid then
        entry_free := true;
        free_ent := e;
      end;
    end;
    if issue_match | !free_way_found then
      issue_leave := true;
    elsif entry_free & request_count < 2 then
      allocate := true;
      issue_leave := true;
    end;
  end;

  ---------------------------------------------------------------- clock edge

  -- the grant marks the stores it decided from
  if grant_ok then
    for i: Lane do
      if lane_main.valid & lane_main.store[i].valid then
        if !lane_main.store[i].stale & lane_main.store[i].line = grant.line then lane_main.store[i].forwarded := true; end;
      end;
      if lane_skid.valid & lane_skid.store[i].valid then
        if !lane_skid.store[i].stale & lane_skid.store[i].line = grant.line then lane_skid.store[i].forwarded := true; end;
      end;
    end;
    for s: SetId do
      for j: HalfIndex do
        if j < half[s].count then
          if !half[s].stale[j] & half[s].line[j] = grant.line then half[s].forwarded[j] := true; end;
        end;
      end;
    end;
    if port.valid & port.kind = K_STORE & port.line = grant.line then
      port.forwarded := true;
    end;
  end;

  -- a reservation makes the stores of its line that have not looked up yet stale
  if allocate & !NO_STALE_STORES then
    for i: Lane do
      if lane_main.valid & lane_main.store[i].valid then
        if lane_main.store[i].line = issue_line then lane_main.store[i].stale := true; end;
      end;
      if lane_skid.valid & lane_skid.store[i].valid then
        if lane_skid.store[i].line = issue_line then lane_skid.store[i].stale := true; end;
      end;
    end;
    for s: SetId do
      for j: HalfIndex do
        if j < half[s].count then
          if half[s].line[j] = issue_line then half[s].stale[j] := true; end;
        end;
      end;
    end;
  end;

  -- every store counts once when its check ends, if it found its line in
  -- flight or a grant decided from it
  if port.valid & port.kind = K_STORE then
    if port.forwarded | port_marks then
      rtl_marked := rtl_marked + 1;
    end;
  end;
  for s: SetId do
    if head_valid[s] & !head_any[s] & !winner_store[s] then
      if half[s].forwarded[0] then
        rtl_marked := rtl_marked + 1;
      end;
    end;
  end;

  -- port stage takes the winner; the macro output holds the rows read now,
  -- before this edge's reservation write
  next_port.valid := false;
  undefine next_port.kind;
  undefine next_port.line;
  undefine next_port.hit;
  undefine next_port.data;
  undefine next_port.release_ok;
  undefine next_port.forwarded;
  for s: SetId do
    if winner_store[s] then
      next_port.valid := true;
      next_port.kind := K_STORE;
      next_port.release_ok := false;
      next_port.forwarded := half[s].forwarded[0];
      next_port.line := half[s].line[0];
      for w: Way do
        next_port.hit[w] := head_hit[s][w];
        next_port.data[w] := row[s][w];
      end;
    end;
  end;
  if winner_snoop then
    set := set_of(look_line);
    next_port.valid := true;
    next_port.kind := K_SNOOP;
    next_port.line := look_line;
    next_port.release_ok := !look_cam & !look_match;
    undefine next_port.forwarded;
    for w: Way do
      next_port.hit[w] := look_hit[w];
      next_port.data[w] := row[set][w];
    end;
  end;

  -- port stage: consume or release
  if port_clears then
    filter[port_clear_set][port_clear_way].valid := false;
  end;

  -- written flag from the port stage
  if port_marks then
    if tracker[port_mark_ent].valid then
      tracker[port_mark_ent].written := true;
    end;
  end;

  -- snooped flag from the CAM
  if snoop_in.valid & cam_hit then
    tracker[cam_ent].snooped := true;
  end;

  -- grant: free the entry, the way becomes pending or free
  if grant_ok then
    grant_set := set_of(tracker[grant_ent].line);
    grant_way := tracker[grant_ent].way;
    assert filter[grant_set][grant_way].valid & filter[grant_set][grant_way].in_flight "grant for a way not in flight";
    if grant_pending then
      filter[grant_set][grant_way].in_flight := false;
    else
      filter[grant_set][grant_way].valid := false;
    end;
    tracker[grant_ent].valid := false;
    undefine tracker[grant_ent].line;
    undefine tracker[grant_ent].way;
    undefine tracker[grant_ent].written;
    undefine tracker[grant_ent].snooped;
  end;
  grant.valid := false;
  undefine grant.tag;
  undefine grant.line;
  undefine grant.granted;
  undefine grant.expect_pending;
  undefine grant.expect_stray;

  -- reservation
  undefine alloc_line;
  if allocate then
    alloc_line := issue_line;
    set := set_of(issue_line);
    assert !filter[set][issue_way].valid "reserved a way that is in use";
    filter[set][issue_way].valid := true;
    filter[set][issue_way].in_flight := true;
    row[set][issue_way].line := issue_line;
    row[set][issue_way].ent := free_ent;
    tracker[free_ent].valid := true;
    tracker[free_ent].line := issue_line;
    tracker[free_ent].way := issue_way;
    tracker[free_ent].written := false;
    tracker[free_ent].snooped := false;
  end;
  if issue_leave then
    issue_valid := false;
    undefine issue_line;
  end;
  if candidate_valid & !issue_valid then
    issue_valid := true;
    issue_line := candidate_line;
    candidate_valid := false;
    undefine candidate_line;
  end;

  -- request buffer: the head leaves when the L2 is ready
  if request_count > 0 & req_ready then
    assert !l2[request_buffer[0].ent].valid "tag reused while its request is outstanding";
    l2[request_buffer[0].ent].valid := true;
    l2[request_buffer[0].ent].line := request_buffer[0].line;
    request_buffer[0] := request_buffer[1];
    undefine request_buffer[1];
    request_count := request_count - 1;
  end;
  if allocate then
    request_buffer[request_count].line := alloc_line;
    request_buffer[request_count].ent := free_ent;
    request_count := request_count + 1;
  end;

  -- store heads
  for s: SetId do
    pop[s] := head_valid[s] & (!head_any[s] | winner_store[s]);
    if store_request[s] & !winner_store[s] & half[s].wait < 2 then
      half[s].wait := half[s].wait + 1;
    end;
    if pop[s] then
      for j: HalfIndex do
        if j + 1 < half[s].count then
          half[s].line[j] := half[s].line[j + 1];
          half[s].forwarded[j] := half[s].forwarded[j + 1];
          half[s].stale[j] := half[s].stale[j + 1];
        end;
      end;
      half[s].count := half[s].count - 1;
      undefine half[s].line[half[s].count];
      undefine half[s].forwarded[half[s].count];
      undefine half[s].stale[half[s].count];
      half[s].wait := 0;
    end;
  end;

  -- pair into the half queues, lane 0 first
  if pair_take then
    for i: Lane do
      if lane_main.store[i].valid then
        set := set_of(lane_main.store[i].line);
        assert half[set].count < HALF_DEPTH "half queue overflow";
        half[set].line[half[set].count] := lane_main.store[i].line;
        half[set].forwarded[half[set].count] := lane_main.store[i].forwarded;
        half[set].stale[half[set].count] := lane_main.store[i].stale;
        half[set].count := half[set].count + 1;
      end;
    end;
  end;
  consume_ready := forall s: SetId do half[s].count + 2 <= HALF_DEPTH end;

  -- lanes: main and skid
  clear accepted;
  for i: Lane do
    undefine accepted.store[i].line;
  end;
  if st0 != 3 then
    accepted.valid := true;
    accepted.store[0].valid := true;
    accepted.store[0].line := choice_line(st0);
    accepted.store[0].forwarded := false;
    accepted.store[0].stale := false;
  end;
  if st1 != 3 then
    accepted.valid := true;
    accepted.store[1].valid := true;
    accepted.store[1].line := choice_line(st1);
    accepted.store[1].forwarded := false;
    accepted.store[1].stale := false;
  end;
  if pair_take | !lane_main.valid then
    if lane_skid.valid then
      lane_main := lane_skid;
      lane_skid := accepted;
    else
      lane_main := accepted;
    end;
  elsif accepted.valid then
    assert !lane_skid.valid "lane skid overflow";
    lane_skid := accepted;
  end;
  lane_ready := !lane_skid.valid;

  -- snoop pipeline: answers out, resolved into the answer buffer, read stage
  answers_before := answer_count;
  push_answer := resolved_count > 0 & answers_before < 2;
  leave_answer := answer_count > 0 & rsp_ready;
  if leave_answer then
    assert check[answer_buffer[0].id].live "answer for no snoop";
    assert answer_buffer[0].answer = check[answer_buffer[0].id].expect "snoop answer differs from the reference";
    check[answer_buffer[0].id].live := false;
    undefine check[answer_buffer[0].id].expect;
    undefine check[answer_buffer[0].id].age;
    undefine check[answer_buffer[0].id].excused;
    answer_buffer[0] := answer_buffer[1];
    undefine answer_buffer[1];
    answer_count := answer_count - 1;
  end;
  -- the resolved stage moves on only while the answer buffer's skid is free
  if push_answer then
    moved := resolved[0];
    answer_buffer[answer_count] := moved;
    answer_count := answer_count + 1;
    resolved[0] := resolved[1];
    undefine resolved[1];
    resolved_count := resolved_count - 1;
  end;
  if snoop_read.valid then
    assert resolved_count < 2 "resolved stage overflow";
    resolved[resolved_count].id := snoop_read.id;
    resolved[resolved_count].answer := read_answer;
    resolved_count := resolved_count + 1;
  end;

  next_read.valid := false;
  undefine next_read.id;
  undefine next_read.cam_hit;
  undefine next_read.store_match;
  undefine next_read.read;
  if look_moves then
    next_read.valid := true;
    next_read.id := look_id;
    next_read.cam_hit := look_cam;
    next_read.store_match := look_match;
    next_read.read := winner_snoop;
  end;
  snoop_read := next_read;
  port := next_port;

  -- wait queue: the head leaves when it moves on, the input register always drains
  wait_before := snoop_wait_count;
  in_before := snoop_in.valid;
  if look_moves & look_from_wait then
    for j: WaitIndex do
      if j + 1 < snoop_wait_count then
        snoop_wait[j] := snoop_wait[j + 1];
      end;
    end;
    snoop_wait_count := snoop_wait_count - 1;
    undefine snoop_wait[snoop_wait_count];
  end;
  if snoop_in.valid & !(look_moves & !look_from_wait) then
    assert snoop_wait_count < WAIT_DEPTH "snoop wait queue overflow";
    snoop_wait[snoop_wait_count].line := snoop_in.line;
    snoop_wait[snoop_wait_count].id := snoop_in.id;
    snoop_wait[snoop_wait_count].cam_hit := cam_hit;
    snoop_wait[snoop_wait_count].store_match := s0_store_match;
    snoop_wait_count := snoop_wait_count + 1;
  end;
  -- a reservation answers every waiting snoop of its line "miss" without a
  -- lookup: such a snoop was accepted before the request existed
  if allocate & !NO_RESERVATION_RESOLVE then
    for j: WaitIndex do
      if j < snoop_wait_count then
        if snoop_wait[j].line = alloc_line then
          snoop_wait[j].store_match := true;
        end;
      end;
    end;
  end;
  accept_snoop := sn != 3;
  -- ready for the next cycle, counted as if nothing left the wait queue
  snoop_ready := wait_before + (in_before ? 1 : 0) + (accept_snoop ? 1 : 0) <= 2;
  snoop_in.valid := false;
  undefine snoop_in.line;
  undefine snoop_in.id;

  -- snoop ages
  for n: SnoopId do
    if check[n].live then
      if check[n].age < 7 then check[n].age := check[n].age + 1; end;
      if store_prio | !rsp_ready then check[n].excused := true; end;
    end;
  end;

  -- reference: the reservation first, then stores, snoop and grant in port order
  if allocate then
    ref_line[alloc_line] := R_IN_FLIGHT;
    ref_ent[alloc_line] := free_ent;
    ref_written[free_ent] := false;
    ref_snooped[free_ent] := false;
  end;
  if st0 != 3 then
    stores_left := stores_left - 1;
    ref_store(choice_line(st0));
  end;
  if st1 != 3 then
    stores_left := stores_left - 1;
    ref_store(choice_line(st1));
  end;
  if accept_snoop then
    new_line := choice_line(sn);
    snoops_left := snoops_left - 1;
    snoop_in.valid := true;
    snoop_in.line := new_line;
    snoop_in.id := SNOOPS - 1 - snoops_left;
    check[snoop_in.id].live := true;
    check[snoop_in.id].age := 0;
    check[snoop_in.id].excused := !rsp_ready;
    ref_snoop(new_line, snoop_in.id);
  end;
  if gr != 2 * NENT then
    grant.valid := true;
    grant.tag := gr / 2;
    grant.line := l2[gr / 2].line;
    grant.granted := gr % 2 = 0;
    l2[gr / 2].valid := false;
    undefine l2[gr / 2].line;
    if ref_line[grant.line] = R_IN_FLIGHT & ref_ent[grant.line] = grant.tag then
      grant.expect_stray := false;
      grant.expect_pending := grant.granted & !ref_written[grant.tag] & !ref_snooped[grant.tag];
      if grant.expect_pending then
        ref_line[grant.line] := R_PENDING;
      else
        ref_line[grant.line] := R_NONE;
        undefine ref_ent[grant.line];
      end;
      undefine ref_written[grant.tag];
      undefine ref_snooped[grant.tag];
    else
      grant.expect_stray := true;
      grant.expect_pending := false;
    end;
  end;
  if cd != 3 then
    candidates_left := candidates_left - 1;
    candidate_valid := true;
    candidate_line := choice_line(cd);
  end;
end;

-- The inputs of a cycle are chosen one at a time, then the edge is taken.
ruleset x: 0..3 do
rule "lane 0 input"
  phase = 0 & (x = 3 | (lane_ready & stores_left >= 1))
==>
begin
  in_st0 := x;
  phase := 1;
end;
end;

ruleset x: 0..3 do
rule "lane 1 input"
  phase = 1 & (x = 3 | (lane_ready & stores_left >= (in_st0 = 3 ? 1 : 2)))
==>
begin
  in_st1 := x;
  phase := 2;
end;
end;

ruleset x: 0..3 do
rule "snoop input"
  phase = 2 & (x = 3 | (snoop_ready & snoops_left > 0))
==>
begin
  in_sn := x;
  phase := 3;
end;
end;

ruleset x: 0..(2 * NENT) do
rule "grant input"
  phase = 3 & (x = 2 * NENT | (x < 2 * NENT & l2[x / 2].valid))
==>
begin
  in_gr := x;
  phase := 4;
end;
end;

ruleset train_ready: boolean; rsp_ready: boolean do
rule "clock"
  phase = 4 & (train_ready | TRAIN_STALLS) & (rsp_ready | ANSWER_STALLS)
==>
begin
  clock(in_st0, in_st1, in_sn, in_gr, 3, train_ready, rsp_ready, true);
  phase := 0;
  undefine in_st0;
  undefine in_st1;
  undefine in_sn;
  undefine in_gr;
end;
end;

-- a candidate arrives in a cycle with no other arrival; its reservation comes
-- at a later edge, which any arrival can share
ruleset cd: 0..2; train_ready: boolean do
rule "clock with a new candidate"
  phase = 0 & !candidate_valid & candidates_left > 0 &
  (train_ready | TRAIN_STALLS)
==>
begin
  clock(3, 3, 3, 2 * NENT, cd, train_ready, true, true);
end;
end;

-- no line is held in two ways of its set, nor two valid ways share a partial tag
invariant "one way a line"
  forall s: SetId do forall a: Way do forall b: Way do
    (a != b & filter[s][a].valid & filter[s][b].valid) -> !ptag_match(row[s][a].line, row[s][b].line)
  end end end;

invariant "tracker lines unique"
  forall a: Ent do forall b: Ent do
    (a != b & tracker[a].valid & tracker[b].valid) -> tracker[a].line != tracker[b].line
  end end;

invariant "tracker entry holds its way in flight"
  forall e: Ent do
    tracker[e].valid ->
      (filter[set_of(tracker[e].line)][tracker[e].way].valid &
       filter[set_of(tracker[e].line)][tracker[e].way].in_flight &
       row[set_of(tracker[e].line)][tracker[e].way].line = tracker[e].line &
       row[set_of(tracker[e].line)][tracker[e].way].ent = e)
  end;

-- with the pipeline empty, table state and counts equal the reference
invariant "state equals the reference when quiet"
  pipeline_quiet() ->
    (forall l: LineId do
       (ref_line[l] = R_PENDING ->
          exists w: Way do
            filter[set_of(l)][w].valid & !filter[set_of(l)][w].in_flight & row[set_of(l)][w].line = l
          end) &
       (ref_line[l] = R_IN_FLIGHT ->
          tracker[ref_ent[l]].valid & tracker[ref_ent[l]].line = l &
          tracker[ref_ent[l]].written = ref_written[ref_ent[l]] &
          tracker[ref_ent[l]].snooped = ref_snooped[ref_ent[l]]) &
       (ref_line[l] = R_NONE ->
          !exists w: Way do
             filter[set_of(l)][w].valid & row[set_of(l)][w].line = l
           end)
     end) &
    rtl_consumed = ref_consumed & rtl_marked = ref_marked;

cover "snoop released while a store waits behind it"
  port.valid & port.kind = K_SNOOP & (half[0].count > 0 | half[1].count > 0);

cover "store lookup that has waited two cycles"
  exists h: SetId do half[h].wait = 2 end;

cover "grant forwarded from a store in the pipeline"
  grant.valid & !grant.expect_pending & !grant.expect_stray & grant.granted &
  store_in_pipeline(grant.line);

cover "two snoops wait for the port"
  snoop_wait_count >= 2;

cover "snoop input held off"
  !snoop_ready;
