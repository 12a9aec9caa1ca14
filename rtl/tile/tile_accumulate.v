module tile_accumulate #(
  parameter SAD_COLUMNS = 16
) (
  input  wire                      clk,
  input  wire                      scan_en,
  input  wire                      row_valid,
  input  wire                      row_first,
  input  wire [12*SAD_COLUMNS-1:0] sum,
  input  wire [12*SAD_COLUMNS-1:0] carry,
  input  wire [2*SAD_COLUMNS-1:0]  spare,
  input  wire [14*SAD_COLUMNS-1:0] rate,
  output wire [17*SAD_COLUMNS-1:0] cost
);

  genvar j;

  wire accumulate_clk;

  divot_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  generate
    for (j = 0; j < SAD_COLUMNS; j = j + 1) begin : candidate
      reg  [16:0] total;

      // the first row starts from the candidate's rate term
      wire [16:0] base = row_first ? {3'b000, rate[14*j +: 14]} : total;
      wire [16:0] row_sum = {5'b0, sum[12*j +: 12]};
      wire [16:0] row_carry = {5'b0, carry[12*j +: 12]};

      // the two spare bits go into the free carry position and in as carry, and
      // bit 0 of the adder only forms that carry
      wire [16:0] partial = base ^ row_sum ^ row_carry;
      wire [15:0] majority = (base[15:0] & row_sum[15:0]) | (base[15:0] & row_carry[15:0]) | (row_sum[15:0] & row_carry[15:0]);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [17:0] next = {partial, 1'b1} + {majority, spare[2*j], spare[2*j+1]};
      /* verilator lint_on UNUSEDSIGNAL */

      always @(posedge accumulate_clk) begin
        total <= next[17:1];
      end

      assign cost[17*j +: 17] = total;
    end
  endgenerate

endmodule
