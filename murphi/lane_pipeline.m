-- =====================================================================
-- lane_pipeline.m    Lane window, k-mer path and stall
-- =====================================================================

-- Scaled lane. A token stands for one beat of 16 bases, the window holds
-- two beats, V three, and the tail is two groups of one beat each. A
-- lookup group stands for four k-mers and gives at most one hit.
-- Cut down to one well, because two wells ran past the time limit. The
-- lane is always enabled, and the shifter and skid buffer are left out.
const
  WELLS        : 1;
  TOKENS       : 3;
  GARBAGE      : TOKENS;
  WINDOW_BEATS : 2;
  V_BEATS      : WINDOW_BEATS + 1;
  TAIL_GROUPS  : 2;
  NO_TAIL      : TAIL_GROUPS;
  GROUPS       : 4;
  RING         : 2;
  FIFO_DEPTH   : 4;
  FIFO_RESERVE : 2;
  READS        : 4;

-- 0 leaves seed writes out, which the one-well runs cover
  SEED_WRITES  : 1;

-- deliberate faults, all 0 in the checked model
  BUG_NO_CAPTURE : 0;
  BUG_NO_V_STALL : 0;

-- 1 updates the read-first bits with the per-well entry in cycle 3
  FLAG_AT_WINDOW : 0;

-- The read-first check and the drain check are too large together, so
-- make model runs the model twice, once with each.
  CHECK_FLAGS    : 1;
  CHECK_LIVENESS : 0;

type
  well_t   : 0..WELLS-1;
  token_t  : 0..GARBAGE;
  phase_t  : 0..3;
  group_t  : 0..GROUPS-1;
  copy_t   : 0..RING-1;
  fifo_t   : 0..FIFO_DEPTH-1;
  fcount_t : 0..FIFO_DEPTH;
  tail_t   : 0..NO_TAIL;
  bcount_t : 0..TAIL_GROUPS+1;
  seed_t   : 0..2;

  window_t : array [0..WINDOW_BEATS-1] of token_t;
  v_t      : array [0..V_BEATS-1] of token_t;

  kind_t   : enum { SCAN_NONE, SCAN_CURRENT, SCAN_TAIL };

  -- job identity: well, beat token, and what its slots scan
  job_t : record
    well  : well_t;
    token : 0..TOKENS-1;
    kind  : kind_t;
    group : 0..TAIL_GROUPS-1;
    ended : token_t;
    read  : 0..READS-1;
    first : boolean;
    last  : boolean;
  end;

  stage_t : record
    valid : boolean;
    job   : job_t;
    copy  : copy_t;
    final : boolean;
  end;

  vcopy_t : record
    users : 0..GROUPS + FIFO_DEPTH + 1;
    job   : job_t;
    data  : v_t;
  end;

var
  phase       : phase_t;

  -- window path
  win_valid   : boolean;
  win_idle    : boolean;
  win_job     : job_t;
  win_index   : 0..TAIL_GROUPS;
  win_last    : boolean;
  win_shift   : 0..TAIL_GROUPS;
  win_read    : window_t;
  window      : array [well_t] of window_t;

  -- per-well entry
  tail_state  : array [well_t] of tail_t;
  tail_beats  : array [well_t] of bcount_t;
  read_first  : array [well_t] of boolean;
  tail_first  : array [well_t] of boolean;

  -- V register and ring
  v_valid     : boolean;
  v_job       : job_t;
  v_data      : v_t;
  ring        : array [copy_t] of vcopy_t;

  -- k-mer path
  lookup      : stage_t;
  lookup_grp  : group_t;
  compare     : stage_t;
  compare_ref : 0..1;
  compare_new : boolean;
  insert      : stage_t;
  insert_hit  : boolean;
  reserved    : 0..GROUPS;

  -- seed memory
  seed_mem    : 0..1;
  seed_q      : seed_t;
  seed_cap    : seed_t;

  -- hit FIFO
  fifo        : array [fifo_t] of stage_t;
  fifo_head   : fifo_t;
  fifo_count  : fcount_t;

  -- reference
  ref_token   : array [well_t] of 0..TOKENS-1;
  ref_beats   : array [well_t] of 0..WINDOW_BEATS;
  ref_in_read : array [well_t] of boolean;
  ref_index   : array [well_t] of 0..TAIL_GROUPS;
  ref_pending : array [well_t] of array [0..TAIL_GROUPS-1] of boolean;
  ref_end     : array [well_t] of token_t;
  ref_seed    : 0..1;
  ref_read    : array [well_t] of 0..READS-1;
  ref_hit     : array [well_t] of array [0..READS-1] of boolean;

