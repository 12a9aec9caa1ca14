module wc_prefetch (
  input  wire          clk,
  input  wire          rst,
  input  wire          clear,

  input  wire [7:0]    searching,
  input  wire          hold,

  input  wire [6:0]    pairs_per_row,
  input  wire [8:0]    last_tile_row,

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
  output wire [71:0]   need_ty,

  output wire [7:0]    req_valid,
  output wire [47:0]   req_deadline,
  output wire [71:0]   req_ty,
  output wire [23:0]   req_slot,
  output wire [6:0]    issue_q,
  input  wire [2:0]    issue_tile,
  input  wire          issue,

  input  wire [7:0]    credit,
  input  wire [23:0]   credit_pair,

  output wire [7:0]    tile_ready,
  output wire [7:0]    tile_ready_next,
  output wire [7:0]    outstanding
);

  localparam KIND_IN   = 2'd0;
  localparam KIND_WAIT = 2'd1;
  localparam KIND_OUT  = 2'd2;

  // pair held by each slot, the same in every tile
  reg  [7:0]  live;
  reg  [7:0]  id_by    [0:7];
  reg  [6:0]  id_q     [0:7];
  reg  [71:0] ty_first_slot;
  reg  [31:0] bursts_slot;

  // claim cursor, running over the pairs of the window in raster order
  reg  [8:0]  cur_by;
  reg  [6:0]  cur_q;
  reg  [2:0]  cur_slot;
  reg  [1:0]  kind_q;
  reg         fresh_q;

  wire [8:0]  row_delta = cur_by - {1'b0, win_by};
  wire        row_behind = cur_by < {1'b0, win_by};
  // With one pair a row the landing pair lies eight rows on, so eight rows
  // still count; nine and more are always out of the window.
  wire        row_far = row_delta > 9'd8;
  wire [9:0]  row_offset = row_delta[3:0] * pairs_per_row;
  wire [11:0] distance = {2'd0, row_offset} + {5'd0, cur_q} - {5'd0, win_qlo};
  wire [1:0]  kind = (row_behind | row_far | distance[11] | (distance > 12'd8)) ? KIND_OUT :
                     (distance == 12'd8) ? KIND_WAIT : KIND_IN;

  // bursts of the cursor pair: tile rows 2y-3 .. 2y+4 inside the picture
  wire [8:0]  two_by = {cur_by[7:0], 1'b0};
  wire [8:0]  ty_first = (two_by > 9'd3) ? two_by - 9'd3 : 9'd0;
  wire [9:0]  ty_end = {1'b0, two_by} + 10'd4;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [8:0]  ty_last = (ty_end < {1'b0, last_tile_row}) ? ty_end[8:0] : last_tile_row;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [3:0]  bursts = ty_last[3:0] - ty_first[3:0] + 4'd1;

  wire [63:0] lane_issued;
  wire [63:0] lane_quiet;

  reg  [7:0]  all_issued;
  reg  [7:0]  all_quiet;
  always @(*) begin : p_lanes
    integer s;
    integer t;
    for (s = 0; s < 8; s = s + 1) begin
      all_issued[s] = 1'b1;
      all_quiet[s] = 1'b1;
      for (t = 0; t < 8; t = t + 1) begin
        all_issued[s] = all_issued[s] & lane_issued[8*t+s];
        all_quiet[s] = all_quiet[s] & lane_quiet[8*t+s];
      end
    end
  end

  // a pair is claimed in every tile at once, once every tile has issued and written the slot's
  // previous pair, and never in a cycle that issues a burst, so that nothing of the previous
  // pair lands after the claim
  wire        slot_held = live[cur_slot] & ({1'b0, id_by[cur_slot]} == cur_by) & (id_q[cur_slot] == cur_q) & all_issued[cur_slot];
  wire        in_picture = (cur_by <= {1'b0, last_tile_row[8:1]}) & (cur_q < pairs_per_row);
  wire        active = (|searching) & ~hold & ~clear & fresh_q & ~win_move;
  wire        restart = active & (kind_q == KIND_OUT);
  wire        fetch = active & (kind_q == KIND_IN) & in_picture;
  wire        skip = fetch & slot_held;
  wire        claim = fetch & ~slot_held & all_issued[cur_slot] & all_quiet[cur_slot] & ~busy[cur_slot] & ~issue;
  wire        step = skip | claim;
  wire        last_pair = (cur_q == pairs_per_row - 7'd1);

  always @(posedge clk) begin
    if (rst) begin
      cur_by <= 9'd0;
      cur_q <= 7'd0;
      cur_slot <= 3'd0;
      fresh_q <= 1'b0;
    end else if (clear | restart) begin
      cur_by <= {1'b0, win_by};
      cur_q <= win_qlo;
      cur_slot <= win_slot0;
      fresh_q <= 1'b0;
    end else if (step) begin
      if (last_pair) begin
        cur_by <= cur_by + 9'd1;
        cur_q <= 7'd0;
      end else begin
        cur_q <= cur_q + 7'd1;
      end
      cur_slot <= cur_slot + 3'd1;
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      kind_q <= KIND_WAIT;
    end else begin
      kind_q <= kind;
    end
  end

  always @(posedge clk) begin : p_slots
    integer s;
    if (rst | clear) begin
      live <= 8'd0;
      ty_first_slot <= 72'd0;
      bursts_slot <= 32'd0;
      for (s = 0; s < 8; s = s + 1) begin
        id_by[s] <= 8'd0;
        id_q[s] <= 7'd0;
      end
    end else if (claim) begin
      live[cur_slot] <= 1'b1;
      id_by[cur_slot] <= cur_by[7:0];
      id_q[cur_slot] <= cur_q;

      // write the slot fields through constant selects, because Yosys writes a variable
      // part-select on the left back as a select from a negative base, which Verilator misreads
      for (s = 0; s < 8; s = s + 1) begin
        if (cur_slot == s[2:0]) begin
          ty_first_slot[9*s +: 9] <= ty_first;
          bursts_slot[4*s +: 4] <= bursts;
        end
      end
    end
  end

  // slots that hold the searched pairs of the window and of the position after it
  reg  [7:0]  slot_match;
  reg  [7:0]  slot_match_next;
  always @(*) begin : p_match
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      slot_match[s] = live[s] & (id_by[s] == win_by) & (id_q[s] == win_expect[7*s +: 7]);
      slot_match_next[s] = live[s] & (id_by[s] == next_by) & (id_q[s] == next_expect[7*s +: 7]);
    end
  end

  assign issue_q = id_q[req_slot[3*issue_tile +: 3]];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_lane
      wc_lane u_lane (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .searching     (searching[g]),
        .hold          (hold),
        .restart       (restart),
        .claim         (claim),
        .claim_slot    (cur_slot),
        .claim_bursts  (bursts),
        .cursor_step   (step),
        .win_slot0     (win_slot0),
        .win_need      (win_need),
        .slot_match    (slot_match),
        .next_need     (next_need),
        .slot_match_next (slot_match_next),
        .slot_ty_first (ty_first_slot),
        .slot_bursts   (bursts_slot),
        .release_hit   (release_hit[g]),
        .score_change  (score_change[g]),
        .need_ty       (need_ty[9*g+8:9*g]),
        .req_valid     (req_valid[g]),
        .req_deadline  (req_deadline[6*g+5:6*g]),
        .req_ty        (req_ty[9*g+8:9*g]),
        .req_slot      (req_slot[3*g+2:3*g]),
        .grant         (issue & (issue_tile == g)),
        .credit        (credit[g]),
        .credit_pair   (credit_pair[3*g+2:3*g]),
        .issued        (lane_issued[8*g+7:8*g]),
        .quiet         (lane_quiet[8*g+7:8*g]),
        .tile_ready    (tile_ready[g]),
        .tile_ready_next (tile_ready_next[g]),
        .outstanding   (outstanding[g])
      );
    end
  endgenerate

endmodule
