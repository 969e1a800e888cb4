-- Message level: scheduler, partitions, rollback merge and mesh stop as agents

const
  PARTS: 2;              -- one port per partition, port p lives in partition p
  ENTRIES: 2;
  FLOWS: 2;
  SEQ_MOD: 8;            -- 1024 scaled down
  SEQ_WINDOW: 3;         -- 511 scaled down
  PRIOS: 2;
  FILL_BUDGET: 3;        -- fills per run
  INV_BUDGET: 2;         -- invalidates per run
  CONFIG_BUDGET: 2;      -- enable or watermark writes per run
  FILL_DEPTH: 1;         -- fills on their way to one partition
  REQ_DEPTH: 2;          -- polls and invalidates on their way to one partition
  RB_CREDITS: 1;
  EPOCH_CHECK: true;     -- older fills compared with the held key
  DONE_AT_ACCEPT: true;  -- rb_done falls when the top accepts the invalidate
  LAG_WAITS: true;       -- the drain starts only when no older fill is on its way
  NEWER_WAITS: true;     -- a newer fill is written only after the state change
  NODE_ORDER: true;      -- the merge node accepts the older of two heads
  NODE_WAITS_DONE: true; -- an empty input register counts as finished only with its done flag

type
  part_t: scalarset(PARTS);
  slot_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  flow_t: scalarset(FLOWS);
  seq_t: 0..SEQ_MOD-1;
  prio_t: scalarset(PRIOS);
  data_t: record         -- the descriptor names its own flow and sequence
    flow: flow_t;
    seq: seq_t;
  end;
  state_t: enum { FREE, STAGED, DRAINING };
  kind_t: enum { POLL, INV };

  tag_t: record
    state: state_t;
    flow: flow_t;
    seq: seq_t;
    rank: slot_t;        -- fill age within the port, kept apart from the order list
  end;

  fill_t: record
    flow: flow_t;
    seq: seq_t;
    data: data_t;
    epoch: boolean;
  end;

  req_t: record
    kind: kind_t;
    flow: flow_t;        -- invalidate key
    prio: prio_t;
    epoch: boolean;      -- epoch at acceptance, both kinds
  end;

  word_t: record
    flow: flow_t;
    seq: seq_t;
    prio: prio_t;
    data: data_t;
  end;

  part_rec: record
    tag: array [slot_t] of tag_t;
    sram: array [slot_t] of data_t;
    order: array [slot_t] of slot_t;
    used: count_t;
    credits: count_t;
    enabled: boolean;
    wmark: 1..ENTRIES;
    fills: array [0..FILL_DEPTH-1] of fill_t;
    nfills: 0..FILL_DEPTH;
    reqs: array [0..REQ_DEPTH-1] of req_t;
    nreqs: 0..REQ_DEPTH;
    held: boolean;
    hflow: flow_t;
    hprio: prio_t;
    hepoch: boolean;
    last_epoch: boolean;   -- epoch of the last invalidate taken
    past_lag: boolean;
    done: boolean;
    out_valid: boolean;    -- output register towards the merge node
    out: word_t;
  end;

var
  part: array [part_t] of part_rec;
  fills_left: 0..FILL_BUDGET;
  invs_left: 0..INV_BUDGET;
  configs_left: 0..CONFIG_BUDGET;

  -- scheduler
  held_credits: array [part_t] of count_t;
  inv_busy: boolean;
  inv_flow: flow_t;
  inv_prio: prio_t;
  rb_last_valid: boolean;
  rb_last_seq: seq_t;
  rb_credit_msgs: 0..RB_CREDITS;

  -- top
  epoch: boolean;
  pin_valid: boolean;    -- final node pin register
  pin: word_t;
  rb_credits: 0..RB_CREDITS;

  -- ghost bookkeeping
  live: array [flow_t] of array [seq_t] of boolean;
  owed: array [flow_t] of array [seq_t] of boolean;

-- HELPERS

function seq_before(a: seq_t; b: seq_t): boolean;
var d: 0..SEQ_MOD;
begin
  d := (b + SEQ_MOD - a) % SEQ_MOD;
  return d >= 1 & d <= SEQ_WINDOW;
end;

function data_of(f: flow_t; s: seq_t): data_t;
var d: data_t;
begin
  d.flow := f;
  d.seq := s;
  return d;
end;

function free_slot(p: part_t): 0..ENTRIES;
begin
  for s: slot_t do
    if part[p].tag[s].state = FREE then
      return s;
    end;
  end;
  return ENTRIES;
end;


