-- ============================================================================
-- line_protocol.m       Tile cache line protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

-- Blocks 0 and 1 share set 0 and block 2 has set 1 to itself. A tile
-- holds at most one block of each set, so set 0 sees evictions and stalls
-- while set 1 lets a tile hold two blocks and a burst merge two misses.
const
  SETS        : 2;
  WAYS        : 1;
  LINES       : 2;
  BLOCKS      : 3;
  SET0_BLOCKS : 2;
  TILES       : 3;
  BEATS       : 1;
  BURST       : 2;
  NOC_DEPTH   : 4;

-- Resets that change the epoch at least one read latency apart, and an
-- abort that ends by clearing the cache and the miss queue
const
  RESET_SPACING      : true;
  ABORT_CLEARS_CACHE : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  set_t     : 0..SETS-1;
  way_t     : 0..WAYS-1;
  way_or_t  : 0..WAYS;
  line_t    : 0..LINES-1;
  block_t   : 0..BLOCKS-1;
  count_t   : 0..TILES;
  refs_t    : 0..TILES*SETS;
  slot_t    : 0..SETS-1;
  slots_t   : 0..SETS;
  tile_t    : 0..TILES-1;
  tiles_t   : 0..TILES;
  beat_t    : 0..BEATS-1;
  place_t   : 0..BURST-1;
  size_t    : 0..BURST;
  entry_t   : 0..LINES-1;
  entries_t : 0..LINES;
  depth_t   : 0..NOC_DEPTH-1;
  depths_t  : 0..NOC_DEPTH;
  epoch_t   : scalarset(2);
  phase_t   : enum { IDLE, PLAN, DRAIN, ABORT };

  line_r : record
    valid   : boolean;
    filling : boolean;
    count   : count_t;
    tag     : block_t;
    data    : block_t;
  end;

  tile_r : record
    looked : slots_t;
    block  : array [slot_t] of block_t;
    line   : array [slot_t] of line_t;
    used   : array [slot_t] of boolean;
    issued : boolean;
  end;

  burst_r : record
    size   : size_t;
    line   : array [place_t] of line_t;
    issued : boolean;
  end;

  noc_burst_r : record
    size  : size_t;
    block : array [place_t] of block_t;
  end;

  noc_r : record
    queue    : array [depth_t] of noc_burst_r;
    count    : depths_t;
    at_block : place_t;
    at_beat  : beat_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- epoch is the running job's. epoch_after is the epoch register when a
-- presetn has changed it during a job, taken at the end of the abort.
-- data is the block held in the banks, a check variable only.
-- calm, once set, stops aborts and resets so that progress can be checked.
var
  phase       : phase_t;
  epoch       : epoch_t;
  epoch_after : epoch_t;
  calm        : boolean;
  cache    : array [line_t] of line_r;
  tiles    : array [tile_t] of tile_r;
  ntiles   : tiles_t;
  planning : boolean;
  pending  : block_t;
  queue    : array [entry_t] of burst_r;
  queued   : entries_t;
  open     : boolean;
  at_block : place_t;
  at_beat  : beat_t;
  noc      : array [epoch_t] of noc_r;

-- ----------------------------------------------------------------------------
-- Lookup helpers
-- ----------------------------------------------------------------------------

function set_of(b: block_t): set_t;
begin
  if b < SET0_BLOCKS then
    return 0;
  end;
  return 1;
end;

function line_of(s: set_t; w: way_t): line_t;
begin
  return s * WAYS + w;
end;

function hit_way(b: block_t): way_or_t;
begin
  for w: way_t do
    if cache[line_of(set_of(b), w)].valid & cache[line_of(set_of(b), w)].tag = b then
      return w;
    end;
  end;
  return WAYS;
end;

-- Invalid ways first, then valid ways at zero
function free_way(s: set_t): way_or_t;
begin
  for w: way_t do
    alias c: cache[line_of(s, w)] do
      if !c.valid & c.count = 0 & !c.filling then
        return w;
      end;
    end;
  end;
  for w: way_t do
    alias c: cache[line_of(s, w)] do
      if c.count = 0 & !c.filling then
        return w;
      end;
    end;
  end;
  return WAYS;
end;

function set_taken(t: tile_t; s: set_t): boolean;
begin
  for j: slot_t do
    if j < tiles[t].looked & set_of(tiles[t].block[j]) = s then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Sequencer and read master helpers
-- ----------------------------------------------------------------------------

function seq_tile(): tiles_t;
begin
  for t: tile_t do
    if t < ntiles & !tiles[t].issued then
      return t;
    end;
  end;
  return TILES;
end;

function all_used(t: tile_t): boolean;
begin
  for j: slot_t do
    if j < tiles[t].looked & !tiles[t].used[j] then
      return false;
    end;
  end;
  return true;
