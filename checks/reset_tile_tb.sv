`timescale 1ps / 1ps

module reset_tile_tb;

  localparam int PERIOD = 709;
  localparam int AFTER = 256;

  // reset length in clock cycles; shorter than the specification's only to
  // show that the check fails
  int reset_cycles = 32;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  wire [7:0] scan_out;
  wire fill_credit;
  wire [2:0] fill_credit_pair;
  wire best_valid;
  wire best_l0_valid;
  wire best_l1_valid;
  wire [16:0] best_l0_cost;
  wire [16:0] best_l1_cost;
  wire [3:0] best_l0_col;
  wire [3:0] best_l1_col;

  divot_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .cur_valid(1'b0),
    .cur_data(128'd0),
    .cur_first(1'b0),
    .cur_last(1'b0),
    .cur_block_x(8'd0),
    .cur_block_y(8'd0),
    .cur_slot_base(4'd0),
    .cur_search_l0_x(10'd0),
    .cur_search_l0_y(10'd0),
    .cur_search_l1_x(10'd0),
    .cur_search_l1_y(10'd0),
    .cur_pred_l0_x(10'd0),
    .cur_pred_l0_y(10'd0),
    .cur_pred_l1_x(10'd0),
    .cur_pred_l1_y(10'd0),
    .cur_in_l0(1'b0),
    .cur_in_l1(1'b0),
    .cur_ref_l0(4'd0),
    .cur_ref_l1(4'd0),
    .fill_valid(1'b0),
    .fill_row(6'd0),
    .fill_pair(3'd0),
    .fill_data(256'd0),
    .fill_credit(fill_credit),
    .fill_credit_pair(fill_credit_pair),
    .best_valid(best_valid),
    .best_l0_valid(best_l0_valid),
    .best_l1_valid(best_l1_valid),
    .best_l0_cost(best_l0_cost),
    .best_l1_cost(best_l1_cost),
    .best_l0_col(best_l0_col),
    .best_l1_col(best_l1_col),
    .cfg_width(8'd16),
    .cfg_height(12'd64),
    .cfg_lambda(8'd4)
  );

  always #(PERIOD / 2) clk = ~clk;

  // control outputs, sampled between edges; best_l0_valid and best_l1_valid
  // are fields of a result and count only with best_valid
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({fill_credit, best_valid})) begin
        if (unknown < 10)
          $display("%0t ps: fill_credit %b best_valid %b", $time, fill_credit, best_valid);
        unknown++;
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    rst_n = (reset_cycles == 0);

    // the registered reset takes effect within a few edges of the pin
    repeat (reset_cycles > 4 ? 4 : reset_cycles) @(posedge clk);
    checking = 1'b1;
    repeat (reset_cycles > 4 ? reset_cycles - 4 : 0) @(posedge clk);
    rst_n = 1'b1;
    repeat (AFTER) @(posedge clk);

    $display("FIGURE reset_tile_samples %0d", samples);
    $display("FIGURE reset_tile_unknown %0d", unknown);
    if (unknown != 0 || samples == 0)
      $fatal(1, "FAIL reset divot_tile: a control output is unknown in %0d of %0d cycles", unknown, samples);
    $display("PASS reset divot_tile");
    $finish;
  end

endmodule
