-- window cache pipeline, one rule firing per clock edge
--
-- Two tiles with two column-pair slots each, one picture of three block positions (position k
-- searches pair k and lands pair k+1), one burst per pair. Registers and tables follow the
-- RTL: the position register, the window register and its move flag, the per-tile ready
-- registers for the window position and for the position after it, the positions those were
-- formed for, and pos_ready; the shared claim cursor with its registered distance kind, the
-- pair held by each slot, and each tile's lane (burst and write state by slot, work slot, step
-- count, release register); the in-flight pass queue; the arbiter's winner register; the tag
-- queue; and the registered landing credits. The accept reads the pair state through the ready
-- registers, and a refill completes into the table one edge after its credit.
--
-- Bypass: pos_ready compares the waiting position with the positions of the ready registers,
-- not with the window register, so a block at the window position or the next one is answered
-- on the edge after it appears, before the window register has followed it. The ready it reads
-- can be two edges old.

const
  TILES: 2;
  SLOTS: 2;
  PAIRS: 3;
  OUTSTANDING: 2;
  PASSES: 2;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  pair_t: 0..PAIRS-1;
  cursor_t: 0..PAIRS;
  steps_t: 0..SLOTS+1;
  queue_t: 0..OUTSTANDING-1;
  qcount_t: 0..OUTSTANDING;
  pass_t: 0..PASSES-1;
  pcount_t: 0..PASSES;
  input_t: 0..3;
  release_t: 0..4;
  kind_t: enum { KIND_IN, KIND_WAIT, KIND_OUT };

  held_t: record
    live: boolean;
    id: pair_t;
  end;

  lane_t: record
    unissued: array[slot_t] of boolean;
    pending: array[slot_t] of boolean;
    work: slot_t;
    steps: steps_t;
    released_q: boolean;
  end;

  route_t: record
    tile: tile_t;
    slot: slot_t;
  end;

  credit_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- input unit and scoreboard (environment)
  in_valid: boolean;
  in_pos: pair_t;
  in_start: boolean;
  released: array[tile_t] of boolean;

  -- window cache registers
  pos_q: pair_t;
  pos_q_start: boolean;
  win_q: pair_t;
  win_move: boolean;
  tile_ready_q: array[tile_t] of boolean;
  tile_ready_next_q: array[tile_t] of boolean;
  ready_pos: pair_t;
  pos_ready_q: boolean;
  switched: boolean;
  held: array[slot_t] of held_t;
  cursor: cursor_t;
  kind_q: kind_t;
  fresh_q: boolean;
  lane: array[tile_t] of lane_t;
  passes: array[pass_t] of pair_t;
  pass_count: pcount_t;
  winner_valid: boolean;
  winner: tile_t;
  tagq: array[queue_t] of route_t;
  tagq_count: qcount_t;
  credit_q: array[tile_t] of credit_t;

function pair_ready(t: tile_t; s: slot_t; id: pair_t): boolean;
begin
  return held[s].live & held[s].id = id & !lane[t].unissued[s] & !lane[t].pending[s];
end;

function slot_busy(s: slot_t): boolean;
begin
  return exists i: pass_t do i < pass_count & passes[i] % SLOTS = s end;
end;

function hold(): boolean;
begin
  return pos_q_start & !switched;
end;

function kind_of(c: cursor_t; base: pair_t): kind_t;
begin
  if c < base | c > base + SLOTS then
    return KIND_OUT;
  elsif c = base + SLOTS then
    return KIND_WAIT;
  else
    return KIND_IN;
  end;
end;

procedure clear_lane(var l: lane_t; base: pair_t);
begin
  for s: slot_t do
    l.unissued[s] := false;
    l.pending[s] := false;
  end;
  l.work := base % SLOTS;
  l.steps := 0;
  l.released_q := false;
end;

startstate
begin
  in_valid := false;
  in_pos := 0;
  in_start := true;
  pos_q := 0;
  pos_q_start := true;
  win_q := 0;
  ready_pos := 0;
  win_move := false;
  pos_ready_q := false;
  switched := false;
  for s: slot_t do
    held[s].live := false;
    undefine held[s].id;
  end;
  cursor := 0;
  kind_q := KIND_WAIT;
  fresh_q := false;
  for t: tile_t do
    released[t] := false;
    tile_ready_q[t] := false;
    tile_ready_next_q[t] := false;
    clear_lane(lane[t], 0);
    credit_q[t].valid := false;
    undefine credit_q[t].slot;
  end;
  for i: pass_t do
    undefine passes[i];
  end;
  pass_count := 0;
  winner_valid := false;
  undefine winner;
  for i: queue_t do
    undefine tagq[i];
  end;
  tagq_count := 0;
end;

-- one clock edge: next_block 0 keeps the input, 1 offers another pass at the same position,
-- 2 the next position, 3 the first block of the next picture (only when no block waits);
-- release 0 keeps the scoreboard, 1 and 2 release tile 0 or 1, 3 and 4 withdraw it

