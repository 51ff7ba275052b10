-- =====================================================================
-- verify_order.m    Verify queue, dispatch and retirement order
-- =====================================================================

-- sizes
const
  LANES        : 2;
  LOCAL_WELLS  : 1;
  WELLS        : LANES * LOCAL_WELLS;
  QUEUE_DEPTH  : 2;
  ENGINES      : 2;
  ROB_SLOTS    : 2 * ENGINES;
  MAX_OPEN     : 2 * LANES + QUEUE_DEPTH + ROB_SLOTS + 1;

-- input choices a cycle, written out for two lanes and two engines
  OFFERS       : (LOCAL_WELLS + 1) * (LOCAL_WELLS + 1);
  FINISHES     : 4;

-- deliberate faults, all 0 in the checked model
  BUG_SKIP_ROB      : 0;
  BUG_ENQ_PRIORITY  : 0;

-- 1 forms the registered ready before the cycle's candidate is placed
  BUG_EARLY_READY   : 0;

type
  lane_t   : 0..LANES-1;
  well_t   : 0..WELLS-1;
  rank_t   : 0..MAX_OPEN-1;
  count_t  : 0..MAX_OPEN;
  qidx_t   : 0..QUEUE_DEPTH-1;
  qcount_t : 0..QUEUE_DEPTH;
  eng_t    : 0..ENGINES-1;
  slot_t   : 0..ROB_SLOTS-1;
  scount_t : 0..ROB_SLOTS;

  -- rank is the position among the well's open candidates, 0 oldest
  cand_t : record
    well : well_t;
    rank : rank_t;
  end;

  -- two entries, the head offered to the arbiter and a spare behind it
  hold_t : record
    valid       : boolean;
    cand        : cand_t;
    spare_valid : boolean;
    spare       : cand_t;
    ready       : boolean;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_BUSY, SLOT_DONE };

  rob_entry_t : record
    state : slot_state_t;
    cand  : cand_t;
  end;

  engine_t : record
    busy : boolean;
    slot : slot_t;
    cand : cand_t;
  end;

var
  hold       : array [lane_t] of hold_t;
  arb_next   : lane_t;

  queue      : array [qidx_t] of cand_t;
  q_head     : qidx_t;
  q_count    : qcount_t;

  read_valid : boolean;
  read_slot  : slot_t;
  read_cand  : cand_t;

  engine     : array [eng_t] of engine_t;

  rob        : array [slot_t] of rob_entry_t;
  rob_head   : slot_t;
  rob_tail   : slot_t;
  rob_count  : scount_t;

  res_valid  : boolean;
  res_cand   : cand_t;

  open_count : array [well_t] of count_t;

-- =====================================================================
-- Functions
-- =====================================================================

function digit(value : 0..255; base : 1..8; position : 0..7) : 0..7;
var v : 0..255;
begin
  v := value;
  for i : 0..7 do
    if i < position then v := v / base; end;
  end;
  return v % base;
end;

function free_engines() : 0..ENGINES;
var n : 0..ENGINES;
begin
  n := 0;
  for e : eng_t do
    if !engine[e].busy then n := n + 1; end;
  end;
  return n;
end;

procedure age_well(w : well_t);
begin
  for l : lane_t do
    if hold[l].valid & hold[l].cand.well = w then
      hold[l].cand.rank := hold[l].cand.rank - 1;
    end;
    if hold[l].spare_valid & hold[l].spare.well = w then
      hold[l].spare.rank := hold[l].spare.rank - 1;
    end;
  end;
  for i : qidx_t do
    if i < q_count & queue[(q_head + i) % QUEUE_DEPTH].well = w then
      queue[(q_head + i) % QUEUE_DEPTH].rank := queue[(q_head + i) % QUEUE_DEPTH].rank - 1;
    end;
  end;
  if read_valid & read_cand.well = w then
    read_cand.rank := read_cand.rank - 1;
  end;
  for e : eng_t do
    if engine[e].busy & engine[e].cand.well = w then
      engine[e].cand.rank := engine[e].cand.rank - 1;
    end;
  end;
  for s : slot_t do
    if rob[s].state = SLOT_DONE & rob[s].cand.well = w then
      rob[s].cand.rank := rob[s].cand.rank - 1;
    end;
  end;
  if res_valid & res_cand.well = w then
    res_cand.rank := res_cand.rank - 1;
  end;
end;

-- =====================================================================
-- One clock cycle
-- =====================================================================

-- offer: per lane 0 none, 1 + j a candidate of local well j
-- finish: per engine an early end this cycle (bit mask)
ruleset offer : 0..OFFERS-1; finish : 0..FINISHES-1; res_ready : boolean do
rule "cycle"
  true
