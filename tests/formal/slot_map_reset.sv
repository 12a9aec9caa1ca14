// Proof for mutant 95 of the sign-off mutation check: tile 3's L1 reference
// index (ref_l1[3]) is also written at switch time while the slot map is in
// reset. mutant_source.py adds only that one assignment, and nothing in
// wc_slot_map reads ref_l1 but the output tile_ref_l1, so the mutant differs
// from wc_slot_map at a port only if ref_l1[3] is not 0, its reset value,
// when the reset ends. This proves that it is always 0 there, for every core
// reset that Divot-ME interface, Resets, allows (rst_n held low for at least
// 32 clk cycles), from any start state and under any inputs. From then on both
// versions step alike.
//
// The reset reaches the slot map as in divot_me: through the core reset
// synchronizer and the cache's copy.
module slot_map_reset #(
  parameter integer MIN_RESET_CLK = 32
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

  wire [31:0] tile_ref_l1;

  wc_slot_map u_mut (
    .clk            (clk),
    .rst            (rst),
    .creg_valid     (creg_valid),
    .creg_write     (creg_write),
    .creg_addr      (creg_addr),
    .creg_wdata     (creg_wdata),
    .creg_rdata     (),
    .list_error     (),
    .commit_pending (),
    .commit_ready   (),
    .switch_start   (switch_start),
    .switch_done    (),
    .update_valid   (update_valid),
    .update_buffer  (update_buffer),
    .update_tag     (update_tag),
    .restore_valid  (restore_valid),
    .restore_buffer (restore_buffer),
    .restore_tag    (restore_tag),
    .tile_searching (),
    .tile_buffer    (),
    .tile_tag       (),
    .tile_complete  (),
    .tile_in_l0     (),
    .tile_in_l1     (),
    .tile_ref_l0    (),
    .tile_ref_l1    (tile_ref_l1)
  );

  // the environment: rst_n starts low (power-up) and rises only after
  // MIN_RESET_CLK edges low
  reg [7:0] low_edges = 8'd0;
  reg       rst_n_q = 1'b0;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    if (rst_n)
      low_edges <= 8'd0;
    else if (low_edges != 8'hff)
      low_edges <= low_edges + 8'd1;
  end

  always @(*) begin
    if (rst_n && !rst_n_q)
      assume (low_edges >= MIN_RESET_CLK);
  end

  // judged once the synchronizer and the copy hold the power-up reset (their
  // start state is arbitrary), at the first edge of every reset's end
  reg [2:0] edges = 3'd0;
  reg       rst_q = 1'b0;

  always @(posedge clk) begin
    rst_q <= rst;
    if (edges != 3'd7)
      edges <= edges + 3'd1;
  end

  always @(*) begin
    if ((edges == 3'd7) && rst_q && !rst)
      assert (tile_ref_l1[15:12] == 4'd0);
  end

endmodule
