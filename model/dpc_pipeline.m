-- Cycle model: one partition with the top's fill distributor, poll router and invalidate broadcast

const
  PORTS: 2;
  ENTRIES: 2;
  FLOWS: 2;
  SEQ_MOD: 8;            -- 1024 scaled down
  SEQ_WINDOW: 3;         -- 511 scaled down
  FIFO_DEPTH: 2;         -- rollback FIFO, 4 in the design
  DRAIN_LAG: 3;          -- the pick is computed from the tags after E(2 + DRAIN_LAG)
  MIN_BUSY: 2;           -- cycles before the top trusts rb_done (one partition, no merge tree)
  EPOCH_CHECK: true;     -- older fills compared with the held key
  JOINT_READY: true;     -- one ready for both fill lanes
  OUT_HOLDS: true;       -- the output register reloads only when it is empty or accepted
  DONE_AFTER_OUT: true;  -- rb_done waits until the last word leaves the output register
  FILL_BUDGET: 4;        -- fills per run
  INV_BUDGET: 2;         -- invalidates per run
  POLL_WAIT: 3;          -- cycles a poll may wait in the router
  MAX_AGE: 7;

type
  port_t: scalarset(PORTS);
  entry_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  flow_t: scalarset(FLOWS);
  seq_t: 0..SEQ_MOD-1;
  lane_t: 0..1;
  age_t: 0..MAX_AGE;
  lag_t: 0..DRAIN_LAG;
  state_t: enum { FREE, STAGED, DRAINING };

  id_t: record
    flow: flow_t;
    seq: seq_t;
  end;

  fill_t: record
    valid: boolean;
    port: port_t;
    id: id_t;
    epoch: boolean;
    age: age_t;          -- edges since acceptance
  end;

  poll_t: record
    valid: boolean;
    port: port_t;
    after: boolean;      -- accepted after the invalidate in flight
    age: age_t;
  end;

  slot_t: record
    state: state_t;
    id: id_t;            -- tag array
    data: id_t;          -- SRAM contents
    rank: entry_t;       -- fill age within the port, kept apart from the order list
  end;

  rsp_t: record
    valid: boolean;
    empty: boolean;
    data: id_t;
    id: id_t;
  end;

  word_t: record
    valid: boolean;
    id: id_t;
    data: id_t;
  end;

  pick_t: record
    valid: boolean;
    port: port_t;
    entry: entry_t;
  end;

  -- pins in one cycle
  fill_in_t: record
    valid: boolean;
    port: port_t;
    flow: flow_t;
    older: boolean;      -- one before the oldest live sequence of the flow
  end;

  poll_in_t: record
    valid: boolean;
    port: port_t;
  end;

  input_t: record
    fill: array [lane_t] of fill_in_t;
    inv: boolean;
    inv_flow: flow_t;
    poll: array [lane_t] of poll_in_t;
    accept: boolean;     -- rb_accept from the merge node
  end;

  dut_t: record
    -- top fill distributor
    fill_ready: array [lane_t] of boolean;
    fill_e1: array [lane_t] of fill_t;
    skid: array [lane_t] of fill_t;
    epoch: boolean;
    -- top invalidate
    inv_ready: boolean;
    inv_e1_valid: boolean;
    inv_e1_flow: flow_t;
    busy_count: 0..MIN_BUSY;
    -- top poll router
    poll_ready: boolean;
    poll_e1: array [lane_t] of poll_t;
    hold: array [lane_t] of poll_t;
    rb_waited: boolean;
    -- credits
    credits: array [port_t] of count_t;
    credit_part: array [port_t] of boolean;
    credit_top: array [port_t] of boolean;
    -- partition fill register and tables
    fill_reg: fill_t;
    slot: array [port_t] of array [entry_t] of slot_t;
    order: array [port_t] of array [entry_t] of entry_t;
    used: array [port_t] of count_t;
    -- partition invalidate register
    held: boolean;
    held_flow: flow_t;
    held_epoch: boolean;
    lag: lag_t;
    rb_done: boolean;
    -- read port
    poll_reg: poll_t;
    rsp: rsp_t;
    pick: pick_t;
    rb_req: boolean;
    rb_read: word_t;
    fifo: array [0..FIFO_DEPTH-1] of word_t;
    fifo_count: 0..FIFO_DEPTH;
    rb_out: word_t;
  end;

var
  dut: dut_t;
  pins: input_t;         -- inputs of the current cycle, undefined between edges
  fills_left: 0..FILL_BUDGET;
  invs_left: 0..INV_BUDGET;
  stalled: fill_t;       -- lane 0 fill the scheduler keeps offering (separate readies only)
  sched_credits: array [port_t] of count_t;
  live: array [flow_t] of array [seq_t] of boolean;
  owed: array [flow_t] of array [seq_t] of boolean;
  inv_busy: boolean;
  inv_flow: flow_t;
  cam_done: boolean;
  has: array [flow_t] of boolean;        -- derived from live by normalize
  span: array [flow_t] of 0..SEQ_WINDOW;
  rb_last_valid: boolean;
  rb_last_seq: seq_t;


