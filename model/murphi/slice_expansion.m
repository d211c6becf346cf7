-- Slice pipeline at eight color slots

const
  SLOT_COUNT : 8;
  TILE_COUNT : 5;
  POSITION_COUNT : 1;
  TRACKER_SIZE : 4;
  INPUT_SIZE : 1;
  QUEUE_SIZE : 4;
  DEPTH_WRITE_EDGE : 1;
  COLOR_WRITE_EDGE : 1;

  -- Variant switch, false in the checked model
  NO_RESERVE : false;

  FLIGHT_MAX : INPUT_SIZE + DEPTH_WRITE_EDGE + QUEUE_SIZE + COLOR_WRITE_EDGE;

type
  -- Tiles are interchangeable, so the checker folds symmetric states
  Tile : scalarset(TILE_COUNT);
  Position : 0..POSITION_COUNT-1;
  Bank : 0..1;
  Ahead : 0..FLIGHT_MAX;
  SlotCount : 0..SLOT_COUNT;

  Quad : record
    valid : boolean;
    tile : Tile;
    position : Position;
    ahead_depth : Ahead;
    ahead_color : Ahead;
  end;

  InputSlot : 0..INPUT_SIZE-1;
  InputCount : 0..INPUT_SIZE;
  QueueSlot : 0..QUEUE_SIZE-1;
  QueueCount : 0..QUEUE_SIZE;
  DepthStage : 1..DEPTH_WRITE_EDGE;
  ColorStage : 1..COLOR_WRITE_EDGE;
  TrackerSlot : 0..TRACKER_SIZE-1;

  TrackerEntry : record
    valid : boolean;
    tile : Tile;
    position : Position;
    count : Ahead;
    depth_wait : 0..DEPTH_WRITE_EDGE;
    color_wait : 0..COLOR_WRITE_EDGE;
  end;

  Choice : record
    valid : boolean;
    tile : Tile;
  end;

  CacheState : enum { ABSENT, FILLING, PRESENT, EVICTING };
  ExpansionPhase : enum { EXP_IDLE, EXP_DRAIN, EXP_VICTIM, EXP_EVICT };
  EngineKind : enum { ENGINE_IDLE, ENGINE_FILL, ENGINE_EVICT };

var
  phase : Bank;
  input : array [InputSlot] of Quad;
  input_count : InputCount;
  depth : array [DepthStage] of Quad;
  queue : array [QueueSlot] of Quad;
  queue_count : QueueCount;
  color : array [ColorStage] of Quad;
  tracker : array [TrackerSlot] of TrackerEntry;
  cache : array [Tile] of CacheState;
  expanded : array [Tile] of boolean;
  engine : EngineKind;
  engine_tile : Tile;
  expansion : ExpansionPhase;

-- Functions

function bank(p : Position) : Bank;
begin
  return p % 2;
end;

function same_key(q : Quad; t : Tile; p : Position) : boolean;
begin
  return q.valid & q.tile = t & q.position = p;
end;

function tracker_hit(t : Tile; p : Position) : boolean;
begin
  return exists e : TrackerSlot do
    tracker[e].valid & tracker[e].tile = t & tracker[e].position = p
  end;
end;

function tracker_index(t : Tile; p : Position) : TrackerSlot;
begin
  for e : TrackerSlot do
    if tracker[e].valid & tracker[e].tile = t & tracker[e].position = p then
      return e;
    end;
  end;
  for e : TrackerSlot do
    if !tracker[e].valid then
      return e;
    end;
  end;
  error "hazard tracker has no entry";
end;

function held(t : Tile) : Ahead;
var count : Ahead;
begin
  count := 0;
  for e : TrackerSlot do
    if tracker[e].valid & tracker[e].tile = t then
      count := count + tracker[e].count;
    end;
  end;
  return count;
end;

function slot_size(t : Tile) : SlotCount;
begin
  if expanded[t] then
    return 2;
  end;
  return 1;
end;

function free_slots() : SlotCount;
var used : 0..2 * TILE_COUNT;
begin
  used := 0;
  for t : Tile do
    if cache[t] != ABSENT then
      used := used + slot_size(t);
    end;
  end;
  assert used <= SLOT_COUNT "tile slots exceeded";
  return SLOT_COUNT - used;
end;

-- Free slots that a fill needs, one for the tile and one for an expansion
function fill_room() : 0..2;
begin
  if NO_RESERVE then
    return 1;
  end;
  return 2;
end;

function depth_loop_empty() : boolean;
begin
  return forall k : DepthStage do !depth[k].valid end;
end;

function color_loop_empty() : boolean;
begin
  return forall k : ColorStage do !color[k].valid end;
end;

