module tile_read_address (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        pass_start,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire [7:0]  block_x,
  input  wire [7:0]  block_y,
  input  wire [3:0]  slot_base,
  input  wire [9:0]  search_x,
  input  wire [9:0]  search_y,
  input  wire [7:0]  width_last,
  input  wire [11:0] height_last,
  input  wire        row_valid,
  input  wire        row_first,
  input  wire        window_valid,
  output wire [3:0]  read_busy,
  output reg  [3:0]  read_enable,
  output reg  [31:0] read_word,
  output reg  [5:0]  group_bank,
  output reg  [2:0]  group_left,
  output reg  [2:0]  group_right,
  output reg  [3:0]  pixel_offset
);

  genvar n;

  // first group column and pixel offset of the pass
  wire [10:0] start_x = {search_x[9], search_x} - 11'd8;
  wire [9:0]  start_column = {2'b00, block_x} + {{3{start_x[10]}}, start_x[10:4]};

  wire pass_clk;

  divot_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  reg [29:0] column;
  reg [3:0]  pass_offset;
  reg [3:0]  pass_base;

  always @(posedge pass_clk) begin
    column[9:0] <= start_column;
    column[19:10] <= start_column + 10'd1;
    column[29:20] <= start_column + 10'd2;
    pass_offset <= start_x[3:0];
    pass_base <= slot_base;
  end

  // picture row of each current row
  wire [13:0] start_row = {2'b00, block_y, 4'b0000} + {{4{search_y[9]}}, search_y};

  wire row_clk;

  divot_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  reg [13:0] row;

  always @(posedge row_clk) begin
    if (in_first)
      row <= start_row;
    else
      row <= row + 14'd1;
  end

  // column clamp and slots
  wire [2:0]  left;
  wire [2:0]  right;
  wire [11:0] slot;
  wire [3:0]  slot_mask;

  generate
    for (n = 0; n < 3; n = n + 1) begin : group
      wire [9:0] value = column[10*n +: 10];
      wire [3:0] clamped;

      assign left[n] = value[9];
      assign right[n] = ~value[9] & (value[8:0] > {1'b0, width_last});
      assign clamped = left[n] ? 4'd0 : (right[n] ? width_last[3:0] : value[3:0]);
      assign slot[4*n +: 4] = pass_base + clamped;
    end
  endgenerate

  // slot residues that the pass reads, where a repeated group counts once
  generate
    for (n = 0; n < 4; n = n + 1) begin : residue_mask
      assign slot_mask[n] = (slot[1:0] == n) | (slot[5:4] == n) | (slot[9:8] == n);
    end
  endgenerate

  wire window_pass_clk;

  divot_clock_gate u_gate_window_pass (
    .clk         (clk),
    .enable      (row_valid & row_first),
    .test_enable (scan_en),
    .gated_clk   (window_pass_clk)
  );

  reg [11:0] window_slot;
  reg [3:0]  window_mask;
  reg [2:0]  window_left;
  reg [2:0]  window_right;
  reg [3:0]  window_offset;

  always @(posedge window_pass_clk) begin
    window_slot <= slot;
    window_mask <= slot_mask;
    window_left <= left;
    window_right <= right;
    window_offset <= pass_offset;
  end

  // row clamp
  wire       row_below = row[13];
  wire       row_above = ~row[13] & (row[12:0] > {1'b0, height_last});
  wire [5:0] row_clamped = row_below ? 6'd0 : (row_above ? height_last[5:0] : row[5:0]);

  wire window_row_clk;

  divot_clock_gate u_gate_window_row (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (window_row_clk)
  );

  reg [5:0] window_row;

  always @(posedge window_row_clk) begin
    window_row <= row_clamped;
  end

  // slot s of window row r is in bank (s + r) mod 4 at word 4r + s/4
  wire [5:0]  bank;
  wire [23:0] word;

  generate
    for (n = 0; n < 3; n = n + 1) begin : address
      assign bank[2*n +: 2] = window_slot[4*n +: 2] + window_row[1:0];
      assign word[8*n +: 8] = {window_row, window_slot[4*n+2 +: 2]};
    end
  endgenerate

  // bank b is read when slot residue (b - r) mod 4 is
  generate
    for (n = 0; n < 4; n = n + 1) begin : busy
      localparam [1:0] BANK = n;

      wire [1:0] residue = BANK - window_row[1:0];

      assign read_busy[n] = window_valid & window_mask[residue];
    end
  endgenerate

  // groups that share a bank are the same column, so their words are equal
  wire [31:0] bank_word;

  generate
    for (n = 0; n < 4; n = n + 1) begin : bank_select
      wire [2:0] hit;

      assign hit[0] = (bank[1:0] == n);
      assign hit[1] = (bank[3:2] == n);
      assign hit[2] = (bank[5:4] == n);
      assign bank_word[8*n +: 8] = ({8{hit[0]}} & word[7:0]) | ({8{hit[1]}} & word[15:8]) | ({8{hit[2]}} & word[23:16]);
    end
  endgenerate

  always @(posedge clk) begin
    read_enable <= read_busy;
  end

  wire request_clk;

  divot_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    read_word <= bank_word;
    group_bank <= bank;
    group_left <= window_left;
    group_right <= window_right;
    pixel_offset <= window_offset;
  end

endmodule
