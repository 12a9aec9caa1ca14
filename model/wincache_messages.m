-- window cache messages: row-done, refill release, beats, passes, list switch, core reset
--
-- Two tiles with two column-pair slots each, and two picture buffers. Buffer 0 holds a picture
-- that sibling cores are still reconstructing and is reused with a new tag (two tags), buffer 1
-- holds a finished picture. A picture has three block positions: position k searches running
-- pair k and lands pair k+1, so pair k+2 reuses the slot of pair k. A pair is GROUPS bursts of
-- one beat, burst g holds row group g, and row group g is released once the scoreboard counts
-- g+1 groups under the picture's tag (the loop-filter margin is folded into the count).

const
  TILES: 2;
  SLOTS: 2;
  BUFFERS: 2;
  TAGS: 2;
  PAIRS: 3;
  GROUPS: 1;
  OUTSTANDING: 2;
  PASSES: 2;
  MESSAGES: 1;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..BUFFERS-1;
  choice_t: 0..BUFFERS;
  tag_t: 0..TAGS-1;
  pair_t: 0..PAIRS-1;
  cursor_t: 0..PAIRS;
  group_t: 0..GROUPS-1;
  level_t: 0..GROUPS;
  list_t: 0..1;
  queue_t: 0..OUTSTANDING-1;
  qcount_t: 0..OUTSTANDING;
  pass_t: 0..PASSES-1;
  pcount_t: 0..PASSES;
  msg_t: 0..MESSAGES-1;
  mcount_t: 0..MESSAGES;

  picture_t: record
    buffer: buffer_t;
    tag: tag_t;
  end;

  memory_t: record
    tag: tag_t;
    final: level_t;
  end;

  rowdone_t: record
    buffer: buffer_t;
    tag: tag_t;
    rows: level_t;
  end;

  score_t: record
    tag: tag_t;
    rows: level_t;
  end;

  entry_t: record
    used: boolean;
    pic: picture_t;
    complete: boolean;
  end;

  tile_state_t: record
    valid: boolean;
    pic: picture_t;
    in_list: array[list_t] of boolean;
    complete: boolean;
    overwritten: boolean;
  end;

  pair_state_t: record
    live: boolean;
    id: pair_t;
    unissued: level_t;
    pending: level_t;
  end;

  engine_t: record
    cursor: cursor_t;
    active: boolean;
    group: group_t;
  end;

  request_t: record
    tile: tile_t;
    slot: slot_t;
    group: group_t;
    pic: picture_t;
    id: pair_t;
  end;

  route_t: record
    tile: tile_t;
    slot: slot_t;
    group: group_t;
  end;

  beat_t: record
    req: request_t;
    right_picture: boolean;
    final: boolean;
  end;

  landing_t: record
    full: boolean;
    beat: beat_t;
  end;

  pass_rec_t: record
    slot: slot_t;
    id: pair_t;
  end;

var
  memory: array[buffer_t] of memory_t;
  rowdone: array[msg_t] of rowdone_t;
  rowdone_count: mcount_t;
  score: array[buffer_t] of score_t;
  shadow: array[list_t] of entry_t;
  commit: boolean;
  tiles: array[tile_t] of tile_state_t;
  window: array[tile_t] of array[slot_t] of pair_state_t;
  engine: array[tile_t] of engine_t;
  mem_req: array[queue_t] of request_t;
  mem_req_count: qcount_t;
  tagq: array[queue_t] of route_t;
  tagq_count: qcount_t;
  landing: array[tile_t] of landing_t;
  passes: array[pass_t] of pass_rec_t;
  pass_count: pcount_t;
  pos: pair_t;
  pos_valid: boolean;
  pos_start: boolean;
  switched: boolean;
  need_switch: boolean;

-- functions

function same_pic(a: picture_t; b: picture_t): boolean;
begin
  return a.buffer = b.buffer & a.tag = b.tag;
end;

function searching(t: tile_t): boolean;
begin
  return tiles[t].valid & (tiles[t].in_list[0] | tiles[t].in_list[1]);
