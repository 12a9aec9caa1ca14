module me_reset_copy (
  input  wire clk,
  input  wire scan_en,
  input  wire reset_in,
  output wire reset_out
);

  reg copy;

  always @(posedge clk) begin
    copy <= reset_in;
  end

  // held inactive in shift, as the synchronizer's own output is
  assign reset_out = copy & ~scan_en;

endmodule
