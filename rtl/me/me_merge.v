module me_merge (
  input  wire         clk,
  input  wire         rst,

  // pass fields, written as the pass's first row leaves the broadcast register
  input  wire         info_write,
  input  wire [9:0]   info_search_l0_x,
  input  wire [9:0]   info_search_l0_y,
  input  wire [9:0]   info_search_l1_x,
  input  wire [9:0]   info_search_l1_y,
  input  wire [31:0]  info_ref_l0,
  input  wire [31:0]  info_ref_l1,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   best_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]   best_l0_valid,
  input  wire [7:0]   best_l1_valid,
  input  wire [135:0] best_l0_cost,
  input  wire [135:0] best_l1_cost,
  input  wire [31:0]  best_l0_col,
  input  wire [31:0]  best_l1_col,

  output wire         pass_leave,

  output wire         result_valid,
  output wire         result_l0_valid,
  output wire         result_l1_valid,
  output wire [9:0]   result_l0_mv_x,
  output wire [9:0]   result_l0_mv_y,
  output wire [9:0]   result_l1_mv_x,
  output wire [9:0]   result_l1_mv_y,
  output wire [3:0]   result_l0_ref_idx,
  output wire [3:0]   result_l1_ref_idx,
  output wire [16:0]  result_l0_cost,
  output wire [16:0]  result_l1_cost
);

  // pass fields, one entry per pass in the tiles (at most 4, as the
  // result queue reservation bounds the passes in flight)
  reg [103:0] info [0:3];
  reg [1:0]   info_write_ptr;
  reg [1:0]   info_read_ptr;

  always @(posedge clk) begin
    if (rst)
      info_write_ptr <= 2'd0;
    else if (info_write)
      info_write_ptr <= info_write_ptr + 2'd1;
  end

  always @(posedge clk) begin
    if (info_write)
      info[info_write_ptr] <= {info_ref_l1, info_ref_l0,
                               info_search_l1_y, info_search_l1_x,
                               info_search_l0_y, info_search_l0_x};
  end

  // the tiles run in lockstep, so tile 0 stands for all eight
  wire arrive = best_valid[0];

  always @(posedge clk) begin
    if (rst)
      info_read_ptr <= 2'd0;
    else if (arrive)
      info_read_ptr <= info_read_ptr + 2'd1;
  end

  // merge input register
  reg         merge_valid;
  reg [7:0]   merge_l0_valid;
  reg [7:0]   merge_l1_valid;
  reg [135:0] merge_l0_cost;
  reg [135:0] merge_l1_cost;
  reg [31:0]  merge_l0_col;
  reg [31:0]  merge_l1_col;
  reg [103:0] merge_info;

  always @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= arrive;
  end

  // Loaded every cycle and read only behind merge_valid. An enable from
  // tile 0 alone would have to reach all 500 registers from the west end.
  always @(posedge clk) begin
    merge_l0_valid <= best_l0_valid;
    merge_l1_valid <= best_l1_valid;
    merge_l0_cost  <= best_l0_cost;
    merge_l1_cost  <= best_l1_cost;
    merge_l0_col   <= best_l0_col;
    merge_l1_col   <= best_l1_col;
    merge_info     <= info[info_read_ptr];
  end

  assign pass_leave = merge_valid;

  wire [9:0]  center_l0_x = merge_info[9:0];
  wire [9:0]  center_l0_y = merge_info[19:10];
  wire [9:0]  center_l1_x = merge_info[29:20];
  wire [9:0]  center_l1_y = merge_info[39:30];
  wire [31:0] ref_l0      = merge_info[71:40];
  wire [31:0] ref_l1      = merge_info[103:72];

  // vector per tile and list: the tile searched around the L0 center when
  // its picture is in L0, else around the L1 center, and column j lies at
  // center + j - 8
  wire [79:0] mv_l0_x;
  wire [79:0] mv_l0_y;
  wire [79:0] mv_l1_x;
  wire [79:0] mv_l1_y;

  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_vector
      wire [3:0] col0   = merge_l0_col[4*t+3:4*t];
      wire [3:0] col1   = merge_l1_col[4*t+3:4*t];
      wire [9:0] step0  = {{7{~col0[3]}}, col0[2:0]};
      wire [9:0] step1  = {{7{~col1[3]}}, col1[2:0]};
      wire [9:0] base_x = merge_l0_valid[t] ? center_l0_x : center_l1_x;
      wire [9:0] base_y = merge_l0_valid[t] ? center_l0_y : center_l1_y;

      assign mv_l0_x[10*t+9:10*t] = center_l0_x + step0;
      assign mv_l0_y[10*t+9:10*t] = center_l0_y;
      assign mv_l1_x[10*t+9:10*t] = base_x + step1;
      assign mv_l1_y[10*t+9:10*t] = base_y;
    end
  endgenerate

  // first level: west tiles 0, 1, 4, 5 and east tiles 2, 3, 6, 7
  wire        west_l0_valid;
  wire [16:0] west_l0_cost;
  wire [3:0]  west_l0_ref;
  wire [9:0]  west_l0_mv_x;
  wire [9:0]  west_l0_mv_y;
  wire        east_l0_valid;
  wire [16:0] east_l0_cost;
  wire [3:0]  east_l0_ref;
  wire [9:0]  east_l0_mv_x;
  wire [9:0]  east_l0_mv_y;
  wire        west_l1_valid;
  wire [16:0] west_l1_cost;
  wire [3:0]  west_l1_ref;
  wire [9:0]  west_l1_mv_x;
  wire [9:0]  west_l1_mv_y;
  wire        east_l1_valid;
  wire [16:0] east_l1_cost;
  wire [3:0]  east_l1_ref;
  wire [9:0]  east_l1_mv_x;
  wire [9:0]  east_l1_mv_y;

  me_min4 u_west_l0 (
    .valid        ({merge_l0_valid[5:4], merge_l0_valid[1:0]}),
    .cost         ({merge_l0_cost[101:68], merge_l0_cost[33:0]}),
    .ref_idx      ({ref_l0[23:16], ref_l0[7:0]}),
    .mv_x         ({mv_l0_x[59:40], mv_l0_x[19:0]}),
    .mv_y         ({mv_l0_y[59:40], mv_l0_y[19:0]}),
    .best_valid   (west_l0_valid),
    .best_cost    (west_l0_cost),
    .best_ref_idx (west_l0_ref),
    .best_mv_x    (west_l0_mv_x),
    .best_mv_y    (west_l0_mv_y)
  );

  me_min4 u_east_l0 (
    .valid        ({merge_l0_valid[7:6], merge_l0_valid[3:2]}),
    .cost         ({merge_l0_cost[135:102], merge_l0_cost[67:34]}),
    .ref_idx      ({ref_l0[31:24], ref_l0[15:8]}),
    .mv_x         ({mv_l0_x[79:60], mv_l0_x[39:20]}),
    .mv_y         ({mv_l0_y[79:60], mv_l0_y[39:20]}),
    .best_valid   (east_l0_valid),
    .best_cost    (east_l0_cost),
    .best_ref_idx (east_l0_ref),
    .best_mv_x    (east_l0_mv_x),
    .best_mv_y    (east_l0_mv_y)
  );

  me_min4 u_west_l1 (
    .valid        ({merge_l1_valid[5:4], merge_l1_valid[1:0]}),
    .cost         ({merge_l1_cost[101:68], merge_l1_cost[33:0]}),
    .ref_idx      ({ref_l1[23:16], ref_l1[7:0]}),
    .mv_x         ({mv_l1_x[59:40], mv_l1_x[19:0]}),
    .mv_y         ({mv_l1_y[59:40], mv_l1_y[19:0]}),
    .best_valid   (west_l1_valid),
    .best_cost    (west_l1_cost),
    .best_ref_idx (west_l1_ref),
    .best_mv_x    (west_l1_mv_x),
    .best_mv_y    (west_l1_mv_y)
  );

  me_min4 u_east_l1 (
    .valid        ({merge_l1_valid[7:6], merge_l1_valid[3:2]}),
    .cost         ({merge_l1_cost[135:102], merge_l1_cost[67:34]}),
    .ref_idx      ({ref_l1[31:24], ref_l1[15:8]}),
    .mv_x         ({mv_l1_x[79:60], mv_l1_x[39:20]}),
    .mv_y         ({mv_l1_y[79:60], mv_l1_y[39:20]}),
    .best_valid   (east_l1_valid),
    .best_cost    (east_l1_cost),
    .best_ref_idx (east_l1_ref),
    .best_mv_x    (east_l1_mv_x),
    .best_mv_y    (east_l1_mv_y)
  );

  // first level register
  reg        level_valid;
  reg        west_l0_valid_q;
  reg [16:0] west_l0_cost_q;
  reg [3:0]  west_l0_ref_q;
  reg [9:0]  west_l0_mv_x_q;
  reg [9:0]  west_l0_mv_y_q;
  reg        east_l0_valid_q;
  reg [16:0] east_l0_cost_q;
  reg [3:0]  east_l0_ref_q;
  reg [9:0]  east_l0_mv_x_q;
  reg [9:0]  east_l0_mv_y_q;
  reg        west_l1_valid_q;
  reg [16:0] west_l1_cost_q;
  reg [3:0]  west_l1_ref_q;
  reg [9:0]  west_l1_mv_x_q;
  reg [9:0]  west_l1_mv_y_q;
  reg        east_l1_valid_q;
  reg [16:0] east_l1_cost_q;
  reg [3:0]  east_l1_ref_q;
  reg [9:0]  east_l1_mv_x_q;
  reg [9:0]  east_l1_mv_y_q;

  always @(posedge clk) begin
    if (rst)
      level_valid <= 1'b0;
    else
      level_valid <= merge_valid;
  end

  always @(posedge clk) begin
    if (merge_valid) begin
      west_l0_valid_q <= west_l0_valid;
      west_l0_cost_q  <= west_l0_cost;
      west_l0_ref_q   <= west_l0_ref;
      west_l0_mv_x_q  <= west_l0_mv_x;
      west_l0_mv_y_q  <= west_l0_mv_y;
      east_l0_valid_q <= east_l0_valid;
      east_l0_cost_q  <= east_l0_cost;
      east_l0_ref_q   <= east_l0_ref;
      east_l0_mv_x_q  <= east_l0_mv_x;
      east_l0_mv_y_q  <= east_l0_mv_y;
      west_l1_valid_q <= west_l1_valid;
      west_l1_cost_q  <= west_l1_cost;
      west_l1_ref_q   <= west_l1_ref;
      west_l1_mv_x_q  <= west_l1_mv_x;
      west_l1_mv_y_q  <= west_l1_mv_y;
      east_l1_valid_q <= east_l1_valid;
      east_l1_cost_q  <= east_l1_cost;
      east_l1_ref_q   <= east_l1_ref;
      east_l1_mv_x_q  <= east_l1_mv_x;
      east_l1_mv_y_q  <= east_l1_mv_y;
    end
  end

  // second level, written straight into the result queue
  wire west_l0_wins = {~west_l0_valid_q, west_l0_cost_q, west_l0_ref_q}
                   <= {~east_l0_valid_q, east_l0_cost_q, east_l0_ref_q};
  wire west_l1_wins = {~west_l1_valid_q, west_l1_cost_q, west_l1_ref_q}
                   <= {~east_l1_valid_q, east_l1_cost_q, east_l1_ref_q};

  wire l0_valid = west_l0_valid_q | east_l0_valid_q;
  wire l1_valid = west_l1_valid_q | east_l1_valid_q;

  assign result_valid    = level_valid;
  assign result_l0_valid = l0_valid;
  assign result_l1_valid = l1_valid;

  // a list without references reports zero fields
  assign result_l0_cost    = {17{l0_valid}} & (west_l0_wins ? west_l0_cost_q : east_l0_cost_q);
  assign result_l0_ref_idx = {4{l0_valid}} & (west_l0_wins ? west_l0_ref_q : east_l0_ref_q);
  assign result_l0_mv_x    = {10{l0_valid}} & (west_l0_wins ? west_l0_mv_x_q : east_l0_mv_x_q);
  assign result_l0_mv_y    = {10{l0_valid}} & (west_l0_wins ? west_l0_mv_y_q : east_l0_mv_y_q);
  assign result_l1_cost    = {17{l1_valid}} & (west_l1_wins ? west_l1_cost_q : east_l1_cost_q);
  assign result_l1_ref_idx = {4{l1_valid}} & (west_l1_wins ? west_l1_ref_q : east_l1_ref_q);
  assign result_l1_mv_x    = {10{l1_valid}} & (west_l1_wins ? west_l1_mv_x_q : east_l1_mv_x_q);
  assign result_l1_mv_y    = {10{l1_valid}} & (west_l1_wins ? west_l1_mv_y_q : east_l1_mv_y_q);

endmodule
