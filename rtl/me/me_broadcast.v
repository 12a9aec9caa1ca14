module me_broadcast (
  input  wire         clk,
  input  wire         rst,

  input  wire         row_valid,
  input  wire [127:0] row_data,
  input  wire         row_first,
  input  wire         row_last,
  input  wire [7:0]   block_x,
  input  wire [7:0]   block_y,
  input  wire [3:0]   slot_base,
  input  wire [9:0]   search_l0_x,
  input  wire [9:0]   search_l0_y,
  input  wire [9:0]   search_l1_x,
  input  wire [9:0]   search_l1_y,
  input  wire [9:0]   pred_l0_x,
  input  wire [9:0]   pred_l0_y,
  input  wire [9:0]   pred_l1_x,
  input  wire [9:0]   pred_l1_y,
  input  wire [7:0]   in_l0,
  input  wire [7:0]   in_l1,
  input  wire [31:0]  ref_l0,
  input  wire [31:0]  ref_l1,
  input  wire [7:0]   width,
  input  wire [11:0]  height,
  input  wire [7:0]   lambda,

  output reg          tile_rst_n,
  output reg          cur_valid,
  output reg  [127:0] cur_data,
  output reg          cur_first,
  output reg          cur_last,
  output reg  [7:0]   cur_block_x,
  output reg  [7:0]   cur_block_y,
  output reg  [3:0]   cur_slot_base,
  output reg  [9:0]   cur_search_l0_x,
  output reg  [9:0]   cur_search_l0_y,
  output reg  [9:0]   cur_search_l1_x,
  output reg  [9:0]   cur_search_l1_y,
  output reg  [9:0]   cur_pred_l0_x,
  output reg  [9:0]   cur_pred_l0_y,
  output reg  [9:0]   cur_pred_l1_x,
  output reg  [9:0]   cur_pred_l1_y,
  output reg  [7:0]   cur_in_l0,
  output reg  [7:0]   cur_in_l1,
  output reg  [31:0]  cur_ref_l0,
  output reg  [31:0]  cur_ref_l1,
  output reg  [7:0]   cfg_width,
  output reg  [11:0]  cfg_height,
  output reg  [7:0]   cfg_lambda
);

  always @(posedge clk) begin
    tile_rst_n <= ~rst;
  end

  always @(posedge clk) begin
    if (rst)
      cur_valid <= 1'b0;
    else
      cur_valid <= row_valid;
  end

  // the tiles sample the block fields with the first row only, so every
  // field follows its source each cycle without an enable
  always @(posedge clk) begin
    cur_data        <= row_data;
    cur_first       <= row_first;
    cur_last        <= row_last;
    cur_block_x     <= block_x;
    cur_block_y     <= block_y;
    cur_slot_base   <= slot_base;
    cur_search_l0_x <= search_l0_x;
    cur_search_l0_y <= search_l0_y;
    cur_search_l1_x <= search_l1_x;
    cur_search_l1_y <= search_l1_y;
    cur_pred_l0_x   <= pred_l0_x;
    cur_pred_l0_y   <= pred_l0_y;
    cur_pred_l1_x   <= pred_l1_x;
    cur_pred_l1_y   <= pred_l1_y;
    cur_in_l0       <= in_l0;
    cur_in_l1       <= in_l1;
    cur_ref_l0      <= ref_l0;
    cur_ref_l1      <= ref_l1;
  end

  // settings
  always @(posedge clk) begin
    cfg_width  <= width;
    cfg_height <= height;
    cfg_lambda <= lambda;
  end

endmodule