end;

function slot_busy(s: slot_t): boolean;
begin
  return exists i: pass_t do i < pass_count & passes[i].slot = s end;
end;

function referenced(b: buffer_t): boolean;
begin
  return (exists t: tile_t do searching(t) & tiles[t].pic.buffer = b end)
       | (commit & exists l: list_t do shadow[l].used & shadow[l].pic.buffer = b end);
end;

function drained(): boolean;
begin
  return mem_req_count = 0 & tagq_count = 0
       & (forall t: tile_t do !landing[t].full end);
end;

function engines_held(): boolean;
begin
  return pos_valid & (pos_start | need_switch) & !switched;
end;

function released(t: tile_t; g: group_t): boolean;
begin
  return tiles[t].complete
       | (score[tiles[t].pic.buffer].tag = tiles[t].pic.tag & score[tiles[t].pic.buffer].rows > g);
end;

function pair_ready(t: tile_t; s: slot_t; id: pair_t): boolean;
begin
  return window[t][s].live & window[t][s].id = id & window[t][s].unissued = 0 & window[t][s].pending = 0;
end;

function pos_ready(): boolean;
begin
  return (!(pos_start | need_switch) | switched)
       & pass_count < PASSES
       & forall t: tile_t do !searching(t) | pair_ready(t, pos % SLOTS, pos) end;
end;

procedure clear_pair(var p: pair_state_t);
begin
  p.live := false;
  undefine p.id;
  p.unissued := 0;
  p.pending := 0;
end;

procedure clear_tile(var ts: tile_state_t);
begin
  ts.valid := false;
  undefine ts.pic;
  ts.in_list[0] := false;
  ts.in_list[1] := false;
  ts.complete := false;
  ts.overwritten := false;
end;

procedure clear_engine(var e: engine_t);
begin
  e.cursor := 0;
  e.active := false;
  undefine e.group;
end;

procedure clear_shadow();
begin
  for l: list_t do
    shadow[l].used := false;
    undefine shadow[l].pic;
    shadow[l].complete := false;
  end;
end;

-- a row-done or restore write under another tag drops a resident of that buffer that no list
-- names, so that a later list naming the same buffer and tag reloads it
procedure drop_stale(b: buffer_t; tag: tag_t);
begin
  for t: tile_t do
    if tiles[t].valid & !searching(t) & tiles[t].pic.buffer = b & tiles[t].pic.tag != tag then
      clear_tile(tiles[t]);
    end;
  end;
end;

procedure core_reset();
begin
  for b: buffer_t do
    score[b].tag := 0;
    score[b].rows := 0;
  end;
  clear_shadow();
  commit := false;
  for t: tile_t do
    clear_tile(tiles[t]);
    for s: slot_t do
      clear_pair(window[t][s]);
    end;
    clear_engine(engine[t]);
    landing[t].full := false;
    undefine landing[t].beat;
  end;
  for i: queue_t do
    undefine mem_req[i];
    undefine tagq[i];
  end;
  mem_req_count := 0;
  tagq_count := 0;
  for i: pass_t do
    undefine passes[i];
  end;
  pass_count := 0;
  switched := false;
  need_switch := true;
end;

startstate
begin
  for b: buffer_t do
    memory[b].tag := 0;
    if b = 0 then
      memory[b].final := 0;
    else
      memory[b].final := GROUPS;
    end;
  end;
  for i: msg_t do
    undefine rowdone[i];
  end;
  rowdone_count := 0;
  core_reset();
  pos := 0;
  pos_valid := false;
  pos_start := true;
end;

-- sibling cores and software

rule "reconstruct a row group and send row-done"
  memory[0].final < GROUPS & rowdone_count < MESSAGES
==>
begin
  memory[0].final := memory[0].final + 1;
  rowdone[rowdone_count].buffer := 0;
  rowdone[rowdone_count].tag := memory[0].tag;
  rowdone[rowdone_count].rows := memory[0].final;
  rowdone_count := rowdone_count + 1;
