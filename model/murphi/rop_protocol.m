-- Slice, arbiter, tile-status cache and L2 link protocol

const
  SLICE_COUNT : 2;
  TILE_COUNT : 2;
  TILE_LINES : 1;
  RD_POOL : 1;
  WR_POOL : 2;
  TAG_COUNT : 2;

  -- Variant switches, all false in the checked model
  BUG_READ_BYPASS : false;
  NO_WRITE_HOLD : false;
  NO_FILL_ORDER : false;
  L2_EARLY_POOLS : false;
  ACK_OWN_CREDITS : false;
  NO_WAIT_IDLE : false;

  STATUS_LINE_ID : TILE_COUNT * TILE_LINES;
  OLD_SIZE : 2 * WR_POOL;

type
  Slice : 0..SLICE_COUNT-1;
  Tile : 0..TILE_COUNT-1;
  LineIndex : 0..TILE_LINES-1;
  LineCount : 0..TILE_LINES;
  LineId : 0..STATUS_LINE_ID;
  Tag : 0..TAG_COUNT-1;
  ReadCredits : 0..RD_POOL;
  WriteCredits : 0..WR_POOL;
  WriteSlot : 0..WR_POOL-1;
  WriteCount : 0..WR_POOL;
  OldSlot : 0..OLD_SIZE-1;
  OldCount : 0..OLD_SIZE;

  Symbol : enum { CLEAR_VALUE, VALUE_A, VALUE_B, TORN };
  TileState : enum { CLEARED, COMPRESSED };
  StatusLine : array [Tile] of TileState;
  TileLines : array [LineIndex] of Symbol;

  WriteLine : record
    line : LineId;
    data : Symbol;
    status : StatusLine;
  end;

  L2Write : record
    entry : WriteLine;
    visible : boolean;
  end;

  L2Read : record
    valid : boolean;
    line : LineId;
  end;

  ReadTag : record
    busy : boolean;
    line : LineId;
    slice : Slice;
  end;

  FillPhase : enum { FILL_IDLE, FILL_LOOKUP, FILL_READ };
  Fill : record
    phase : FillPhase;
    tile : Tile;
    issued : LineCount;
    received : LineCount;
    value : Symbol;
  end;

  Evict : record
    active : boolean;
    tile : Tile;
    value : Symbol;
    written : LineCount;
  end;

  SlotPhase : enum { SLOT_EMPTY, SLOT_FILLING, SLOT_VALID };
  Slot : record
    phase : SlotPhase;
    dirty : boolean;
    value : Symbol;
  end;

  CachePhase : enum { SC_INVALID, SC_READING, SC_VALID };
  StatusCache : record
    phase : CachePhase;
    dirty : boolean;
    value : StatusLine;
  end;

  CommandKind : enum { FLUSH, FAST_CLEAR };
  CommandPhase : enum { CMD_NONE, CMD_DRAIN, CMD_WRITE_BACK, CMD_CLEAR, CMD_FINISH };

var
  -- L2
  memory_data : array [Tile] of TileLines;
  memory_status : StatusLine;
  l2_reads : array [Tag] of L2Read;
  l2_read_slots : ReadCredits;
  l2_writes : array [WriteSlot] of L2Write;
  l2_write_count : WriteCount;
  l2_old : array [OldSlot] of WriteLine;
  l2_old_count : OldCount;
  l2_rd_owed : ReadCredits;
  l2_wr_owed : WriteCredits;

  -- Link and arbiter
  link_up : boolean;
  rd_credits : ReadCredits;
  wr_credits : WriteCredits;
  tags : array [Tag] of ReadTag;
  outstanding : array [WriteSlot] of LineId;
  outstanding_count : WriteCount;
  stream_active : boolean;
  stream : WriteLine;
  fills : array [Slice] of Fill;
  evicts : array [Slice] of Evict;
  status_cache : StatusCache;

  -- Slices and register block
  slots : array [Slice] of array [Tile] of Slot;
  command_phase : CommandPhase;
  command_kind : CommandKind;

  -- Reference values
  reference : array [Tile] of Symbol;
  lost : array [Tile] of boolean;
  complete_data : array [Tile] of TileLines;
  complete_status : StatusLine;

