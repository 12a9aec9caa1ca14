module divot_wincache (
  input  wire          clk,
  input  wire          rst,

  input  wire          pos_valid,
  input  wire [7:0]    pos_block_x,
  input  wire [7:0]    pos_block_y,
  input  wire          pos_pic_start,
  output wire          pos_ready,
  input  wire          pass_accept,
  output wire [3:0]    pass_slot_base,
  output wire [7:0]    pass_in_l0,
  output wire [7:0]    pass_in_l1,
  output wire [31:0]   pass_ref_l0,
  output wire [31:0]   pass_ref_l1,
  input  wire          pass_leave,

  input  wire          creg_valid,
  input  wire          creg_write,
  input  wire [11:2]   creg_addr,
  input  wire [31:0]   creg_wdata,
  output wire [31:0]   creg_rdata,
  output wire          list_error,
  output wire          axi_error,
  output wire          commit_pending,
  input  wire          axi_error_clear,

  input  wire [7:0]    cfg_width,
  input  wire [11:0]   cfg_height,

  output wire          m_axi_arvalid,
  input  wire          m_axi_arready,
  output wire [39:0]   m_axi_araddr,
  output wire [7:0]    m_axi_arlen,
  output wire [2:0]    m_axi_arsize,
  output wire [1:0]    m_axi_arburst,
  input  wire          m_axi_rvalid,
  output wire          m_axi_rready,
  input  wire [255:0]  m_axi_rdata,
  input  wire [1:0]    m_axi_rresp,
  input  wire          m_axi_rlast,

  input  wire          rowdone_valid,
  output wire          rowdone_ready,
  input  wire [3:0]    rowdone_buffer,
  input  wire [7:0]    rowdone_tag,
  input  wire [11:0]   rowdone_rows,

  output wire [7:0]    fill_valid,
  output wire [47:0]   fill_row,
  output wire [23:0]   fill_pair,
  output wire [511:0]  fill_data,
  input  wire [7:0]    fill_credit,
  input  wire [23:0]   fill_credit_pair
);

  // picture geometry, taken at each list switch, so that a PIC_SIZE write between pictures
  // never reaches the finished picture's slots and claims
  reg  [6:0]  pairs_per_row;
  reg  [11:0] last_row;
  wire        switch_start;

  // the width is an even number of groups
  /* verilator lint_off UNUSEDSIGNAL */
  wire        width_odd = cfg_width[0];
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    if (rst) begin
      pairs_per_row <= 7'd0;
      last_row <= 12'd0;
    end else if (switch_start) begin
      pairs_per_row <= cfg_width[7:1];
      last_row <= cfg_height - 12'd1;
    end
  end

  wire [31:0] rdata_slots;
  wire [31:0] rdata_score;
  wire [31:0] rdata_base;

  assign creg_rdata = rdata_slots | rdata_score | rdata_base;

  // row scoreboard
  wire        update_valid;
  wire [3:0]  update_buffer;
  wire [7:0]  update_tag;
  wire        restore_valid;
  wire [3:0]  restore_buffer;
  wire [7:0]  restore_tag;
  wire [31:0] tile_buffer;
  wire [63:0] tile_tag;
  wire [7:0]  tile_complete;
  wire [71:0] need_ty;
  wire [7:0]  release_hit;
  wire [7:0]  score_change;

  wc_scoreboard u_scoreboard (
    .clk            (clk),
    .rst            (rst),
    .rowdone_valid  (rowdone_valid),
    .rowdone_ready  (rowdone_ready),
    .rowdone_buffer (rowdone_buffer),
    .rowdone_tag    (rowdone_tag),
    .rowdone_rows   (rowdone_rows),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (rdata_score),
    .update_valid   (update_valid),
    .update_buffer  (update_buffer),
    .update_tag     (update_tag),
    .restore_valid  (restore_valid),
    .restore_buffer (restore_buffer),
    .restore_tag    (restore_tag),
    .last_row       (last_row),
    .tile_buffer    (tile_buffer),
    .tile_tag       (tile_tag),
    .tile_complete  (tile_complete),
    .need_ty        (need_ty),
    .release_hit    (release_hit),
    .score_change   (score_change)
  );

  // slot map and lists
  wire        commit_ready;
  wire        switch_done;
  wire [7:0]  tile_searching;

  wc_slot_map u_slot_map (
    .clk            (clk),
    .rst            (rst),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (rdata_slots),
    .list_error     (list_error),
    .commit_pending (commit_pending),
    .commit_ready   (commit_ready),
    .switch_start   (switch_start),
    .switch_done    (switch_done),
    .update_valid   (update_valid),
    .update_buffer  (update_buffer),
    .update_tag     (update_tag),
    .restore_valid  (restore_valid),
    .restore_buffer (restore_buffer),
    .restore_tag    (restore_tag),
    .tile_searching (tile_searching),
    .tile_buffer    (tile_buffer),
    .tile_tag       (tile_tag),
    .tile_complete  (tile_complete),
    .tile_in_l0     (pass_in_l0),
    .tile_in_l1     (pass_in_l1),
    .tile_ref_l0    (pass_ref_l0),
    .tile_ref_l1    (pass_ref_l1)
  );

  // block position, window and passes in flight
  wire [7:0]  tile_ready;
  wire [7:0]  tile_ready_next;
  wire        drained;
  wire        hold;
  wire [7:0]  win_by;
  wire [6:0]  win_qlo;
  wire [2:0]  win_slot0;
  wire [7:0]  win_need;
  wire [55:0] win_expect;
  wire        win_move;
  wire [7:0]  next_by;
  wire [7:0]  next_need;
  wire [55:0] next_expect;
  wire [7:0]  busy;

  wc_pass_track u_pass_track (
    .clk            (clk),
    .rst            (rst),
    .pos_valid      (pos_valid),
    .pos_block_x    (pos_block_x),
    .pos_block_y    (pos_block_y),
    .pos_pic_start  (pos_pic_start),
    .pos_ready      (pos_ready),
    .pass_accept    (pass_accept),
    .pass_leave     (pass_leave),
    .pass_slot_base (pass_slot_base),
    .pairs_per_row  (pairs_per_row),
    .tile_searching (tile_searching),
    .tile_ready     (tile_ready),
    .tile_ready_next (tile_ready_next),
    .commit_ready   (commit_ready),
    .drained        (drained),
    .switch_start   (switch_start),
    .switch_done    (switch_done),
    .hold           (hold),
    .win_by         (win_by),
    .win_qlo        (win_qlo),
    .win_slot0      (win_slot0),
    .win_need       (win_need),
    .win_expect     (win_expect),
    .win_move       (win_move),
    .next_by        (next_by),
    .next_need      (next_need),
    .next_expect    (next_expect),
    .busy           (busy)
  );

  // prefetch: one claim cursor for the window, one lane per tile
  wire [7:0]  credit_valid;
  wire [23:0] credit_pair;
  wire [7:0]  req_valid;
  wire [47:0] req_deadline;
  wire [71:0] req_ty;
  wire [23:0] req_slot;
  wire [6:0]  issue_q;
  wire [7:0]  outstanding;
  wire        issue;
  wire [2:0]  winner;

  wc_prefetch u_prefetch (
    .clk            (clk),
    .rst            (rst),
    .clear          (switch_done),
    .searching      (tile_searching),
    .hold           (hold),
    .pairs_per_row  (pairs_per_row),
    .last_tile_row  (last_row[11:3]),
    .win_by         (win_by),
    .win_qlo        (win_qlo),
    .win_slot0      (win_slot0),
    .win_need       (win_need),
    .win_expect     (win_expect),
    .win_move       (win_move),
    .next_by        (next_by),
    .next_need      (next_need),
    .next_expect    (next_expect),
    .busy           (busy),
    .release_hit    (release_hit),
    .score_change   (score_change),
    .need_ty        (need_ty),
    .req_valid      (req_valid),
    .req_deadline   (req_deadline),
    .req_ty         (req_ty),
    .req_slot       (req_slot),
    .issue_q        (issue_q),
    .issue_tile     (winner),
    .issue          (issue),
    .credit         (credit_valid),
    .credit_pair    (credit_pair),
    .tile_ready     (tile_ready),
    .tile_ready_next (tile_ready_next),
    .outstanding    (outstanding)
  );

  // earliest deadline, checked at the grant against the tile's present request
  wire        winner_valid;
  wire        tag_room;
  wire        ar_room;

  wc_arbiter u_arbiter (
    .clk            (clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_deadline   (req_deadline),
    .grant          (issue),
    .winner_valid   (winner_valid),
    .winner         (winner)
  );

  assign issue = winner_valid & req_valid[winner] & tag_room & ar_room;

  wire [3:0]  issue_buffer = tile_buffer[4*winner +: 4];
  wire [8:0]  issue_ty = req_ty[9*winner +: 9];
  wire [2:0]  issue_slot = req_slot[3*winner +: 3];

  // read address channel
  wc_ar_channel u_ar_channel (
    .clk            (clk),
    .rst            (rst),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (rdata_base),
    .pairs_per_row  (pairs_per_row),
    .issue          (issue),
    .issue_buffer   (issue_buffer),
    .issue_ty       (issue_ty),
    .issue_q        (issue_q),
    .room           (ar_room),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst)
  );

  // tag queue: one entry per burst in flight, in request order
  wire        head_valid;
  wire [2:0]  head_tile;
  wire [2:0]  head_pair;
  wire [2:0]  head_row;
  wire        head_pop;
  wire        tag_empty;

  wc_tag_queue #(
    .DEPTH (24)
  ) u_tag_queue (
    .clk            (clk),
    .rst            (rst),
    .push           (issue),
    .push_tile      (winner),
    .push_pair      (issue_slot),
    .push_row       (issue_ty[2:0]),
    .pop            (head_pop),
    .head_valid     (head_valid),
    .head_tile      (head_tile),
    .head_pair      (head_pair),
    .head_row       (head_row),
    .room           (tag_room),
    .empty          (tag_empty)
  );

  // read data, refill distribution and landing credits
  wire        fill_idle;

  wc_fill u_fill (
    .clk             (clk),
    .rst             (rst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .head_valid      (head_valid),
    .head_tile       (head_tile),
    .head_pair       (head_pair),
    .head_row        (head_row),
    .head_pop        (head_pop),
    .credit_valid    (fill_credit),
    .credit_pair     (fill_credit_pair),
    .credit_valid_q  (credit_valid),
    .credit_pair_q   (credit_pair),
    .fill_valid      (fill_valid),
    .fill_row        (fill_row),
    .fill_pair       (fill_pair),
    .fill_data       (fill_data),
    .axi_error_clear (axi_error_clear),
    .axi_error       (axi_error),
    .idle            (fill_idle)
  );

  assign drained = tag_empty & fill_idle & ~|outstanding;

endmodule
