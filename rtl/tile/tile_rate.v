module tile_rate #(
  parameter SAD_COLUMNS = 16
) (
  input  wire                      clk,
  input  wire                      scan_en,
  input  wire                      reset,
  input  wire [7:0]                lambda,
  input  wire                      pass_start,
  input  wire [9:0]                search_x,
  input  wire [9:0]                search_y,
  input  wire [9:0]                pred_l0_x,
  input  wire [9:0]                pred_l0_y,
  input  wire [9:0]                pred_l1_x,
  input  wire [9:0]                pred_l1_y,
  input  wire [3:0]                ref_l0,
  input  wire [3:0]                ref_l1,
  output wire [14*SAD_COLUMNS-1:0] rate_l0,
  output wire [14*SAD_COLUMNS-1:0] rate_l1
);

  localparam GROUPS = (SAD_COLUMNS + 3) / 4;
  localparam LAST_GROUP = GROUPS - 1;
  localparam MULTIPLES = 12;

  genvar m;
  genvar k;

  // se_bits(v) is 2 * length(|v|) + 1
  function [3:0] length;
    input [10:0] value;
    integer i;
    begin
      length = 4'd0;
      for (i = 0; i < 11; i = i + 1)
        if (value[i])
          length = i[3:0] + 4'd1;
    end
  endfunction

  // lambda * (2m + 1) for m = 0 to 11, so that every rate is a sum of table entries
  wire [13*MULTIPLES-1:0] multiple;

  generate
    for (m = 0; m < MULTIPLES; m = m + 1) begin : table_entry
      localparam [12:0] ODD = 2 * m + 1;

      reg [12:0] value;

      always @(posedge clk) begin
        value <= {5'b0, lambda} * ODD;
      end

      assign multiple[13*m +: 13] = value;
    end
  endgenerate

  // indices above 11 never occur and read zero
  wire [13*16-1:0] lookup = {{13*(16-MULTIPLES){1'b0}}, multiple};

  // pass terms
  wire [11:0] wide_x = {{2{search_x[9]}}, search_x};
  wire [11:0] wide_y = {{2{search_y[9]}}, search_y};
  wire [11:0] wide_l0_x = {{2{pred_l0_x[9]}}, pred_l0_x};
  wire [11:0] wide_l0_y = {{2{pred_l0_y[9]}}, pred_l0_y};
  wire [11:0] wide_l1_x = {{2{pred_l1_x[9]}}, pred_l1_x};
  wire [11:0] wide_l1_y = {{2{pred_l1_y[9]}}, pred_l1_y};

  wire pass_clk;

  divot_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  reg [11:0] offset_l0;
  reg [10:0] negated_l0;
  reg [11:0] offset_l1;
  reg [10:0] negated_l1;
  reg [11:0] vertical_l0;
  reg [10:0] vertical_negated_l0;
  reg [11:0] vertical_l1;
  reg [10:0] vertical_negated_l1;
  reg [3:0]  index_l0;
  reg [3:0]  index_l1;

  always @(posedge pass_clk) begin
    offset_l0 <= wide_x - 12'd8 - wide_l0_x;
    negated_l0 <= wide_l0_x[10:0] - wide_x[10:0] + 11'd8;
    offset_l1 <= wide_x - 12'd8 - wide_l1_x;
    negated_l1 <= wide_l1_x[10:0] - wide_x[10:0] + 11'd8;
    vertical_l0 <= wide_y - wide_l0_y;
    vertical_negated_l0 <= wide_l0_y[10:0] - wide_y[10:0];
    vertical_l1 <= wide_y - wide_l1_y;
    vertical_negated_l1 <= wide_l1_y[10:0] - wide_y[10:0];
    index_l0 <= ref_l0;
    index_l1 <= ref_l1;
  end

  // candidates are taken four at a time
  reg       started;
  reg       stepping;
  reg       storing;
  reg [1:0] count;

  always @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      stepping <= 1'b0;
      storing <= 1'b0;
      count <= 2'd0;
    end else begin
      started <= pass_start;
      stepping <= started | (stepping & (count != LAST_GROUP[1:0]));
      storing <= stepping;
      if (started)
        count <= 2'd0;
      else if (stepping)
        count <= count + 2'd1;
    end
  end

  // table indices of the vertical and reference terms
  wire [10:0] vertical_size_l0 = vertical_l0[11] ? vertical_negated_l0 : vertical_l0[10:0];
  wire [10:0] vertical_size_l1 = vertical_l1[11] ? vertical_negated_l1 : vertical_l1[10:0];
  wire [10:0] index_size_l0 = {7'b0, index_l0} + 11'd1;
  wire [10:0] index_size_l1 = {7'b0, index_l1} + 11'd1;

  wire term_clk;

  divot_clock_gate u_gate_term (
    .clk         (clk),
    .enable      (started | stepping),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  reg [3:0]  vertical_bits_l0;
  reg [3:0]  vertical_bits_l1;
  reg [3:0]  index_bits_l0;
  reg [3:0]  index_bits_l1;
  reg [11:0] step_l0;
  reg [10:0] step_negated_l0;
  reg [11:0] step_l1;
  reg [10:0] step_negated_l1;

  always @(posedge term_clk) begin
    if (started) begin
      vertical_bits_l0 <= length(vertical_size_l0);
      vertical_bits_l1 <= length(vertical_size_l1);
      index_bits_l0 <= length(index_size_l0) - 4'd1;
      index_bits_l1 <= length(index_size_l1) - 4'd1;
      step_l0 <= offset_l0;
      step_negated_l0 <= negated_l0;
      step_l1 <= offset_l1;
      step_negated_l1 <= negated_l1;
    end else begin
      step_l0 <= step_l0 + 12'd4;
      step_negated_l0 <= step_negated_l0 - 11'd4;
      step_l1 <= step_l1 + 12'd4;
      step_negated_l1 <= step_negated_l1 - 11'd4;
    end
  end

  // table indices of four horizontal terms
  wire [31:0] horizontal_bits;

  generate
    for (k = 0; k < 4; k = k + 1) begin : horizontal
      localparam [11:0] STEP = k;

      wire [11:0] value_l0 = step_l0 + STEP;
      wire [10:0] value_negated_l0 = step_negated_l0 - STEP[10:0];
      wire [11:0] value_l1 = step_l1 + STEP;
      wire [10:0] value_negated_l1 = step_negated_l1 - STEP[10:0];
      wire [10:0] size_l0 = value_l0[11] ? value_negated_l0 : value_l0[10:0];
      wire [10:0] size_l1 = value_l1[11] ? value_negated_l1 : value_l1[10:0];

      assign horizontal_bits[4*k +: 4] = length(size_l0);
      assign horizontal_bits[16+4*k +: 4] = length(size_l1);
    end
  endgenerate

  wire step_clk;

  divot_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (stepping),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  reg [31:0] step_bits;
  reg [13:0] common_l0;
  reg [13:0] common_l1;

  always @(posedge step_clk) begin
    step_bits <= horizontal_bits;
    common_l0 <= {1'b0, lookup[13*vertical_bits_l0 +: 13]} + {1'b0, lookup[13*index_bits_l0 +: 13]};
    common_l1 <= {1'b0, lookup[13*vertical_bits_l1 +: 13]} + {1'b0, lookup[13*index_bits_l1 +: 13]};
  end

  // rates of four candidates into the store
  wire [111:0] group_rate;

  generate
    for (k = 0; k < 4; k = k + 1) begin : rate_term
      assign group_rate[14*k +: 14] = common_l0 + {1'b0, lookup[13*step_bits[4*k +: 4] +: 13]};
      assign group_rate[56+14*k +: 14] = common_l1 + {1'b0, lookup[13*step_bits[16+4*k +: 4] +: 13]};
    end
  endgenerate

  wire store_clk;

  divot_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (storing),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  reg [56*GROUPS-1:0] store_l0;
  reg [56*GROUPS-1:0] store_l1;

  always @(posedge store_clk) begin
    store_l0 <= {group_rate[55:0], store_l0[56*GROUPS-1:56]};
    store_l1 <= {group_rate[111:56], store_l1[56*GROUPS-1:56]};
  end

  assign rate_l0 = store_l0[14*SAD_COLUMNS-1:0];
  assign rate_l1 = store_l1[14*SAD_COLUMNS-1:0];

endmodule
