module tile_compress #(
  parameter SAD_COLUMNS = 16
) (
  input  wire                      clk,
  input  wire                      scan_en,
  input  wire                      difference_valid,
  input  wire [93*SAD_COLUMNS-1:0] partial,
  input  wire [11*SAD_COLUMNS-1:0] negative,
  output reg  [12*SAD_COLUMNS-1:0] sum,
  output reg  [12*SAD_COLUMNS-1:0] carry,
  output reg  [2*SAD_COLUMNS-1:0]  spare
);

  genvar j;

  // 3:2 step on 12-bit vectors with a single bit in the empty carry position, where
  // the carry out of bit 11 is dropped because no row sum reaches 4096
  function [23:0] compress;
    input [11:0] in0;
    input [11:0] in1;
    input [11:0] in2;
    input        carry_lsb;
    reg   [10:0] majority;
    begin
      majority = (in0[10:0] & in1[10:0]) | (in0[10:0] & in2[10:0]) | (in1[10:0] & in2[10:0]);
      compress = {majority, carry_lsb, in0 ^ in1 ^ in2};
    end
  endfunction

  wire [12*SAD_COLUMNS-1:0] tree_sum;
  wire [12*SAD_COLUMNS-1:0] tree_carry;
  wire [2*SAD_COLUMNS-1:0]  tree_spare;

  generate
    for (j = 0; j < SAD_COLUMNS; j = j + 1) begin : candidate
      wire [92:0] row = partial[93*j +: 93];
      wire [10:0] sign = negative[11*j +: 11];

      // eleven rows from the first level
      wire [11:0] sum0 = {4'b0, row[7:0]};
      wire [11:0] sum1 = {4'b0, row[15:8]};
      wire [11:0] sum2 = {4'b0, row[23:16]};
      wire [11:0] sum3 = {4'b0, row[31:24]};
      wire [11:0] sum4 = {4'b0, row[39:32]};
      wire [11:0] carry0 = {3'b0, row[48:40]};
      wire [11:0] carry1 = {3'b0, row[57:49]};
      wire [11:0] carry2 = {3'b0, row[66:58]};
      wire [11:0] carry3 = {3'b0, row[75:67]};
      wire [11:0] carry4 = {3'b0, row[84:76]};
      wire [11:0] single = {4'b0, row[92:85]};

      // eleven to eight
      wire [23:0] a0 = compress(sum0, carry0, sum1, sign[0]);
      wire [23:0] a1 = compress(carry1, sum2, carry2, sign[1]);
      wire [23:0] a2 = compress(sum3, carry3, sum4, sign[2]);

      // eight to six
      wire [23:0] b0 = compress(a0[11:0], a0[23:12], a1[11:0], sign[3]);
      wire [23:0] b1 = compress(a1[23:12], a2[11:0], a2[23:12], sign[4]);

      // six to four
      wire [23:0] c0 = compress(b0[11:0], b0[23:12], b1[11:0], sign[5]);
      wire [23:0] c1 = compress(b1[23:12], carry4, single, sign[6]);

      // four to three, three to two
      wire [23:0] d0 = compress(c0[11:0], c0[23:12], c1[11:0], sign[7]);
      wire [23:0] e0 = compress(d0[11:0], d0[23:12], c1[23:12], sign[8]);

      assign tree_sum[12*j +: 12] = e0[11:0];
      assign tree_carry[12*j +: 12] = e0[23:12];

      // the last two ones' complement corrections are added in the accumulator
      assign tree_spare[2*j +: 2] = sign[10:9];
    end
  endgenerate

  wire compress_clk;

  divot_clock_gate u_gate_compress (
    .clk         (clk),
    .enable      (difference_valid),
    .test_enable (scan_en),
    .gated_clk   (compress_clk)
  );

  always @(posedge compress_clk) begin
    sum <= tree_sum;
    carry <= tree_carry;
    spare <= tree_spare;
  end

endmodule