-- =====================================================================
-- Functions
-- =====================================================================

function older(t : token_t; n : 0..TOKENS) : token_t;
begin
  return (t + TOKENS - n) % TOKENS;
end;

function ring_free() : 0..RING;
var n : 0..RING;
begin
  n := 0;
  for c : copy_t do
    if ring[c].users = 0 then n := n + 1; end;
  end;
  return n;
end;

procedure release(c : copy_t);
begin
  ring[c].users := ring[c].users - 1;
  if ring[c].users = 0 then
    undefine ring[c].job;
    undefine ring[c].data;
  end;
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.job;
  undefine s.copy;
  undefine s.final;
end;

-- the V copy of a job must hold its own beat, and a tail scan the ended read
procedure check_v(j : job_t; d : v_t);
begin
  if j.kind = SCAN_CURRENT then
    for x : 0..V_BEATS-1 do
      assert d[x] = older(j.token, V_BEATS - 1 - x) "current-read scan on the wrong bases";
    end;
  elsif j.kind = SCAN_TAIL then
    assert d[1 - j.group] = j.ended "tail scan on the wrong bases";
  end;
end;

procedure update_flags(j : job_t);
begin
  if CHECK_FLAGS = 0 then return; end;
  if j.first then read_first[j.well] := true; end;
  if j.last then tail_first[j.well] := read_first[j.well]; end;
end;

-- the first hit of every read carries the flag, no other hit does
procedure flag_hit(j : job_t);
var flag : boolean;
    r    : 0..READS-1;
begin
  if CHECK_FLAGS = 0 then return; end;
  if j.kind = SCAN_CURRENT then
    flag := read_first[j.well];
    read_first[j.well] := false;
    r := j.read;
  else
    flag := tail_first[j.well];
    tail_first[j.well] := false;
    r := (j.read + READS - 1) % READS;
  end;
  assert flag = !ref_hit[j.well][r] "read_first flag on the wrong hit";
  ref_hit[j.well][r] := true;
end;

-- =====================================================================
-- One clock cycle
-- =====================================================================

-- beat: 0 none, 1 + 2w + last a beat of well w
-- seed: a seed write, which flips the one bucket between empty and matching
ruleset beat : 0..2*WELLS; seed : boolean; cand_ready : boolean do
rule "cycle"
  !seed | SEED_WRITES = 1
==>
var
  stall     : boolean;
  free      : 0..FIFO_DEPTH + GROUPS;
  data      : seed_t;
  c         : 0..RING;
  w         : well_t;
  k         : tail_t;
  idle_well : 0..WELLS;
  entering  : boolean;
  tail      : fifo_t;
