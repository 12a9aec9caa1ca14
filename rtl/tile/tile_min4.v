module tile_min4 (
  input  wire [16:0] cost0,
  input  wire [16:0] cost1,
  input  wire [16:0] cost2,
  input  wire [16:0] cost3,
  output wire [16:0] cost,
  output wire [1:0]  index
);

  // two levels of pairs, ties to the lower index
  wire        low_second = cost1 < cost0;
  wire        high_second = cost3 < cost2;
  wire [16:0] low_cost = low_second ? cost1 : cost0;
  wire [16:0] high_cost = high_second ? cost3 : cost2;
  wire        take_high = high_cost < low_cost;

  assign cost = take_high ? high_cost : low_cost;
  assign index = {take_high, take_high ? high_second : low_second};

endmodule
