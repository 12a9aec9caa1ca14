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
  output reg           tile_ready,
  output reg           tile_ready_next,
  output wire          outstanding
);

  reg  [3:0]  unissued [0:7];
  reg  [7:0]  pending  [0:7];
  reg  [2:0]  work_slot;
  reg  [3:0]  steps;
  reg         released_q;

  // the pair being fetched: bursts go out from its first tile row down
  wire [8:0]  work_ty_first = slot_ty_first[9*work_slot +: 9];
  wire [3:0]  work_bursts = slot_bursts[4*work_slot +: 4];
  wire [3:0]  work_left = unissued[work_slot];
  wire [3:0]  work_done = work_bursts - work_left;
  wire        requesting = (work_left != 4'd0) & searching & ~hold & ~clear;
  wire        work_next = (work_left == 4'd0) & (steps > 4'd1);
  wire        work_change = clear | restart | work_next | (claim & (claim_slot == work_slot));

  // The scoreboard compares a registered copy of the last tile row, and a
  // release waits a cycle after each change of the work pair, so that it is
  // never judged on the previous pair's rows.
  reg  [8:0]  need_ty_q;
  reg         work_change_q;

  always @(posedge clk) begin
    need_ty_q <= work_ty_first + {5'd0, work_bursts} - 9'd1;
    work_change_q <= work_change;
  end

  assign need_ty = need_ty_q;
  assign req_ty = work_ty_first + {5'd0, work_done};
  assign req_slot = work_slot;
  assign req_deadline = {work_slot - win_slot0, work_done[2:0]};
  assign req_valid = requesting & released_q;

  // steps counts the cursor's pairs from the work slot on, so the lane follows the cursor
  // through claimed and skipped slots alike
  always @(posedge clk) begin
    if (rst | clear | restart) begin
      work_slot <= win_slot0;
      steps <= 4'd0;
    end else begin
      if (work_next) begin
        work_slot <= work_slot + 3'd1;
      end
      steps <= steps + {3'd0, cursor_step} - {3'd0, work_next};
    end
  end

  // a release holds for the whole pair until the scoreboard changes the buffer's entry
  always @(posedge clk) begin
    if (rst) begin
      released_q <= 1'b0;
    end else begin
      released_q <= requesting & ~work_change & ~work_change_q & ~score_change & (released_q | release_hit);
    end
  end

  // bursts not yet issued and groups not yet written, by slot pair
  always @(posedge clk) begin : p_table
    integer s;
    if (rst | clear) begin
      for (s = 0; s < 8; s = s + 1) begin
        unissued[s] <= 4'd0;
        pending[s] <= 8'd0;
      end
    end else begin
      for (s = 0; s < 8; s = s + 1) begin
        if (claim & (claim_slot == s[2:0])) begin
          unissued[s] <= searching ? claim_bursts : 4'd0;
        end else if (grant & (work_slot == s[2:0])) begin
          unissued[s] <= unissued[s] - 4'd1;
        end
        pending[s] <= pending[s] + ((grant & (work_slot == s[2:0])) ? 8'd16 : 8'd0) - {7'd0, credit & (credit_pair == s[2:0])};
      end
    end
  end

  // searched pairs held and complete in this tile, for the window and the position after it
  reg  [7:0]  slot_ok;
  reg  [7:0]  slot_ok_next;
  reg  [7:0]  slot_issued;
  reg  [7:0]  slot_quiet;
  always @(*) begin : p_ready
    integer s;
    for (s = 0; s < 8; s = s + 1) begin
      slot_issued[s] = unissued[s] == 4'd0;
      slot_quiet[s] = pending[s] == 8'd0;
      slot_ok[s] = ~win_need[s] | (slot_match[s] & slot_issued[s] & slot_quiet[s]);
      slot_ok_next[s] = ~next_need[s] | (slot_match_next[s] & slot_issued[s] & slot_quiet[s]);
    end
  end

  always @(posedge clk) begin
    if (rst | clear) begin
      tile_ready <= 1'b0;
      tile_ready_next <= 1'b0;
    end else begin
      tile_ready <= &slot_ok;
      tile_ready_next <= &slot_ok_next;
    end
  end

  assign issued = slot_issued;
  assign quiet = slot_quiet;
  assign outstanding = ~&slot_quiet;

endmodule