-- next sequence of flow f, SEQ_MOD when the window is full
-- (after normalize the oldest live sequence of a flow is 0)
function next_seq(f: flow_t): 0..SEQ_MOD;
var newest: 0..SEQ_MOD;
begin
  newest := SEQ_MOD;
  for s: seq_t do
    if live[f][s] then
      newest := s;
    end;
  end;
  if newest = SEQ_MOD then
    return 0;
  end;
  if newest >= SEQ_WINDOW then
    return SEQ_MOD;
  end;
  return newest + 1;
end;

procedure shift(var s: seq_t; o: seq_t);
begin
  s := (s + SEQ_MOD - o) % SEQ_MOD;
end;

-- sequence numbers only matter relative to each other, so the oldest live one of each flow is kept at 0
procedure normalize();
var o: 0..SEQ_MOD;
    l2: array [seq_t] of boolean;
    o2: array [seq_t] of boolean;
begin
  for f: flow_t do
    o := SEQ_MOD;
    for s: seq_t do
      if live[f][s] & o = SEQ_MOD then
        if !(exists t: seq_t do live[f][t] & seq_before(t, s) end) then
          o := s;
        end;
      end;
    end;
    if o != SEQ_MOD & o != 0 then
      for p: part_t do
        for i: 0..FILL_DEPTH-1 do
          if i < part[p].nfills then
            if part[p].fills[i].flow = f then
              shift(part[p].fills[i].seq, o);
              shift(part[p].fills[i].data.seq, o);
            end;
          end;
        end;
        for t: slot_t do
          if part[p].tag[t].state != FREE then
            if part[p].tag[t].flow = f then
              shift(part[p].tag[t].seq, o);
              shift(part[p].sram[t].seq, o);
            end;
          end;
        end;
        if part[p].out_valid then
          if part[p].out.flow = f then
            shift(part[p].out.seq, o);
            shift(part[p].out.data.seq, o);
          end;
        end;
      end;
      if pin_valid then
        if pin.flow = f then
          shift(pin.seq, o);
          shift(pin.data.seq, o);
        end;
      end;
      if inv_busy & rb_last_valid then
        if inv_flow = f then
          shift(rb_last_seq, o);
        end;
      end;
      for s: seq_t do
        l2[(s + SEQ_MOD - o) % SEQ_MOD] := live[f][s];
        o2[(s + SEQ_MOD - o) % SEQ_MOD] := owed[f][s];
      end;
      for s: seq_t do
        live[f][s] := l2[s];
        owed[f][s] := o2[s];
      end;
    end;
  end;
end;

procedure list_remove(p: part_t; pos: slot_t);
var r: slot_t;
begin
  r := part[p].tag[part[p].order[pos]].rank;
  for s: slot_t do
    if part[p].tag[s].state != FREE & part[p].tag[s].rank > r then
      part[p].tag[s].rank := part[p].tag[s].rank - 1;
    end;
  end;
  for i: slot_t do
    if i >= pos & i < part[p].used - 1 then
      part[p].order[i] := part[p].order[i + 1];
    end;
  end;
  undefine part[p].order[part[p].used - 1];
  part[p].used := part[p].used - 1;
end;

procedure free_entry(p: part_t; pos: slot_t);
var s: slot_t;
begin
  s := part[p].order[pos];
  list_remove(p, pos);
  undefine part[p].tag[s];
  part[p].tag[s].state := FREE;
  undefine part[p].sram[s];
  part[p].credits := part[p].credits - 1;
end;

procedure pop_fill(p: part_t);
begin
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < part[p].nfills then
      part[p].fills[i] := part[p].fills[i + 1];
    end;
  end;
  undefine part[p].fills[part[p].nfills - 1];
  part[p].nfills := part[p].nfills - 1;
end;

procedure pop_req(p: part_t);
begin
  for i: 0..REQ_DEPTH-1 do
    if i + 1 < part[p].nreqs then
      part[p].reqs[i] := part[p].reqs[i + 1];
    end;
  end;
  undefine part[p].reqs[part[p].nreqs - 1];
  part[p].nreqs := part[p].nreqs - 1;
end;