end;

function first_unissued(): entries_t;
begin
  for i: entry_t do
    if i < queued & !queue[i].issued then
      return i;
    end;
  end;
  return LINES;
end;

function can_forward(l: line_t): boolean;
var t: tiles_t;
begin
  t := seq_tile();
  if t = TILES then
    return false;
  end;
  for j: slot_t do
    if j < tiles[t].looked & !tiles[t].used[j] & tiles[t].line[j] = l then
      return true;
    end;
  end;
  return false;
end;

procedure pop_burst();
begin
  for i: entry_t do
    if i < LINES - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[LINES - 1];
  queued := queued - 1;
  at_block := 0;
  at_beat := 0;
end;

function epoch_register(): epoch_t;
begin
  if isundefined(epoch_after) then
    return epoch;
  end;
  return epoch_after;
end;

procedure take_reference(b: block_t; l: line_t);
var t: tile_t;
begin
  t := ntiles - 1;
  tiles[t].block[tiles[t].looked] := b;
  tiles[t].line[tiles[t].looked] := l;
  tiles[t].used[tiles[t].looked] := false;
  tiles[t].looked := tiles[t].looked + 1;
end;

-- Core reset clears the core but not the NoC
procedure reset_core();
begin
  for l: line_t do
    cache[l].valid := false;
    cache[l].filling := false;
    cache[l].count := 0;
    undefine cache[l].tag;
    undefine cache[l].data;
  end;
  undefine tiles;
  ntiles := 0;
  planning := false;
  undefine pending;
  undefine queue;
  queued := 0;
  open := false;
  at_block := 0;
  at_beat := 0;
  undefine epoch_after;
  phase := IDLE;
end;

ruleset first: epoch_t do
  startstate "power on"
  begin
    reset_core();
    epoch := first;
    calm := false;
    for e: epoch_t do
      undefine noc[e].queue;
      noc[e].count := 0;
      noc[e].at_block := 0;
      noc[e].at_beat := 0;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Job control
-- ----------------------------------------------------------------------------

rule "job start"
  phase = IDLE
==>
begin
  for l: line_t do
    assert !cache[l].filling "job start invalidates a filling line";
    assert cache[l].count = 0 "job start with a referenced line";
    cache[l].valid := false;
    undefine cache[l].tag;
    undefine cache[l].data;
  end;
  phase := PLAN;
end;

rule "job end"
  phase = PLAN & !planning
==>
begin
  phase := DRAIN;
end;

rule "job done"
  phase = DRAIN & ntiles = 0 & queued = 0
==>
begin
  phase := IDLE;
end;

-- CTRL.ABORT, or presetn with the epoch register already at its reset value
rule "abort"
  !calm & (phase = PLAN | phase = DRAIN)
==>
begin
  phase := ABORT;
  planning := false;
  undefine pending;
  open := false;
end;

-- presetn that returns the epoch register to its reset value
ruleset next: epoch_t do
  rule "apb reset"
    !calm & phase != ABORT & next != epoch_register()
    & (!RESET_SPACING | noc[next].count = 0)
  ==>
  begin
    if phase = IDLE then
      epoch := next;
    else
      phase := ABORT;
      planning := false;
      undefine pending;
      open := false;
      epoch_after := next;
    end;
  end;
end;

-- The abort ends once no issued burst is outstanding. Misses still queued
-- were never issued, so their lines can be cleared.
rule "abort done"
  phase = ABORT & (queued = 0 | !queue[0].issued)
==>
begin
  if ABORT_CLEARS_CACHE then
    for l: line_t do
      cache[l].valid := false;
      cache[l].filling := false;
      cache[l].count := 0;
      undefine cache[l].tag;
      undefine cache[l].data;
    end;
  else
    for t: tile_t do
      for j: slot_t do
        if t < ntiles & j < tiles[t].looked then
          cache[tiles[t].line[j]].count := cache[tiles[t].line[j]].count - 1;
        end;
      end;
    end;
  end;
  undefine tiles;
  ntiles := 0;
  undefine queue;
  queued := 0;
  at_block := 0;
  at_beat := 0;
  epoch := epoch_register();
  undefine epoch_after;
  phase := IDLE;
end;

-- Every burst still at the NoC turns stale and keeps only its length. A
-- stale beat later taken as current carries no block and fails the data
-- check.
ruleset next: epoch_t do
  rule "core reset"
    !calm & next != epoch_register() & (!RESET_SPACING | noc[next].count = 0)
  ==>
  begin
    reset_core();
    for e: epoch_t do
      for i: depth_t do
        undefine noc[e].queue[i].block;
      end;
    end;
    epoch := next;
  end;
end;

rule "calm"
  !calm