-- Functions

function owner(t : Tile) : Slice;
begin
  return t % SLICE_COUNT;
end;

function data_line(t : Tile; i : LineIndex) : LineId;
begin
  return t * TILE_LINES + i;
end;

function write_outstanding(line : LineId) : boolean;
begin
  return exists i : WriteSlot do i < outstanding_count & outstanding[i] = line end;
end;

function read_allowed(line : LineId) : boolean;
begin
  return BUG_READ_BYPASS | !write_outstanding(line);
end;

function write_allowed(line : LineId) : boolean;
begin
  return !stream_active & wr_credits > 0 & (NO_WRITE_HOLD | !write_outstanding(line));
end;

function decode(state : TileState; lines : TileLines) : Symbol;
begin
  if state = CLEARED then
    return CLEAR_VALUE;
  end;
  for i : LineIndex do
    if lines[i] != lines[0] then
      return TORN;
    end;
  end;
  return lines[0];
end;

function status_wanted() : boolean;
begin
  return (exists s : Slice do
            fills[s].phase = FILL_LOOKUP & (NO_FILL_ORDER | !evicts[s].active)
          end)
       | (exists s : Slice do
            evicts[s].active & evicts[s].written = TILE_LINES
          end);
end;

function arbiter_idle() : boolean;
begin
  return !stream_active
       & status_cache.phase != SC_READING
       & (forall s : Slice do
            fills[s].phase = FILL_IDLE & !evicts[s].active
          end)
       & (forall s : Slice do forall t : Tile do
            slots[s][t].phase != SLOT_FILLING
          end end);
end;

function slices_empty() : boolean;
begin
  return forall s : Slice do forall t : Tile do
           slots[s][t].phase = SLOT_EMPTY
         end end
       & forall s : Slice do !evicts[s].active end;
end;

procedure clear_fill(s : Slice);
begin
  undefine fills[s];
  fills[s].phase := FILL_IDLE;
end;

procedure clear_slot(s : Slice; t : Tile);
begin
  undefine slots[s][t];
  slots[s][t].phase := SLOT_EMPTY;
end;

procedure clear_evict(s : Slice);
begin
  undefine evicts[s];
  evicts[s].active := false;
end;

procedure clear_tag(g : Tag);
begin
  undefine tags[g];
  tags[g].busy := false;
end;

procedure clear_l2_read(g : Tag);
begin
  undefine l2_reads[g];
  l2_reads[g].valid := false;
end;

procedure invalidate_status_cache();
begin
  undefine status_cache;
  status_cache.phase := SC_INVALID;
end;

-- Issue one line read on a free tag
procedure issue_read(g : Tag; line : LineId);
begin
  assert !tags[g].busy "two outstanding reads carry one tag";
  assert rd_credits > 0 "read issued without a credit";
  rd_credits := rd_credits - 1;
  tags[g].busy := true;
  tags[g].line := line;
  l2_reads[g].valid := true;
  l2_reads[g].line := line;
  assert l2_read_slots < RD_POOL "L2 read slots exceeded";
  l2_read_slots := l2_read_slots + 1;
end;

-- Send the first beat of a line
procedure start_write(entry : WriteLine);
begin
  assert !stream_active "write lines interleave";
  assert wr_credits > 0 "write issued without a credit";
  wr_credits := wr_credits - 1;
  outstanding[outstanding_count] := entry.line;
  outstanding_count := outstanding_count + 1;
  stream := entry;
  stream_active := true;
end;

-- Deliver a finished fill to its slice
procedure finish_fill(s : Slice; value : Symbol);
var t : Tile;
begin
  t := fills[s].tile;
  if slots[s][t].phase != SLOT_FILLING then
    error "fill response for a slot that is not filling";
  end;
  if !lost[t] then
    assert value = reference[t] "refill does not return the last written data";
  end;
  slots[s][t].phase := SLOT_VALID;
  slots[s][t].dirty := false;
  slots[s][t].value := value;
  clear_fill(s);
end;

