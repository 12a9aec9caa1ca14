module tile_align #(
  parameter PIXELS = 31
) (
  input  wire                clk,
  input  wire                scan_en,
  input  wire                group_valid,
  input  wire [383:0]        group_data,
  input  wire [2:0]          group_left,
  input  wire [2:0]          group_right,
  input  wire [3:0]          group_offset,
  output reg  [8*PIXELS-1:0] aligned
);

  genvar n;

  // a group left of the picture repeats pixel 0 of column 0 and one right of it
  // the last pixel of the last column, and that column is what was read for it
  wire [383:0] replicated;

  generate
    for (n = 0; n < 3; n = n + 1) begin : group
      wire [127:0] data = group_data[128*n +: 128];

      assign replicated[128*n +: 128] = group_left[n] ? {16{data[7:0]}} : (group_right[n] ? {16{data[127:120]}} : data);
    end
  endgenerate

  // 48 to PIXELS pixel alignment, of which only the low PIXELS pixels are kept
  /* verilator lint_off UNUSEDSIGNAL */
  wire [383:0] shifted = replicated >> {group_offset, 3'b000};
  /* verilator lint_on UNUSEDSIGNAL */

  wire aligned_clk;

  divot_clock_gate u_gate_aligned (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always @(posedge aligned_clk) begin
    aligned <= shifted[8*PIXELS-1:0];
  end

endmodule
