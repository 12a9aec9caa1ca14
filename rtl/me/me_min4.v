module me_min4 (
  input  wire [3:0]  valid,
  input  wire [67:0] cost,
  input  wire [15:0] ref_idx,
  input  wire [39:0] mv_x,
  input  wire [39:0] mv_y,
  output wire        best_valid,
  output wire [16:0] best_cost,
  output wire [3:0]  best_ref_idx,
  output wire [9:0]  best_mv_x,
  output wire [9:0]  best_mv_y
);

  // an absent tile's cost is forced to zero, because its tile never loads the
  // lane and an unknown value would make every compare unknown in simulation
  wire [16:0] cost0 = cost[16:0] & {17{valid[0]}};
  wire [16:0] cost1 = cost[33:17] & {17{valid[1]}};
  wire [16:0] cost2 = cost[50:34] & {17{valid[2]}};
  wire [16:0] cost3 = cost[67:51] & {17{valid[3]}};

  // an absent tile sorts after every present one, and equal costs go to
  // the lower reference index
  wire [21:0] key0 = {~valid[0], cost0, ref_idx[3:0]};
  wire [21:0] key1 = {~valid[1], cost1, ref_idx[7:4]};
  wire [21:0] key2 = {~valid[2], cost2, ref_idx[11:8]};
  wire [21:0] key3 = {~valid[3], cost3, ref_idx[15:12]};

  // all pairs at once
  wire le01 = key0 <= key1;
  wire le02 = key0 <= key2;
  wire le03 = key0 <= key3;
  wire le12 = key1 <= key2;
  wire le13 = key1 <= key3;
  wire le23 = key2 <= key3;

  wire pick0 = le01 & le02 & le03;
  wire pick1 = ~le01 & le12 & le13;
  wire pick2 = ~le02 & ~le12 & le23;
  wire pick3 = ~le03 & ~le13 & ~le23;

  assign best_valid = |valid;

  assign best_cost = ({17{pick0}} & cost0)
                   | ({17{pick1}} & cost1)
                   | ({17{pick2}} & cost2)
                   | ({17{pick3}} & cost3);

  assign best_ref_idx = ({4{pick0}} & ref_idx[3:0])
                      | ({4{pick1}} & ref_idx[7:4])
                      | ({4{pick2}} & ref_idx[11:8])
                      | ({4{pick3}} & ref_idx[15:12]);

  assign best_mv_x = ({10{pick0}} & mv_x[9:0])
                   | ({10{pick1}} & mv_x[19:10])
                   | ({10{pick2}} & mv_x[29:20])
                   | ({10{pick3}} & mv_x[39:30]);

  assign best_mv_y = ({10{pick0}} & mv_y[9:0])
                   | ({10{pick1}} & mv_y[19:10])
                   | ({10{pick2}} & mv_y[29:20])
                   | ({10{pick3}} & mv_y[39:30]);

endmodule