-- HELPERS

function seq_before(a: seq_t; b: seq_t): boolean;
var d: 0..SEQ_MOD;
begin
  d := (b + SEQ_MOD - a) % SEQ_MOD;
  return d >= 1 & d <= SEQ_WINDOW;
end;

function any_live(f: flow_t): boolean;
begin
  return exists s: seq_t do live[f][s] end;
end;

function oldest_live(f: flow_t): seq_t;
begin
  for s: seq_t do
    if live[f][s] then
      if !(exists t: seq_t do live[f][t] & seq_before(t, s) end) then
        return s;
      end;
    end;
  end;
  error "no live entry";
end;

function newest_live(f: flow_t): seq_t;
begin
  for s: seq_t do
    if live[f][s] then
      if !(exists t: seq_t do live[f][t] & seq_before(s, t) end) then
        return s;
      end;
    end;
  end;
  error "no live entry";
end;

-- a live entry of flow f still on its way to port p or staged there
function flow_at_port(f: flow_t; p: port_t): boolean;
begin
  if stalled.valid then
    if stalled.port = p & stalled.id.flow = f then
      return true;
    end;
  end;
  for l: lane_t do
    if dut.fill_e1[l].valid then
      if dut.fill_e1[l].port = p & dut.fill_e1[l].id.flow = f then
        return true;
      end;
    end;
    if dut.skid[l].valid then
      if dut.skid[l].port = p & dut.skid[l].id.flow = f then
        return true;
      end;
    end;
  end;
  if dut.fill_reg.valid then
    if dut.fill_reg.port = p & dut.fill_reg.id.flow = f then
      return true;
    end;
  end;
  for e: entry_t do
    if dut.slot[p][e].state != FREE then
      if dut.slot[p][e].id.flow = f then
        return true;
      end;
    end;
  end;
  return false;
end;

-- sequence number for a lane 0 fill, SEQ_MOD when the interface rules forbid it
-- (after normalize the oldest live sequence of a flow is 0 and span is the newest)
function fill_seq(p: port_t; f: flow_t; older: boolean): 0..SEQ_MOD;
begin
  if sched_credits[p] = 0 then
    return SEQ_MOD;
  end;
  if !has[f] then
    return (older ? SEQ_MOD : 0);
  end;
  if span[f] = SEQ_WINDOW then
    return SEQ_MOD;
  end;
  if !older then
    return span[f] + 1;
  end;
  -- only a port without entries of this flow may get an older sequence
  if flow_at_port(f, p) then
    return SEQ_MOD;
  end;
  return SEQ_MOD - 1;
end;

-- lane 1 of a pair needs its own credit and carries the newer fill of a flow
function pair_seq(p0: port_t; f0: flow_t; o0: boolean; p: port_t; f: flow_t; o: boolean): 0..SEQ_MOD;
var s0: 0..SEQ_MOD;
begin
  if sched_credits[p] = 0 then
    return SEQ_MOD;
  end;
  if p0 = p & sched_credits[p] < 2 then
    return SEQ_MOD;
  end;
  if f0 != f then
    return fill_seq(p, f, o);
  end;
  if o then
    return SEQ_MOD;
  end;
  if !has[f] then
    return 1;
  end;
  if span[f] + 2 > SEQ_WINDOW then
    return SEQ_MOD;
  end;
  s0 := fill_seq(p0, f0, o0);
  return (s0 = SEQ_MOD - 1 ? span[f] + 1 : span[f] + 2);
end;

function fill_on_its_way(var x: dut_t): boolean;
begin
  return stalled.valid | x.fill_reg.valid
         | exists l: lane_t do x.fill_e1[l].valid | x.skid[l].valid end;
end;

-- INPUT GUARDS

-- a single fill goes on lane 0, or on lane 1 while lane 0 still offers a stalled fill
function fill_allowed(p: port_t; f: flow_t; o: boolean): boolean;
begin
  return fills_left > 0
         & (stalled.valid ? dut.fill_ready[1] : dut.fill_ready[0])
         & fill_seq(p, f, o) != SEQ_MOD;
end;

-- with separate readies lane 0 may be offered while only lane 1 takes
function pair_allowed(p0: port_t; f0: flow_t; o0: boolean; p1: port_t; f1: flow_t; o1: boolean): boolean;
begin
  return fills_left >= 2 & !stalled.valid & dut.fill_ready[1]
         & (dut.fill_ready[0] | !JOINT_READY)
         & fill_seq(p0, f0, o0) != SEQ_MOD
         & pair_seq(p0, f0, o0, p1, f1, o1) != SEQ_MOD;
end;

function inv_allowed(): boolean;
begin
  return dut.inv_ready & invs_left > 0;
end;

-- the merge node raises rb_accept only while rb_valid is high
function accept_allowed(accept: boolean): boolean;
begin
  return !accept | dut.rb_out.valid;
end;

-- PIN SETTING

