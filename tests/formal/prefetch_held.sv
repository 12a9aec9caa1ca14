// Proof for mutant 23 of the sign-off mutation check: the claim check of
// wc_prefetch reads all_issued[cur_slot | 2] in place of all_issued[cur_slot].
// That select is read only through slot_held, and slot_held can differ only in
// a cycle that fetches at a pair that its slot already holds (the held
// condition below). Where the held condition is never true, the mutant steps
// exactly as the RTL. This proves, on wc_prefetch as written, that it is never
// true while the window keeps the raster order of Divot-ME interface, Current
// block, for pictures of any height that the interface allows (up to 4095
// rows) whose size does not change.
//
// One case inside the interface is left out, and it reaches the held
// condition here (task resize): a size change between pictures, while the
// window still stands at the last block, can leave the cursor more than eight
// pairs ahead, and it restarts onto the same pair.
//
// The lanes are replaced by a model whose issue and quiet bits are free at
// every step, which covers every lane state. The window inputs are free but
// for the assumptions below, each of which the window cache or the interface
// guarantees.
module prefetch_held #(
  // the window may move back without a list switch (task short)
  parameter integer RASTER = 1,
  // last block row of the picture, 255 for heights up to 4095 rows
  parameter integer LAST_BLOCK_ROW_MAX = 255,
  // the picture size may change between pictures (task resize)
  parameter integer RESIZE = 0
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          clear,
  input  wire [7:0]    searching,
  input  wire          hold,
  input  wire [6:0]    width_pairs_in,
  input  wire [8:0]    last_tile_row_in,
  input  wire [7:0]    win_by,
  input  wire [6:0]    win_qlo,
  input  wire [2:0]    win_slot0,
  input  wire [7:0]    win_need,
  input  wire [55:0]   win_expect,
  input  wire          win_move,
  input  wire [7:0]    next_by,
  input  wire [7:0]    next_need,
  input  wire [55:0]   next_expect,
  input  wire [7:0]    busy,
  input  wire [7:0]    release_hit,
  input  wire [7:0]    score_change,
  input  wire [2:0]    issue_tile,
  input  wire          issue,
  input  wire [7:0]    credit,
  input  wire [23:0]   credit_pair
);

  // window of the previous step
  reg  [7:0] window_by_q;
  reg  [6:0] window_qlo_q;
  reg        rst_q;
  reg        moved_back_q;
  reg        started = 1'b0;

  wire moved_back = started & ~rst_q & ((win_by < window_by_q) | ((win_by == window_by_q) & (win_qlo < window_qlo_q)));
  wire switching = moved_back | moved_back_q;

  always @(posedge clk) begin
    started <= 1'b1;
    window_by_q <= win_by;
    window_qlo_q <= win_qlo;
    rst_q <= rst;
    moved_back_q <= switching & ~clear & ~rst;
  end

  // picture size, free at the start and then constant
  reg  [6:0] pairs_per_row;
  reg  [8:0] last_tile_row;

  wire resize = (RESIZE != 0) & ~hold & (win_by == window_by_q) & (win_qlo == window_qlo_q);

  always @(posedge clk) begin
    if (resize) begin
      pairs_per_row <= width_pairs_in;
      last_tile_row <= last_tile_row_in;
    end else begin
      pairs_per_row <= pairs_per_row;
      last_tile_row <= last_tile_row;
    end
  end

  wire [7:0] last_block_row = last_tile_row[8:1];

  // after a size change the window stands at the previous picture's last
  // position until the next picture's first block, held until its switch
  reg  [6:0] pairs_per_row_q;
  reg  [8:0] last_tile_row_q;
  reg        resized_q;
  wire resized = resized_q | (started & ~rst_q & ((pairs_per_row != pairs_per_row_q) | (last_tile_row != last_tile_row_q)));

  always @(posedge clk) begin
    pairs_per_row_q <= pairs_per_row;
    last_tile_row_q <= last_tile_row;
    resized_q <= resized & ~clear & ~rst;
  end

  always @(*) begin
    if (resized && !hold)
      assume ((win_by == window_by_q) && (win_qlo == window_qlo_q));
  end

  wc_prefetch u_prefetch (
    .clk             (clk),
    .rst             (rst),
    .clear           (clear),
    .searching       (searching),
    .hold            (hold),
    .pairs_per_row   (pairs_per_row),
    .last_tile_row   (last_tile_row),
    .win_by          (win_by),
    .win_qlo         (win_qlo),
    .win_slot0       (win_slot0),
    .win_need        (win_need),
    .win_expect      (win_expect),
    .win_move        (win_move),
    .next_by         (next_by),
    .next_need       (next_need),
    .next_expect     (next_expect),
    .busy            (busy),
    .release_hit     (release_hit),
    .score_change    (score_change),
    .need_ty         (),
    .req_valid       (),
    .req_deadline    (),
    .req_ty          (),
    .req_slot        (),
    .issue_q         (),
    .issue_tile      (issue_tile),
    .issue           (issue),
    .credit          (credit),
    .credit_pair     (credit_pair),
    .tile_ready      (),
    .tile_ready_next (),
    .outstanding     ()
  );

  always @(*) begin
    // power-up reset
    if (!started)
      assume (rst);

    // widths of 2 to 254 groups, blocks inside the picture
    assume (pairs_per_row != 7'd0);
    assume (last_block_row <= LAST_BLOCK_ROW_MAX);
    assume (win_by <= last_block_row);
    assume (win_qlo < pairs_per_row);

    // the slot of the window's first searched pair is its running pair index mod 8
    assume (win_slot0 == win_by[2:0] * pairs_per_row[2:0] + win_qlo[2:0]);

    // raster order: the window moves back only to a picture start, whose block
    // is held until its list switch
    if (RASTER != 0 && switching)
      assume (hold);
  end

  // the held condition
  wire [2:0] slot = u_prefetch.cur_slot;
  wire held = u_prefetch.fetch & u_prefetch.live[slot] & ({1'b0, u_prefetch.id_by[slot]} == u_prefetch.cur_by) & (u_prefetch.id_q[slot] == u_prefetch.cur_q);

  // lemmas that make the property inductive: every held pair lies behind the
  // cursor in raster order, and the cursor stays within eight pairs of the
  // previous window, so that a restart never moves it back
  wire [8:0]  cursor_by = u_prefetch.cur_by;
  wire [6:0]  cursor_q = u_prefetch.cur_q;
  wire [8:0]  rows_ahead = cursor_by - {1'b0, window_by_q};
  wire [11:0] pairs_ahead = rows_ahead[3:0] * pairs_per_row + cursor_q;
  wire        cursor_behind = (cursor_by < {1'b0, window_by_q}) | ((cursor_by == {1'b0, window_by_q}) & (cursor_q < window_qlo_q));
  wire        within_eight = (rows_ahead <= 9'd8) & (pairs_ahead <= window_qlo_q + 12'd8);
  wire        within_seven = ~cursor_behind & (rows_ahead <= 9'd8) & (pairs_ahead <= window_qlo_q + 12'd7);
  wire        fresh = u_prefetch.fresh_q;
  wire [1:0]  kind = u_prefetch.kind_q;

  reg         slots_behind;
  always @(*) begin : p_slots
    integer s;
    slots_behind = 1'b1;
    for (s = 0; s < 8; s = s + 1) begin
      if (u_prefetch.live[s] && !(({1'b0, u_prefetch.id_by[s]} < cursor_by) || (({1'b0, u_prefetch.id_by[s]} == cursor_by) && (u_prefetch.id_q[s] < cursor_q))))
        slots_behind = 1'b0;
    end
  end

  wire lemmas = (cursor_q < pairs_per_row) & (cursor_by <= {1'b0, last_block_row} + 9'd1) & slots_behind &
                (moved_back_q | ((cursor_behind | within_eight) & (~fresh | (kind != 2'd2) | cursor_behind) & (~fresh | (kind != 2'd0) | within_seven)));

  wire window_known = (window_qlo_q < pairs_per_row) & (window_by_q <= last_block_row);
  wire reset_state = (u_prefetch.live == 8'd0) & (cursor_by == 9'd0) & (cursor_q == 7'd0) & ~fresh & (kind == 2'd1);

  // one property, so that the engine works on a single output; the lemmas
  // are left out where the held condition is expected to fail
  localparam CHECK_LEMMAS = (RASTER != 0) && (RESIZE == 0);

  always @(*) begin
    if (started)
      assert (!held && (!CHECK_LEMMAS || (window_known && (rst_q ? reset_state : lemmas))));
  end

  // reachable steps, for task cover
  reg back_then_clear;

  always @(posedge clk) begin
    if (rst)
      back_then_clear <= 1'b0;
    else if (moved_back_q && clear)
      back_then_clear <= 1'b1;
  end

  always @(*) begin
    if (started && !rst_q) begin
      cover (u_prefetch.claim && !moved_back_q && !cursor_behind && (rows_ahead == 9'd1) && (pairs_ahead == window_qlo_q + 12'd7));
      cover (u_prefetch.restart && cursor_behind && (u_prefetch.live != 8'd0));
      cover (u_prefetch.claim && back_then_clear && (u_prefetch.live != 8'd0));
    end
  end

endmodule

// the lanes, with issue and quiet bits left undriven, so that every step
// picks them freely
module wc_lane (
  input  wire          clk,
  input  wire          rst,
  input  wire          clear,
  input  wire          searching,
  input  wire          hold,
  input  wire          restart,
  input  wire          claim,
  input  wire [2:0]    claim_slot,
  input  wire [3:0]    claim_bursts,
  input  wire          cursor_step,
  input  wire [2:0]    win_slot0,
  input  wire [7:0]    win_need,
  input  wire [7:0]    slot_match,
  input  wire [7:0]    next_need,
  input  wire [7:0]    slot_match_next,
  input  wire [71:0]   slot_ty_first,
  input  wire [31:0]   slot_bursts,
  input  wire          release_hit,
  input  wire          score_change,
  output wire [8:0]    need_ty,
  output wire          req_valid,
  output wire [5:0]    req_deadline,
  output wire [8:0]    req_ty,
  output wire [2:0]    req_slot,
  input  wire          grant,
  input  wire          credit,
  input  wire [2:0]    credit_pair,
  output wire [7:0]    issued,
  output wire [7:0]    quiet,
  output wire          tile_ready,
  output wire          tile_ready_next,
  output wire          outstanding
);

endmodule