begin

  -- lane-wide stall
  free := FIFO_DEPTH - fifo_count - reserved;
  stall := seed | free < FIFO_RESERVE | ring_free() = 0 & BUG_NO_V_STALL = 0;

  -- candidate output
  if cand_ready & fifo_count > 0 then
    assert ring[fifo[fifo_head].copy].job = fifo[fifo_head].job
      "context taken from another beat's V copy";
    release(fifo[fifo_head].copy);
    clear_stage(fifo[fifo_head]);
    fifo_head := (fifo_head + 1) % FIFO_DEPTH;
    fifo_count := fifo_count - 1;
  end;

  -- hit insertion, never frozen
  if insert.valid then
    if insert_hit then
      assert fifo_count < FIFO_DEPTH "hit into a full FIFO";
      tail := (fifo_head + fifo_count) % FIFO_DEPTH;
      fifo[tail] := insert;
      fifo[tail].final := false;
      fifo_count := fifo_count + 1;
      flag_hit(insert.job);
    else
      release(insert.copy);
    end;
    reserved := reserved - 1;
    if insert.final & FLAG_AT_WINDOW = 0 then
      update_flags(insert.job);
    end;
    clear_stage(insert);
    undefine insert_hit;
  end;

  -- compare
  if compare.valid & !stall then
    if compare_new | BUG_NO_CAPTURE = 1 then
      data := seed_q;
    else
      data := seed_cap;
    end;
    assert data != 2 "compare used a clobbered seed output";
    assert data = compare_ref "compare used a seed entry other than the one looked up";
    assert ring[compare.copy].job = compare.job "compare used another beat's V copy";
    insert := compare;
    insert_hit := compare.job.kind != SCAN_NONE & data = 1;
    clear_stage(compare);
    undefine compare_ref;
    undefine compare_new;
  elsif compare.valid & compare_new then
    seed_cap := seed_q;
    compare_new := false;
  end;

  -- k-mer path entry, V copied into a free ring slot
  entering := false;
  if v_valid & !win_valid & !stall & !lookup.valid then
    c := RING;
    for r : copy_t do
      if c = RING & ring[r].users = 0 then c := r; end;
    end;
    assert c != RING "no V copy free without a stall";
    check_v(v_job, v_data);
    ring[c].users := 1;
    ring[c].job := v_job;
    ring[c].data := v_data;
    lookup.valid := true;
    lookup.job := v_job;
    lookup.copy := c;
    lookup.final := false;
    lookup_grp := 0;
    v_valid := false;
    undefine v_job;
    undefine v_data;
    entering := true;
  end;

  -- lookup, one group a cycle
  if lookup.valid & !stall then
    assert !compare.valid "lookup into a busy compare stage";
    compare := lookup;
    compare.final := lookup_grp = GROUPS - 1;
    ring[lookup.copy].users := ring[lookup.copy].users + 1;
    reserved := reserved + 1;
    compare_ref := ref_seed;
    compare_new := true;
    seed_q := seed_mem;
    if lookup_grp = GROUPS - 1 then
      release(lookup.copy);
      clear_stage(lookup);
      undefine lookup_grp;
    else
      lookup_grp := lookup_grp + 1;
    end;
  end;

  -- seed write in the stalled cycle, seen by the next lookup
  if seed then
    seed_mem := 1 - seed_mem;
    ref_seed := 1 - ref_seed;
    seed_q := 2;
  end;

  -- window path
  switch phase
  case 0:
    if !stall & !v_valid then
      if beat != 0 then
        w := (beat - 1) / 2;
        win_valid := true;
        win_idle := false;
        win_job.well := w;
        win_last := (beat - 1) % 2 = 1;
        win_job.first := !ref_in_read[w];
        win_job.last := win_last;
        if !ref_in_read[w] & CHECK_FLAGS = 1 then
          ref_read[w] := (ref_read[w] + 1) % READS;
          ref_hit[w][ref_read[w]] := false;
        end;
        win_job.read := ref_read[w];
        ref_token[w] := (ref_token[w] + 1) % TOKENS;
        win_job.token := ref_token[w];
        win_index := (ref_in_read[w] ? ref_index[w] : 0);
      else
        idle_well := WELLS;
        for x : well_t do
          if idle_well = WELLS & tail_state[x] != NO_TAIL then idle_well := x; end;
        end;
        if idle_well != WELLS then
          win_valid := true;
          win_idle := true;
          win_job.well := idle_well;
          win_job.token := 0;
          win_job.first := false;
          win_job.last := false;
          win_job.read := (ref_in_read[idle_well] ? ref_read[idle_well] : (ref_read[idle_well] + 1) % READS);
        end;
      end;
    end;

  case 1:
    if win_valid then
      w := win_job.well;
      win_read := window[w];
      k := tail_state[w];
      win_job.ended := ref_end[w];
      if win_idle then
        win_job.kind := SCAN_TAIL;
        win_job.group := k;
        assert tail_beats[w] <= k "idle slot finds its tail group lost";
        win_shift := k - tail_beats[w];
      elsif win_index = TAIL_GROUPS then
        win_job.kind := SCAN_CURRENT;
        undefine win_job.group;
      elsif k = NO_TAIL then
        win_job.kind := SCAN_NONE;
        undefine win_job.group;
      else
        assert k >= win_index "tail group lost at a beat";
        if k = win_index then
          win_job.kind := SCAN_TAIL;
          win_job.group := k;
        else
          win_job.kind := SCAN_NONE;
          undefine win_job.group;
        end;
      end;
    end;

  case 2:
    if win_valid then
      assert !v_valid "merge over a V not yet copied";
      v_valid := true;
      v_job := win_job;
      if win_idle then
        for x : 0..V_BEATS-1 do
          if x + win_shift < WINDOW_BEATS then
            v_data[x] := win_read[x + win_shift];
          else
            v_data[x] := GARBAGE;
          end;
        end;
      else
        v_data[0] := win_read[0];
        v_data[1] := win_read[1];
        v_data[2] := win_job.token;
      end;
    end;

  case 3:
    if win_valid then
      w := win_job.well;
      if win_job.kind = SCAN_TAIL then
        assert ref_pending[w][win_job.group] "tail group scanned twice";
        ref_pending[w][win_job.group] := false;
      end;
      if !win_idle & FLAG_AT_WINDOW = 1 then
        update_flags(win_job);
      end;
      if !win_idle then
        window[w][0] := v_data[1];
        window[w][1] := v_data[2];
        assert window[w][1] = ref_token[w] "window lost the new beat";
        assert ref_beats[w] < 1 | window[w][0] = older(ref_token[w], 1) "window lost the older beat";
        if ref_beats[w] < WINDOW_BEATS then ref_beats[w] := ref_beats[w] + 1; end;

        -- per-well tail entry
        if win_job.kind = SCAN_TAIL then
          tail_state[w] := tail_state[w] + 1;
        end;
        if tail_beats[w] < TAIL_GROUPS + 1 then
          tail_beats[w] := tail_beats[w] + 1;
        end;
        ref_in_read[w] := true;
        if win_index < TAIL_GROUPS then
          ref_index[w] := win_index + 1;
        end;
        if win_last then
          if tail_state[w] != NO_TAIL then
            assert ref_index[w] < TAIL_GROUPS "tail dropped after a full-length read";
            for g : 0..TAIL_GROUPS-1 do ref_pending[w][g] := false; end;
          end;
          tail_state[w] := 0;
          tail_beats[w] := 0;
          ref_end[w] := ref_token[w];
          ref_in_read[w] := false;
          ref_index[w] := 0;
          for g : 0..TAIL_GROUPS-1 do ref_pending[w][g] := true; end;
        end;
      else
        tail_state[w] := tail_state[w] + 1;
      end;
      win_valid := false;
      undefine win_idle;
      undefine win_job;
      undefine win_index;
      undefine win_last;
      undefine win_shift;
      undefine win_read;
    end;
  end;

  phase := (phase + 1) % 4;