procedure clear_pins(accept: boolean);
begin
  undefine pins;
  for l: lane_t do
    pins.fill[l].valid := false;
    pins.poll[l].valid := false;
  end;
  pins.inv := false;
  pins.accept := accept;
end;

procedure set_fill(l: lane_t; p: port_t; f: flow_t; o: boolean);
begin
  pins.fill[l].valid := true;
  pins.fill[l].port := p;
  pins.fill[l].flow := f;
  pins.fill[l].older := o;
end;

procedure set_single_fill(p: port_t; f: flow_t; o: boolean);
begin
  set_fill((stalled.valid ? 1 : 0), p, f, o);
end;

procedure set_poll(l: lane_t; p: port_t);
begin
  pins.poll[l].valid := true;
  pins.poll[l].port := p;
end;

procedure set_inv(f: flow_t);
begin
  pins.inv := true;
  pins.inv_flow := f;
end;

function draining_left(): boolean;
begin
  return exists p: port_t do exists e: entry_t do dut.slot[p][e].state = DRAINING end end;
end;

function free_entry_of(p: port_t): 0..ENTRIES;
begin
  for e: entry_t do
    if dut.slot[p][e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- remove position pos of the order list of port p in the state n, freeing its slot
procedure release(var n: dut_t; p: port_t; pos: entry_t);
var e: entry_t;
    r: entry_t;
begin
  e := n.order[p][pos];
  r := n.slot[p][e].rank;
  for x: entry_t do
    if n.slot[p][x].state != FREE & n.slot[p][x].rank > r then
      n.slot[p][x].rank := n.slot[p][x].rank - 1;
    end;
  end;
  for i: entry_t do
    if i >= pos & i + 1 < n.used[p] then
      n.order[p][i] := n.order[p][i + 1];
    end;
  end;
  undefine n.order[p][n.used[p] - 1];
  n.used[p] := n.used[p] - 1;
  undefine n.slot[p][e];
  n.slot[p][e].state := FREE;
end;

function position_of(p: port_t; e: entry_t): entry_t;
begin
  for i: entry_t do
    if i < dut.used[p] then
      if dut.order[p][i] = e then
        return i;
      end;
    end;
  end;
  error "slot not in the order list";
end;

procedure shift_id(var x: id_t; f: flow_t; o: seq_t);
begin
  if x.flow = f then
    x.seq := (x.seq + SEQ_MOD - o) % SEQ_MOD;
  end;
end;

-- sequence numbers only matter relative to each other, so the oldest live one of each flow is kept at 0
procedure normalize();
var o: seq_t;
    l2: array [seq_t] of boolean;
    o2: array [seq_t] of boolean;
begin
  for f: flow_t do
    if any_live(f) then
      o := oldest_live(f);
      if o != 0 then
        for l: lane_t do
          if dut.fill_e1[l].valid then shift_id(dut.fill_e1[l].id, f, o); end;
          if dut.skid[l].valid then shift_id(dut.skid[l].id, f, o); end;
        end;
        if dut.fill_reg.valid then shift_id(dut.fill_reg.id, f, o); end;
        if stalled.valid then shift_id(stalled.id, f, o); end;
        for p: port_t do
          for e: entry_t do
            if dut.slot[p][e].state != FREE then
              shift_id(dut.slot[p][e].id, f, o);
              shift_id(dut.slot[p][e].data, f, o);
            end;
          end;
        end;
        if dut.rsp.valid & !dut.rsp.empty then
          shift_id(dut.rsp.id, f, o);
          shift_id(dut.rsp.data, f, o);
        end;
        if dut.rb_read.valid then
          shift_id(dut.rb_read.id, f, o);
          shift_id(dut.rb_read.data, f, o);
        end;
        for i: 0..FIFO_DEPTH-1 do
          if i < dut.fifo_count then
            shift_id(dut.fifo[i].id, f, o);
            shift_id(dut.fifo[i].data, f, o);
          end;
        end;
        if dut.rb_out.valid then
          shift_id(dut.rb_out.id, f, o);
          shift_id(dut.rb_out.data, f, o);
        end;
        for s: seq_t do
          l2[(s + SEQ_MOD - o) % SEQ_MOD] := live[f][s];
          o2[(s + SEQ_MOD - o) % SEQ_MOD] := owed[f][s];
        end;
        for s: seq_t do
          live[f][s] := l2[s];
          owed[f][s] := o2[s];
        end;
        if inv_busy & rb_last_valid then
          if inv_flow = f then
            rb_last_seq := (rb_last_seq + SEQ_MOD - o) % SEQ_MOD;
          end;
        end;
      end;
      has[f] := true;
      span[f] := newest_live(f);
    else
      has[f] := false;
      span[f] := 0;
    end;
  end;
end;

-- START

startstate "reset"
begin
  undefine dut;
  undefine pins;
  undefine stalled;
  stalled.valid := false;
  fills_left := FILL_BUDGET;
  invs_left := INV_BUDGET;
  for l: lane_t do
    dut.fill_ready[l] := true;
    dut.fill_e1[l].valid := false;
    dut.skid[l].valid := false;
    dut.poll_e1[l].valid := false;
    dut.hold[l].valid := false;
  end;
  dut.epoch := false;
  dut.inv_ready := true;
  dut.inv_e1_valid := false;
  dut.busy_count := 0;
  dut.poll_ready := true;
  dut.rb_waited := false;
  for p: port_t do
    dut.credits[p] := 0;
    dut.credit_part[p] := false;
    dut.credit_top[p] := false;
    dut.used[p] := 0;
    for e: entry_t do
      dut.slot[p][e].state := FREE;
    end;
    sched_credits[p] := 0;
  end;
  dut.fill_reg.valid := false;
  dut.held := false;
  dut.lag := 0;
  dut.rb_done := true;
  dut.poll_reg.valid := false;
  dut.rsp.valid := false;
  dut.pick.valid := false;
  dut.rb_req := false;
  dut.rb_read.valid := false;
  dut.fifo_count := 0;
  dut.rb_out.valid := false;
  for f: flow_t do
    for s: seq_t do
      live[f][s] := false;
      owed[f][s] := false;
    end;
  end;
  inv_busy := false;
  undefine inv_flow;
  cam_done := false;
  rb_last_valid := false;
  undefine rb_last_seq;
  for f: flow_t do
    has[f] := false;
    span[f] := 0;
  end;
end;

-- CLOCK
-- The procedure is the edge that ends a cycle, with the cycle's inputs in pins.

procedure clock();
var n: dut_t;
    fill_in: array [lane_t] of fill_t;
    poll_in: array [lane_t] of poll_t;
    s0: 0..SEQ_MOD;
    s1: 0..SEQ_MOD;
    busy_before: boolean;
    p: port_t;
    e: 0..ENTRIES;
    pos: entry_t;
    cand: array [0..3] of fill_t;
    cand_lane: array [0..3] of lane_t;
    sent: boolean;
    issued: boolean;
    pcand: array [0..3] of poll_t;
    taken_valid: boolean;
    taken_port: port_t;
    taken_entry: entry_t;
    read_issue: boolean;
    found: boolean;
    best_valid: boolean;
    best_port: port_t;
    best_entry: entry_t;
    complete: boolean;
    older: boolean;
    word: word_t;
begin
  -- polls already accepted are older than a new invalidate
  if pins.inv then
    for l: lane_t do
      if dut.poll_e1[l].valid then dut.poll_e1[l].after := false; end;
      if dut.hold[l].valid then dut.hold[l].after := false; end;
    end;
    if dut.poll_reg.valid then dut.poll_reg.after := false; end;
  end;
  n := dut;

  -- SCHEDULER SIDE FILLS
  busy_before := inv_busy;
  s0 := (pins.fill[0].valid ? fill_seq(pins.fill[0].port, pins.fill[0].flow, pins.fill[0].older) : SEQ_MOD);
  if pins.fill[1].valid then
    if pins.fill[0].valid then
      s1 := pair_seq(pins.fill[0].port, pins.fill[0].flow, pins.fill[0].older,
                     pins.fill[1].port, pins.fill[1].flow, pins.fill[1].older);
    else
      s1 := fill_seq(pins.fill[1].port, pins.fill[1].flow, pins.fill[1].older);
    end;
  else
    s1 := SEQ_MOD;
  end;
  for l: lane_t do
    undefine fill_in[l];
    fill_in[l].valid := false;
    if pins.fill[l].valid then
      fill_in[l].valid := true;
      fill_in[l].port := pins.fill[l].port;
      fill_in[l].id.flow := pins.fill[l].flow;
      fill_in[l].id.seq := (l = 0 ? s0 : s1);
      fill_in[l].epoch := dut.epoch;
      fill_in[l].age := 1;
      sched_credits[fill_in[l].port] := sched_credits[fill_in[l].port] - 1;
      live[fill_in[l].id.flow][fill_in[l].id.seq] := true;
      fills_left := fills_left - 1;
    end;
  end;

  -- a lane 0 fill offered while only lane 1 is ready stays offered until it is taken
  if fill_in[0].valid & !dut.fill_ready[0] then
    stalled := fill_in[0];
    undefine stalled.epoch;
    undefine fill_in[0];
    fill_in[0].valid := false;
  elsif stalled.valid & dut.fill_ready[0] then
    fill_in[0] := stalled;
    fill_in[0].epoch := dut.epoch;
    undefine stalled;
    stalled.valid := false;
  end;

  -- INVALIDATE ACCEPT
  if pins.inv then
    inv_busy := true;
    inv_flow := pins.inv_flow;
    invs_left := invs_left - 1;
    cam_done := false;
    rb_last_valid := false;
    for x: seq_t do
      owed[pins.inv_flow][x] := live[pins.inv_flow][x];
    end;
    if stalled.valid then
      if stalled.id.flow = pins.inv_flow then
        owed[stalled.id.flow][stalled.id.seq] := false;
      end;
    end;
    n.epoch := !dut.epoch;
    n.inv_ready := false;
    n.busy_count := 0;
    n.inv_e1_valid := true;
    n.inv_e1_flow := pins.inv_flow;
  else
    n.inv_e1_valid := false;
    undefine n.inv_e1_flow;
  end;

  -- POLL ACCEPT
  for l: lane_t do
    undefine poll_in[l];
    poll_in[l].valid := false;
    if pins.poll[l].valid then
      poll_in[l].valid := true;
      poll_in[l].port := pins.poll[l].port;
      poll_in[l].after := inv_busy & !pins.inv;
      poll_in[l].age := 1;
    end;
  end;

  -- FILL DISTRIBUTOR
  -- skids in age order (they differ in age only with separate readies)
  if dut.skid[1].valid & (!dut.skid[0].valid | dut.skid[1].age > dut.skid[0].age) then
    cand[0] := dut.skid[1]; cand_lane[0] := 1;
    cand[1] := dut.skid[0]; cand_lane[1] := 0;
  else
    cand[0] := dut.skid[0]; cand_lane[0] := 0;
    cand[1] := dut.skid[1]; cand_lane[1] := 1;
  end;
  cand[2] := dut.fill_e1[0]; cand_lane[2] := 0;
  cand[3] := dut.fill_e1[1]; cand_lane[3] := 1;
  undefine n.fill_reg;
  n.fill_reg.valid := false;
  for l: lane_t do
    undefine n.skid[l];
    n.skid[l].valid := false;
  end;
  sent := false;
  for i: 0..3 do
    if cand[i].valid then
      cand[i].age := cand[i].age + 1;
      if !sent then
        n.fill_reg := cand[i];
        sent := true;
      else
        if n.skid[cand_lane[i]].valid then
          error "fill skid overflow";
        end;
        n.skid[cand_lane[i]] := cand[i];
      end;
    end;
  end;
  n.fill_e1 := fill_in;
  if JOINT_READY then
    n.fill_ready[0] := !n.skid[0].valid & !n.skid[1].valid;
    n.fill_ready[1] := n.fill_ready[0];
  else
    n.fill_ready[0] := !n.skid[0].valid;
    n.fill_ready[1] := !n.skid[1].valid;
  end;

  -- POLL ROUTER
  pcand[0] := dut.hold[0];
  pcand[1] := dut.hold[1];
  pcand[2] := dut.poll_e1[0];
  pcand[3] := dut.poll_e1[1];
  undefine n.poll_reg;
  n.poll_reg.valid := false;
  for l: lane_t do
    undefine n.hold[l];
    n.hold[l].valid := false;
  end;
  issued := false;
  for i: 0..3 do
    if pcand[i].valid then
      if !issued & !dut.rb_waited then
        if pcand[i].age > POLL_WAIT + 1 then
          error "poll waits longer than POLL_WAIT cycles in the router";
        end;
        n.poll_reg := pcand[i];
        undefine n.poll_reg.age;
        issued := true;
      else
        if n.hold[i % 2].valid then
          error "poll hold register overflow";
        end;
        n.hold[i % 2] := pcand[i];
        n.hold[i % 2].age := pcand[i].age + 1;
      end;
    end;
  end;
  n.poll_e1 := poll_in;
  n.rb_waited := dut.rb_req & issued;
  n.poll_ready := !n.hold[0].valid & !n.hold[1].valid
                  & !(n.poll_e1[0].valid & n.poll_e1[1].valid)
                  & !((n.poll_e1[0].valid | n.poll_e1[1].valid) & n.rb_waited);

  -- RESPONSE OUT
  if dut.rsp.valid & !dut.rsp.empty then
    assert dut.rsp.data = dut.rsp.id "response carries other data";
    assert live[dut.rsp.id.flow][dut.rsp.id.seq] "response returns an entry twice";
    live[dut.rsp.id.flow][dut.rsp.id.seq] := false;
    owed[dut.rsp.id.flow][dut.rsp.id.seq] := false;
  end;
  undefine n.rsp;
  n.rsp.valid := false;

  -- SLOT SELECT AND POLL READ
  taken_valid := false;
  if dut.poll_reg.valid then
    p := dut.poll_reg.port;
    found := false;
    for i: entry_t do
      if !found & i < dut.used[p] then
        if dut.slot[p][dut.order[p][i]].state = STAGED then
          found := true;
          pos := i;
        end;
      end;
    end;
    n.rsp.valid := true;
    if found then
      taken_valid := true;
      taken_port := p;
      taken_entry := dut.order[p][pos];
      for x: entry_t do
        if dut.slot[p][x].state = STAGED then
          assert dut.slot[p][x].rank >= dut.slot[p][taken_entry].rank "poll skips an older entry";
        end;
      end;
      if dut.poll_reg.after & owed[dut.slot[p][taken_entry].id.flow][dut.slot[p][taken_entry].id.seq] then
        error "poll after the invalidate returns a matched entry";
      end;
      n.rsp.empty := false;
      n.rsp.id := dut.slot[p][taken_entry].id;
      n.rsp.data := dut.slot[p][taken_entry].data;
    else
      n.rsp.empty := true;
    end;
  end;

  -- ROLLBACK READ
  read_issue := !dut.poll_reg.valid & dut.pick.valid
                & dut.fifo_count + (dut.rb_read.valid ? 1 : 0) < FIFO_DEPTH;
  undefine n.rb_read;
  n.rb_read.valid := false;
  if read_issue then
    assert dut.slot[dut.pick.port][dut.pick.entry].state = DRAINING "pick is not draining";
    n.rb_read.valid := true;
    n.rb_read.id := dut.slot[dut.pick.port][dut.pick.entry].id;
    n.rb_read.data := dut.slot[dut.pick.port][dut.pick.entry].data;
  end;

  -- ROLLBACK FIFO AND OUTPUT
  -- The merge node may accept at any time, so the words are checked here as they leave the partition.
  if pins.accept then
    word := dut.rb_out;
    if !inv_busy then
      error "rollback word with no invalidate";
    end;
    assert word.id.flow = inv_flow "rollback word of another flow";
    assert word.data = word.id "rollback returns other data";
    assert owed[word.id.flow][word.id.seq] & live[word.id.flow][word.id.seq] "rollback word not matched or returned twice";
    if rb_last_valid then
      assert seq_before(rb_last_seq, word.id.seq) "rollback out of sequence order";
    end;
    rb_last_valid := true;
    rb_last_seq := word.id.seq;
    live[word.id.flow][word.id.seq] := false;
    owed[word.id.flow][word.id.seq] := false;
    undefine n.rb_out;
    n.rb_out.valid := false;
  end;
  if (!n.rb_out.valid | !OUT_HOLDS) & n.fifo_count > 0 then
    n.rb_out := n.fifo[0];
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < n.fifo_count then
        n.fifo[i] := n.fifo[i + 1];
      end;
    end;
    undefine n.fifo[n.fifo_count - 1];
    n.fifo_count := n.fifo_count - 1;
  end;
  if dut.rb_read.valid then
    n.fifo[n.fifo_count] := dut.rb_read;
    n.fifo_count := n.fifo_count + 1;
  end;

  -- CAM STATE CHANGE
  if dut.held & dut.lag = 0 then
    cam_done := true;
    for q: port_t do
      for x: entry_t do
        if dut.slot[q][x].state = STAGED & !(taken_valid & taken_port = q & taken_entry = x) then
          if dut.slot[q][x].id.flow = dut.held_flow then
            n.slot[q][x].state := DRAINING;
          end;
        end;
      end;
    end;
  end;

  -- SLOTS FREED BY READS
  if taken_valid then
    release(n, taken_port, position_of(taken_port, taken_entry));
  end;
  if read_issue then
    release(n, dut.pick.port, position_of(dut.pick.port, dut.pick.entry));
  end;

  -- FILL WRITE
  if dut.fill_reg.valid then
    p := dut.fill_reg.port;
    e := free_entry_of(p);
    if e = ENTRIES then
      error "fill finds its port full";
    end;
    older := dut.held & dut.fill_reg.epoch != dut.held_epoch;
    if older & dut.lag >= DRAIN_LAG then
      error "older fill written after the drain lag";
    end;
    if busy_before & !cam_done & dut.fill_reg.epoch = dut.epoch & !(dut.held & dut.lag = 0) then
      error "newer fill written before the state change";
    end;
    for x: entry_t do
      if dut.slot[p][x].state != FREE & dut.slot[p][x].id.flow = dut.fill_reg.id.flow then
        assert seq_before(dut.slot[p][x].id.seq, dut.fill_reg.id.seq) "fill overtakes an older fill of its flow";
      end;
    end;
    n.slot[p][e].id := dut.fill_reg.id;
    n.slot[p][e].data := dut.fill_reg.id;
    n.slot[p][e].rank := n.used[p];
    if EPOCH_CHECK & older & dut.fill_reg.id.flow = dut.held_flow then
      n.slot[p][e].state := DRAINING;
    else
      n.slot[p][e].state := STAGED;
    end;
    n.order[p][n.used[p]] := e;
    n.used[p] := n.used[p] + 1;
  end;

  -- ROLLBACK PICK
  undefine n.pick;
  n.pick.valid := false;
  if dut.held & dut.lag >= DRAIN_LAG then
    best_valid := false;
    for q: port_t do
      found := false;
      for i: entry_t do
        if !found & i < dut.used[q] then
          if dut.slot[q][dut.order[q][i]].state = DRAINING
             & !(read_issue & dut.pick.port = q & dut.pick.entry = dut.order[q][i]) then
            found := true;
            pos := i;
          end;
        end;
      end;
      if found then
        if !best_valid then
          best_valid := true;
          best_port := q;
          best_entry := dut.order[q][pos];
        elsif seq_before(dut.slot[q][dut.order[q][pos]].id.seq, dut.slot[best_port][best_entry].id.seq) then
          best_port := q;
          best_entry := dut.order[q][pos];
        end;
      end;
    end;
    if best_valid then
      n.pick.valid := true;
      n.pick.port := best_port;
      n.pick.entry := best_entry;
    end;
  end;
  n.rb_req := n.pick.valid & n.fifo_count + (n.rb_read.valid ? 1 : 0) < FIFO_DEPTH;

  -- PARTITION INVALIDATE REGISTER
  complete := dut.held & dut.lag >= DRAIN_LAG & !draining_left() & !dut.pick.valid
              & !dut.rb_read.valid & dut.fifo_count = 0
              & (!dut.rb_out.valid | pins.accept | !DONE_AFTER_OUT);
  n.rb_done := !dut.held | complete;
  if dut.inv_e1_valid then
    if dut.held then
      error "invalidate reaches a partition that still holds one";
    end;
    n.held := true;
    n.held_flow := dut.inv_e1_flow;
    n.held_epoch := dut.epoch;
    n.lag := 0;
  elsif complete then
    n.held := false;
    undefine n.held_flow;
    n.lag := 0;
  elsif dut.held & dut.lag < DRAIN_LAG then
    n.lag := dut.lag + 1;
  end;

  -- INV READY
  if !dut.inv_ready & !pins.inv then
    if dut.busy_count < MIN_BUSY then
      n.busy_count := dut.busy_count + 1;
    end;
    if dut.busy_count >= MIN_BUSY & dut.rb_done then
      for f: flow_t do
        for x: seq_t do
          assert !owed[f][x] "matched entry neither polled nor rolled back";
        end;
      end;
      n.inv_ready := true;
      n.busy_count := 0;
      inv_busy := false;
      undefine inv_flow;
      cam_done := false;
      rb_last_valid := false;
      undefine rb_last_seq;
    end;
  end;

  -- CREDITS
  -- Credits are dropped once the fill budget is spent and every fill is written, because nothing
  -- reads them after that.
  if fills_left = 0 & !fill_on_its_way(n) then
    for q: port_t do
      undefine n.credits[q];
      undefine n.credit_part[q];
      undefine n.credit_top[q];
      undefine sched_credits[q];
    end;
  else
    for q: port_t do
      n.credit_part[q] := dut.credits[q] < ENTRIES;
      n.credit_top[q] := dut.credit_part[q];
      if dut.credit_top[q] then
        if sched_credits[q] = ENTRIES then
          error "credit beyond entries at the scheduler";
        end;
        sched_credits[q] := sched_credits[q] + 1;
      end;
      n.credits[q] := dut.credits[q] + (n.credit_part[q] ? 1 : 0)
                      - ((taken_valid & taken_port = q) ? 1 : 0)
                      - ((read_issue & dut.pick.port = q) ? 1 : 0);
    end;
  end;

  dut := n;
  undefine pins;
  normalize();
end;


-- INPUTS
-- A cycle carries at most two transfers (a word accepted by the merge node counts as one), or a fill
-- pair with an invalidate. A single fill goes on lane 0 (lane 1 alone is its mirror image). Fills and
-- invalidates stop when the budgets run out, and the run then drains.

ruleset accept: boolean do
  rule "idle"
    accept_allowed(accept)
  ==>
  begin
    clear_pins(accept);
    clock();
  end;

  ruleset p: port_t; f: flow_t; o: boolean do
    rule "fill"
      accept_allowed(accept) & fill_allowed(p, f, o)
    ==>
    begin
      clear_pins(accept);
      set_single_fill(p, f, o);
      clock();
    end;
  end;

  ruleset fi: flow_t do
    rule "invalidate"
      accept_allowed(accept) & inv_allowed()
    ==>
    begin
      clear_pins(accept);
      set_inv(fi);
      clock();
    end;
  end;

  ruleset q: port_t do
    rule "poll"
      accept_allowed(accept) & dut.poll_ready
    ==>
    begin
      clear_pins(accept);
      set_poll(0, q);
      clock();
    end;
  end;
end;

ruleset p: port_t; f: flow_t; o: boolean do
  ruleset fi: flow_t do
    rule "fill, invalidate"
      inv_allowed() & fill_allowed(p, f, o)
    ==>
    begin
      clear_pins(false);
      set_single_fill(p, f, o);
      set_inv(fi);
      clock();
    end;
  end;

  ruleset q: port_t do
    rule "fill, poll"
      dut.poll_ready & fill_allowed(p, f, o)
    ==>
    begin
      clear_pins(false);
      set_single_fill(p, f, o);
      set_poll(0, q);
      clock();
    end;
  end;
end;

ruleset p0: port_t; f0: flow_t; o0: boolean; p1: port_t; f1: flow_t; o1: boolean do
  rule "fill pair"
    pair_allowed(p0, f0, o0, p1, f1, o1)
  ==>
  begin
    clear_pins(false);
    set_fill(0, p0, f0, o0);
    set_fill(1, p1, f1, o1);
    clock();
  end;

  ruleset fi: flow_t do
    rule "fill pair, invalidate"
      inv_allowed() & pair_allowed(p0, f0, o0, p1, f1, o1)
    ==>
    begin
      clear_pins(false);
      set_fill(0, p0, f0, o0);
      set_fill(1, p1, f1, o1);
      set_inv(fi);
      clock();
    end;
  end;
end;

ruleset fi: flow_t; q: port_t do
  rule "invalidate, poll"
    inv_allowed() & dut.poll_ready
  ==>
  begin
    clear_pins(false);
    set_inv(fi);
    set_poll(0, q);
    clock();
  end;
end;

ruleset q0: port_t; q1: port_t do
  rule "poll pair"
    dut.poll_ready
  ==>
  begin
    clear_pins(false);
    set_poll(0, q0);
    set_poll(1, q1);
    clock();
  end;
end;

-- PROPERTIES

function fills_to(p: port_t): 0..6;
var k: 0..6;
begin
  k := 0;
  for l: lane_t do
    if dut.fill_e1[l].valid then
      if dut.fill_e1[l].port = p then k := k + 1; end;
    end;
    if dut.skid[l].valid then
      if dut.skid[l].port = p then k := k + 1; end;
    end;
  end;
  if dut.fill_reg.valid then
    if dut.fill_reg.port = p then k := k + 1; end;
  end;
  if stalled.valid then
    if stalled.port = p then k := k + 1; end;
  end;
  return k;
end;

function single_copies(): boolean;
var k: array [flow_t] of array [seq_t] of 0..16;
begin
  for f: flow_t do
    for s: seq_t do
      k[f][s] := 0;
    end;
  end;
  for l: lane_t do
    if dut.fill_e1[l].valid then
      k[dut.fill_e1[l].id.flow][dut.fill_e1[l].id.seq] := k[dut.fill_e1[l].id.flow][dut.fill_e1[l].id.seq] + 1;
    end;
    if dut.skid[l].valid then
      k[dut.skid[l].id.flow][dut.skid[l].id.seq] := k[dut.skid[l].id.flow][dut.skid[l].id.seq] + 1;
    end;
  end;
  if dut.fill_reg.valid then
    k[dut.fill_reg.id.flow][dut.fill_reg.id.seq] := k[dut.fill_reg.id.flow][dut.fill_reg.id.seq] + 1;
  end;
  if stalled.valid then
    k[stalled.id.flow][stalled.id.seq] := k[stalled.id.flow][stalled.id.seq] + 1;
  end;
  for p: port_t do
    for e: entry_t do
      if dut.slot[p][e].state != FREE then
        k[dut.slot[p][e].id.flow][dut.slot[p][e].id.seq] := k[dut.slot[p][e].id.flow][dut.slot[p][e].id.seq] + 1;
      end;
    end;
  end;
  if dut.rsp.valid & !dut.rsp.empty then
    k[dut.rsp.id.flow][dut.rsp.id.seq] := k[dut.rsp.id.flow][dut.rsp.id.seq] + 1;
  end;
  if dut.rb_read.valid then
    k[dut.rb_read.id.flow][dut.rb_read.id.seq] := k[dut.rb_read.id.flow][dut.rb_read.id.seq] + 1;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < dut.fifo_count then
      k[dut.fifo[i].id.flow][dut.fifo[i].id.seq] := k[dut.fifo[i].id.flow][dut.fifo[i].id.seq] + 1;
    end;
  end;
  if dut.rb_out.valid then
    k[dut.rb_out.id.flow][dut.rb_out.id.seq] := k[dut.rb_out.id.flow][dut.rb_out.id.seq] + 1;
  end;
  for f: flow_t do
    for s: seq_t do
      if k[f][s] != (live[f][s] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

function occupied(p: port_t): count_t;
var k: count_t;
begin
  k := 0;
  for e: entry_t do
    if dut.slot[p][e].state != FREE then
      k := k + 1;
    end;
  end;
  return k;
end;

invariant "credits account for every entry"
  (fills_left > 0 | fill_on_its_way(dut)) ->
  forall p: port_t do
    sched_credits[p] + (dut.credit_part[p] ? 1 : 0) + (dut.credit_top[p] ? 1 : 0) + fills_to(p) + dut.used[p]
      = dut.credits[p]
  end;

invariant "order list holds exactly the occupied slots in fill order"
  forall p: port_t do
    forall i: entry_t do
      i < dut.used[p] -> (dut.slot[p][dut.order[p][i]].state != FREE & dut.slot[p][dut.order[p][i]].rank = i)
    end
    & dut.used[p] = occupied(p)
  end;

invariant "every live entry is held in exactly one place"
  single_copies();

invariant "fill written by its fifth edge"
  (dut.fill_reg.valid -> dut.fill_reg.age <= 4)
  & forall l: lane_t do dut.skid[l].valid -> dut.skid[l].age <= 3 end;

invariant "matched entries are not staged once the state change is done"
  (dut.held & dut.lag >= 1) ->
    forall p: port_t do
      forall e: entry_t do
        dut.slot[p][e].state = STAGED -> !owed[dut.slot[p][e].id.flow][dut.slot[p][e].id.seq]
      end
    end;
