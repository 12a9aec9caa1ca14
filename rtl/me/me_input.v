module me_input (
  input  wire         clk,
  input  wire         rst,

  input  wire         cb_valid,
  output wire         cb_ready,
  input  wire [127:0] cb_data,
  input  wire         cb_first,
  input  wire         cb_last,
  input  wire         cb_pic_start,
  input  wire [7:0]   cb_block_x,
  input  wire [7:0]   cb_block_y,
  input  wire [9:0]   cb_center_l0_x,
  input  wire [9:0]   cb_center_l0_y,
  input  wire [9:0]   cb_center_l1_x,
  input  wire [9:0]   cb_center_l1_y,

  output wire         pos_valid,
  output wire [7:0]   pos_block_x,
  output wire [7:0]   pos_block_y,
  output wire         pos_pic_start,
  input  wire         pos_ready,
  output wire         pass_accept,
  input  wire         result_taken,

  output wire         row_valid,
  output wire [127:0] row_data,
  output wire         row_first,
  output wire         row_last,
  output wire [9:0]   search_l0_x,
  output wire [9:0]   search_l0_y,
  output wire [9:0]   search_l1_x,
  output wire [9:0]   search_l1_y,
  output wire [9:0]   pred_l0_x,
  output wire [9:0]   pred_l0_y,
  output wire [9:0]   pred_l1_x,
  output wire [9:0]   pred_l1_y
);

  // clamp limits
  localparam signed [9:0] ROW_LOW       = -10'sd24;
  localparam signed [9:0] ROW_HIGH      = 10'sd24;
  localparam signed [9:0] EVEN_COL_LOW  = -10'sd88;
  localparam signed [9:0] EVEN_COL_HIGH = 10'sd105;
  localparam signed [9:0] ODD_COL_LOW   = -10'sd104;
  localparam signed [9:0] ODD_COL_HIGH  = 10'sd89;

  // port register for cb_ready, and a twin that drives the row enables, so
  // that the port's flip-flop carries no fanout and stays beside the pin
  reg  cb_ready_q;
  reg  load_q;
  wire take = cb_valid & cb_ready_q;

  assign cb_ready = cb_ready_q & ~rst;

  // west row register
  reg         in_valid;
  reg [127:0] in_data;
  reg         in_first;
  reg         in_last;

  // block waiting for acceptance, fields as they came from the port
  reg         pending_valid;
  reg [7:0]   pending_block_x;
  reg [7:0]   pending_block_y;
  reg         pending_pic_start;
  reg [9:0]   pending_pred_l0_x;
  reg [9:0]   pending_pred_l0_y;
  reg [9:0]   pending_pred_l1_x;
  reg [9:0]   pending_pred_l1_y;

  // clamped centers, one edge after the fields
  reg         clamped;
  reg [9:0]   pending_search_l0_x;
  reg [9:0]   pending_search_l0_y;
  reg [9:0]   pending_search_l1_x;
  reg [9:0]   pending_search_l1_y;

  // skid buffer, entry 0 is the oldest
  reg         skid_valid0;
  reg         skid_valid1;
  reg [127:0] skid_data0;
  reg [127:0] skid_data1;
  reg         skid_first0;
  reg         skid_first1;
  reg         skid_last0;
  reg         skid_last1;

  // result queue entries held by accepted passes
  reg [2:0]   reserved;
  wire        queue_space = ~reserved[2];

  // head row and whole-block accept
  wire         head_valid = skid_valid0 | in_valid;
  wire         head_first = skid_valid0 ? skid_first0 : in_first;
  wire         head_last  = skid_valid0 ? skid_last0 : in_last;
  wire [127:0] head_data  = skid_valid0 ? skid_data0 : in_data;

  wire accept = head_valid & head_first & clamped & pos_ready & queue_space;
  wire move   = head_valid & (~head_first | accept);

  // skid buffer next state
  wire skid_valid0_next = move ? (skid_valid1 | (skid_valid0 & in_valid)) : (skid_valid0 | in_valid);
  wire skid_valid1_next = move ? (skid_valid1 & in_valid) : (skid_valid1 | (skid_valid0 & in_valid));
  wire keep_in          = in_valid & ~move & skid_valid1;
  wire in_valid_next    = take | keep_in;
  wire shift0_from_skid = move ? skid_valid1 : skid_valid0;
  wire hold1            = ~move & skid_valid1;
  wire ready_next       = ~(skid_valid1_next & in_valid_next);

  always @(posedge clk) begin
    if (rst) begin
      in_valid    <= 1'b0;
      skid_valid0 <= 1'b0;
      skid_valid1 <= 1'b0;
      cb_ready_q  <= 1'b0;
      load_q      <= 1'b0;
    end else begin
      in_valid    <= in_valid_next;
      skid_valid0 <= skid_valid0_next;
      skid_valid1 <= skid_valid1_next;
      cb_ready_q  <= ready_next;
      load_q      <= ready_next;
    end
  end

  // the row register is empty or being emptied whenever ready was high, so
  // it loads on the registered ready alone and no port signal fans out
  always @(posedge clk) begin
    if (load_q) begin
      in_data  <= cb_data;
      in_first <= cb_first;
      in_last  <= cb_last;
    end

    if (!(shift0_from_skid && !move)) begin
      skid_data0  <= shift0_from_skid ? skid_data1 : in_data;
      skid_first0 <= shift0_from_skid ? skid_first1 : in_first;
      skid_last0  <= shift0_from_skid ? skid_last1 : in_last;
    end

    if (!hold1) begin
      skid_data1  <= in_data;
      skid_first1 <= in_first;
      skid_last1  <= in_last;
    end
  end

  // block fields follow the port until a first row is taken, then hold
  always @(posedge clk) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (take && cb_first)
      pending_valid <= 1'b1;
    else if (accept)
      pending_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (!pending_valid) begin
      pending_block_x   <= cb_block_x;
      pending_block_y   <= cb_block_y;
      pending_pic_start <= cb_pic_start;
      pending_pred_l0_x <= cb_center_l0_x;
      pending_pred_l0_y <= cb_center_l0_y;
      pending_pred_l1_x <= cb_center_l1_x;
      pending_pred_l1_y <= cb_center_l1_y;
    end
  end

  // center clamp
  wire signed [9:0] col_low  = pending_block_x[0] ? ODD_COL_LOW : EVEN_COL_LOW;
  wire signed [9:0] col_high = pending_block_x[0] ? ODD_COL_HIGH : EVEN_COL_HIGH;

  wire signed [9:0] l0_x = pending_pred_l0_x;
  wire signed [9:0] l0_y = pending_pred_l0_y;
  wire signed [9:0] l1_x = pending_pred_l1_x;
  wire signed [9:0] l1_y = pending_pred_l1_y;

  always @(posedge clk) begin
    pending_search_l0_x <= (l0_x < col_low) ? col_low : ((l0_x > col_high) ? col_high : l0_x);
    pending_search_l1_x <= (l1_x < col_low) ? col_low : ((l1_x > col_high) ? col_high : l1_x);
    pending_search_l0_y <= (l0_y < ROW_LOW) ? ROW_LOW : ((l0_y > ROW_HIGH) ? ROW_HIGH : l0_y);
    pending_search_l1_y <= (l1_y < ROW_LOW) ? ROW_LOW : ((l1_y > ROW_HIGH) ? ROW_HIGH : l1_y);
  end

  // the block waits one edge for its clamped centers
  always @(posedge clk) begin
    if (rst)
      clamped <= 1'b0;
    else
      clamped <= pending_valid & ~accept;
  end

  // reservation count
  always @(posedge clk) begin
    if (rst)
      reserved <= 3'd0;
    else if (accept && !result_taken)
      reserved <= reserved + 3'd1;
    else if (!accept && result_taken)
      reserved <= reserved - 3'd1;
  end

  assign pos_valid     = pending_valid;
  assign pos_block_x   = pending_block_x;
  assign pos_block_y   = pending_block_y;
  assign pos_pic_start = pending_pic_start;
  assign pass_accept   = accept;

  assign row_valid   = move;
  assign row_data    = head_data;
  assign row_first   = head_first;
  assign row_last    = head_last;
  assign search_l0_x = pending_search_l0_x;
  assign search_l0_y = pending_search_l0_y;
  assign search_l1_x = pending_search_l1_x;
  assign search_l1_y = pending_search_l1_y;
  assign pred_l0_x   = pending_pred_l0_x;
  assign pred_l0_y   = pending_pred_l0_y;
  assign pred_l1_x   = pending_pred_l1_x;
  assign pred_l1_y   = pending_pred_l1_y;

endmodule
