module tile_select #(
  parameter SAD_COLUMNS = 16,
  parameter COLUMN_BITS = 4
) (
  input  wire                      clk,
  input  wire                      scan_en,
  input  wire                      pass_done,
  input  wire                      select_done,
  input  wire [17*SAD_COLUMNS-1:0] cost,
  output reg  [16:0]               best_cost,
  output reg  [COLUMN_BITS-1:0]    best_col
);

  localparam GROUPS = (SAD_COLUMNS + 3) / 4;

  genvar g;

  wire [17*4*GROUPS-1:0] padded;
  wire [17*4-1:0]        group_cost;
  wire [2*4-1:0]         group_index;

  // candidates beyond SAD_COLUMNS read as the largest cost, which no real cost reaches
  generate
    if (4 * GROUPS > SAD_COLUMNS) begin : partial
      assign padded = {{17*(4*GROUPS-SAD_COLUMNS){1'b1}}, cost};
    end else begin : full
      assign padded = cost;
    end
    for (g = 0; g < GROUPS; g = g + 1) begin : group
      tile_min4 u_min (
        .cost0 (padded[68*g +: 17]),
        .cost1 (padded[68*g+17 +: 17]),
        .cost2 (padded[68*g+34 +: 17]),
        .cost3 (padded[68*g+51 +: 17]),
        .cost  (group_cost[17*g +: 17]),
        .index (group_index[2*g +: 2])
      );
    end
    for (g = GROUPS; g < 4; g = g + 1) begin : missing
      assign group_cost[17*g +: 17] = {17{1'b1}};
      assign group_index[2*g +: 2] = 2'd0;
    end
  endgenerate

  // first cycle: best of each group of four
  wire first_clk;

  divot_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (pass_done),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  reg [17*4-1:0] first_cost;
  reg [2*4-1:0]  first_index;

  always @(posedge first_clk) begin
    first_cost <= group_cost;
    first_index <= group_index;
  end

  // second cycle: best of the groups
  wire [16:0] final_cost;
  wire [1:0]  final_group;

  tile_min4 u_final (
    .cost0 (first_cost[16:0]),
    .cost1 (first_cost[33:17]),
    .cost2 (first_cost[50:34]),
    .cost3 (first_cost[67:51]),
    .cost  (final_cost),
    .index (final_group)
  );

  // bit 3 goes unused when SAD_COLUMNS is 8
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] final_col = {final_group, first_index[2*final_group +: 2]};
  /* verilator lint_on UNUSEDSIGNAL */

  wire second_clk;

  divot_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (select_done),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge second_clk) begin
    best_cost <= final_cost;
    best_col <= final_col[COLUMN_BITS-1:0];
  end

endmodule
