module divot_tile #(
  parameter SAD_COLUMNS = 16
) (
  input  wire                                clk,
  input  wire                                rst_n,
  input  wire                                scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]                          scan_out,
  input  wire                                cur_valid,
  input  wire [127:0]                        cur_data,
  input  wire                                cur_first,
  input  wire                                cur_last,
  input  wire [7:0]                          cur_block_x,
  input  wire [7:0]                          cur_block_y,
  input  wire [3:0]                          cur_slot_base,
  input  wire [9:0]                          cur_search_l0_x,
  input  wire [9:0]                          cur_search_l0_y,
  input  wire [9:0]                          cur_search_l1_x,
  input  wire [9:0]                          cur_search_l1_y,
  input  wire [9:0]                          cur_pred_l0_x,
  input  wire [9:0]                          cur_pred_l0_y,
  input  wire [9:0]                          cur_pred_l1_x,
  input  wire [9:0]                          cur_pred_l1_y,
  input  wire                                cur_in_l0,
  input  wire                                cur_in_l1,
  input  wire [3:0]                          cur_ref_l0,
  input  wire [3:0]                          cur_ref_l1,
  input  wire                                fill_valid,
  input  wire [5:0]                          fill_row,
  input  wire [2:0]                          fill_pair,
  input  wire [255:0]                        fill_data,
  output wire                                fill_credit,
  output wire [2:0]                          fill_credit_pair,
  output reg                                 best_valid,
  output reg                                 best_l0_valid,
  output reg                                 best_l1_valid,
  output wire [16:0]                         best_l0_cost,
  output wire [16:0]                         best_l1_cost,
  output wire [column_bits(SAD_COLUMNS)-1:0] best_l0_col,
  output wire [column_bits(SAD_COLUMNS)-1:0] best_l1_col,
  input  wire [7:0]                          cfg_width,
  input  wire [11:0]                         cfg_height,
  input  wire [7:0]                          cfg_lambda
);

  function integer column_bits;
    input integer count;
    integer value;
    begin
      column_bits = 0;
      for (value = count - 1; value > 0; value = value >> 1)
        column_bits = column_bits + 1;
    end
  endfunction

  localparam COLUMN_BITS = column_bits(SAD_COLUMNS);
  localparam PIXELS = SAD_COLUMNS + 15;

  assign scan_out = 8'b0;

  // reset register
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // configuration
  reg [7:0]  width;
  reg [11:0] height;
  reg [7:0]  lambda;
  reg [7:0]  width_last;
  reg [11:0] height_last;

  always @(posedge clk) begin
    width <= cfg_width;
    height <= cfg_height;
    lambda <= cfg_lambda;
    width_last <= width - 8'd1;
    height_last <= height - 12'd1;
  end

  // input register
  reg         in_valid;
  reg         in_first;
  reg         in_last;
  reg [127:0] in_data;
  reg [7:0]   in_block_x;
  reg [7:0]   in_block_y;
  reg [3:0]   in_slot_base;
  reg [9:0]   in_search_l0_x;
  reg [9:0]   in_search_l0_y;
  reg [9:0]   in_search_l1_x;
  reg [9:0]   in_search_l1_y;
  reg [9:0]   in_pred_l0_x;
  reg [9:0]   in_pred_l0_y;
  reg [9:0]   in_pred_l1_x;
  reg [9:0]   in_pred_l1_y;
  reg         in_in_l0;
  reg         in_in_l1;
  reg [3:0]   in_ref_l0;
  reg [3:0]   in_ref_l1;

  always @(posedge clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= cur_valid;
  end

  always @(posedge clk) begin
    in_first <= cur_first;
    in_last <= cur_last;
    in_data <= cur_data;
    in_block_x <= cur_block_x;
    in_block_y <= cur_block_y;
    in_slot_base <= cur_slot_base;
    in_search_l0_x <= cur_search_l0_x;
    in_search_l0_y <= cur_search_l0_y;
    in_search_l1_x <= cur_search_l1_x;
    in_search_l1_y <= cur_search_l1_y;
    in_pred_l0_x <= cur_pred_l0_x;
    in_pred_l0_y <= cur_pred_l0_y;
    in_pred_l1_x <= cur_pred_l1_x;
    in_pred_l1_y <= cur_pred_l1_y;
    in_in_l0 <= cur_in_l0;
    in_in_l1 <= cur_in_l1;
    in_ref_l0 <= cur_ref_l0;
    in_ref_l1 <= cur_ref_l1;
  end

  wire pass_start = in_valid & in_first;

  // the search runs around the list 0 center when the picture is in list 0
  wire [9:0] search_x = in_in_l0 ? in_search_l0_x : in_search_l1_x;
  wire [9:0] search_y = in_in_l0 ? in_search_l0_y : in_search_l1_y;

  // row control, stages 1 to 9
  reg [9:1] stage_valid;
  reg [8:1] stage_first;
  reg [9:1] stage_last;
  reg [9:1] stage_l0;
  reg [9:1] stage_l1;

  always @(posedge clk) begin
    if (reset)
      stage_valid <= 9'b0;
    else
      stage_valid <= {stage_valid[8:1], in_valid};
  end

  always @(posedge clk) begin
    stage_first <= {stage_first[7:1], in_first};
    stage_last <= {stage_last[8:1], in_last};
  end

  // list membership is taken from the first row and follows every row of the pass
  always @(posedge clk) begin
    if (pass_start) begin
      stage_l0[1] <= in_in_l0;
      stage_l1[1] <= in_in_l1;
    end
    stage_l0[9:2] <= stage_l0[8:1];
    stage_l1[9:2] <= stage_l1[8:1];
  end

  // window read address
  wire [3:0]  read_busy;
  wire [3:0]  read_enable;
  wire [31:0] read_word;
  wire [5:0]  read_group_bank;
  wire [2:0]  read_left;
  wire [2:0]  read_right;
  wire [3:0]  read_offset;

  tile_read_address u_address (
    .clk          (clk),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .block_x      (in_block_x),
    .block_y      (in_block_y),
    .slot_base    (in_slot_base),
    .search_x     (search_x),
    .search_y     (search_y),
    .width_last   (width_last),
    .height_last  (height_last),
    .row_valid    (stage_valid[1]),
    .row_first    (stage_first[1]),
    .window_valid (stage_valid[2]),
    .read_busy    (read_busy),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .group_bank   (read_group_bank),
    .group_left   (read_left),
    .group_right  (read_right),
    .pixel_offset (read_offset)
  );

  // landing buffer
  wire [3:0]   write_bank;
  wire [7:0]   write_word;
  wire [127:0] write_data;

  tile_landing u_landing (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .fill_valid       (fill_valid),
    .fill_row         (fill_row),
    .fill_pair        (fill_pair),
    .fill_data        (fill_data),
    .read_busy        (read_busy),
    .write_bank       (write_bank),
    .write_word       (write_word),
    .write_data       (write_data),
    .fill_credit      (fill_credit),
    .fill_credit_pair (fill_credit_pair)
  );

  // window banks
  wire [383:0] group_data;
  wire [2:0]   group_left;
  wire [2:0]   group_right;
  wire [3:0]   group_offset;

  tile_banks u_banks (
    .clk           (clk),
    .scan_en       (scan_en),
    .request_valid (stage_valid[3]),
    .data_valid    (stage_valid[4]),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .read_bank     (read_group_bank),
    .read_left     (read_left),
    .read_right    (read_right),
    .read_offset   (read_offset),
    .write_bank    (write_bank),
    .write_word    (write_word),
    .write_data    (write_data),
    .group_data    (group_data),
    .group_left    (group_left),
    .group_right   (group_right),
    .group_offset  (group_offset)
  );

  // alignment
  wire [8*PIXELS-1:0] aligned;

  tile_align #(
    .PIXELS (PIXELS)
  ) u_align (
    .clk          (clk),
    .scan_en      (scan_en),
    .group_valid  (stage_valid[5]),
    .group_data   (group_data),
    .group_left   (group_left),
    .group_right  (group_right),
    .group_offset (group_offset),
    .aligned      (aligned)
  );

  // current row, delayed to meet the aligned window row
  wire [127:0] current;

  tile_delay #(
    .WIDTH  (128),
    .STAGES (6)
  ) u_current (
    .clk      (clk),
    .scan_en  (scan_en),
    .enable   ({stage_valid[5:1], in_valid}),
    .data_in  (in_data),
    .data_out (current)
  );

  // absolute differences and first compression level
  wire [93*SAD_COLUMNS-1:0] partial;
  wire [11*SAD_COLUMNS-1:0] negative;

  tile_absdiff #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_absdiff (
    .clk           (clk),
    .scan_en       (scan_en),
    .aligned_valid (stage_valid[6]),
    .aligned       (aligned),
    .current       (current),
    .partial       (partial),
    .negative      (negative)
  );

  // rest of the compression
  wire [12*SAD_COLUMNS-1:0] row_sum;
  wire [12*SAD_COLUMNS-1:0] row_carry;
  wire [2*SAD_COLUMNS-1:0]  row_spare;

  tile_compress #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_compress (
    .clk              (clk),
    .scan_en          (scan_en),
    .difference_valid (stage_valid[7]),
    .partial          (partial),
    .negative         (negative),
    .sum              (row_sum),
    .carry            (row_carry),
    .spare            (row_spare)
  );

  // rate terms
  wire [14*SAD_COLUMNS-1:0] rate_l0;
  wire [14*SAD_COLUMNS-1:0] rate_l1;

  tile_rate #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_rate (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset      (reset),
    .lambda     (lambda),
    .pass_start (pass_start),
    .search_x   (search_x),
    .search_y   (search_y),
    .pred_l0_x  (in_pred_l0_x),
    .pred_l0_y  (in_pred_l0_y),
    .pred_l1_x  (in_pred_l1_x),
    .pred_l1_y  (in_pred_l1_y),
    .ref_l0     (in_ref_l0),
    .ref_l1     (in_ref_l1),
    .rate_l0    (rate_l0),
    .rate_l1    (rate_l1)
  );

  // cost lanes
  wire [17*SAD_COLUMNS-1:0] cost_l0;
  wire [17*SAD_COLUMNS-1:0] cost_l1;

  tile_accumulate #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_lane_l0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .row_valid (stage_valid[8] & stage_l0[8]),
    .row_first (stage_first[8]),
    .sum       (row_sum),
    .carry     (row_carry),
    .spare     (row_spare),
    .rate      (rate_l0),
    .cost      (cost_l0)
  );

  tile_accumulate #(
    .SAD_COLUMNS (SAD_COLUMNS)
  ) u_lane_l1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .row_valid (stage_valid[8] & stage_l1[8]),
    .row_first (stage_first[8]),
    .sum       (row_sum),
    .carry     (row_carry),
    .spare     (row_spare),
    .rate      (rate_l1),
    .cost      (cost_l1)
  );

  // minimum select
  wire pass_done = stage_valid[9] & stage_last[9];
  reg  select_done;
  reg  select_l0;
  reg  select_l1;

  always @(posedge clk) begin
    if (reset)
      select_done <= 1'b0;
    else
      select_done <= pass_done;
  end

  always @(posedge clk) begin
    if (pass_done) begin
      select_l0 <= stage_l0[9];
      select_l1 <= stage_l1[9];
    end
  end

  tile_select #(
    .SAD_COLUMNS (SAD_COLUMNS),
    .COLUMN_BITS (COLUMN_BITS)
  ) u_select_l0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .pass_done   (pass_done),
    .select_done (select_done),
    .cost        (cost_l0),
    .best_cost   (best_l0_cost),
    .best_col    (best_l0_col)
  );

  tile_select #(
    .SAD_COLUMNS (SAD_COLUMNS),
    .COLUMN_BITS (COLUMN_BITS)
  ) u_select_l1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .pass_done   (pass_done),
    .select_done (select_done),
    .cost        (cost_l1),
    .best_cost   (best_l1_cost),
    .best_col    (best_l1_col)
  );

  // result flags
  always @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
      best_l0_valid <= 1'b0;
      best_l1_valid <= 1'b0;
    end else begin
      best_valid <= select_done;
      if (select_done) begin
        best_l0_valid <= select_l0;
        best_l1_valid <= select_l1;
      end
    end
  end

endmodule
