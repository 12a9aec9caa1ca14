module tile_delay #(
  parameter WIDTH  = 128,
  parameter STAGES = 6
) (
  input  wire              clk,
  input  wire              scan_en,
  input  wire [STAGES-1:0] enable,
  input  wire [WIDTH-1:0]  data_in,
  output wire [WIDTH-1:0]  data_out
);

  genvar s;

  wire [WIDTH*(STAGES+1)-1:0] chain;

  assign chain[WIDTH-1:0] = data_in;

  generate
    for (s = 0; s < STAGES; s = s + 1) begin : stage
      wire stage_clk;

      divot_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      reg [WIDTH-1:0] value;

      always @(posedge stage_clk) begin
        value <= chain[WIDTH*s +: WIDTH];
      end

      assign chain[WIDTH*(s+1) +: WIDTH] = value;
    end
  endgenerate

  assign data_out = chain[WIDTH*STAGES +: WIDTH];

endmodule