function depth_loop_count() : 0..DEPTH_WRITE_EDGE;
var count : 0..DEPTH_WRITE_EDGE;
begin
  count := 0;
  for k : DepthStage do
    if depth[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function victim_allowed(v : Tile; keep : Tile) : boolean;
begin
  return v != keep & cache[v] = PRESENT & held(v) = 0;
end;

-- Head of the depth-to-color queue may read this cycle
function color_ready() : boolean;
var h : Quad;
begin
  if queue_count = 0 | expansion != EXP_IDLE | engine != ENGINE_IDLE then
    return false;
  end;
  h := queue[0];
  return bank(h.position) = phase
       & tracker[tracker_index(h.tile, h.position)].color_wait = 0;
end;

-- Skip inputs that cannot matter in this state
function expansion_possible() : boolean;
begin
  return color_ready() & !expanded[queue[0].tile];
end;

function eviction_possible() : boolean;
begin
  return engine = ENGINE_IDLE & depth_loop_empty() & color_loop_empty()
       & (expansion != EXP_IDLE | input_count > 0);
end;

-- Head of the input queue may read this cycle
function depth_ready(color_pop : boolean) : boolean;
var i : Quad; space : 0..QUEUE_SIZE + DEPTH_WRITE_EDGE + 1;
begin
  if input_count = 0 | engine != ENGINE_IDLE
     | expansion = EXP_VICTIM | expansion = EXP_EVICT then
    return false;
  end;
  i := input[0];
  if cache[i.tile] != PRESENT then
    return false;
  end;
  if bank(i.position) != phase then
    return false;
  end;

  -- Keep room in the queue for every quad in the depth loop
  space := queue_count + depth_loop_count() + 1;
  if color_pop then
    space := space - 1;
  end;
  if space > QUEUE_SIZE then
    return false;
  end;

  if tracker_hit(i.tile, i.position) then
    return tracker[tracker_index(i.tile, i.position)].depth_wait = 0;
  end;
  return exists e : TrackerSlot do !tracker[e].valid end;
end;

procedure depth_written(t : Tile; p : Position);
begin
  for s : InputSlot do
    if s < input_count & same_key(input[s], t, p) then
      input[s].ahead_depth := input[s].ahead_depth - 1;
    end;
  end;
  for k : DepthStage do
    if k < DEPTH_WRITE_EDGE & same_key(depth[k], t, p) then
      depth[k].ahead_depth := depth[k].ahead_depth - 1;
    end;
  end;
end;

procedure color_written(t : Tile; p : Position);
begin
  for s : InputSlot do
    if s < input_count & same_key(input[s], t, p) then
      input[s].ahead_color := input[s].ahead_color - 1;
    end;
  end;
  for k : DepthStage do
    if same_key(depth[k], t, p) then
      depth[k].ahead_color := depth[k].ahead_color - 1;
    end;
  end;
  for s : QueueSlot do
    if s < queue_count & same_key(queue[s], t, p) then
      queue[s].ahead_color := queue[s].ahead_color - 1;
    end;
  end;
  for k : ColorStage do
    if k < COLOR_WRITE_EDGE & same_key(color[k], t, p) then
      color[k].ahead_color := color[k].ahead_color - 1;
    end;
  end;
end;

procedure clear_quad(var q : Quad);
begin
  undefine q;
  q.valid := false;
end;

-- Reset state: empty pipeline, every tile compressed in L2

startstate "empty slice"
  phase := 0;
  for s : InputSlot do clear_quad(input[s]); end;
  input_count := 0;
  for k : DepthStage do clear_quad(depth[k]); end;
  for s : QueueSlot do clear_quad(queue[s]); end;
  queue_count := 0;
  for k : ColorStage do clear_quad(color[k]); end;
  for e : TrackerSlot do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  for t : Tile do
    cache[t] := ABSENT;
    expanded[t] := false;
  end;
  engine := ENGINE_IDLE;
  undefine engine_tile;
  expansion := EXP_IDLE;
end;

-- One clock edge with its inputs: an arriving quad, the expansion need of
-- the quad at color issue, a victim and the end of a fill or evict

procedure clock_edge(arrival : Choice; arrival_position : Position; expand : boolean;
                     victim : Choice; done : boolean);
var
  color_go : boolean;
  depth_go : boolean;
  head : Quad;
  issue : Quad;
  writer : Quad;
  leaving : Quad;
  arriving : Quad;
  engine_free : boolean;
  e : TrackerSlot;
begin
  clear_quad(head);
  clear_quad(issue);
  -- Decide the reads of this cycle
  color_go := color_ready();
  if color_go then
    head := queue[0];
    if !expanded[head.tile] & expand then
      color_go := false;
      expansion := EXP_DRAIN;
    end;
  end;
  depth_go := depth_ready(color_go);
  if depth_go then
    issue := input[0];
  end;

  -- Check banks and overlapping quads
  if color_go then
    assert cache[head.tile] = PRESENT "color read of a tile that is not resident";
    assert head.ahead_color = 0 "color read before an older overlapping quad wrote";
    if color[COLOR_WRITE_EDGE].valid then
      assert bank(head.position) != bank(color[COLOR_WRITE_EDGE].position)
        "color read and write meet on one bank";
    end;
  end;
  if depth_go then
    assert issue.ahead_depth = 0 "depth read before an older overlapping quad wrote";
    if depth[DEPTH_WRITE_EDGE].valid then
      assert bank(issue.position) != bank(depth[DEPTH_WRITE_EDGE].position)
        "depth read and write meet on one bank";
    end;
  end;
  if engine != ENGINE_IDLE then
    assert depth_loop_empty() & color_loop_empty() & !color_go & !depth_go
      "fill or evict with a busy pipeline";
  end;

  -- Finish a fill or evict
  engine_free := engine = ENGINE_IDLE;
  if done then
    if engine = ENGINE_FILL then
      cache[engine_tile] := PRESENT;
    else
      cache[engine_tile] := ABSENT;
      if expansion = EXP_EVICT then
        expansion := EXP_DRAIN;
      end;
    end;
    engine := ENGINE_IDLE;
    undefine engine_tile;
  end;

  -- Allocate the expansion slot once the color loop has drained
  if expansion = EXP_DRAIN & color_loop_empty() & queue_count > 0 then
    if free_slots() >= 1 then
      expanded[queue[0].tile] := true;
      expansion := EXP_IDLE;
    else
      expansion := EXP_VICTIM;
    end;
  elsif expansion = EXP_VICTIM & engine_free
        & depth_loop_empty() & color_loop_empty()
        & victim.valid & victim_allowed(victim.tile, queue[0].tile) then
    engine := ENGINE_EVICT;
    engine_tile := victim.tile;
    cache[victim.tile] := EVICTING;
    expansion := EXP_EVICT;
    engine_free := false;
  end;

  -- Fill the input head's tile, or make room for it
  if !depth_go & !color_go & input_count > 0 & engine_free
     & expansion != EXP_VICTIM & expansion != EXP_EVICT
     & depth_loop_empty() & color_loop_empty() then
    alias t : input[0].tile do
      if cache[t] = ABSENT & free_slots() >= slot_size(t) & free_slots() >= fill_room() then
        engine := ENGINE_FILL;
        engine_tile := t;
        cache[t] := FILLING;
      elsif cache[t] = ABSENT & victim.valid & victim_allowed(victim.tile, t) then
        engine := ENGINE_EVICT;
        engine_tile := victim.tile;
        cache[victim.tile] := EVICTING;
      end;
    end;
  end;

  -- Retire the color write of edge 9
  leaving := color[COLOR_WRITE_EDGE];
  if leaving.valid then
    assert leaving.ahead_color = 0 "overlapping quads retire out of order";
    e := tracker_index(leaving.tile, leaving.position);
    tracker[e].count := tracker[e].count - 1;
    color_written(leaving.tile, leaving.position);
  end;

  -- Depth write of edge 3
  writer := depth[DEPTH_WRITE_EDGE];
  if writer.valid then
    depth_written(writer.tile, writer.position);
  end;

  -- Advance the color loop
  for k : ColorStage do
    if k < COLOR_WRITE_EDGE then
      color[COLOR_WRITE_EDGE - k + 1] := color[COLOR_WRITE_EDGE - k];
    end;
  end;
  if color_go then
    color[1] := queue[0];
    for s : QueueSlot do
      if s + 1 < queue_count then
        queue[s] := queue[s + 1];
      end;
    end;
    queue_count := queue_count - 1;
    clear_quad(queue[queue_count]);
  else
    clear_quad(color[1]);
  end;

  -- Advance the depth loop into the queue
  if writer.valid then
    assert queue_count < QUEUE_SIZE "depth-to-color queue overflows";
    queue[queue_count] := depth[DEPTH_WRITE_EDGE];
    queue_count := queue_count + 1;
  end;
  for k : DepthStage do
    if k < DEPTH_WRITE_EDGE then
      depth[DEPTH_WRITE_EDGE - k + 1] := depth[DEPTH_WRITE_EDGE - k];
    end;
  end;
  if depth_go then
    depth[1] := input[0];
    for s : InputSlot do
      if s + 1 < input_count then
        input[s] := input[s + 1];
      end;
    end;
    input_count := input_count - 1;
    clear_quad(input[input_count]);
  else
    clear_quad(depth[1]);
  end;

  -- Count down the tracker and book this cycle's reads
  for f : TrackerSlot do
    if tracker[f].valid then
      if tracker[f].depth_wait > 0 then
        tracker[f].depth_wait := tracker[f].depth_wait - 1;
      end;
      if tracker[f].color_wait > 0 then
        tracker[f].color_wait := tracker[f].color_wait - 1;
      end;
    end;
  end;
  if depth_go then
    e := tracker_index(issue.tile, issue.position);
    if !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].tile := issue.tile;
      tracker[e].position := issue.position;
      tracker[e].count := 0;
      tracker[e].color_wait := 0;
    end;
    tracker[e].count := tracker[e].count + 1;
    tracker[e].depth_wait := DEPTH_WRITE_EDGE;
  end;
  if color_go then
    e := tracker_index(head.tile, head.position);
    tracker[e].color_wait := COLOR_WRITE_EDGE;
  end;
  for f : TrackerSlot do
    if tracker[f].valid & tracker[f].count = 0 then
      undefine tracker[f];
      tracker[f].valid := false;
    end;
  end;

  -- Accept the arriving quad behind every older one
  if arrival.valid then
    arriving.valid := true;
    arriving.tile := arrival.tile;
    arriving.position := arrival_position;
    arriving.ahead_depth := 0;
    arriving.ahead_color := 0;
    for s : InputSlot do
      if s < input_count & same_key(input[s], arriving.tile, arriving.position) then
        arriving.ahead_depth := arriving.ahead_depth + 1;
        arriving.ahead_color := arriving.ahead_color + 1;
      end;
    end;
    for k : DepthStage do
      if same_key(depth[k], arriving.tile, arriving.position) then
        arriving.ahead_depth := arriving.ahead_depth + 1;
        arriving.ahead_color := arriving.ahead_color + 1;
      end;
    end;
    for s : QueueSlot do
      if s < queue_count & same_key(queue[s], arriving.tile, arriving.position) then
        arriving.ahead_color := arriving.ahead_color + 1;
      end;
    end;
    for k : ColorStage do
      if same_key(color[k], arriving.tile, arriving.position) then
        arriving.ahead_color := arriving.ahead_color + 1;
      end;
    end;
    input[input_count] := arriving;
    input_count := input_count + 1;
  end;

  phase := 1 - phase;