==>
var
  lane_offer  : 0..LOCAL_WELLS;
  pick        : 0..LANES;
  l           : lane_t;
  dequeue     : boolean;
  enqueue     : boolean;
  load_engine : 0..ENGINES;
  retire_slot : 0..ROB_SLOTS;
  out_free    : boolean;
  ready_next  : array [lane_t] of boolean;
  w           : well_t;
  queue_accesses : 0..2;
  incoming    : cand_t;
begin
  queue_accesses := 0;

  -- result output
  out_free := !res_valid;
  if res_valid & res_ready then
    w := res_cand.well;
    assert res_cand.rank = 0 "result out of per-well order";
    undefine res_cand;
    res_valid := false;
    open_count[w] := open_count[w] - 1;
    age_well(w);
    out_free := true;
  end;

  -- retirement in dispatch order
  retire_slot := ROB_SLOTS;
  if out_free then
    if BUG_SKIP_ROB = 1 then
      for s : slot_t do
        if retire_slot = ROB_SLOTS & rob[s].state = SLOT_DONE then
          retire_slot := s;
        end;
      end;
    elsif rob_count > 0 & rob[rob_head].state = SLOT_DONE then
      retire_slot := rob_head;
    end;
  end;
  if retire_slot != ROB_SLOTS then
    res_valid := true;
    res_cand := rob[retire_slot].cand;
    rob[retire_slot].state := SLOT_FREE;
    undefine rob[retire_slot].cand;
    rob_head := (rob_head + 1) % ROB_SLOTS;
    rob_count := rob_count - 1;
  end;

  -- early ends, in any order
  for e : eng_t do
    if engine[e].busy & digit(finish, 2, e) = 1 then
      assert rob[engine[e].slot].state = SLOT_BUSY "completion for a slot not waiting";
      rob[engine[e].slot].state := SLOT_DONE;
      rob[engine[e].slot].cand := engine[e].cand;
      engine[e].busy := false;
      undefine engine[e].slot;
      undefine engine[e].cand;
    end;
  end;

  -- engine load from last cycle's queue read
  if read_valid then
    load_engine := ENGINES;
    for e : eng_t do
      if load_engine = ENGINES & !engine[e].busy then
        load_engine := e;
      end;
    end;
    assert load_engine != ENGINES "queue read with no engine free";
    engine[load_engine].busy := true;
    engine[load_engine].slot := read_slot;
    engine[load_engine].cand := read_cand;
    read_valid := false;
    undefine read_slot;
    undefine read_cand;
  end;

  -- round-robin pick, one queue access a cycle, the enqueue first
  pick := LANES;
  for i := 0 to LANES - 1 do
    l := (arb_next + i) % LANES;
    if pick = LANES & hold[l].valid then
      pick := l;
    end;
  end;
  enqueue := pick != LANES & q_count < QUEUE_DEPTH;

  -- dispatch: dequeue when an engine and a reorder slot are free
  dequeue := q_count > 0 & rob_count < ROB_SLOTS & free_engines() > 0
             & (!enqueue | BUG_ENQ_PRIORITY = 1);
  if dequeue then
    queue_accesses := queue_accesses + 1;
    read_valid := true;
    read_slot := rob_tail;
    if BUG_SKIP_ROB = 1 then
      for s : slot_t do
        if rob[s].state = SLOT_FREE then read_slot := s; end;
      end;
    end;
    read_cand := queue[q_head];
    assert rob[read_slot].state = SLOT_FREE "dispatch into a taken slot";
    rob[read_slot].state := SLOT_BUSY;
    rob_tail := (rob_tail + 1) % ROB_SLOTS;
    rob_count := rob_count + 1;
    undefine queue[q_head];
    q_head := (q_head + 1) % QUEUE_DEPTH;
    q_count := q_count - 1;
  end;

  if enqueue then
    queue_accesses := queue_accesses + 1;
    assert queue_accesses = 1 "two accesses to the single-port queue in one cycle";
    assert q_count < QUEUE_DEPTH "enqueue into a full queue";
    queue[(q_head + q_count) % QUEUE_DEPTH] := hold[pick].cand;
    q_count := q_count + 1;
    hold[pick].valid := false;
    undefine hold[pick].cand;
    arb_next := (pick + 1) % LANES;
  end;

  -- lane buses into the holding buffers, ready is registered
  for l2 : lane_t do

    -- the spare moves up when the head has left
    if !hold[l2].valid & hold[l2].spare_valid then
      hold[l2].valid := true;
      hold[l2].cand := hold[l2].spare;
      hold[l2].spare_valid := false;
      undefine hold[l2].spare;
    end;
    if BUG_EARLY_READY = 1 then
      ready_next[l2] := !(hold[l2].valid & hold[l2].spare_valid);
    end;

    lane_offer := digit(offer, LOCAL_WELLS + 1, l2);
    if lane_offer != 0 & hold[l2].ready then
      assert !(hold[l2].valid & hold[l2].spare_valid) "candidate into a full holding buffer";
      w := l2 * LOCAL_WELLS + lane_offer - 1;
      incoming.well := w;
      incoming.rank := open_count[w];
      open_count[w] := open_count[w] + 1;
      if hold[l2].valid then
        hold[l2].spare_valid := true;
        hold[l2].spare := incoming;
      else
        hold[l2].valid := true;
        hold[l2].cand := incoming;
      end;
    end;
    if BUG_EARLY_READY = 0 then
      ready_next[l2] := !(hold[l2].valid & hold[l2].spare_valid);
    end;
  end;
  for l2 : lane_t do
    hold[l2].ready := ready_next[l2];
  end;

