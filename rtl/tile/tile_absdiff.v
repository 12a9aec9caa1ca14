module tile_absdiff #(
  parameter SAD_COLUMNS = 16
) (
  input  wire                          clk,
  input  wire                          scan_en,
  input  wire                          aligned_valid,
  input  wire [8*(SAD_COLUMNS+15)-1:0] aligned,
  input  wire [127:0]                  current,
  output reg  [93*SAD_COLUMNS-1:0]     partial,
  output reg  [11*SAD_COLUMNS-1:0]     negative
);

  genvar j;
  genvar k;

  wire [93*SAD_COLUMNS-1:0] level;
  wire [11*SAD_COLUMNS-1:0] late_sign;

  generate
    for (j = 0; j < SAD_COLUMNS; j = j + 1) begin : candidate
      wire [127:0] magnitude;
      wire [15:0]  sign;

      // a negative difference is kept as its ones' complement, and its missing one
      // is added back as a single bit in the compression
      for (k = 0; k < 16; k = k + 1) begin : pixel
        wire [8:0] delta = {1'b0, current[8*k +: 8]} - {1'b0, aligned[8*(j+k) +: 8]};

        assign magnitude[8*k +: 8] = delta[7:0] ^ {8{delta[8]}};
        assign sign[k] = delta[8];
      end

      // first 3:2 level on pixels 0 to 14, sums in bits 0 to 39, carries in 40 to 84
      for (k = 0; k < 5; k = k + 1) begin : first
        wire [7:0] in0 = magnitude[24*k +: 8];
        wire [7:0] in1 = magnitude[24*k+8 +: 8];
        wire [7:0] in2 = magnitude[24*k+16 +: 8];

        assign level[93*j+8*k +: 8] = in0 ^ in1 ^ in2;
        assign level[93*j+40+9*k +: 9] = {(in0 & in1) | (in0 & in2) | (in1 & in2), sign[k]};
      end

      assign level[93*j+85 +: 8] = magnitude[127:120];
      assign late_sign[11*j +: 11] = sign[15:5];
    end
  endgenerate

  wire difference_clk;

  divot_clock_gate u_gate_difference (
    .clk         (clk),
    .enable      (aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always @(posedge difference_clk) begin
    partial <= level;
    negative <= late_sign;
  end

endmodule
