module divot_sync_reset (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_en,
  output wire reset_out
);

  reg stage1;
  reg stage2;

  // assertion and release both pass the two stages, so outputs that follow
  // reset_out change only at a clock edge
  always @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  // held inactive in shift so that the chains are not cleared
  assign reset_out = stage2 & ~scan_en;

endmodule
