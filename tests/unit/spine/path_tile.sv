// stand-in for the search tile: the cost is a hash of the rows and the
// reference index, and best_ leaves LATENCY edges after the input register
module divot_tile #(
  parameter SAD_COLUMNS = 16,
  parameter LATENCY     = 11
) (
  input  wire         clk,
  input  wire         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]   scan_out,
  input  wire         cur_valid,
  input  wire [127:0] cur_data,
  input  wire         cur_first,
  input  wire         cur_last,
  input  wire [7:0]   cur_block_x,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   cur_block_y,
  input  wire [3:0]   cur_slot_base,
  input  wire [9:0]   cur_search_l0_x,
  input  wire [9:0]   cur_search_l0_y,
  input  wire [9:0]   cur_search_l1_x,
  input  wire [9:0]   cur_search_l1_y,
  input  wire [9:0]   cur_pred_l0_x,
  input  wire [9:0]   cur_pred_l0_y,
  input  wire [9:0]   cur_pred_l1_x,
  input  wire [9:0]   cur_pred_l1_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         cur_in_l0,
  input  wire         cur_in_l1,
  input  wire [3:0]   cur_ref_l0,
  input  wire [3:0]   cur_ref_l1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         fill_valid,
  input  wire [5:0]   fill_row,
  input  wire [2:0]   fill_pair,
  input  wire [255:0] fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         fill_credit,
  output wire [2:0]   fill_credit_pair,
  output reg          best_valid,
  output reg          best_l0_valid,
  output reg          best_l1_valid,
  output reg  [16:0]  best_l0_cost,
  output reg  [16:0]  best_l1_cost,
  output reg  [3:0]   best_l0_col,
  output reg  [3:0]   best_l1_col,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]   cfg_width,
  input  wire [11:0]  cfg_height,
  input  wire [7:0]   cfg_lambda
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign scan_out         = 8'd0;
  assign fill_credit      = 1'b0;
  assign fill_credit_pair = 3'd0;

  reg         reset;
  reg         in_valid;
  reg [127:0] in_data;
  reg         in_first;
  reg         in_last;
  reg [7:0]   in_block_x;
  reg         in_l0;
  reg         in_l1;
  reg [3:0]   in_ref_l0;
  reg [3:0]   in_ref_l1;

  always @(posedge clk) begin
    reset      <= ~rst_n;
    in_valid   <= cur_valid & ~reset;
    in_data    <= cur_data;
    in_first   <= cur_first;
    in_last    <= cur_last;
    in_block_x <= cur_block_x;
    in_l0      <= cur_in_l0;
    in_l1      <= cur_in_l1;
    in_ref_l0  <= cur_ref_l0;
    in_ref_l1  <= cur_ref_l1;
  end

  // block fields from the first row
  reg [31:0] sum;
  reg [7:0]  block_x;
  reg        pass_l0;
  reg        pass_l1;
  reg [3:0]  ref_l0;
  reg [3:0]  ref_l1;

  wire        start     = in_valid & in_first;
  wire [31:0] row_sum   = in_data[31:0] ^ in_data[63:32] ^ in_data[95:64] ^ in_data[127:96];
  wire [31:0] new_sum   = start ? row_sum : sum + row_sum;
  wire [7:0]  use_x     = start ? in_block_x : block_x;
  wire        use_l0    = start ? in_l0 : pass_l0;
  wire        use_l1    = start ? in_l1 : pass_l1;
  wire [3:0]  use_ref0  = start ? in_ref_l0 : ref_l0;
  wire [3:0]  use_ref1  = start ? in_ref_l1 : ref_l1;

  always @(posedge clk) begin
    if (in_valid)
      sum <= new_sum;
    if (start) begin
      block_x <= in_block_x;
      pass_l0 <= in_l0;
      pass_l1 <= in_l1;
      ref_l0  <= in_ref_l0;
      ref_l1  <= in_ref_l1;
    end
  end

  // result, delayed to the fixed latency
  localparam DEPTH = LATENCY - 1;

  reg        done   [0:DEPTH-1];
  reg        done_l0[0:DEPTH-1];
  reg        done_l1[0:DEPTH-1];
  reg [16:0] cost0  [0:DEPTH-1];
  reg [16:0] cost1  [0:DEPTH-1];
  reg [3:0]  col0   [0:DEPTH-1];
  reg [3:0]  col1   [0:DEPTH-1];

  integer k;

  always @(posedge clk) begin
    done[0]    <= in_valid & in_last & ~reset;
    done_l0[0] <= use_l0;
    done_l1[0] <= use_l1;
    cost0[0]   <= ((new_sum[16:0] ^ {13'd0, use_ref0}) & 17'h00FF0) | {13'd0, use_ref0 ^ 4'h3};
    cost1[0]   <= ((new_sum[16:0] ^ {13'd0, use_ref1}) & 17'h00FF0) | {13'd0, use_ref1 ^ 4'h5};
    col0[0]    <= new_sum[3:0] ^ use_ref0;
    col1[0]    <= new_sum[7:4] ^ use_ref1 ^ use_x[3:0];
    for (k = 1; k < DEPTH; k = k + 1) begin
      done[k]    <= done[k - 1] & ~reset;
      done_l0[k] <= done_l0[k - 1];
      done_l1[k] <= done_l1[k - 1];
      cost0[k]   <= cost0[k - 1];
      cost1[k]   <= cost1[k - 1];
      col0[k]    <= col0[k - 1];
      col1[k]    <= col1[k - 1];
    end
    best_valid    <= done[DEPTH - 1] & ~reset;
    best_l0_valid <= done_l0[DEPTH - 1];
    best_l1_valid <= done_l1[DEPTH - 1];
    best_l0_cost  <= cost0[DEPTH - 1];
    best_l1_cost  <= cost1[DEPTH - 1];
    best_l0_col   <= col0[DEPTH - 1];
    best_l1_col   <= col1[DEPTH - 1];
  end

endmodule