end;

-- software reuses a buffer only after its picture is finished and its row-done messages have
-- been taken, and never while a list names it
rule "reuse buffer 0 with a new tag"
  memory[0].final = GROUPS & !referenced(0)
  & !(exists i: msg_t do i < rowdone_count & rowdone[i].buffer = 0 end)
==>
begin
  memory[0].tag := (memory[0].tag + 1) % TAGS;
  memory[0].final := 0;
  for t: tile_t do
    if tiles[t].valid & tiles[t].pic.buffer = 0 then
      tiles[t].overwritten := true;
    end;
  end;
end;

ruleset b: buffer_t do
  rule "restore write of BUF_ROWS"
    score[b].tag != memory[b].tag | score[b].rows != memory[b].final
  ==>
  begin
    drop_stale(b, memory[b].tag);
    score[b].tag := memory[b].tag;
    score[b].rows := memory[b].final;
  end;
end;

rule "scoreboard takes row-done"
  rowdone_count > 0
==>
var m: rowdone_t;
begin
  m := rowdone[0];
  for i: msg_t do
    if i + 1 < rowdone_count then
      rowdone[i] := rowdone[i + 1];
    end;
  end;
  rowdone_count := rowdone_count - 1;
  undefine rowdone[rowdone_count];
  drop_stale(m.buffer, m.tag);
  if score[m.buffer].tag != m.tag then
    score[m.buffer].tag := m.tag;
    score[m.buffer].rows := m.rows;
  elsif m.rows > score[m.buffer].rows then
    score[m.buffer].rows := m.rows;
  end;
end;

-- the shadow lists are written and committed in one step, since writes are ignored while
-- the commit bit is set and have no effect before it

ruleset choice0: choice_t; complete0: boolean; choice1: choice_t; complete1: boolean do
  rule "write the lists and commit"
    !commit
    & (choice0 > 0 | !complete0) & (choice1 > 0 | !complete1)
    & (!complete0 | memory[choice0 - 1].final = GROUPS)
    & (!complete1 | memory[choice1 - 1].final = GROUPS)
  ==>
  begin
    if choice0 > 0 then
      shadow[0].used := true;
      shadow[0].pic.buffer := choice0 - 1;
      shadow[0].pic.tag := memory[choice0 - 1].tag;
      shadow[0].complete := complete0;
    end;
    if choice1 > 0 then
      shadow[1].used := true;
      shadow[1].pic.buffer := choice1 - 1;
      shadow[1].pic.tag := memory[choice1 - 1].tag;
      shadow[1].complete := complete1;
    end;
    commit := true;
  end;
end;

-- input unit

rule "next pass at the same position"
  !pos_valid & !need_switch
==>
begin
  pos_valid := true;
  pos_start := false;
end;

rule "next block position"
  !pos_valid & !need_switch & pos + 1 < PAIRS
==>
begin
  pos := pos + 1;
  pos_valid := true;
  pos_start := false;
end;

rule "first block of a picture"
  !pos_valid
==>
begin
  pos := 0;
  pos_valid := true;
  pos_start := true;
end;

-- list switch: residents keep their tile, a picture named by both lists takes one tile, new
-- pictures take an empty tile first, then a resident named by neither list (lowest tile here).
-- It waits for no pass and no refill in flight, and clears every window.

rule "list switch"
  pos_valid & (pos_start | need_switch) & !switched & commit & pass_count = 0 & drained()
==>
var taken: array[tile_t] of boolean;
    placed: array[list_t] of boolean;
