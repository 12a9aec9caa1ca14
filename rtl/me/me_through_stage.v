module me_through_stage (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  output reg          out_valid,
  output reg  [511:0] out_data
);

  wire data_clk;

  // data loads only with a valid beat and is held in between
  divot_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // the valid bit runs on the free clock, so a lone beat still leaves
  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
