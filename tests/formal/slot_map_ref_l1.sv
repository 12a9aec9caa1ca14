module slot_map_ref_l1 #(
  parameter integer GUARDED = 1
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          creg_valid,
  input  wire          creg_write,
  input  wire [11:2]   creg_addr,
  input  wire [31:0]   creg_wdata,
  input  wire          switch_start,
  input  wire          update_valid,
  input  wire [3:0]    update_buffer,
  input  wire [7:0]    update_tag,
  input  wire          restore_valid,
  input  wire [3:0]    restore_buffer,
  input  wire [7:0]    restore_tag
);

  // reset path as in divot_me
  wire core_rst;
  wire rst;

  divot_sync_reset u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_en    (1'b0),
    .reset_out  (core_rst)
  );

  me_reset_copy u_reset_cache (
    .clk       (clk),
    .scan_en   (1'b0),
    .reset_in  (core_rst),
    .reset_out (rst)
  );

  // rtl copy
  wire [31:0] creg_rdata;
  wire        list_error;
  wire        commit_pending;
  wire        commit_ready;
  wire        switch_done;
  wire [7:0]  tile_searching;
  wire [31:0] tile_buffer;
  wire [63:0] tile_tag;
  wire [7:0]  tile_complete;
  wire [7:0]  tile_in_l0;
  wire [7:0]  tile_in_l1;
  wire [31:0] tile_ref_l0;
  wire [31:0] tile_ref_l1;

  wc_slot_map u_rtl (
    .clk            (clk),
    .rst            (rst),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (creg_rdata),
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
    .tile_in_l0     (tile_in_l0),
    .tile_in_l1     (tile_in_l1),
    .tile_ref_l0    (tile_ref_l0),
    .tile_ref_l1    (tile_ref_l1)
  );

  // mutant copy
  wire [31:0] mutant_creg_rdata;
  wire        mutant_list_error;
  wire        mutant_commit_pending;
  wire        mutant_commit_ready;
  wire        mutant_switch_done;
  wire [7:0]  mutant_tile_searching;
  wire [31:0] mutant_tile_buffer;
  wire [63:0] mutant_tile_tag;
  wire [7:0]  mutant_tile_complete;
  wire [7:0]  mutant_tile_in_l0;
  wire [7:0]  mutant_tile_in_l1;
  wire [31:0] mutant_tile_ref_l0;
  wire [31:0] mutant_tile_ref_l1;

  wc_slot_map_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (mutant_creg_rdata),
    .list_error     (mutant_list_error),
    .commit_pending (mutant_commit_pending),
    .commit_ready   (mutant_commit_ready),
    .switch_start   (switch_start),
    .switch_done    (mutant_switch_done),
    .update_valid   (update_valid),
    .update_buffer  (update_buffer),
    .update_tag     (update_tag),
    .restore_valid  (restore_valid),
    .restore_buffer (restore_buffer),
    .restore_tag    (restore_tag),
    .tile_searching (mutant_tile_searching),
    .tile_buffer    (mutant_tile_buffer),
    .tile_tag       (mutant_tile_tag),
    .tile_complete  (mutant_tile_complete),
    .tile_in_l0     (mutant_tile_in_l0),
    .tile_in_l1     (mutant_tile_in_l1),
    .tile_ref_l0    (mutant_tile_ref_l0),
    .tile_ref_l1    (mutant_tile_ref_l1)
  );

  // power-up reset
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);

  // The two copies start in unrelated states, so they are compared only from
  // the first edge at which the cache's reset copy is high.
  reg reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // outputs
  integer t;

  always @(*) begin
    if (reset_seen) begin
      assert (mutant_creg_rdata == creg_rdata);
      assert (mutant_list_error == list_error);
      assert (mutant_commit_pending == commit_pending);
      assert (mutant_commit_ready == commit_ready);
      assert (mutant_switch_done == switch_done);
      assert (mutant_tile_searching == tile_searching);
      assert (mutant_tile_buffer == tile_buffer);
      assert (mutant_tile_tag == tile_tag);
      assert (mutant_tile_complete == tile_complete);
      assert (mutant_tile_in_l0 == tile_in_l0);
      assert (mutant_tile_in_l1 == tile_in_l1);
      assert (mutant_tile_ref_l0 == tile_ref_l0);
      for (t = 0; t < 8; t = t + 1)
        if (tile_in_l1[t] || !GUARDED)
          assert (mutant_tile_ref_l1[4*t +: 4] == tile_ref_l1[4*t +: 4]);
    end
  end

  // Lemmas for the induction. Every register is equal in both copies, except
  // the L1 reference index of a tile outside L1.
  integer i;

  always @(*) begin
    if (reset_seen) begin
      assert (u_mutant.len0 == u_rtl.len0);
      assert (u_mutant.len1 == u_rtl.len1);
      assert (u_mutant.commit_bit == u_rtl.commit_bit);
      assert (u_mutant.checking == u_rtl.checking);
      assert (u_mutant.check_ok == u_rtl.check_ok);
      assert (u_mutant.check_error == u_rtl.check_error);
      assert (u_mutant.check_index == u_rtl.check_index);
      assert (u_mutant.error_bit == u_rtl.error_bit);
      assert (u_mutant.dist_valid == u_rtl.dist_valid);
      assert (u_mutant.dist_complete == u_rtl.dist_complete);
      assert (u_mutant.dist_in_l0 == u_rtl.dist_in_l0);
      assert (u_mutant.dist_in_l1 == u_rtl.dist_in_l1);
      assert (u_mutant.dist_count == u_rtl.dist_count);
      assert (u_mutant.valid == u_rtl.valid);
      assert (u_mutant.complete == u_rtl.complete);
      assert (u_mutant.in_l0 == u_rtl.in_l0);
      assert (u_mutant.in_l1 == u_rtl.in_l1);
      assert (u_mutant.switch_state == u_rtl.switch_state);
      assert (u_mutant.assign_index == u_rtl.assign_index);
      assert (u_mutant.taken == u_rtl.taken);
      assert (u_mutant.placed == u_rtl.placed);
      assert (u_mutant.fresh == u_rtl.fresh);
      for (i = 0; i < 8; i = i + 1) begin
        assert (u_mutant.l0_buffer[i] == u_rtl.l0_buffer[i]);
        assert (u_mutant.l0_tag[i] == u_rtl.l0_tag[i]);
        assert (u_mutant.l0_layer[i] == u_rtl.l0_layer[i]);
        assert (u_mutant.l0_complete[i] == u_rtl.l0_complete[i]);
        assert (u_mutant.l1_buffer[i] == u_rtl.l1_buffer[i]);
        assert (u_mutant.l1_tag[i] == u_rtl.l1_tag[i]);
        assert (u_mutant.l1_layer[i] == u_rtl.l1_layer[i]);
        assert (u_mutant.l1_complete[i] == u_rtl.l1_complete[i]);
        assert (u_mutant.dist_buffer[i] == u_rtl.dist_buffer[i]);
        assert (u_mutant.dist_tag[i] == u_rtl.dist_tag[i]);
        assert (u_mutant.dist_layer[i] == u_rtl.dist_layer[i]);
        assert (u_mutant.dist_ref_l0[i] == u_rtl.dist_ref_l0[i]);
        assert (u_mutant.dist_ref_l1[i] == u_rtl.dist_ref_l1[i]);
        assert (u_mutant.buffer[i] == u_rtl.buffer[i]);
        assert (u_mutant.tag[i] == u_rtl.tag[i]);
        assert (u_mutant.layer[i] == u_rtl.layer[i]);
        assert (u_mutant.ref_l0[i] == u_rtl.ref_l0[i]);
        assert (u_mutant.older[i] == u_rtl.older[i]);
        assert (u_mutant.tile_dist[i] == u_rtl.tile_dist[i]);
        if (u_rtl.in_l1[i] || !GUARDED)
          assert (u_mutant.ref_l1[i] == u_rtl.ref_l1[i]);
      end
    end
  end

endmodule