begin
  for t: tile_t do
    tiles[t].in_list[0] := false;
    tiles[t].in_list[1] := false;
    tiles[t].complete := false;
    taken[t] := false;
    for s: slot_t do
      clear_pair(window[t][s]);
    end;
    clear_engine(engine[t]);
    engine[t].cursor := pos;
  end;

  for l: list_t do
    placed[l] := false;
    if shadow[l].used then
      for t: tile_t do
        if !placed[l] & tiles[t].valid & same_pic(tiles[t].pic, shadow[l].pic) then
          if tiles[t].overwritten then
            error "a resident kept its tile across a reuse of its buffer";
          end;
          tiles[t].in_list[l] := true;
          tiles[t].complete := tiles[t].complete | shadow[l].complete;
          taken[t] := true;
          placed[l] := true;
        end;
      end;
    end;
  end;

  for l: list_t do
    if shadow[l].used & !placed[l] then
      for t: tile_t do
        if !placed[l] & taken[t] & same_pic(tiles[t].pic, shadow[l].pic) then
          tiles[t].in_list[l] := true;
          tiles[t].complete := tiles[t].complete | shadow[l].complete;
          placed[l] := true;
        end;
      end;
      for t: tile_t do
        if !placed[l] & !taken[t] & !tiles[t].valid then
          taken[t] := true;
          placed[l] := true;
          tiles[t].valid := true;
          tiles[t].pic := shadow[l].pic;
          tiles[t].overwritten := false;
          tiles[t].in_list[l] := true;
          tiles[t].complete := shadow[l].complete;
        end;
      end;
      for t: tile_t do
        if !placed[l] & !taken[t] then
          taken[t] := true;
          placed[l] := true;
          tiles[t].valid := true;
          tiles[t].pic := shadow[l].pic;
          tiles[t].overwritten := false;
          tiles[t].in_list[l] := true;
          tiles[t].complete := shadow[l].complete;
        end;
      end;
      assert placed[l] "no tile for a listed picture";
    end;
  end;

  clear_shadow();
  commit := false;
  switched := true;
  need_switch := false;
end;

-- prefetch engine of each tile

ruleset t: tile_t do
  rule "engine restarts at the window"
    searching(t) & !engines_held()
    & (engine[t].cursor < pos | engine[t].cursor > pos + SLOTS)
  ==>
  begin
    engine[t].cursor := pos;
    engine[t].active := false;
    undefine engine[t].group;
  end;

  rule "engine skips a pair already held"
    searching(t) & !engines_held() & !engine[t].active
    & engine[t].cursor >= pos & engine[t].cursor < PAIRS & engine[t].cursor < pos + SLOTS
    & window[t][engine[t].cursor % SLOTS].live
    & window[t][engine[t].cursor % SLOTS].id = engine[t].cursor
    & window[t][engine[t].cursor % SLOTS].unissued = 0
  ==>
  begin
    engine[t].cursor := engine[t].cursor + 1;
  end;

  rule "engine claims a slot"
    searching(t) & !engines_held() & !engine[t].active
    & engine[t].cursor >= pos & engine[t].cursor < PAIRS & engine[t].cursor < pos + SLOTS
    & !(window[t][engine[t].cursor % SLOTS].live
        & window[t][engine[t].cursor % SLOTS].id = engine[t].cursor
        & window[t][engine[t].cursor % SLOTS].unissued = 0)
    & window[t][engine[t].cursor % SLOTS].pending = 0
    & !slot_busy(engine[t].cursor % SLOTS)
  ==>
  var s: slot_t;
  begin
    s := engine[t].cursor % SLOTS;
    window[t][s].live := true;
    window[t][s].id := engine[t].cursor;
    window[t][s].unissued := GROUPS;
    window[t][s].pending := 0;
    engine[t].active := true;
    engine[t].group := 0;
  end;

  rule "arbiter issues a released burst"
    searching(t) & !engines_held() & engine[t].active
    & released(t, engine[t].group) & tagq_count < OUTSTANDING
  ==>
  var s: slot_t;
  begin
    s := engine[t].cursor % SLOTS;
    mem_req[mem_req_count].tile := t;
    mem_req[mem_req_count].slot := s;
    mem_req[mem_req_count].group := engine[t].group;
    mem_req[mem_req_count].pic := tiles[t].pic;
    mem_req[mem_req_count].id := engine[t].cursor;
    mem_req_count := mem_req_count + 1;
    tagq[tagq_count].tile := t;
    tagq[tagq_count].slot := s;
    tagq[tagq_count].group := engine[t].group;
    tagq_count := tagq_count + 1;
    window[t][s].unissued := window[t][s].unissued - 1;
    window[t][s].pending := window[t][s].pending + 1;
    if engine[t].group + 1 = GROUPS then
      engine[t].active := false;
      undefine engine[t].group;
      engine[t].cursor := engine[t].cursor + 1;
    else
      engine[t].group := engine[t].group + 1;
    end;
  end;