ruleset next_block: input_t; take: boolean; leave: boolean; respond: boolean; release: release_t do
  rule "clock"
    (next_block = 0 | !in_valid)
    & (next_block != 2 | in_pos + 1 < PAIRS)
    & (!take | (in_valid & pos_ready_q))
    & (!leave | pass_count > 0)
    & (!respond | tagq_count > 0)
  ==>
  var pos_same: boolean;
      switch_now: boolean;
      issue: boolean;
      gt: tile_t;
      gs: slot_t;
      cs: slot_t;
      active: boolean;
      restart: boolean;
      fetch: boolean;
      slot_held: boolean;
      skip: boolean;
      claim: boolean;
      step: boolean;
      requesting: array[tile_t] of boolean;
      req_valid: array[tile_t] of boolean;
      work_next: array[tile_t] of boolean;
      work_change: array[tile_t] of boolean;
      claim_on_work: array[tile_t] of boolean;
      granted: array[tile_t] of boolean;
      score_change: array[tile_t] of boolean;
      n_lane: array[tile_t] of lane_t;
      n_held: array[slot_t] of held_t;
      n_tile_ready: array[tile_t] of boolean;
      n_tile_ready_next: array[tile_t] of boolean;
      n_credit: array[tile_t] of credit_t;
      n_winner_valid: boolean;
      n_winner: tile_t;
      best: slot_t;
      head: route_t;
      ready_all: boolean;
      ready_next_all: boolean;
  begin
    n_lane := lane;
    n_held := held;
    n_credit := credit_q;
    for t: tile_t do
      score_change[t] := (release = 3 & t = 0) | (release = 4 & t = 1);
      granted[t] := false;
    end;

    pos_same := in_valid & in_pos = pos_q & in_start = pos_q_start;

    -- accept: the input unit takes pos_ready; the pass reads its pair from now on
    if take then
      for t: tile_t do
        assert pair_ready(t, in_pos % SLOTS, in_pos) "a pass was accepted on a pair that is not valid";
      end;
    end;

    -- list switch at a picture start: no pass and no refill in flight
    switch_now := in_valid & in_start & pos_q_start & pos_same & !switched & pass_count = 0
                & tagq_count = 0 & !credit_q[0].valid & !credit_q[1].valid
                & !(exists t: tile_t do exists s: slot_t do lane[t].pending[s] end end);

    -- lanes: requests for the work slot
    for t: tile_t do
      requesting[t] := lane[t].unissued[lane[t].work] & !hold();
      req_valid[t] := requesting[t] & lane[t].released_q;
    end;

    -- grant: the winner registered last edge, checked against its present request
    issue := winner_valid;
    if issue then
      issue := req_valid[winner] & tagq_count < OUTSTANDING;
    end;
    if issue then
      gt := winner;
      granted[gt] := true;
      assert released[gt] "a burst was issued for rows that the scoreboard does not release now";
      gs := lane[gt].work;
      n_lane[gt].unissued[gs] := false;
      n_lane[gt].pending[gs] := true;
    end;

    -- shared claim cursor against the registered window
    active := !hold() & fresh_q & !win_move;
    restart := active & kind_q = KIND_OUT;
    fetch := active & kind_q = KIND_IN & cursor < PAIRS;
    claim := false;
    skip := false;
    if fetch then
      cs := cursor % SLOTS;
      slot_held := held[cs].live & held[cs].id = cursor
                 & forall t: tile_t do !lane[t].unissued[cs] end;
      skip := slot_held;
      claim := !slot_held & (forall t: tile_t do !lane[t].unissued[cs] & !lane[t].pending[cs] end)
             & !slot_busy(cs) & !issue;
    end;
    step := skip | claim;
    for t: tile_t do
      claim_on_work[t] := false;
    end;
    if claim then
      for t: tile_t do
        claim_on_work[t] := cs = lane[t].work;
      end;
      n_held[cs].live := true;
      n_held[cs].id := cursor;
      for t: tile_t do
        n_lane[t].unissued[cs] := true;
      end;
    end;

    -- lanes follow the cursor through its steps
    for t: tile_t do
      work_next[t] := !lane[t].unissued[lane[t].work] & lane[t].steps > 1;
      work_change[t] := restart | work_next[t] | claim_on_work[t];
      n_lane[t].released_q := requesting[t] & !work_change[t] & !score_change[t]
                            & (lane[t].released_q | released[t]);
      if restart then
        n_lane[t].work := win_q % SLOTS;
        n_lane[t].steps := 0;
      else
        if work_next[t] then
          n_lane[t].work := (lane[t].work + 1) % SLOTS;
        end;
        if step & !work_next[t] then
          n_lane[t].steps := lane[t].steps + 1;
        elsif !step & work_next[t] then
          n_lane[t].steps := lane[t].steps - 1;
        end;
      end;
    end;

    -- landing credits registered last edge complete the refill
    for t: tile_t do
      if credit_q[t].valid then
        n_lane[t].pending[credit_q[t].slot] := false;
      end;
      n_credit[t].valid := false;
      undefine n_credit[t].slot;
    end;

    -- the tile writes the head burst and returns its credit
    if respond then
      head := tagq[0];
      assert !slot_busy(head.slot) "a slot pair was written while a pass that reads it was in flight";
      assert held[head.slot].live "a burst landed in a slot that was retired";
      n_credit[head.tile].valid := true;
      n_credit[head.tile].slot := head.slot;
    end;

    -- arbiter: earliest work slot from the window base among released requests, ties low
    n_winner_valid := false;
    undefine n_winner;
    best := SLOTS - 1;
    for t: tile_t do
      if req_valid[t] & (!n_winner_valid | (lane[t].work + SLOTS - win_q % SLOTS) % SLOTS < best) then
        n_winner_valid := true;
        n_winner := t;
        best := (lane[t].work + SLOTS - win_q % SLOTS) % SLOTS;
      end;
    end;

    -- ready registers for the window position and the one after it
    for t: tile_t do
      n_tile_ready[t] := pair_ready(t, win_q % SLOTS, win_q);
      if win_q + 1 < PAIRS then
        n_tile_ready_next[t] := pair_ready(t, (win_q + 1) % SLOTS, win_q + 1);
      else
        n_tile_ready_next[t] := false;
      end;
    end;
    ready_all := forall t: tile_t do tile_ready_q[t] end;
    ready_next_all := forall t: tile_t do tile_ready_next_q[t] end;

    -- tag queue
    if respond then
      for i: queue_t do
        if i + 1 < tagq_count then
          tagq[i] := tagq[i + 1];
        end;
      end;
      tagq_count := tagq_count - 1;
      undefine tagq[tagq_count];
    end;
    if issue then
      tagq[tagq_count].tile := gt;
      tagq[tagq_count].slot := gs;
      tagq_count := tagq_count + 1;
    end;

    -- in-flight passes
    if leave then
      for i: pass_t do
        if i + 1 < pass_count then
          passes[i] := passes[i + 1];
        end;
      end;
      pass_count := pass_count - 1;
      undefine passes[pass_count];
    end;
    if take then
      passes[pass_count] := in_pos;
      pass_count := pass_count + 1;
    end;

    -- cursor and its registered distance kind
    if restart then
      cursor := win_q;
      fresh_q := false;
    elsif step then
      cursor := cursor + 1;
      fresh_q := false;
    else
      fresh_q := true;
    end;
    kind_q := kind_of(cursor, win_q);

    -- position, window and ready registers
    pos_ready_q := in_valid & ((in_pos = ready_pos & ready_all) | (in_pos = ready_pos + 1 & ready_next_all))
                 & pass_count < PASSES & (!in_start | switched) & !take & !switch_now;
    ready_pos := win_q;
    win_move := win_q != pos_q;
    win_q := pos_q;
    if in_valid then
      pos_q := in_pos;
      pos_q_start := in_start;
    end;
    tile_ready_q := n_tile_ready;
    tile_ready_next_q := n_tile_ready_next;
    held := n_held;
    lane := n_lane;
    winner_valid := n_winner_valid;
    if n_winner_valid then
      winner := n_winner;
    else
      undefine winner;
    end;
    credit_q := n_credit;

    if switch_now then
      for s: slot_t do
        held[s].live := false;
        undefine held[s].id;
      end;
      for t: tile_t do
        clear_lane(lane[t], win_q);
        tile_ready_q[t] := false;
        tile_ready_next_q[t] := false;
      end;
      cursor := win_q;
      fresh_q := false;
      winner_valid := false;
      undefine winner;
      switched := true;
    end;
    if take then
      switched := false;
    end;

    -- environment: input unit and scoreboard
    if take then
      in_valid := false;
    end;
    if next_block = 1 then
      in_valid := true;
      in_start := false;
    elsif next_block = 2 then
      in_valid := true;
      in_pos := in_pos + 1;
      in_start := false;
    elsif next_block = 3 then
      in_valid := true;
      in_pos := 0;
      in_start := true;
    end;
    if release = 1 then
      released[0] := true;
    elsif release = 2 then
      released[1] := true;
    elsif release = 3 then
      released[0] := false;
    elsif release = 4 then
      released[1] := false;
    end;
  end;
end;

invariant "a pair stays valid while a pass reads it"
  forall i: pass_t do
    i < pass_count -> forall t: tile_t do pair_ready(t, passes[i] % SLOTS, passes[i]) end
  end;

invariant "a lane never passes the claim cursor"
  forall t: tile_t do lane[t].steps <= SLOTS end;

liveness "a waiting block is accepted"
  !in_valid;
