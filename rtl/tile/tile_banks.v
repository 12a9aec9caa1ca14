module tile_banks (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         request_valid,
  input  wire         data_valid,
  input  wire [3:0]   read_enable,
  input  wire [31:0]  read_word,
  input  wire [5:0]   read_bank,
  input  wire [2:0]   read_left,
  input  wire [2:0]   read_right,
  input  wire [3:0]   read_offset,
  input  wire [3:0]   write_bank,
  input  wire [7:0]   write_word,
  input  wire [127:0] write_data,
  output reg  [383:0] group_data,
  output reg  [2:0]   group_left,
  output reg  [2:0]   group_right,
  output reg  [3:0]   group_offset
);

  // the landing buffer only writes banks that the search leaves free, so no bank
  // is read and written in one cycle
  wire [511:0] bank_data;

  divot_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (read_enable[0] | write_bank[0]),
    .we    (write_bank[0]),
    .addr  (write_bank[0] ? write_word : read_word[7:0]),
    .wdata (write_data),
    .rdata (bank_data[127:0])
  );

  divot_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (read_enable[1] | write_bank[1]),
    .we    (write_bank[1]),
    .addr  (write_bank[1] ? write_word : read_word[15:8]),
    .wdata (write_data),
    .rdata (bank_data[255:128])
  );

  divot_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (read_enable[2] | write_bank[2]),
    .we    (write_bank[2]),
    .addr  (write_bank[2] ? write_word : read_word[23:16]),
    .wdata (write_data),
    .rdata (bank_data[383:256])
  );

  divot_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (read_enable[3] | write_bank[3]),
    .we    (write_bank[3]),
    .addr  (write_bank[3] ? write_word : read_word[31:24]),
    .wdata (write_data),
    .rdata (bank_data[511:384])
  );

  // read cycle
  wire request_clk;

  divot_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  reg [5:0] data_bank;
  reg [2:0] data_left;
  reg [2:0] data_right;
  reg [3:0] data_offset;

  always @(posedge request_clk) begin
    data_bank <= read_bank;
    data_left <= read_left;
    data_right <= read_right;
    data_offset <= read_offset;
  end

  // read data register, routed from bank to group
  wire data_clk;

  divot_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    group_data[127:0] <= bank_data[128*data_bank[1:0] +: 128];
    group_data[255:128] <= bank_data[128*data_bank[3:2] +: 128];
    group_data[383:256] <= bank_data[128*data_bank[5:4] +: 128];
    group_left <= data_left;
    group_right <= data_right;
    group_offset <= data_offset;
  end

endmodule