-- Collect one line of a fill
procedure receive_fill_data(g : Tag; line : LineId);
var s : Slice; t : Tile; data : Symbol;
begin
  t := line / TILE_LINES;
  data := memory_data[t][line % TILE_LINES];
  assert data = complete_data[t][line % TILE_LINES] "data read returns a stale line";
  s := tags[g].slice;
  if fills[s].phase != FILL_READ then
    error "fill data for a slice that is not filling";
  end;
  assert fills[s].tile = t "fill data for another tile";
  if fills[s].received = 0 then
    fills[s].value := data;
  elsif fills[s].value != data then
    fills[s].value := TORN;
  end;
  fills[s].received := fills[s].received + 1;
  clear_tag(g);
  if fills[s].received = TILE_LINES then
    finish_fill(s, fills[s].value);
  end;
end;

-- Core reset: clear every core structure
procedure core_reset();
begin
  for t : Tile do
    if decode(complete_status[t], complete_data[t]) != reference[t] then
      lost[t] := true;
    end;
  end;

  for g : Tag do
    clear_tag(g);
    clear_l2_read(g);
  end;
  for s : Slice do
    clear_fill(s);
    clear_evict(s);
    for t : Tile do
      clear_slot(s, t);
    end;
  end;
  invalidate_status_cache();

  -- Keep whole lines that the L2 has not yet made visible
  for i : WriteSlot do
    if i < l2_write_count & !l2_writes[i].visible then
      l2_old[l2_old_count] := l2_writes[i].entry;
      l2_old_count := l2_old_count + 1;
    end;
  end;
  undefine l2_writes;
  l2_write_count := 0;

  undefine stream;
  stream_active := false;
  undefine outstanding;
  outstanding_count := 0;
  rd_credits := 0;
  wr_credits := 0;
  l2_read_slots := 0;
  l2_rd_owed := 0;
  l2_wr_owed := 0;

  if command_phase != CMD_NONE then
    command_phase := CMD_DRAIN;
  end;
end;

-- Initial image: each tile cleared or holding value A

ruleset image : 0..(1 << TILE_COUNT) - 1 do
startstate "initial image"
  for t : Tile do
    if ((image >> t) & 1) = 1 then
      memory_status[t] := COMPRESSED;
    else
      memory_status[t] := CLEARED;
    end;
    for i : LineIndex do
      memory_data[t][i] := VALUE_A;
    end;
    complete_data[t] := memory_data[t];
    reference[t] := decode(memory_status[t], memory_data[t]);
    lost[t] := false;
  end;
  complete_status := memory_status;

  for g : Tag do
    clear_tag(g);
    clear_l2_read(g);
  end;
  undefine l2_writes;
  l2_write_count := 0;
  undefine l2_old;
  l2_old_count := 0;

  link_up := true;
  l2_read_slots := 0;
  l2_rd_owed := RD_POOL;
  l2_wr_owed := WR_POOL;
  rd_credits := 0;
  wr_credits := 0;
  undefine outstanding;
  outstanding_count := 0;
  undefine stream;
  stream_active := false;

  for s : Slice do
    clear_fill(s);
    clear_evict(s);
    for t : Tile do
      clear_slot(s, t);
    end;
  end;
  invalidate_status_cache();

  command_phase := CMD_NONE;
  undefine command_kind;
end;
end;

-- Link reset

-- Bound the lines that the L2 keeps across resets; binds only with early pools
rule "core reset, link down"
  link_up & l2_old_count + l2_write_count <= OLD_SIZE
==>
begin
  core_reset();
  link_up := false;
end;

rule "reset ends, link up"
  !link_up
==>
begin
  link_up := true;
  l2_rd_owed := RD_POOL;
  l2_wr_owed := WR_POOL;
end;

-- L2 side

rule "L2 returns a pool read credit"
  link_up & l2_rd_owed > 0 & (L2_EARLY_POOLS | l2_old_count = 0)
==>
begin
  l2_rd_owed := l2_rd_owed - 1;
  if rd_credits = RD_POOL then
    error "read credit beyond the pool";
  end;
  rd_credits := rd_credits + 1;
end;

rule "L2 returns a pool write credit"
  link_up & l2_wr_owed > 0 & (L2_EARLY_POOLS | l2_old_count = 0)
==>
begin
  l2_wr_owed := l2_wr_owed - 1;
  if wr_credits = WR_POOL then
    error "write credit beyond the pool";
  end;
  wr_credits := wr_credits + 1;
