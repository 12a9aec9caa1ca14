module wc_pass_track (
  input  wire          clk,
  input  wire          rst,

  input  wire          pos_valid,
  input  wire [7:0]    pos_block_x,
  input  wire [7:0]    pos_block_y,
  input  wire          pos_pic_start,
  output wire          pos_ready,
  input  wire          pass_accept,
  input  wire          pass_leave,
  output reg  [3:0]    pass_slot_base,

  input  wire [6:0]    pairs_per_row,
  input  wire [7:0]    tile_searching,
  input  wire [7:0]    tile_ready,
  input  wire [7:0]    tile_ready_next,
  input  wire          commit_ready,
  input  wire          drained,
  output wire          switch_start,
  input  wire          switch_done,
  output wire          hold,

  output reg  [7:0]    win_by,
  output reg  [6:0]    win_qlo,
  output reg  [2:0]    win_slot0,
  output reg  [7:0]    win_need,
  output reg  [55:0]   win_expect,
  output reg           win_move,
  output reg  [7:0]    next_by,
  output reg  [7:0]    next_need,
  output reg  [55:0]   next_expect,
  output wire [7:0]    busy
);

  localparam DEPTH = 8;

  reg         pos_q_valid;
  reg  [7:0]  pos_q_x;
  reg  [7:0]  pos_q_y;
  reg         pos_q_start;
  reg         ready_q;
  reg         need_switch;
  reg         switched;
  reg         switch_busy;

  reg  [7:0]  fifo_mask [0:DEPTH-1];
  reg  [DEPTH-1:0] fifo_used;
  reg  [2:0]  fifo_write;
  reg  [2:0]  fifo_read;
  reg  [3:0]  fifo_count;

  wire pos_same = pos_valid & pos_q_valid & (pos_block_x == pos_q_x) & (pos_block_y == pos_q_y) & (pos_pic_start == pos_q_start);
  wire picture_start = pos_q_valid & (pos_q_start | need_switch);
  wire fifo_empty = (fifo_count == 4'd0);
  wire fifo_full = (fifo_count == DEPTH);
  wire tiles_ready = &(tile_ready | ~tile_searching);
  wire tiles_ready_next = &(tile_ready_next | ~tile_searching);

  assign hold = picture_start & ~switched;
  assign switch_start = hold & ~switch_busy & pos_same & commit_ready & fifo_empty & drained;
  assign pos_ready = ready_q & ~rst;

  // position register
  always @(posedge clk) begin
    if (rst) begin
      pos_q_valid <= 1'b0;
      pos_q_x <= 8'd0;
      pos_q_y <= 8'd0;
      pos_q_start <= 1'b0;
    end else if (pos_valid) begin
      pos_q_valid <= 1'b1;
      pos_q_x <= pos_block_x;
      pos_q_y <= pos_block_y;
      pos_q_start <= pos_pic_start;
    end
  end

  // searched pairs p-3..p+3 inside the picture, as a slot mask and the pair each slot must hold
  function [6:0] first_pair(input [6:0] p);
    first_pair = (p > 7'd3) ? p - 7'd3 : 7'd0;
  endfunction

  function [2:0] first_slot(input [2:0] y_low, input [6:0] p, input [2:0] width_low);
    first_slot = y_low * width_low + ((p > 7'd3) ? p[2:0] - 3'd3 : 3'd0);
  endfunction

  function [7:0] need_mask(input [2:0] y_low, input [6:0] p, input [6:0] width_pairs);
    integer i;
    reg [7:0] q_slot;
    reg [7:0] q_high;
    begin
      q_high = ({1'b0, p} + 8'd3 < {1'b0, width_pairs} - 8'd1) ? {1'b0, p} + 8'd3 : {1'b0, width_pairs} - 8'd1;
      for (i = 0; i < 8; i = i + 1) begin
        q_slot = {1'b0, first_pair(p)} + {5'd0, i[2:0] - first_slot(y_low, p, width_pairs[2:0])};
        need_mask[i] = q_slot <= q_high;
      end
    end
  endfunction

  function [55:0] expect_pairs(input [2:0] y_low, input [6:0] p, input [2:0] width_low);
    integer i;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        expect_pairs[7*i +: 7] = first_pair(p) + {4'd0, i[2:0] - first_slot(y_low, p, width_low)};
      end
    end
  endfunction

  // window of the registered position, and of the position after it in raster order
  wire [6:0]  center = pos_q_x[7:1];
  wire        row_end = {1'b0, center} + 8'd1 >= {1'b0, pairs_per_row};
  wire [6:0]  center_after = row_end ? 7'd0 : center + 7'd1;
  wire [7:0]  row_after = row_end ? pos_q_y + 8'd1 : pos_q_y;
  wire [7:0]  need_now = need_mask(pos_q_y[2:0], center, pairs_per_row);

  reg  [6:0]  win_center;
  reg  [6:0]  next_center;

  always @(posedge clk) begin
    if (rst) begin
      win_by <= 8'd0;
      win_center <= 7'd0;
      win_qlo <= 7'd0;
      win_slot0 <= 3'd0;
      win_need <= 8'd0;
      win_expect <= 56'd0;
      win_move <= 1'b0;
      next_by <= 8'd0;
      next_center <= 7'd0;
      next_need <= 8'd0;
      next_expect <= 56'd0;
    end else begin
      win_by <= pos_q_y;
      win_center <= center;
      win_qlo <= first_pair(center);
      win_slot0 <= first_slot(pos_q_y[2:0], center, pairs_per_row[2:0]);
      win_need <= need_now;
      win_expect <= expect_pairs(pos_q_y[2:0], center, pairs_per_row[2:0]);
      win_move <= (win_by != pos_q_y) | (win_qlo != first_pair(center)) | (win_need != need_now);
      next_by <= row_after;
      next_center <= center_after;
      next_need <= need_mask(row_after[2:0], center_after, pairs_per_row);
      next_expect <= expect_pairs(row_after[2:0], center_after, pairs_per_row[2:0]);
    end
  end

  // slot base, taken with the position because the first row can leave one edge later
  always @(posedge clk) begin
    if (rst)
      pass_slot_base <= 4'd0;
    else if (pos_valid)
      pass_slot_base <= {pos_block_y[2:0] * pairs_per_row[2:0], 1'b0};
  end

  // passes in flight and the slot pairs they read
  always @(posedge clk) begin : p_fifo
    integer i;
    if (rst) begin
      fifo_used <= {DEPTH{1'b0}};
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 4'd0;
      for (i = 0; i < DEPTH; i = i + 1) begin
        fifo_mask[i] <= 8'd0;
      end
    end else begin
      if (pass_accept & ~fifo_full) begin
        fifo_mask[fifo_write] <= need_now;
        fifo_used[fifo_write] <= 1'b1;
        fifo_write <= fifo_write + 3'd1;
      end
      if (pass_leave & ~fifo_empty) begin
        fifo_used[fifo_read] <= 1'b0;
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, pass_accept & ~fifo_full} - {3'd0, pass_leave & ~fifo_empty};
    end
  end

  reg  [7:0]  busy_or;
  always @(*) begin : p_busy
    integer i;
    busy_or = 8'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (fifo_used[i]) begin
        busy_or = busy_or | fifo_mask[i];
      end
    end
  end
  assign busy = busy_or;

  // list switch at a picture start and at the first block after a reset
  always @(posedge clk) begin
    if (rst) begin
      need_switch <= 1'b1;
      switched <= 1'b0;
      switch_busy <= 1'b0;
    end else begin
      if (switch_start) begin
        switch_busy <= 1'b1;
      end
      if (switch_done) begin
        switch_busy <= 1'b0;
        switched <= 1'b1;
        need_switch <= 1'b0;
      end
      if (pass_accept) begin
        switched <= 1'b0;
      end
    end
  end

  // positions of the tile ready registers, one edge behind the window
  reg  [7:0]  ready_by;
  reg  [6:0]  ready_center;
  reg  [7:0]  ready_next_by;
  reg  [6:0]  ready_next_center;

  always @(posedge clk) begin
    if (rst) begin
      ready_by <= 8'd0;
      ready_center <= 7'd0;
      ready_next_by <= 8'd0;
      ready_next_center <= 7'd0;
    end else begin
      ready_by <= win_by;
      ready_center <= win_center;
      ready_next_by <= next_by;
      ready_next_center <= next_center;
    end
  end

  // a block at either position is answered on the next edge. A ready up to two edges old is
  // still safe, because the claim cursor never runs past the landing pair of the window it
  // was formed for, and both positions lie inside that window.
  wire match_now = (pos_block_y == ready_by) & (pos_block_x[7:1] == ready_center) & tiles_ready;
  wire match_next = (pos_block_y == ready_next_by) & (pos_block_x[7:1] == ready_next_center) & tiles_ready_next;
  wire start_wait = (pos_pic_start | need_switch) & ~switched;

  always @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= pos_valid & (match_now | match_next) & ~fifo_full & ~start_wait
               & ~pass_accept & ~switch_busy & ~switch_done;
  end

endmodule