end;

-- A scalarset has no constant for no tile, so each mix of inputs has its own ruleset

ruleset expand : boolean; done : boolean do
rule "clock edge"
  (!done | engine != ENGINE_IDLE) & (!expand | expansion_possible())
==>
var none : Choice;
begin
  undefine none;
  none.valid := false;
  clock_edge(none, 0, expand, none, done);
end;
end;

ruleset tile : Tile; position : Position; expand : boolean; done : boolean do
rule "clock edge, quad arrives"
  input_count < INPUT_SIZE
  & (!done | engine != ENGINE_IDLE) & (!expand | expansion_possible())
==>
var arrival : Choice; none : Choice;
begin
  arrival.valid := true;
  arrival.tile := tile;
  undefine none;
  none.valid := false;
  clock_edge(arrival, position, expand, none, done);
end;
end;

ruleset victim_tile : Tile; expand : boolean; done : boolean do
rule "clock edge, victim chosen"
  eviction_possible()
  & (!done | engine != ENGINE_IDLE) & (!expand | expansion_possible())
==>
var victim : Choice; none : Choice;
begin
  victim.valid := true;
  victim.tile := victim_tile;
  undefine none;
  none.valid := false;
  clock_edge(none, 0, expand, victim, done);
end;
end;

ruleset tile : Tile; position : Position; victim_tile : Tile; expand : boolean; done : boolean do
rule "clock edge, quad arrives, victim chosen"
  input_count < INPUT_SIZE & eviction_possible()
  & (!done | engine != ENGINE_IDLE) & (!expand | expansion_possible())
==>
var arrival : Choice; victim : Choice;
begin
  arrival.valid := true;
  arrival.tile := tile;
  victim.valid := true;
  victim.tile := victim_tile;
  clock_edge(arrival, position, expand, victim, done);
end;
end;

-- Invariants

invariant "a held tile stays resident"
  forall t : Tile do held(t) > 0 -> cache[t] = PRESENT end;

invariant "tile slots are not exceeded"
  free_slots() >= 0;

liveness "the slice drains"
  input_count = 0 & queue_count = 0 & depth_loop_empty() & color_loop_empty()
  & engine = ENGINE_IDLE & expansion = EXP_IDLE;