end;

rule "L2 frees a read slot"
  link_up & l2_read_slots > 0
==>
begin
  l2_read_slots := l2_read_slots - 1;
  if rd_credits = RD_POOL then
    error "read credit beyond the pool";
  end;
  rd_credits := rd_credits + 1;
end;

ruleset g : Tag do
  rule "L2 returns read data"
    link_up & l2_reads[g].valid
  ==>
  var line : LineId;
  begin
    line := l2_reads[g].line;
    clear_l2_read(g);

    if !tags[g].busy then
      error "read data for a tag that is not outstanding";
    end;
    assert tags[g].line = line "read data for another line";

    -- Status line read
    if line = STATUS_LINE_ID then
      assert memory_status = complete_status "status read returns a stale line";
      if status_cache.phase != SC_READING then
        error "status line data while the status cache is not reading";
      end;
      status_cache.phase := SC_VALID;
      status_cache.dirty := false;
      status_cache.value := memory_status;
      clear_tag(g);
    else
      receive_fill_data(g, line);
    end;
  end;
end;

ruleset i : OldSlot do
  rule "L2 makes an old line visible"
    i < l2_old_count
  ==>
  var t : Tile;
  begin
    alias entry : l2_old[i] do
      if entry.line = STATUS_LINE_ID then
        memory_status := entry.status;
      else
        t := entry.line / TILE_LINES;
        memory_data[t][entry.line % TILE_LINES] := entry.data;
      end;
    end;
    for j : OldSlot do
      if j >= i & j + 1 < l2_old_count then
        l2_old[j] := l2_old[j + 1];
      end;
    end;
    l2_old_count := l2_old_count - 1;
    undefine l2_old[l2_old_count];
  end;
end;

ruleset i : WriteSlot do
  rule "L2 makes a line visible"
    i < l2_write_count & !l2_writes[i].visible
  ==>
  var t : Tile;
  begin
    alias entry : l2_writes[i].entry do
      if entry.line = STATUS_LINE_ID then
        memory_status := entry.status;
      else
        t := entry.line / TILE_LINES;
        memory_data[t][entry.line % TILE_LINES] := entry.data;
      end;
    end;
    l2_writes[i].visible := true;
  end;
end;

rule "L2 returns a write credit"
  link_up & l2_write_count > 0 & l2_writes[0].visible
==>
var line : LineId;
begin
  line := l2_writes[0].entry.line;
  for j : WriteSlot do
    if j + 1 < l2_write_count then
      l2_writes[j] := l2_writes[j + 1];
    end;
  end;
  l2_write_count := l2_write_count - 1;
  undefine l2_writes[l2_write_count];

  if outstanding_count = 0 then
    error "write credit with no line outstanding";
  end;
  assert outstanding[0] = line "write credits out of line order";
  for j : WriteSlot do
    if j + 1 < outstanding_count then
      outstanding[j] := outstanding[j + 1];
    end;
  end;
  outstanding_count := outstanding_count - 1;
  undefine outstanding[outstanding_count];
  if wr_credits = WR_POOL then
    error "write credit beyond the pool";
  end;
  wr_credits := wr_credits + 1;
end;

-- Arbiter write channel

rule "arbiter sends the last beat of a line"
  stream_active
==>
var t : Tile;
begin
  assert l2_write_count < WR_POOL "L2 write slots exceeded";
  l2_writes[l2_write_count].entry := stream;
  l2_writes[l2_write_count].visible := false;
  l2_write_count := l2_write_count + 1;
  if stream.line = STATUS_LINE_ID then
    complete_status := stream.status;
  else
    t := stream.line / TILE_LINES;
    complete_data[t][stream.line % TILE_LINES] := stream.data;
  end;
  undefine stream;
  stream_active := false;
end;

ruleset s : Slice do
  rule "arbiter writes an evicted line"
    link_up & evicts[s].active & evicts[s].written < TILE_LINES
    & write_allowed(data_line(evicts[s].tile, evicts[s].written))
  ==>
  var entry : WriteLine;
  begin
    undefine entry;
    entry.line := data_line(evicts[s].tile, evicts[s].written);
    entry.data := evicts[s].value;
    start_write(entry);
    evicts[s].written := evicts[s].written + 1;
  end;

  rule "arbiter applies an eviction's status update"
    link_up & evicts[s].active & evicts[s].written = TILE_LINES
    & status_cache.phase = SC_VALID
  ==>
  begin
    status_cache.value[evicts[s].tile] := COMPRESSED;
    status_cache.dirty := true;
    clear_evict(s);
  end;