end;
end;

-- =====================================================================
-- Reset
-- =====================================================================

startstate "reset"
begin
  for l : lane_t do
    hold[l].valid := false;
    undefine hold[l].cand;
    hold[l].spare_valid := false;
    undefine hold[l].spare;
    hold[l].ready := false;
  end;
  arb_next := 0;
  undefine queue;
  q_head := 0;
  q_count := 0;
  read_valid := false;
  undefine read_slot;
  undefine read_cand;
  for e : eng_t do
    engine[e].busy := false;
    undefine engine[e].slot;
    undefine engine[e].cand;
  end;
  for s : slot_t do
    rob[s].state := SLOT_FREE;
    undefine rob[s].cand;
  end;
  rob_head := 0;
  rob_tail := 0;
  rob_count := 0;
  res_valid := false;
  undefine res_cand;
  for w : well_t do
    open_count[w] := 0;
  end;
end;

-- =====================================================================
-- Properties
-- =====================================================================

-- every open candidate of a well is held exactly once, ranks 0 to n-1
function copies(w : well_t; r : rank_t) : 0..MAX_OPEN + 2;
var n : 0..MAX_OPEN + 2;
begin
  n := 0;
  for l : lane_t do
    if hold[l].valid & hold[l].cand.well = w & hold[l].cand.rank = r then n := n + 1; end;
    if hold[l].spare_valid & hold[l].spare.well = w & hold[l].spare.rank = r then n := n + 1; end;
  end;
  for i : qidx_t do
    if i < q_count & queue[(q_head + i) % QUEUE_DEPTH].well = w
       & queue[(q_head + i) % QUEUE_DEPTH].rank = r then
      n := n + 1;
    end;
  end;
  if read_valid & read_cand.well = w & read_cand.rank = r then n := n + 1; end;
  for e : eng_t do
    if engine[e].busy & engine[e].cand.well = w & engine[e].cand.rank = r then n := n + 1; end;
  end;
  for s : slot_t do
    if rob[s].state = SLOT_DONE & rob[s].cand.well = w & rob[s].cand.rank = r then n := n + 1; end;
  end;
  if res_valid & res_cand.well = w & res_cand.rank = r then n := n + 1; end;
  return n;
end;

invariant "no loss or duplication"
  forall w : well_t do
    forall r : rank_t do
      copies(w, r) = (r < open_count[w] ? 1 : 0)
    end
  end;

-- a busy slot has exactly one owner, an engine or the queue read
function owners(s : slot_t) : 0..ENGINES + 1;
var n : 0..ENGINES + 1;
begin
  n := 0;
  for e : eng_t do
    if engine[e].busy & engine[e].slot = s then n := n + 1; end;
  end;
  if read_valid & read_slot = s then n := n + 1; end;
  return n;
end;

invariant "one owner per busy slot"
  forall s : slot_t do
    owners(s) = (rob[s].state = SLOT_BUSY ? 1 : 0)
  end;

-- the faulty variant keeps a free list, not a ring
invariant "taken slots lie between head and tail"
  BUG_SKIP_ROB = 1 |
  (rob_head + rob_count) % ROB_SLOTS = rob_tail
  & forall s : slot_t do
      (rob[s].state != SLOT_FREE) = ((s + ROB_SLOTS - rob_head) % ROB_SLOTS < rob_count)
    end;

liveness "all open candidates retire"
  forall w : well_t do open_count[w] = 0 end;