function occupied(p: part_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if part[p].tag[s].state != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- an input that will send no more words, as the merge node sees it
function finished(p: part_t): boolean;
begin
  return (part[p].done | !NODE_WAITS_DONE) & !part[p].out_valid;
end;

-- every live entry sits in exactly one place and nothing else is held
function single_copies(): boolean;
var n: array [flow_t] of array [seq_t] of 0..16;
begin
  for f: flow_t do
    for s: seq_t do
      n[f][s] := 0;
    end;
  end;
  for p: part_t do
    for i: 0..FILL_DEPTH-1 do
      if i < part[p].nfills then
        n[part[p].fills[i].flow][part[p].fills[i].seq] := n[part[p].fills[i].flow][part[p].fills[i].seq] + 1;
      end;
    end;
    for t: slot_t do
      if part[p].tag[t].state != FREE then
        n[part[p].tag[t].flow][part[p].tag[t].seq] := n[part[p].tag[t].flow][part[p].tag[t].seq] + 1;
      end;
    end;
    if part[p].out_valid then
      n[part[p].out.flow][part[p].out.seq] := n[part[p].out.flow][part[p].out.seq] + 1;
    end;
  end;
  if pin_valid then
    n[pin.flow][pin.seq] := n[pin.flow][pin.seq] + 1;
  end;
  for f: flow_t do
    for s: seq_t do
      if n[f][s] != (live[f][s] ? 1 : 0) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- START

startstate "reset"
begin
  for p: part_t do
    undefine part[p];
    for s: slot_t do
      part[p].tag[s].state := FREE;
    end;
    part[p].used := 0;
    part[p].credits := 0;
    part[p].enabled := true;
    part[p].wmark := ENTRIES;
    part[p].nfills := 0;
    part[p].nreqs := 0;
    part[p].held := false;
    part[p].last_epoch := false;
    part[p].past_lag := false;
    part[p].done := true;
    part[p].out_valid := false;
    held_credits[p] := 0;
  end;
  inv_busy := false;
  undefine inv_flow;
  undefine inv_prio;
  rb_last_valid := false;
  undefine rb_last_seq;
  rb_credit_msgs := 0;
  epoch := false;
  fills_left := FILL_BUDGET;
  invs_left := INV_BUDGET;
  configs_left := CONFIG_BUDGET;
  pin_valid := false;
  undefine pin;
  rb_credits := RB_CREDITS;
  for f: flow_t do
    for s: seq_t do
      live[f][s] := false;
      owed[f][s] := false;
    end;
  end;
end;

-- CONFIGURATION

ruleset p: part_t do
  rule "port enable toggles"
    configs_left > 0
  ==>
  begin
    configs_left := configs_left - 1;
    part[p].enabled := !part[p].enabled;
  end;

  ruleset w: 1..ENTRIES do
    rule "watermark write"
      configs_left > 0 & part[p].wmark != w
    ==>
    begin
      configs_left := configs_left - 1;
      part[p].wmark := w;
    end;
  end;
end;

-- CREDITS

ruleset p: part_t do
  -- the credit reaches the scheduler in the same step (the pipeline model has its registers)
  rule "partition sends a credit"
    part[p].enabled & part[p].credits < part[p].wmark
  ==>
  begin
    part[p].credits := part[p].credits + 1;
    if held_credits[p] = ENTRIES then
      error "credit beyond entries at the scheduler";
    end;
    held_credits[p] := held_credits[p] + 1;
  end;
end;

-- FILL

-- a fill takes the next sequence of its flow (gaps change no order), 0 when none is live
ruleset p: part_t; f: flow_t do
  rule "scheduler fills"
    fills_left > 0 & held_credits[p] > 0 & part[p].nfills < FILL_DEPTH & next_seq(f) != SEQ_MOD
  ==>
  var s: seq_t;
  begin
    s := next_seq(f);
    fills_left := fills_left - 1;
    held_credits[p] := held_credits[p] - 1;
    part[p].fills[part[p].nfills].flow := f;
    part[p].fills[part[p].nfills].seq := s;
    part[p].fills[part[p].nfills].data := data_of(f, s);
    part[p].fills[part[p].nfills].epoch := epoch;
    part[p].nfills := part[p].nfills + 1;
    live[f][s] := true;
  end;
end;

ruleset p: part_t do
  -- a fill from after an invalidate reaches the tag array only after the state change
  rule "partition writes a fill"
    part[p].nfills > 0 & (part[p].held | part[p].fills[0].epoch = part[p].last_epoch | !NEWER_WAITS)
  ==>
  var fill: fill_t;
      slot: 0..ENTRIES;
      older: boolean;
  begin
    fill := part[p].fills[0];
    pop_fill(p);
    older := part[p].held & fill.epoch != part[p].hepoch;
    if older & part[p].past_lag then
      error "older fill after the drain started";
    end;
    slot := free_slot(p);
    if slot = ENTRIES then
      error "fill finds its port full";
    end;
    part[p].tag[slot].flow := fill.flow;
    part[p].tag[slot].seq := fill.seq;
    part[p].tag[slot].rank := part[p].used;
    if EPOCH_CHECK & older & fill.flow = part[p].hflow then
      part[p].tag[slot].state := DRAINING;
    else
      part[p].tag[slot].state := STAGED;
    end;
    part[p].sram[slot] := fill.data;
    part[p].order[part[p].used] := slot;
    part[p].used := part[p].used + 1;
  end;
end;

-- POLL

ruleset p: part_t do
  -- one poll in flight per partition, which may still be ahead of an invalidate
  rule "mesh stop polls"
    part[p].nreqs < REQ_DEPTH & forall i: 0..REQ_DEPTH-1 do i < part[p].nreqs -> part[p].reqs[i].kind = INV end
  ==>
  begin
    undefine part[p].reqs[part[p].nreqs];
    part[p].reqs[part[p].nreqs].kind := POLL;
    part[p].reqs[part[p].nreqs].epoch := epoch;
    part[p].nreqs := part[p].nreqs + 1;
  end;
end;

ruleset p: part_t do
  rule "partition takes a poll"
    part[p].nreqs > 0 & part[p].reqs[0].kind = POLL
  ==>
  var req: req_t;
      found: boolean;
      pos: slot_t;
      slot: slot_t;
      f: flow_t;
      s: seq_t;
  begin
    req := part[p].reqs[0];
    pop_req(p);
    found := false;
    for i: slot_t do
      if !found & i < part[p].used then
        if part[p].tag[part[p].order[i]].state = STAGED then
          found := true;
          pos := i;
        end;
      end;
    end;
    if found then
      slot := part[p].order[pos];
      f := part[p].tag[slot].flow;
      s := part[p].tag[slot].seq;
      for t: slot_t do
        if part[p].tag[t].state = STAGED then
          assert part[p].tag[t].rank >= part[p].tag[slot].rank "poll skips an older entry";
        end;
      end;
      assert part[p].sram[slot] = data_of(f, s) "poll returns other data";
      assert live[f][s] "poll returns an entry twice";
      if owed[f][s] & inv_busy & req.epoch = epoch then
        error "poll after the invalidate returns a matched entry";
      end;
      live[f][s] := false;
      owed[f][s] := false;
      free_entry(p, pos);
      normalize();
    end;
  end;
end;

-- INVALIDATE

ruleset f: flow_t; pr: prio_t do
  rule "scheduler invalidates"
    invs_left > 0 & !inv_busy & forall p: part_t do part[p].nreqs < REQ_DEPTH end
  ==>
  begin
    invs_left := invs_left - 1;
    inv_busy := true;
    inv_flow := f;
    inv_prio := pr;
    epoch := !epoch;
    for s: seq_t do
      owed[f][s] := live[f][s];
    end;
    for p: part_t do
      part[p].reqs[part[p].nreqs].kind := INV;
      part[p].reqs[part[p].nreqs].flow := f;
      part[p].reqs[part[p].nreqs].prio := pr;
      part[p].reqs[part[p].nreqs].epoch := epoch;
      part[p].nreqs := part[p].nreqs + 1;
      -- rb_done falls before any word of this invalidate reaches the merge
      if DONE_AT_ACCEPT then
        part[p].done := false;
      end;
    end;
  end;
end;

ruleset p: part_t do
  rule "partition takes an invalidate"
    part[p].nreqs > 0 & part[p].reqs[0].kind = INV
  ==>
  var req: req_t;
  begin
    req := part[p].reqs[0];
    pop_req(p);
    if part[p].held then
      error "invalidate while one is held";
    end;
    part[p].held := true;
    part[p].done := false;
    part[p].hflow := req.flow;
    part[p].hprio := req.prio;
    part[p].hepoch := req.epoch;
    part[p].last_epoch := req.epoch;
    for s: slot_t do
      if part[p].tag[s].state = STAGED then
        if part[p].tag[s].flow = req.flow then
          part[p].tag[s].state := DRAINING;
        end;
      end;
    end;
  end;

  -- the pipeline model shows that no older fill is upstream by then
  rule "partition passes the drain lag"
    part[p].held & !part[p].past_lag
    & (!LAG_WAITS
       | forall i: 0..FILL_DEPTH-1 do
           i < part[p].nfills -> part[p].fills[i].epoch = part[p].hepoch
         end)
  ==>
  begin
    part[p].past_lag := true;
  end;

  rule "partition reads a rollback entry"
    part[p].past_lag & !part[p].out_valid
    & exists s: slot_t do part[p].tag[s].state = DRAINING end
  ==>
  var pos: slot_t;
      found: boolean;
      slot: slot_t;
  begin
    found := false;
    for i: slot_t do
      if !found & i < part[p].used then
        if part[p].tag[part[p].order[i]].state = DRAINING then
          found := true;
          pos := i;
        end;
      end;
    end;
    slot := part[p].order[pos];
    for t: slot_t do
      if part[p].tag[t].state = DRAINING then
        assert !seq_before(part[p].tag[t].seq, part[p].tag[slot].seq) "pick is not the oldest";
      end;
    end;
    part[p].out.flow := part[p].tag[slot].flow;
    part[p].out.seq := part[p].tag[slot].seq;
    part[p].out.prio := part[p].hprio;
    part[p].out.data := part[p].sram[slot];
    part[p].out_valid := true;
    free_entry(p, pos);
  end;

  -- rb_done rises only once the merge node has accepted the last word
  rule "partition drain complete"
    part[p].past_lag & !part[p].done & !part[p].out_valid
    & forall s: slot_t do part[p].tag[s].state != DRAINING end
  ==>
  begin
    part[p].done := true;
    part[p].held := false;
    part[p].past_lag := false;
    undefine part[p].hflow;
    undefine part[p].hprio;
    undefine part[p].hepoch;
  end;
end;

-- ROLLBACK MERGE
-- The node keeps no input storage. It accepts the older of the two output registers while it holds a
-- rollback credit and drives the word straight to the pins, where the scheduler takes it before the
-- next word is accepted.

ruleset p: part_t do
  rule "merge node accepts a word"
    rb_credits > 0 & !pin_valid & part[p].out_valid
    & forall q: part_t do
        q != p ->
          ((part[q].out_valid
            & (seq_before(part[p].out.seq, part[q].out.seq) | !NODE_ORDER))
           | finished(q))
      end
  ==>
  begin
    pin := part[p].out;
    pin_valid := true;
    rb_credits := rb_credits - 1;
    undefine part[p].out;
    part[p].out_valid := false;
  end;
end;

rule "scheduler takes a rollback word"
  pin_valid
==>
var f: flow_t;
    s: seq_t;
begin
  f := pin.flow;
  s := pin.seq;
  if !inv_busy then
    error "rollback word with no invalidate";
  end;
  assert f = inv_flow "rollback word of another flow";
  assert pin.prio = inv_prio "priority not replaced";
  assert pin.data = data_of(f, s) "rollback returns other data";
  assert owed[f][s] & live[f][s] "rollback word not matched or returned twice";
  if rb_last_valid then
    assert seq_before(rb_last_seq, s) "rollback out of sequence order";
  end;
  rb_last_valid := true;
  rb_last_seq := s;
  live[f][s] := false;
  owed[f][s] := false;
  pin_valid := false;
  undefine pin;
  rb_credit_msgs := rb_credit_msgs + 1;
  normalize();
end;

rule "scheduler returns a rollback credit"
  rb_credit_msgs > 0
==>
begin
  rb_credit_msgs := rb_credit_msgs - 1;
  if rb_credits = RB_CREDITS then
    error "rollback credit beyond the reset count";
  end;
  rb_credits := rb_credits + 1;
end;

rule "invalidate complete"
  inv_busy & !pin_valid & forall p: part_t do finished(p) end
==>
begin
  for f: flow_t do
    for s: seq_t do
      assert !owed[f][s] "matched entry neither polled nor rolled back";
    end;
  end;
  inv_busy := false;
  undefine inv_flow;
  undefine inv_prio;
  rb_last_valid := false;
  undefine rb_last_seq;
end;

-- PROPERTIES

invariant "credits account for every entry"
  forall p: part_t do
    held_credits[p] + part[p].nfills + occupied(p) = part[p].credits
  end;

invariant "order list holds exactly the occupied slots in fill order"
  forall p: part_t do
    part[p].used = occupied(p)
    & forall i: slot_t do
        i < part[p].used -> (part[p].tag[part[p].order[i]].state != FREE & part[p].tag[part[p].order[i]].rank = i)
      end
  end;

invariant "every live entry is held in exactly one place"
  single_copies();

invariant "matched entries are never staged once the invalidate is held"
  forall p: part_t do
    part[p].held ->
      forall s: slot_t do
        part[p].tag[s].state = STAGED -> !owed[part[p].tag[s].flow][part[p].tag[s].seq]
      end
  end;

liveness "inv_ready returns"
  !inv_busy;