==>
begin
  calm := true;
end;

-- ----------------------------------------------------------------------------
-- Planner and lookup
-- ----------------------------------------------------------------------------

rule "tile start"
  phase = PLAN & !planning & ntiles < TILES
==>
begin
  tiles[ntiles].looked := 0;
  tiles[ntiles].issued := false;
  ntiles := ntiles + 1;
  planning := true;
end;

ruleset b: block_t do
  rule "plan block"
    phase = PLAN & planning & isundefined(pending)
    & tiles[ntiles - 1].looked < SETS & !set_taken(ntiles - 1, set_of(b))
  ==>
  begin
    pending := b;
  end;
end;

rule "tile end"
  phase = PLAN & planning & isundefined(pending) & tiles[ntiles - 1].looked > 0
==>
begin
  planning := false;
  open := false;
end;

rule "lookup hit"
  phase = PLAN & !isundefined(pending) & hit_way(pending) != WAYS
==>
var l: line_t;
begin
  l := line_of(set_of(pending), hit_way(pending));
  assert cache[l].count < TILES "reference count overflow";
  cache[l].count := cache[l].count + 1;
  take_reference(pending, l);
  undefine pending;
  open := false;
end;

-- A miss may join the open burst when its block follows the last miss.
ruleset merge: boolean do
  rule "lookup miss"
    phase = PLAN & !isundefined(pending) & hit_way(pending) = WAYS
    & free_way(set_of(pending)) != WAYS
    & (!merge | open & queue[queued - 1].size < BURST)
  ==>
  var l: line_t;
  begin
    l := line_of(set_of(pending), free_way(set_of(pending)));
    assert cache[l].count = 0 & !cache[l].filling "allocating a line in use";
    cache[l].valid := true;
    cache[l].filling := true;
    cache[l].count := 1;
    cache[l].tag := pending;
    undefine cache[l].data;
    take_reference(pending, l);

    if merge then
      queue[queued - 1].line[queue[queued - 1].size] := l;
      queue[queued - 1].size := queue[queued - 1].size + 1;
    else
      assert queued < LINES "miss queue overflow";
      queue[queued].size := 1;
      queue[queued].line[0] := l;
      queue[queued].issued := false;
      queued := queued + 1;
    end;

    open := true;
    undefine pending;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read master and NoC
-- ----------------------------------------------------------------------------

-- The open burst waits for the next lookup of its tile, even when that
-- lookup stalls.
rule "issue burst"
  first_unissued() != LINES
  & (first_unissued() < queued - 1 | !open)
  & phase != ABORT
==>
var i: entry_t;
    n: depths_t;
begin
  i := first_unissued();
  queue[i].issued := true;
  n := noc[epoch].count;
  assert n < NOC_DEPTH "NoC queue overflow";
  noc[epoch].queue[n].size := queue[i].size;
  for k: place_t do
    if k < queue[i].size then
      assert cache[queue[i].line[k]].filling "issuing a line that is not filling";
      noc[epoch].queue[n].block[k] := cache[queue[i].line[k]].tag;
    end;
  end;
  noc[epoch].count := n + 1;
end;

-- Beats of one epoch return in order. The forwarded form also hands the
-- completed block to a sequencer waiting on that line.
ruleset e: epoch_t; forward: boolean do
  rule "read beat"
    noc[e].count > 0
    & (!forward | e = epoch & queued > 0 & queue[0].issued & at_beat = BEATS - 1
       & can_forward(queue[0].line[at_block]))
  ==>
  var b: block_t;
      stale: boolean;
      k: place_t;
      beat: beat_t;
      last_block: boolean;
      last_burst: boolean;
      l: line_t;
      t: tiles_t;
  begin
    k := noc[e].at_block;
    beat := noc[e].at_beat;
    stale := isundefined(noc[e].queue[0].block[k]);
    if !stale then
      b := noc[e].queue[0].block[k];
    end;
    last_block := beat = BEATS - 1;
    last_burst := last_block & k = noc[e].queue[0].size - 1;

    -- NoC side
    if last_burst then
      for i: depth_t do
        if i < NOC_DEPTH - 1 then
          noc[e].queue[i] := noc[e].queue[i + 1];
        end;
      end;
      undefine noc[e].queue[NOC_DEPTH - 1];
      noc[e].count := noc[e].count - 1;
      noc[e].at_block := 0;
      noc[e].at_beat := 0;
    elsif last_block then
      noc[e].at_block := k + 1;
      noc[e].at_beat := 0;
    else
      noc[e].at_beat := beat + 1;
    end;

    -- Read master side, old epoch dropped
    if e = epoch then
      assert queued > 0 & queue[0].issued "read beat with no burst outstanding";
      assert !stale "read beat of an old epoch taken as current";
      assert at_block = k & at_beat = beat "read beat out of order";
      assert last_burst = (at_beat = BEATS - 1 & at_block = queue[0].size - 1)
        "rlast out of step with the burst table";
      l := queue[0].line[at_block];
      assert cache[l].filling & cache[l].tag = b "read beat lands in another block's line";

      if last_block then
        cache[l].filling := false;
        cache[l].data := b;
        if forward then
          t := seq_tile();
          for j: slot_t do
            if j < tiles[t].looked & !tiles[t].used[j] & tiles[t].line[j] = l then
              assert tiles[t].block[j] = b "forwarded block is not the one needed";
              tiles[t].used[j] := true;
            end;
          end;
        end;
      end;

      if last_burst then
        pop_burst();
      elsif last_block then
        at_block := at_block + 1;
        at_beat := 0;
      else
        at_beat := at_beat + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Span sequencer and retirement