end;

-- Tile-status cache

ruleset g : Tag do
  rule "status cache reads the status line"
    link_up & status_cache.phase = SC_INVALID & status_wanted()
    & rd_credits > 0 & !tags[g].busy & read_allowed(STATUS_LINE_ID)
  ==>
  begin
    issue_read(g, STATUS_LINE_ID);
    undefine tags[g].slice;
    status_cache.phase := SC_READING;
  end;
end;

rule "status cache replaces a clean line"
  link_up & status_cache.phase = SC_VALID & !status_cache.dirty
  & (command_phase = CMD_NONE | command_phase = CMD_DRAIN)
==>
begin
  invalidate_status_cache();
end;

rule "status cache writes back a dirty line"
  link_up & status_cache.phase = SC_VALID & status_cache.dirty
  & (command_phase = CMD_NONE | command_phase = CMD_DRAIN)
  & write_allowed(STATUS_LINE_ID)
==>
var entry : WriteLine;
begin
  undefine entry;
  entry.line := STATUS_LINE_ID;
  entry.status := status_cache.value;
  start_write(entry);
  invalidate_status_cache();
end;

-- Arbiter fills

ruleset s : Slice do
  rule "arbiter looks up a fill's tile status"
    link_up & fills[s].phase = FILL_LOOKUP & status_cache.phase = SC_VALID
    & (NO_FILL_ORDER | !evicts[s].active)
  ==>
  begin
    if status_cache.value[fills[s].tile] = CLEARED then
      finish_fill(s, CLEAR_VALUE);
    else
      fills[s].phase := FILL_READ;
      fills[s].issued := 0;
      fills[s].received := 0;
    end;
  end;

  ruleset g : Tag do
    rule "arbiter reads a fill line"
      link_up & fills[s].phase = FILL_READ & fills[s].issued < TILE_LINES
      & rd_credits > 0 & !tags[g].busy
      & read_allowed(data_line(fills[s].tile, fills[s].issued))
    ==>
    begin
      issue_read(g, data_line(fills[s].tile, fills[s].issued));
      tags[g].slice := s;
      fills[s].issued := fills[s].issued + 1;
    end;
  end;
end;

-- Slices

ruleset t : Tile do
  ruleset value : Symbol do
    rule "quad writes a resident tile"
      link_up & command_phase = CMD_NONE
      & (value = VALUE_A | value = VALUE_B)
      & slots[owner(t)][t].phase = SLOT_VALID
    ==>
    begin
      slots[owner(t)][t].value := value;
      slots[owner(t)][t].dirty := true;
      reference[t] := value;
      lost[t] := false;
    end;
  end;

  rule "quad misses, slice requests a fill"
    link_up & command_phase = CMD_NONE
    & slots[owner(t)][t].phase = SLOT_EMPTY
    & fills[owner(t)].phase = FILL_IDLE
  ==>
  begin
    slots[owner(t)][t].phase := SLOT_FILLING;
    fills[owner(t)].phase := FILL_LOOKUP;
    fills[owner(t)].tile := t;
  end;

  rule "slice evicts a dirty tile"
    link_up & (command_phase = CMD_NONE | command_phase = CMD_WRITE_BACK)
    & slots[owner(t)][t].phase = SLOT_VALID & slots[owner(t)][t].dirty
    & !evicts[owner(t)].active
  ==>
  begin
    evicts[owner(t)].active := true;
    evicts[owner(t)].tile := t;
    evicts[owner(t)].value := slots[owner(t)][t].value;
    evicts[owner(t)].written := 0;
    clear_slot(owner(t), t);
  end;

  rule "slice drops a clean tile"
    link_up & (command_phase = CMD_NONE | command_phase = CMD_WRITE_BACK)
    & slots[owner(t)][t].phase = SLOT_VALID & !slots[owner(t)][t].dirty
  ==>
  begin
    clear_slot(owner(t), t);
  end;
