module tile_landing (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         reset,
  input  wire         fill_valid,
  input  wire [5:0]   fill_row,
  input  wire [2:0]   fill_pair,
  input  wire [255:0] fill_data,
  input  wire [3:0]   read_busy,
  output reg  [3:0]   write_bank,
  output reg  [7:0]   write_word,
  output reg  [127:0] write_data,
  output reg          fill_credit,
  output reg  [2:0]   fill_credit_pair
);

  localparam ENTRIES = 16;

  genvar e;
  integer i;

  function [ENTRIES-1:0] lowest_one;
    input [ENTRIES-1:0] bits;
    integer k;
    begin
      lowest_one = {ENTRIES{1'b0}};
      for (k = ENTRIES - 1; k >= 0; k = k - 1)
        if (bits[k])
          lowest_one = {{ENTRIES-1{1'b0}}, 1'b1} << k;
    end
  endfunction

  function [ENTRIES-1:0] highest_one;
    input [ENTRIES-1:0] bits;
    integer k;
    begin
      highest_one = {ENTRIES{1'b0}};
      for (k = 0; k < ENTRIES; k = k + 1)
        if (bits[k])
          highest_one = {{ENTRIES-1{1'b0}}, 1'b1} << k;
    end
  endfunction

  // fill input register
  reg beat_valid;

  always @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= fill_valid;
  end

  wire beat_clk;

  divot_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  reg [5:0]   beat_row;
  reg [2:0]   beat_pair;
  reg [255:0] beat_data;

  always @(posedge beat_clk) begin
    beat_row <= fill_row;
    beat_pair <= fill_pair;
    beat_data <= fill_data;
  end

  // banks of the beat's two groups (slots 2p and 2p+1)
  wire [1:0] low_bank = {beat_pair[0], 1'b0} + beat_row[1:0];
  wire [1:0] high_bank = {beat_pair[0], 1'b1} + beat_row[1:0];
  wire [3:0] low_bank_select = 4'b0001 << low_bank;
  wire [3:0] high_bank_select = 4'b0001 << high_bank;

  // the low group takes the lowest free entry and the high group the highest
  reg  [ENTRIES-1:0] entry_valid;
  wire [ENTRIES-1:0] free = ~entry_valid;
  wire [ENTRIES-1:0] take_low = {ENTRIES{beat_valid}} & lowest_one(free);
  wire [ENTRIES-1:0] take_high = {ENTRIES{beat_valid}} & highest_one(free);

  // entries
  wire [128*ENTRIES-1:0] entry_data;
  wire [8*ENTRIES-1:0]   entry_word;
  wire [3*ENTRIES-1:0]   entry_pair;
  wire [4*ENTRIES-1:0]   entry_bank;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : entry
      wire entry_clk;

      divot_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_low[e] | take_high[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [127:0] data;
      reg [5:0]   row;
      reg [2:0]   pair;
      reg [3:0]   bank;

      always @(posedge entry_clk) begin
        if (take_high[e]) begin
          data <= beat_data[255:128];
          bank <= high_bank_select;
        end else begin
          data <= beat_data[127:0];
          bank <= low_bank_select;
        end
        row <= beat_row;
        pair <= beat_pair;
      end

      assign entry_data[128*e +: 128] = data;
      assign entry_word[8*e +: 8] = {row, pair[2:1]};
      assign entry_pair[3*e +: 3] = pair;
      assign entry_bank[4*e +: 4] = bank;
    end
  endgenerate

  // round robin over the entries whose bank the search leaves free
  reg  [ENTRIES-1:0] grant;
  reg  [ENTRIES-1:0] upper;
  wire [ENTRIES-1:0] ready;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : eligible
      assign ready[e] = entry_valid[e] & ~grant[e] & |(entry_bank[4*e +: 4] & ~read_busy);
    end
  endgenerate

  wire [ENTRIES-1:0] ready_upper = ready & upper;
  wire [ENTRIES-1:0] pick = (|ready_upper) ? lowest_one(ready_upper) : lowest_one(ready);

  always @(posedge clk) begin
    if (reset) begin
      grant <= {ENTRIES{1'b0}};
      upper <= {ENTRIES{1'b0}};
      entry_valid <= {ENTRIES{1'b0}};
      fill_credit <= 1'b0;
    end else begin
      grant <= pick;
      if (|pick)
        upper <= ~((pick << 1) - {{ENTRIES-1{1'b0}}, 1'b1});
      entry_valid <= (entry_valid & ~grant) | take_low | take_high;
      fill_credit <= |grant;
    end
  end

  // granted entry drives the bank write port in the next cycle
  reg [2:0] write_pair;

  always @(*) begin
    write_bank = 4'b0;
    write_word = 8'b0;
    write_data = 128'b0;
    write_pair = 3'b0;
    for (i = 0; i < ENTRIES; i = i + 1) begin
      write_bank = write_bank | ({4{grant[i]}} & entry_bank[4*i +: 4]);
      write_word = write_word | ({8{grant[i]}} & entry_word[8*i +: 8]);
      write_data = write_data | ({128{grant[i]}} & entry_data[128*i +: 128]);
      write_pair = write_pair | ({3{grant[i]}} & entry_pair[3*i +: 3]);
    end
  end

  always @(posedge clk) begin
    fill_credit_pair <= write_pair;
  end

endmodule
