-- ============================================================================
-- lookup_pipeline.m     Tag lookup pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size
-- ----------------------------------------------------------------------------

-- Blocks 0 to 2 share set 0 and block 3 has set 1 to itself.
const
  SETS        : 2;
  WAYS        : 2;
  LINES       : 4;
  BLOCKS      : 4;
  SET0_BLOCKS : 3;
  TILES       : 3;

-- Design switches, all true as specified
const
  HOLD_READ_ON_MISS : true;
  FORWARD_STAGE2    : true;
  FORWARD_STAGE1    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  set_t    : 0..SETS-1;
  way_t    : 0..WAYS-1;
  way_or_t : 0..WAYS;
  line_t   : 0..LINES-1;
  block_t  : 0..BLOCKS-1;
  count_t  : 0..TILES;
  slot_t   : 0..SETS-1;
  slots_t  : 0..SETS;
  tile_t   : 0..TILES-1;
  tiles_t  : 0..TILES;

  -- none, close the open tile, a block for the open tile, a block opening a tile
  plan_t   : 0..2*BLOCKS+1;

  tile_r : record
    planned : slots_t;
    looked  : slots_t;
    retired : slots_t;
    closed  : boolean;
    block   : array [slot_t] of block_t;
    line    : array [slot_t] of line_t;
  end;

  read_r : record
    full  : boolean;
    block : block_t;
  end;

  compare_r : record
    full  : boolean;
    block : block_t;
    word  : array [way_t] of block_t;
  end;

  choose_r : record
    full  : boolean;
    block : block_t;
    hit   : array [way_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- tag is the tag SRAM and keeps its words when valid clears. stage2.word is
-- the SRAM output, which holds while no read is made.
var
  tag     : array [line_t] of block_t;
  valid   : array [line_t] of boolean;
  filling : array [line_t] of boolean;
  count   : array [line_t] of count_t;
  stage1  : read_r;
  stage2  : compare_r;
  stage3  : choose_r;
  tiles   : array [tile_t] of tile_r;
  ntiles  : tiles_t;

-- ----------------------------------------------------------------------------
-- Helpers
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

-- Invalid ways first, then valid ways at zero, from registered flops
function victim(s: set_t): way_or_t;
begin
  for w: way_t do
    if !valid[line_of(s, w)] & count[line_of(s, w)] = 0 & !filling[line_of(s, w)] then
      return w;
    end;
  end;
  for w: way_t do
    if count[line_of(s, w)] = 0 & !filling[line_of(s, w)] then
      return w;
    end;
  end;
  return WAYS;
end;

function registered_hit(): way_or_t;
begin
  for w: way_t do
    if stage3.hit[w] then
      return w;
    end;
  end;
  return WAYS;
end;

-- One lookup at a time, from the arrays as they stand
function reference_hit(b: block_t): way_or_t;
begin
  for w: way_t do
    if valid[line_of(set_of(b), w)] & tag[line_of(set_of(b), w)] = b then
      return w;
    end;
  end;
  return WAYS;
end;

function stage3_stalls(): boolean;
begin
  return stage3.full & registered_hit() = WAYS & victim(set_of(stage3.block)) = WAYS;
end;

function stage3_writes(): boolean;
begin
  return stage3.full & registered_hit() = WAYS & !stage3_stalls();
end;

function stage2_moves(): boolean;
begin
  return stage2.full & !stage3_stalls();
end;

-- The read is held while stage 3 holds a miss, taken from the registered
-- hit vector so that the read enable does not wait for the way choice.
function stage1_moves(): boolean;
begin
  return stage1.full
    & (!stage2.full | stage2_moves())
    & !(HOLD_READ_ON_MISS & stage3.full & registered_hit() = WAYS);
end;

function stage1_free(): boolean;
begin
  return !stage1.full | stage1_moves();
end;

function set_taken(t: tile_t; s: set_t): boolean;
begin
  for j: slot_t do
    if j < tiles[t].planned & set_of(tiles[t].block[j]) = s then
      return true;
    end;
  end;
  return false;
end;

function open_tile(): boolean;
begin
  return ntiles > 0 & !tiles[ntiles - 1].closed;
end;

function plan_allowed(p: plan_t): boolean;
var b: block_t;
begin
  if p = 0 then
    return true;
  elsif p = 1 then
    return open_tile();
  elsif p < BLOCKS + 2 then
    b := p - 2;
    return stage1_free() & open_tile() & tiles[ntiles - 1].planned < SETS
      & !set_taken(ntiles - 1, set_of(b));
  else
    return stage1_free() & ntiles < TILES;
  end;
end;

function retire_allowed(): boolean;
begin
  return ntiles > 0 & tiles[0].closed & tiles[0].looked = tiles[0].planned
    & tiles[0].retired < tiles[0].looked;
end;

function first_looking(): tiles_t;
begin
  for t: tile_t do
    if t < ntiles & tiles[t].looked < tiles[t].planned then
      return t;
    end;
  end;
  return TILES;
end;

startstate "power on"
begin
  undefine tag;
  for l: line_t do
    valid[l] := false;
    filling[l] := false;
    count[l] := 0;
  end;
  undefine stage1;
  stage1.full := false;
  undefine stage2;
  stage2.full := false;
  undefine stage3;
  stage3.full := false;
  undefine tiles;
  ntiles := 0;
end;

-- ----------------------------------------------------------------------------
-- Job start
-- ----------------------------------------------------------------------------

-- A job starts only with no tile outstanding and no fill in flight.
rule "job start"
  ntiles = 0 & (forall l: line_t do !filling[l] end) & (exists l: line_t do valid[l] end)
==>
begin
  for l: line_t do
    valid[l] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- A retirement decrement or a completed fill is a step of its own between
-- two cycles. Stage 3 still sees the count and filling flops of the start of
-- its cycle, and a decrement after the cycle is one made in it.
ruleset plan: plan_t do
  rule "cycle"
    plan_allowed(plan)
  ==>
  var hit_way: way_or_t;
      ref_way: way_or_t;
      way: way_or_t;
      set: set_t;
      line: line_t;
      writes: boolean;
      leaves: boolean;
      moves2: boolean;
      moves1: boolean;
      hits: 0..WAYS;
      next_hit: array [way_t] of boolean;
      next_word: array [way_t] of block_t;
      seen_tag: block_t;
      seen_valid: boolean;
      t: tiles_t;
      b: block_t;
  begin
    writes := stage3_writes();
    leaves := stage3.full & !stage3_stalls();
    moves2 := stage2_moves();
    moves1 := stage1_moves();

    -- Stage 3 against a one-at-a-time lookup
    if stage3.full then
      set := set_of(stage3.block);
      hits := 0;
      for w: way_t do
        if stage3.hit[w] then
          hits := hits + 1;
        end;
      end;
      assert hits <= 1 "more than one way hits";
      hit_way := registered_hit();
      ref_way := reference_hit(stage3.block);
      assert hit_way = ref_way "lookup outcome differs from a one-at-a-time lookup";
      if hit_way != WAYS then
        way := hit_way;
      else
        way := victim(set);
      end;
      if way != WAYS then
        line := line_of(set, way);
      end;
      if writes then
        assert count[line] = 0 & !filling[line] "evicting a line in use";
      end;
    end;

    -- Stage 2 compare, with the stage 3 result in place of the stale word
    if moves2 then
      for w: way_t do
        seen_valid := valid[line_of(set_of(stage2.block), w)];
        if !isundefined(stage2.word[w]) then
          seen_tag := stage2.word[w];
        else
          undefine seen_tag;
        end;
        if FORWARD_STAGE2 & writes & set_of(stage2.block) = set & way = w then
          seen_tag := stage3.block;
          seen_valid := true;
        end;
        next_hit[w] := seen_valid & !isundefined(seen_tag) & seen_tag = stage2.block;
      end;
    end;

    -- Stage 1 read, before this cycle's tag write
    if moves1 then
      for w: way_t do
        if !isundefined(tag[line_of(set_of(stage1.block), w)]) then
          next_word[w] := tag[line_of(set_of(stage1.block), w)];
        else
          undefine next_word[w];
        end;
        if FORWARD_STAGE1 & writes & set_of(stage1.block) = set & way = w then
          next_word[w] := stage3.block;
        end;
      end;
    end;

    -- Stage 3 update and line list entry
    if leaves then
      if writes then
        tag[line] := stage3.block;
        valid[line] := true;
        filling[line] := true;
      end;
      assert count[line] < TILES "reference count overflow";
      count[line] := count[line] + 1;
      t := first_looking();
      tiles[t].line[tiles[t].looked] := line;
      tiles[t].looked := tiles[t].looked + 1;
    end;

    -- Pipeline registers
    if leaves | !stage3.full then
      if moves2 then
        stage3.full := true;
        stage3.block := stage2.block;
        for w: way_t do
          stage3.hit[w] := next_hit[w];
        end;
      else
        undefine stage3;
        stage3.full := false;
      end;
    end;
    if moves2 | !stage2.full then
      if moves1 then
        stage2.full := true;
        stage2.block := stage1.block;
        for w: way_t do
          if !isundefined(next_word[w]) then
            stage2.word[w] := next_word[w];
          else
            undefine stage2.word[w];
          end;
        end;
      else
        undefine stage2;
        stage2.full := false;
      end;
    end;
    if moves1 then
      undefine stage1;
      stage1.full := false;
    end;

    -- Planner
    if plan = 1 then
      tiles[ntiles - 1].closed := true;
    elsif plan >= 2 then
      if plan < BLOCKS + 2 then
        b := plan - 2;
      else
        b := plan - BLOCKS - 2;
        if ntiles > 0 then
          tiles[ntiles - 1].closed := true;
        end;
        tiles[ntiles].planned := 0;
        tiles[ntiles].looked := 0;
        tiles[ntiles].retired := 0;
        tiles[ntiles].closed := false;
        ntiles := ntiles + 1;
      end;
      tiles[ntiles - 1].block[tiles[ntiles - 1].planned] := b;
      tiles[ntiles - 1].planned := tiles[ntiles - 1].planned + 1;
      stage1.full := true;
      stage1.block := b;
    end;
  end;
end;

rule "retire"
  retire_allowed()
==>
var l: line_t;
begin
  l := tiles[0].line[tiles[0].retired];
  assert count[l] > 0 "retirement of an unreferenced line";
  count[l] := count[l] - 1;
  tiles[0].retired := tiles[0].retired + 1;
  if tiles[0].retired = tiles[0].looked then
    for i: tile_t do
      if i < TILES - 1 then
        tiles[i] := tiles[i + 1];
      end;
    end;
    undefine tiles[TILES - 1];
    ntiles := ntiles - 1;
  end;
end;

ruleset l: line_t do
  rule "fill done"
    filling[l]
  ==>
  begin
    filling[l] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function references(l: line_t): 0..TILES*SETS;
var n: 0..TILES*SETS;
begin
  n := 0;
  for t: tile_t do
    for j: slot_t do
      if t < ntiles & j >= tiles[t].retired & j < tiles[t].looked & tiles[t].line[j] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "count equals references"
  forall l: line_t do count[l] = references(l) end;

invariant "a referenced line keeps its block"
  forall t: tile_t do forall j: slot_t do
    t < ntiles & j >= tiles[t].retired & j < tiles[t].looked
    -> valid[tiles[t].line[j]] & tag[tiles[t].line[j]] = tiles[t].block[j]
  end end;

invariant "a tile's blocks use distinct lines"
  forall t: tile_t do forall i: slot_t do forall j: slot_t do
    t < ntiles & i < j & j < tiles[t].looked -> tiles[t].line[i] != tiles[t].line[j]
  end end end;

invariant "tags are distinct within a set"
  forall s: set_t do forall v: way_t do forall w: way_t do
    v < w & valid[line_of(s, v)] & valid[line_of(s, w)]
    -> tag[line_of(s, v)] != tag[line_of(s, w)]
  end end end;

invariant "filling lines are valid"
  forall l: line_t do filling[l] -> valid[l] end;

liveness "every lookup completes and every tile retires"
  ntiles = 0 & forall l: line_t do !filling[l] end;