end;

-- Register block commands

ruleset kind : CommandKind do
  rule "host writes COMMAND"
    link_up & command_phase = CMD_NONE
  ==>
  begin
    command_phase := CMD_DRAIN;
    command_kind := kind;
  end;
end;

rule "command starts once every slice is idle"
  link_up & command_phase = CMD_DRAIN & (NO_WAIT_IDLE | arbiter_idle())
==>
begin
  if command_kind = FLUSH then
    command_phase := CMD_WRITE_BACK;
  else
    for s : Slice do
      for t : Tile do
        clear_slot(s, t);
      end;
    end;
    for t : Tile do
      reference[t] := CLEAR_VALUE;
      lost[t] := false;
    end;
    command_phase := CMD_CLEAR;
  end;
end;

rule "flush drops the clean status line"
  link_up & command_phase = CMD_WRITE_BACK & slices_empty()
  & status_cache.phase = SC_VALID & !status_cache.dirty
==>
begin
  invalidate_status_cache();
end;

rule "flush writes back the dirty status line"
  link_up & command_phase = CMD_WRITE_BACK & slices_empty()
  & status_cache.phase = SC_VALID & status_cache.dirty
  & write_allowed(STATUS_LINE_ID)
==>
var entry : WriteLine;
begin
  undefine entry;
  entry.line := STATUS_LINE_ID;
  entry.status := status_cache.value;
  start_write(entry);
  invalidate_status_cache();
end;

rule "flush has written every line"
  link_up & command_phase = CMD_WRITE_BACK & slices_empty()
  & status_cache.phase = SC_INVALID
==>
begin
  command_phase := CMD_FINISH;
end;

rule "fast clear writes the status line as cleared"
  link_up & command_phase = CMD_CLEAR & write_allowed(STATUS_LINE_ID)
==>
var entry : WriteLine;
begin
  undefine entry;
  entry.line := STATUS_LINE_ID;
  for t : Tile do
    entry.status[t] := CLEARED;
  end;
  start_write(entry);
  status_cache.phase := SC_VALID;
  status_cache.dirty := false;
  status_cache.value := entry.status;
  command_phase := CMD_FINISH;
end;

rule "command acknowledges after its write credits"
  link_up & command_phase = CMD_FINISH & !stream_active & outstanding_count = 0
  & (ACK_OWN_CREDITS | wr_credits = WR_POOL)
==>
begin
  for t : Tile do
    if !lost[t] then
      assert decode(memory_status[t], memory_data[t]) = reference[t]
        "L2 image after the command differs from the last data";
    end;
  end;
  if command_kind = FLUSH then
    assert slices_empty() & status_cache.phase = SC_INVALID
      "a line is still resident after a flush";
  end;
  command_phase := CMD_NONE;
  undefine command_kind;
end;

-- Invariants

invariant "one slice owns a tile"
  forall t : Tile do forall s : Slice do
    slots[s][t].phase != SLOT_EMPTY -> s = owner(t)
  end end
  & forall s : Slice do
      fills[s].phase != FILL_IDLE -> owner(fills[s].tile) = s
    end
  & forall s : Slice do
      evicts[s].active -> owner(evicts[s].tile) = s
    end;

invariant "quads wait during a command"
  command_phase = CMD_WRITE_BACK | command_phase = CMD_CLEAR | command_phase = CMD_FINISH
  -> forall s : Slice do fills[s].phase = FILL_IDLE end;

invariant "read credits are conserved"
  link_up -> rd_credits + l2_rd_owed + l2_read_slots = RD_POOL;

invariant "write credits are conserved"
  link_up -> wr_credits + l2_wr_owed + outstanding_count = WR_POOL;

invariant "at most one write of a line is outstanding"
  NO_WRITE_HOLD
  | forall i : WriteSlot do forall j : WriteSlot do
      (i < j & j < outstanding_count) -> outstanding[i] != outstanding[j]
    end end;

liveness "traffic drains and every credit returns"
  link_up & command_phase = CMD_NONE & arbiter_idle()
  & outstanding_count = 0 & rd_credits = RD_POOL & wr_credits = WR_POOL;
