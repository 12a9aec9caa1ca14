module wc_arbiter (
  input  wire          clk,
  input  wire          rst,
  input  wire [7:0]    req_valid,
  input  wire [47:0]   req_deadline,
  input  wire          grant,
  output wire          winner_valid,
  output reg  [2:0]    winner
);

  // first level: pairs of tiles, the odd tile only on a strictly earlier deadline
  reg  [3:0]  l1_valid;
  reg  [23:0] l1_deadline;
  reg  [11:0] l1_index;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_level1
      wire [5:0] even_deadline = req_deadline[12*i+5:12*i];
      wire [5:0] odd_deadline = req_deadline[12*i+11:12*i+6];
      wire       pick_odd = req_valid[2*i+1] & (~req_valid[2*i] | (odd_deadline < even_deadline));
      always @(posedge clk) begin
        if (rst) begin
          l1_valid[i] <= 1'b0;
          l1_deadline[6*i+5:6*i] <= 6'd0;
          l1_index[3*i+2:3*i] <= 3'd0;
        end else begin
          l1_valid[i] <= req_valid[2*i] | req_valid[2*i+1];
          l1_deadline[6*i+5:6*i] <= pick_odd ? odd_deadline : even_deadline;
          l1_index[3*i+2:3*i] <= {i[1:0], pick_odd};
        end
      end
    end
  endgenerate

  // second level
  reg  [1:0]  l2_valid;
  reg  [11:0] l2_deadline;
  reg  [5:0]  l2_index;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_level2
      wire [5:0] even_deadline = l1_deadline[12*i+5:12*i];
      wire [5:0] odd_deadline = l1_deadline[12*i+11:12*i+6];
      wire       pick_odd = l1_valid[2*i+1] & (~l1_valid[2*i] | (odd_deadline < even_deadline));
      always @(posedge clk) begin
        if (rst) begin
          l2_valid[i] <= 1'b0;
          l2_deadline[6*i+5:6*i] <= 6'd0;
          l2_index[3*i+2:3*i] <= 3'd0;
        end else begin
          l2_valid[i] <= l1_valid[2*i] | l1_valid[2*i+1];
          l2_deadline[6*i+5:6*i] <= pick_odd ? odd_deadline : even_deadline;
          l2_index[3*i+2:3*i] <= pick_odd ? l1_index[6*i+5:6*i+3] : l1_index[6*i+2:6*i];
        end
      end
    end
  endgenerate

  // last level
  reg         tree_valid;
  wire        pick_upper = l2_valid[1] & (~l2_valid[0] | (l2_deadline[11:6] < l2_deadline[5:0]));

  always @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      winner <= 3'd0;
    end else begin
      tree_valid <= l2_valid[0] | l2_valid[1];
      winner <= pick_upper ? l2_index[5:3] : l2_index[2:0];
    end
  end

  // The tree's winner is three edges old, and a granted lane already asks for its next
  // burst. A tile therefore sits out the three grants after its own, until its new request
  // has been compared, or it takes several bursts in a row and its landing buffer overflows.
  reg  [7:0]  granted_1;
  reg  [7:0]  granted_2;
  reg  [7:0]  granted_3;
  wire [7:0]  grant_onehot = {7'd0, grant} << winner;
  wire [7:0]  resting = granted_1 | granted_2 | granted_3;

  always @(posedge clk) begin
    if (rst) begin
      granted_1 <= 8'd0;
      granted_2 <= 8'd0;
      granted_3 <= 8'd0;
    end else begin
      granted_1 <= grant_onehot;
      granted_2 <= granted_1;
      granted_3 <= granted_2;
    end
  end

  assign winner_valid = tree_valid & ~resting[winner];

endmodule
