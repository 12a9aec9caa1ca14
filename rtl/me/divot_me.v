module divot_me (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         hclk,
  input  wire         hresetn,

  input  wire         scan_en,
  // the fabric clock chain (16) is stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0]  scan_out,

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

  input  wire         recon_in_valid,
  input  wire [511:0] recon_in_data,
  output wire         recon_out_valid,
  output wire [511:0] recon_out_data,

  output wire         res_valid,
  input  wire         res_ready,
  output wire         res_l0_valid,
  output wire         res_l1_valid,
  output wire [9:0]   res_l0_mv_x,
  output wire [9:0]   res_l0_mv_y,
  output wire [9:0]   res_l1_mv_x,
  output wire [9:0]   res_l1_mv_y,
  output wire [3:0]   res_l0_ref_idx,
  output wire [3:0]   res_l1_ref_idx,
  output wire [16:0]  res_l0_cost,
  output wire [16:0]  res_l1_cost,

  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,

  input  wire         rowdone_valid,
  output wire         rowdone_ready,
  input  wire [3:0]   rowdone_buffer,
  input  wire [7:0]   rowdone_tag,
  input  wire [11:0]  rowdone_rows,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire         ahb_hreadyout,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hresp
);

  // resets
  wire core_rst;
  wire fabric_rst;

  divot_sync_reset u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_en    (scan_en),
    .reset_out  (core_rst)
  );

  divot_sync_reset u_fabric_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_en    (scan_en),
    .reset_out  (fabric_rst)
  );

  // registered copies of the core reset, one beside each edge's port registers
  // and two for the logic between; all load from the synchronizer at the same
  // edge, so every unit enters and leaves reset together
  wire west_rst;
  wire east_rst;
  wire memory_rst;
  wire south_rst;
  wire spine_rst;
  wire cache_rst;

  me_reset_copy u_reset_west (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (west_rst)
  );

  me_reset_copy u_reset_east (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (east_rst)
  );

  me_reset_copy u_reset_memory (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (memory_rst)
  );

  me_reset_copy u_reset_south (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (south_rst)
  );

  me_reset_copy u_reset_spine (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (spine_rst)
  );

  me_reset_copy u_reset_cache (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (cache_rst)
  );

  // input and whole-block accept
  wire         pos_valid;
  wire [7:0]   pos_block_x;
  wire [7:0]   pos_block_y;
  wire         pos_pic_start;
  wire         pos_ready;
  wire         pass_accept;
  wire         pass_leave;
  wire [3:0]   pass_slot_base;
  wire [7:0]   pass_in_l0;
  wire [7:0]   pass_in_l1;
  wire [31:0]  pass_ref_l0;
  wire [31:0]  pass_ref_l1;
  wire         result_taken;

  wire         row_valid;
  wire [127:0] row_data;
  wire         row_first;
  wire         row_last;
  wire [9:0]   search_l0_x;
  wire [9:0]   search_l0_y;
  wire [9:0]   search_l1_x;
  wire [9:0]   search_l1_y;
  wire [9:0]   pred_l0_x;
  wire [9:0]   pred_l0_y;
  wire [9:0]   pred_l1_x;
  wire [9:0]   pred_l1_y;

  me_input u_input (
    .clk            (clk),
    .rst            (west_rst),
    .cb_valid       (cb_valid),
    .cb_ready       (cb_ready),
    .cb_data        (cb_data),
    .cb_first       (cb_first),
    .cb_last        (cb_last),
    .cb_pic_start   (cb_pic_start),
    .cb_block_x     (cb_block_x),
    .cb_block_y     (cb_block_y),
    .cb_center_l0_x (cb_center_l0_x),
    .cb_center_l0_y (cb_center_l0_y),
    .cb_center_l1_x (cb_center_l1_x),
    .cb_center_l1_y (cb_center_l1_y),
    .pos_valid      (pos_valid),
    .pos_block_x    (pos_block_x),
    .pos_block_y    (pos_block_y),
    .pos_pic_start  (pos_pic_start),
    .pos_ready      (pos_ready),
    .pass_accept    (pass_accept),
    .result_taken   (result_taken),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_first      (row_first),
    .row_last       (row_last),
    .search_l0_x    (search_l0_x),
    .search_l0_y    (search_l0_y),
    .search_l1_x    (search_l1_x),
    .search_l1_y    (search_l1_y),
    .pred_l0_x      (pred_l0_x),
    .pred_l0_y      (pred_l0_y),
    .pred_l1_x      (pred_l1_x),
    .pred_l1_y      (pred_l1_y)
  );

  // broadcast to the tiles
  wire         tile_rst_n;
  wire         cur_valid;
  wire [127:0] cur_data;
  wire         cur_first;
  wire         cur_last;
  wire [7:0]   cur_block_x;
  wire [7:0]   cur_block_y;
  wire [3:0]   cur_slot_base;
  wire [9:0]   cur_search_l0_x;
  wire [9:0]   cur_search_l0_y;
  wire [9:0]   cur_search_l1_x;
  wire [9:0]   cur_search_l1_y;
  wire [9:0]   cur_pred_l0_x;
  wire [9:0]   cur_pred_l0_y;
  wire [9:0]   cur_pred_l1_x;
  wire [9:0]   cur_pred_l1_y;
  wire [7:0]   cur_in_l0;
  wire [7:0]   cur_in_l1;
  wire [31:0]  cur_ref_l0;
  wire [31:0]  cur_ref_l1;
  wire [7:0]   width;
  wire [11:0]  height;
  wire [7:0]   lambda;
  wire [7:0]   cfg_width;
  wire [11:0]  cfg_height;
  wire [7:0]   cfg_lambda;

  me_broadcast u_broadcast (
    .clk             (clk),
    .rst             (spine_rst),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_first       (row_first),
    .row_last        (row_last),
    .block_x         (pos_block_x),
    .block_y         (pos_block_y),
    .slot_base       (pass_slot_base),
    .search_l0_x     (search_l0_x),
    .search_l0_y     (search_l0_y),
    .search_l1_x     (search_l1_x),
    .search_l1_y     (search_l1_y),
    .pred_l0_x       (pred_l0_x),
    .pred_l0_y       (pred_l0_y),
    .pred_l1_x       (pred_l1_x),
    .pred_l1_y       (pred_l1_y),
    .in_l0           (pass_in_l0),
    .in_l1           (pass_in_l1),
    .ref_l0          (pass_ref_l0),
    .ref_l1          (pass_ref_l1),
    .width           (width),
    .height          (height),
    .lambda          (lambda),
    .tile_rst_n      (tile_rst_n),
    .cur_valid       (cur_valid),
    .cur_data        (cur_data),
    .cur_first       (cur_first),
    .cur_last        (cur_last),
    .cur_block_x     (cur_block_x),
    .cur_block_y     (cur_block_y),
    .cur_slot_base   (cur_slot_base),
    .cur_search_l0_x (cur_search_l0_x),
    .cur_search_l0_y (cur_search_l0_y),
    .cur_search_l1_x (cur_search_l1_x),
    .cur_search_l1_y (cur_search_l1_y),
    .cur_pred_l0_x   (cur_pred_l0_x),
    .cur_pred_l0_y   (cur_pred_l0_y),
    .cur_pred_l1_x   (cur_pred_l1_x),
    .cur_pred_l1_y   (cur_pred_l1_y),
    .cur_in_l0       (cur_in_l0),
    .cur_in_l1       (cur_in_l1),
    .cur_ref_l0      (cur_ref_l0),
    .cur_ref_l1      (cur_ref_l1),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_lambda      (cfg_lambda)
  );

  // tiles
  wire [63:0]  tile_scan_out;
  wire [7:0]   fill_valid;
  wire [47:0]  fill_row;
  wire [23:0]  fill_pair;
  wire [511:0] fill_data;
  wire [7:0]   fill_credit;
  wire [23:0]  fill_credit_pair;
  wire [7:0]   best_valid;
  wire [7:0]   best_l0_valid;
  wire [7:0]   best_l1_valid;
  wire [135:0] best_l0_cost;
  wire [135:0] best_l1_cost;
  wire [31:0]  best_l0_col;
  wire [31:0]  best_l1_col;

  divot_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[6:4], scan_in[1], tile_scan_out[2:0], scan_in[0]}),
    .scan_out         (tile_scan_out[7:0]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[0]),
    .cur_in_l1        (cur_in_l1[0]),
    .cur_ref_l0       (cur_ref_l0[3:0]),
    .cur_ref_l1       (cur_ref_l1[3:0]),
    .fill_valid       (fill_valid[0]),
    .fill_row         (fill_row[5:0]),
    .fill_pair        (fill_pair[2:0]),
    .fill_data        (fill_data[255:0]),
    .fill_credit      (fill_credit[0]),
    .fill_credit_pair (fill_credit_pair[2:0]),
    .best_valid       (best_valid[0]),
    .best_l0_valid    (best_l0_valid[0]),
    .best_l1_valid    (best_l1_valid[0]),
    .best_l0_cost     (best_l0_cost[16:0]),
    .best_l1_cost     (best_l1_cost[16:0]),
    .best_l0_col      (best_l0_col[3:0]),
    .best_l1_col      (best_l1_col[3:0]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[14:12], scan_in[3], tile_scan_out[10:8], scan_in[2]}),
    .scan_out         (tile_scan_out[15:8]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[1]),
    .cur_in_l1        (cur_in_l1[1]),
    .cur_ref_l0       (cur_ref_l0[7:4]),
    .cur_ref_l1       (cur_ref_l1[7:4]),
    .fill_valid       (fill_valid[1]),
    .fill_row         (fill_row[11:6]),
    .fill_pair        (fill_pair[5:3]),
    .fill_data        (fill_data[255:0]),
    .fill_credit      (fill_credit[1]),
    .fill_credit_pair (fill_credit_pair[5:3]),
    .best_valid       (best_valid[1]),
    .best_l0_valid    (best_l0_valid[1]),
    .best_l1_valid    (best_l1_valid[1]),
    .best_l0_cost     (best_l0_cost[33:17]),
    .best_l1_cost     (best_l1_cost[33:17]),
    .best_l0_col      (best_l0_col[7:4]),
    .best_l1_col      (best_l1_col[7:4]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[22:20], scan_in[5], tile_scan_out[18:16], scan_in[4]}),
    .scan_out         (tile_scan_out[23:16]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[2]),
    .cur_in_l1        (cur_in_l1[2]),
    .cur_ref_l0       (cur_ref_l0[11:8]),
    .cur_ref_l1       (cur_ref_l1[11:8]),
    .fill_valid       (fill_valid[2]),
    .fill_row         (fill_row[17:12]),
    .fill_pair        (fill_pair[8:6]),
    .fill_data        (fill_data[511:256]),
    .fill_credit      (fill_credit[2]),
    .fill_credit_pair (fill_credit_pair[8:6]),
    .best_valid       (best_valid[2]),
    .best_l0_valid    (best_l0_valid[2]),
    .best_l1_valid    (best_l1_valid[2]),
    .best_l0_cost     (best_l0_cost[50:34]),
    .best_l1_cost     (best_l1_cost[50:34]),
    .best_l0_col      (best_l0_col[11:8]),
    .best_l1_col      (best_l1_col[11:8]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[30:28], scan_in[7], tile_scan_out[26:24], scan_in[6]}),
    .scan_out         (tile_scan_out[31:24]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[3]),
    .cur_in_l1        (cur_in_l1[3]),
    .cur_ref_l0       (cur_ref_l0[15:12]),
    .cur_ref_l1       (cur_ref_l1[15:12]),
    .fill_valid       (fill_valid[3]),
    .fill_row         (fill_row[23:18]),
    .fill_pair        (fill_pair[11:9]),
    .fill_data        (fill_data[511:256]),
    .fill_credit      (fill_credit[3]),
    .fill_credit_pair (fill_credit_pair[11:9]),
    .best_valid       (best_valid[3]),
    .best_l0_valid    (best_l0_valid[3]),
    .best_l1_valid    (best_l1_valid[3]),
    .best_l0_cost     (best_l0_cost[67:51]),
    .best_l1_cost     (best_l1_cost[67:51]),
    .best_l0_col      (best_l0_col[15:12]),
    .best_l1_col      (best_l1_col[15:12]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile4 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[38:36], scan_in[9], tile_scan_out[34:32], scan_in[8]}),
    .scan_out         (tile_scan_out[39:32]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[4]),
    .cur_in_l1        (cur_in_l1[4]),
    .cur_ref_l0       (cur_ref_l0[19:16]),
    .cur_ref_l1       (cur_ref_l1[19:16]),
    .fill_valid       (fill_valid[4]),
    .fill_row         (fill_row[29:24]),
    .fill_pair        (fill_pair[14:12]),
    .fill_data        (fill_data[255:0]),
    .fill_credit      (fill_credit[4]),
    .fill_credit_pair (fill_credit_pair[14:12]),
    .best_valid       (best_valid[4]),
    .best_l0_valid    (best_l0_valid[4]),
    .best_l1_valid    (best_l1_valid[4]),
    .best_l0_cost     (best_l0_cost[84:68]),
    .best_l1_cost     (best_l1_cost[84:68]),
    .best_l0_col      (best_l0_col[19:16]),
    .best_l1_col      (best_l1_col[19:16]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile5 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[46:44], scan_in[11], tile_scan_out[42:40], scan_in[10]}),
    .scan_out         (tile_scan_out[47:40]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[5]),
    .cur_in_l1        (cur_in_l1[5]),
    .cur_ref_l0       (cur_ref_l0[23:20]),
    .cur_ref_l1       (cur_ref_l1[23:20]),
    .fill_valid       (fill_valid[5]),
    .fill_row         (fill_row[35:30]),
    .fill_pair        (fill_pair[17:15]),
    .fill_data        (fill_data[255:0]),
    .fill_credit      (fill_credit[5]),
    .fill_credit_pair (fill_credit_pair[17:15]),
    .best_valid       (best_valid[5]),
    .best_l0_valid    (best_l0_valid[5]),
    .best_l1_valid    (best_l1_valid[5]),
    .best_l0_cost     (best_l0_cost[101:85]),
    .best_l1_cost     (best_l1_cost[101:85]),
    .best_l0_col      (best_l0_col[23:20]),
    .best_l1_col      (best_l1_col[23:20]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile6 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[54:52], scan_in[13], tile_scan_out[50:48], scan_in[12]}),
    .scan_out         (tile_scan_out[55:48]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[6]),
    .cur_in_l1        (cur_in_l1[6]),
    .cur_ref_l0       (cur_ref_l0[27:24]),
    .cur_ref_l1       (cur_ref_l1[27:24]),
    .fill_valid       (fill_valid[6]),
    .fill_row         (fill_row[41:36]),
    .fill_pair        (fill_pair[20:18]),
    .fill_data        (fill_data[511:256]),
    .fill_credit      (fill_credit[6]),
    .fill_credit_pair (fill_credit_pair[20:18]),
    .best_valid       (best_valid[6]),
    .best_l0_valid    (best_l0_valid[6]),
    .best_l1_valid    (best_l1_valid[6]),
    .best_l0_cost     (best_l0_cost[118:102]),
    .best_l1_cost     (best_l1_cost[118:102]),
    .best_l0_col      (best_l0_col[27:24]),
    .best_l1_col      (best_l1_col[27:24]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  divot_tile u_tile7 (
    .clk              (clk),
    .rst_n            (tile_rst_n),
    .scan_en          (scan_en),
    .scan_in          ({tile_scan_out[62:60], scan_in[15], tile_scan_out[58:56], scan_in[14]}),
    .scan_out         (tile_scan_out[63:56]),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0[7]),
    .cur_in_l1        (cur_in_l1[7]),
    .cur_ref_l0       (cur_ref_l0[31:28]),
    .cur_ref_l1       (cur_ref_l1[31:28]),
    .fill_valid       (fill_valid[7]),
    .fill_row         (fill_row[47:42]),
    .fill_pair        (fill_pair[23:21]),
    .fill_data        (fill_data[511:256]),
    .fill_credit      (fill_credit[7]),
    .fill_credit_pair (fill_credit_pair[23:21]),
    .best_valid       (best_valid[7]),
    .best_l0_valid    (best_l0_valid[7]),
    .best_l1_valid    (best_l1_valid[7]),
    .best_l0_cost     (best_l0_cost[135:119]),
    .best_l1_cost     (best_l1_cost[135:119]),
    .best_l0_col      (best_l0_col[31:28]),
    .best_l1_col      (best_l1_col[31:28]),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  // top chain k passes tile k/2, tile chains 4*(k%2) to 4*(k%2)+3, and the
  // spine's own segment, which is stitched after placement
  assign scan_out[0]  = tile_scan_out[3];
  assign scan_out[1]  = tile_scan_out[7];
  assign scan_out[2]  = tile_scan_out[11];
  assign scan_out[3]  = tile_scan_out[15];
  assign scan_out[4]  = tile_scan_out[19];
  assign scan_out[5]  = tile_scan_out[23];
  assign scan_out[6]  = tile_scan_out[27];
  assign scan_out[7]  = tile_scan_out[31];
  assign scan_out[8]  = tile_scan_out[35];
  assign scan_out[9]  = tile_scan_out[39];
  assign scan_out[10] = tile_scan_out[43];
  assign scan_out[11] = tile_scan_out[47];
  assign scan_out[12] = tile_scan_out[51];
  assign scan_out[13] = tile_scan_out[55];
  assign scan_out[14] = tile_scan_out[59];
  assign scan_out[15] = tile_scan_out[63];
  assign scan_out[16] = 1'b0;

  // window cache
  wire         creg_valid;
  wire         creg_write;
  wire [9:0]   creg_addr;
  wire [31:0]  creg_wdata;
  wire [31:0]  creg_rdata;
  wire         list_error;
  wire         axi_error;
  wire         commit_pending;
  wire         axi_error_clear;
  wire         cache_arvalid;
  wire         cache_rready;
  wire         cache_rowdone_ready;

  divot_wincache u_wincache (
    .clk              (clk),
    .rst              (cache_rst),
    .m_axi_arvalid    (cache_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (cache_rready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .rowdone_valid    (rowdone_valid),
    .rowdone_ready    (cache_rowdone_ready),
    .rowdone_buffer   (rowdone_buffer),
    .rowdone_tag      (rowdone_tag),
    .rowdone_rows     (rowdone_rows),
    .fill_valid       (fill_valid),
    .fill_row         (fill_row),
    .fill_pair        (fill_pair),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .fill_credit_pair (fill_credit_pair),
    .pos_valid        (pos_valid),
    .pos_block_x      (pos_block_x),
    .pos_block_y      (pos_block_y),
    .pos_pic_start    (pos_pic_start),
    .pos_ready        (pos_ready),
    .pass_accept      (pass_accept),
    .pass_slot_base   (pass_slot_base),
    .pass_in_l0       (pass_in_l0),
    .pass_in_l1       (pass_in_l1),
    .pass_ref_l0      (pass_ref_l0),
    .pass_ref_l1      (pass_ref_l1),
    .pass_leave       (pass_leave),
    .creg_valid       (creg_valid),
    .creg_write       (creg_write),
    .creg_addr        (creg_addr),
    .creg_wdata       (creg_wdata),
    .creg_rdata       (creg_rdata),
    .list_error       (list_error),
    .axi_error        (axi_error),
    .commit_pending   (commit_pending),
    .axi_error_clear  (axi_error_clear),
    .cfg_width        (width),
    .cfg_height       (height)
  );

  // memory port and row-done gates. ARVALID also follows the pin itself, because AXI
  // wants it low from the start of ARESETn, and the memory copy of the reset comes three
  // edges later.
  assign m_axi_arvalid = cache_arvalid & ~memory_rst & rst_n;
  assign m_axi_rready  = cache_rready & ~memory_rst;
  assign rowdone_ready = cache_rowdone_ready & ~south_rst;

  // merge and result queue
  wire        result_write;
  wire        result_l0_valid;
  wire        result_l1_valid;
  wire [9:0]  result_l0_mv_x;
  wire [9:0]  result_l0_mv_y;
  wire [9:0]  result_l1_mv_x;
  wire [9:0]  result_l1_mv_y;
  wire [3:0]  result_l0_ref_idx;
  wire [3:0]  result_l1_ref_idx;
  wire [16:0] result_l0_cost;
  wire [16:0] result_l1_cost;

  me_merge u_merge (
    .clk               (clk),
    .rst               (spine_rst),
    .info_write        (cur_valid & cur_first),
    .info_search_l0_x  (cur_search_l0_x),
    .info_search_l0_y  (cur_search_l0_y),
    .info_search_l1_x  (cur_search_l1_x),
    .info_search_l1_y  (cur_search_l1_y),
    .info_ref_l0       (cur_ref_l0),
    .info_ref_l1       (cur_ref_l1),
    .best_valid        (best_valid),
    .best_l0_valid     (best_l0_valid),
    .best_l1_valid     (best_l1_valid),
    .best_l0_cost      (best_l0_cost),
    .best_l1_cost      (best_l1_cost),
    .best_l0_col       (best_l0_col),
    .best_l1_col       (best_l1_col),
    .pass_leave        (pass_leave),
    .result_valid      (result_write),
    .result_l0_valid   (result_l0_valid),
    .result_l1_valid   (result_l1_valid),
    .result_l0_mv_x    (result_l0_mv_x),
    .result_l0_mv_y    (result_l0_mv_y),
    .result_l1_mv_x    (result_l1_mv_x),
    .result_l1_mv_y    (result_l1_mv_y),
    .result_l0_ref_idx (result_l0_ref_idx),
    .result_l1_ref_idx (result_l1_ref_idx),
    .result_l0_cost    (result_l0_cost),
    .result_l1_cost    (result_l1_cost)
  );

  me_result_queue u_result_queue (
    .clk              (clk),
    .rst              (east_rst),
    .write_valid      (result_write),
    .write_l0_valid   (result_l0_valid),
    .write_l1_valid   (result_l1_valid),
    .write_l0_mv_x    (result_l0_mv_x),
    .write_l0_mv_y    (result_l0_mv_y),
    .write_l1_mv_x    (result_l1_mv_x),
    .write_l1_mv_y    (result_l1_mv_y),
    .write_l0_ref_idx (result_l0_ref_idx),
    .write_l1_ref_idx (result_l1_ref_idx),
    .write_l0_cost    (result_l0_cost),
    .write_l1_cost    (result_l1_cost),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_l0_valid     (res_l0_valid),
    .res_l1_valid     (res_l1_valid),
    .res_l0_mv_x      (res_l0_mv_x),
    .res_l0_mv_y      (res_l0_mv_y),
    .res_l1_mv_x      (res_l1_mv_x),
    .res_l1_mv_y      (res_l1_mv_y),
    .res_l0_ref_idx   (res_l0_ref_idx),
    .res_l1_ref_idx   (res_l1_ref_idx),
    .res_l0_cost      (res_l0_cost),
    .res_l1_cost      (res_l1_cost),
    .result_taken     (result_taken)
  );

  // through-bus, one stage near each edge
  wire         through_valid;
  wire [511:0] through_data;
  wire         through_out_valid;

  me_through_stage u_through_west (
    .clk       (clk),
    .rst       (west_rst),
    .scan_en   (scan_en),
    .in_valid  (recon_in_valid),
    .in_data   (recon_in_data),
    .out_valid (through_valid),
    .out_data  (through_data)
  );

  me_through_stage u_through_east (
    .clk       (clk),
    .rst       (east_rst),
    .scan_en   (scan_en),
    .in_valid  (through_valid),
    .in_data   (through_data),
    .out_valid (through_out_valid),
    .out_data  (recon_out_data)
  );

  assign recon_out_valid = through_out_valid & ~east_rst;

  // register access from the fabric clock
  wire        req;
  wire        req_write;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] ack_rdata;

  me_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fabric_rst    (fabric_rst),
    .core_rst      (spine_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  me_registers u_registers (
    .clk             (clk),
    .rst             (spine_rst),
    .scan_en         (scan_en),
    .fabric_rst      (fabric_rst),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .creg_valid      (creg_valid),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_rdata      (creg_rdata),
    .list_error      (list_error),
    .axi_error       (axi_error),
    .commit_pending  (commit_pending),
    .axi_error_clear (axi_error_clear),
    .cfg_width       (width),
    .cfg_height      (height),
    .cfg_lambda      (lambda)
  );

endmodule
