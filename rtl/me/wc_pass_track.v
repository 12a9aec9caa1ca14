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
  output wire [7:0]    busy
);

  localparam DEPTH = 8;

  reg         pos_q_valid;
  reg  [7:0]  pos_q_x;
  reg  [7:0]  pos_q_y;
  reg         pos_q_start;
  reg  [1:0]  stable;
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

  // window of the registered position: searched pairs qlo..qhi of row y, and their slots
  wire [6:0]  center = pos_q_x[7:1];
  wire [6:0]  qlo = (center > 7'd3) ? center - 7'd3 : 7'd0;
  wire [7:0]  qhi_raw = {1'b0, center} + 8'd3;
  wire [7:0]  qhi_edge = {1'b0, pairs_per_row} - 8'd1;
  wire [7:0]  qhi = (qhi_raw < qhi_edge) ? qhi_raw : qhi_edge;
  wire [2:0]  row_slot = pos_q_y[2:0] * pairs_per_row[2:0];
  wire [2:0]  slot0 = row_slot + qlo[2:0];

  reg  [7:0]  need_next;
  reg  [55:0] expect_next;
  reg  [2:0]  offset;
  reg  [7:0]  q_slot;
  always @(*) begin : p_expect
    integer i;
    for (i = 0; i < 8; i = i + 1) begin
      offset = i[2:0] - slot0;
      q_slot = {1'b0, qlo} + {5'd0, offset};
      need_next[i] = q_slot <= qhi;
      expect_next[7*i +: 7] = q_slot[6:0];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      win_by <= 8'd0;
      win_qlo <= 7'd0;
      win_slot0 <= 3'd0;
      win_need <= 8'd0;
      win_expect <= 56'd0;
      win_move <= 1'b0;
      pass_slot_base <= 4'd0;
    end else begin
      win_by <= pos_q_y;
      win_qlo <= qlo;
      win_slot0 <= slot0;
      win_need <= need_next;
      win_expect <= expect_next;
      win_move <= (win_by != pos_q_y) | (win_qlo != qlo) | (win_need != need_next);
      pass_slot_base <= {row_slot, 1'b0};
    end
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
        fifo_mask[fifo_write] <= win_need;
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

  // ready: the window and tile registers must have seen this position for two edges,
  // because the tile ready registers lag the window register by one edge
  always @(posedge clk) begin
    if (rst) begin
      stable <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      if (pos_same & ~pass_accept & ~switch_done & ~switch_busy) begin
        if (stable != 2'd2) begin
          stable <= stable + 2'd1;
        end
      end else begin
        stable <= 2'd0;
      end
      ready_q <= pos_same & (stable == 2'd2) & tiles_ready & ~fifo_full & (~picture_start | switched)
               & ~pass_accept & ~switch_busy & ~switch_done;
    end
  end

endmodule