end;
end;

-- =====================================================================
-- Reset
-- =====================================================================

startstate "reset"
begin
  phase := 0;
  win_valid := false;
  undefine win_idle;
  undefine win_job;
  undefine win_index;
  undefine win_last;
  undefine win_shift;
  undefine win_read;
  for w : well_t do
    for x : 0..WINDOW_BEATS-1 do window[w][x] := GARBAGE; end;
    tail_state[w] := NO_TAIL;
    tail_beats[w] := 0;
    read_first[w] := false;
    tail_first[w] := false;
    ref_read[w] := 0;
    for r : 0..READS-1 do ref_hit[w][r] := true; end;
    ref_token[w] := 0;
    ref_beats[w] := 0;
    ref_in_read[w] := false;
    ref_index[w] := 0;
    for g : 0..TAIL_GROUPS-1 do ref_pending[w][g] := false; end;
    ref_end[w] := GARBAGE;
  end;
  v_valid := false;
  undefine v_job;
  undefine v_data;
  for c : copy_t do
    ring[c].users := 0;
    undefine ring[c].job;
    undefine ring[c].data;
  end;
  clear_stage(lookup);
  undefine lookup_grp;
  clear_stage(compare);
  undefine compare_ref;
  undefine compare_new;
  clear_stage(insert);
  undefine insert_hit;
  reserved := 0;
  seed_mem := 0;
  ref_seed := 0;
  seed_q := 0;
  seed_cap := 0;
  for f : fifo_t do clear_stage(fifo[f]); end;
  fifo_head := 0;
  fifo_count := 0;
end;

-- =====================================================================
-- Properties
-- =====================================================================

invariant "tail state agrees with the reference"
  forall w : well_t do
    forall g : 0..TAIL_GROUPS-1 do
      (tail_state[w] != NO_TAIL & g >= tail_state[w]) -> ref_pending[w][g]
    end
  end;

liveness "pipeline drains and every tail is scanned"
  CHECK_LIVENESS = 0 |
  !win_valid & !v_valid & !lookup.valid & !compare.valid & !insert.valid & fifo_count = 0
  & forall w : well_t do
      forall g : 0..TAIL_GROUPS-1 do !ref_pending[w][g] end
    end;