-- ----------------------------------------------------------------------------

-- A block that no tap uses is skipped and may still be filling at retirement.
ruleset j: slot_t do
  rule "bank read"
    (phase = PLAN | phase = DRAIN) & seq_tile() < ntiles
    & j < tiles[seq_tile()].looked & !tiles[seq_tile()].used[j]
    & cache[tiles[seq_tile()].line[j]].valid & !cache[tiles[seq_tile()].line[j]].filling
  ==>
  var t: tile_t;
      l: line_t;
  begin
    t := seq_tile();
    l := tiles[t].line[j];
    assert cache[l].tag = tiles[t].block[j] "bank read of a line holding another block";
    assert !isundefined(cache[l].data) & cache[l].data = tiles[t].block[j]
      "bank read returns data of another block";
    assert cache[l].count > 0 "bank read of an unreferenced line";
    tiles[t].used[j] := true;
  end;

  rule "skip block"
    (phase = PLAN | phase = DRAIN) & seq_tile() < ntiles
    & j < tiles[seq_tile()].looked & !tiles[seq_tile()].used[j]
  ==>
  begin
    tiles[seq_tile()].used[j] := true;
  end;
end;

rule "last span"
  (phase = PLAN | phase = DRAIN) & seq_tile() < ntiles
  & !(planning & seq_tile() = ntiles - 1) & all_used(seq_tile())
==>
begin
  tiles[seq_tile()].issued := true;
end;

rule "retire"
  (phase = PLAN | phase = DRAIN) & ntiles > 0 & tiles[0].issued
==>
begin
  for j: slot_t do
    if j < tiles[0].looked then
      assert cache[tiles[0].line[j]].count > 0 "retirement of an unreferenced line";
      cache[tiles[0].line[j]].count := cache[tiles[0].line[j]].count - 1;
    end;
  end;
  for t: tile_t do
    if t < TILES - 1 then
      tiles[t] := tiles[t + 1];
    end;
  end;
  undefine tiles[TILES - 1];
  ntiles := ntiles - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function references(l: line_t): refs_t;
var n: refs_t;
begin
  n := 0;
  for t: tile_t do
    for j: slot_t do
      if t < ntiles & j < tiles[t].looked & tiles[t].line[j] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function fills_owed(l: line_t): refs_t;
var n: refs_t;
begin
  n := 0;
  for i: entry_t do
    for k: place_t do
      if i < queued & k < queue[i].size & !(i = 0 & k < at_block) & queue[i].line[k] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "count equals references"
  forall l: line_t do cache[l].count = references(l) end;

invariant "a referenced line keeps its block"
  forall t: tile_t do forall j: slot_t do
    t < ntiles & j < tiles[t].looked
    -> cache[tiles[t].line[j]].valid & cache[tiles[t].line[j]].tag = tiles[t].block[j]
  end end;

invariant "a filling line is owed exactly one fill"
  forall l: line_t do (cache[l].filling -> fills_owed(l) = 1) & (!cache[l].filling -> fills_owed(l) = 0) end;

invariant "filling lines are valid"
  forall l: line_t do cache[l].filling -> cache[l].valid end;

invariant "tags are distinct within a set"
  forall s: set_t do forall v: way_t do forall w: way_t do
    v < w & cache[line_of(s, v)].valid & cache[line_of(s, w)].valid
    -> cache[line_of(s, v)].tag != cache[line_of(s, w)].tag
  end end end;

invariant "a tile's blocks use distinct lines"
  forall t: tile_t do forall i: slot_t do forall j: slot_t do
    t < ntiles & i < j & j < tiles[t].looked -> tiles[t].line[i] != tiles[t].line[j]
  end end end;

invariant "idle holds nothing"
  phase = IDLE -> ntiles = 0 & queued = 0 & !planning;

liveness "every tile retires and the job returns to idle"
  calm & phase = IDLE;