end;

-- memory and read channel: responses in request order on one ID, routed by the tag queue

rule "memory returns a beat to the tile that the tag queue names"
  mem_req_count > 0 & tagq_count > 0 & !landing[tagq[0].tile].full
==>
var r: request_t;
    rt: route_t;
begin
  r := mem_req[0];
  rt := tagq[0];
  assert r.tile = rt.tile & r.slot = rt.slot & r.group = rt.group
    "a beat was routed to another request's tile or slot";
  for i: queue_t do
    if i + 1 < mem_req_count then
      mem_req[i] := mem_req[i + 1];
    end;
    if i + 1 < tagq_count then
      tagq[i] := tagq[i + 1];
    end;
  end;
  mem_req_count := mem_req_count - 1;
  undefine mem_req[mem_req_count];
  tagq_count := tagq_count - 1;
  undefine tagq[tagq_count];
  landing[rt.tile].full := true;
  landing[rt.tile].beat.req := r;
  landing[rt.tile].beat.right_picture := memory[r.pic.buffer].tag = r.pic.tag;
  landing[rt.tile].beat.final := memory[r.pic.buffer].final > r.group;
end;

-- the tile writes the beat and returns its credit; the pair is valid once nothing of it is
-- unissued or in flight

ruleset t: tile_t do
  rule "tile writes a beat and returns its credit"
    landing[t].full
  ==>
  var bt: beat_t;
      s: slot_t;
  begin
    bt := landing[t].beat;
    s := bt.req.slot;
    assert !slot_busy(s) "a slot pair was written while a pass that reads it was in flight";
    assert window[t][s].live & window[t][s].id = bt.req.id & same_pic(tiles[t].pic, bt.req.pic)
      "a beat landed in a slot that holds another pair or picture";
    assert bt.right_picture "a refill read another picture's data from a reused buffer";
    assert bt.final "a refill read rows that the scoreboard had not released";
    window[t][s].pending := window[t][s].pending - 1;
    landing[t].full := false;
    undefine landing[t].beat;
  end;
end;

-- passes

rule "pass accepted"
  pos_valid & pos_ready()
==>
begin
  passes[pass_count].slot := pos % SLOTS;
  passes[pass_count].id := pos;
  pass_count := pass_count + 1;
  pos_valid := false;
  switched := false;
end;

rule "oldest pass leaves"
  pass_count > 0
==>
begin
  for i: pass_t do
    if i + 1 < pass_count then
      passes[i] := passes[i + 1];
    end;
  end;
  pass_count := pass_count - 1;
  undefine passes[pass_count];
end;

-- a reset of the core domain alone; the block waiting at the input stays offered, and the
-- memory port is reset with the core, so no response of an earlier request arrives

rule "core reset"
  true
==>
begin
  core_reset();
end;

-- properties

invariant "one tile per picture"
  forall a: tile_t do forall b: tile_t do
    (a != b & tiles[a].valid & tiles[b].valid) -> !same_pic(tiles[a].pic, tiles[b].pic)
  end end;

invariant "a searched pair stays valid while a pass reads it"
  forall i: pass_t do
    i < pass_count -> forall t: tile_t do
      !searching(t) | pair_ready(t, passes[i].slot, passes[i].id)
    end
  end;

invariant "passes in flight are in block order"
  forall i: pass_t do
    (i + 1 < pass_count) -> passes[i].id <= passes[i + 1].id
  end;

liveness "a waiting block is accepted"
  !pos_valid;
