module me_result_queue (
  input  wire        clk,
  input  wire        rst,

  input  wire        write_valid,
  input  wire        write_l0_valid,
  input  wire        write_l1_valid,
  input  wire [9:0]  write_l0_mv_x,
  input  wire [9:0]  write_l0_mv_y,
  input  wire [9:0]  write_l1_mv_x,
  input  wire [9:0]  write_l1_mv_y,
  input  wire [3:0]  write_l0_ref_idx,
  input  wire [3:0]  write_l1_ref_idx,
  input  wire [16:0] write_l0_cost,
  input  wire [16:0] write_l1_cost,

  output wire        res_valid,
  input  wire        res_ready,
  output wire        res_l0_valid,
  output wire        res_l1_valid,
  output wire [9:0]  res_l0_mv_x,
  output wire [9:0]  res_l0_mv_y,
  output wire [9:0]  res_l1_mv_x,
  output wire [9:0]  res_l1_mv_y,
  output wire [3:0]  res_l0_ref_idx,
  output wire [3:0]  res_l1_ref_idx,
  output wire [16:0] res_l0_cost,
  output wire [16:0] res_l1_cost,

  output reg         result_taken
);

  localparam WIDTH = 84;

  wire [WIDTH-1:0] write_data = {write_l1_cost, write_l0_cost,
                                 write_l1_ref_idx, write_l0_ref_idx,
                                 write_l1_mv_y, write_l1_mv_x,
                                 write_l0_mv_y, write_l0_mv_x,
                                 write_l1_valid, write_l0_valid};

  // every result is stored at the write pointer, whether or not it goes on
  // to the output register at once, so the entry enables never see res_ready
  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;

  always @(posedge clk) begin
    if (write_valid)
      entry[write_pointer] <= write_data;
  end

  // output register at the port; res_ready reaches only its enable, its
  // valid bit, the read pointer and the taken pulse
  reg             out_valid;
  reg [WIDTH-1:0] out_data;

  wire stored = write_pointer != read_pointer;
  wire load   = (~out_valid | res_ready) & (stored | write_valid);
  wire pop    = out_valid & res_ready;

  always @(posedge clk) begin
    if (load)
      out_data <= stored ? entry[read_pointer] : write_data;
  end

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      out_valid     <= 1'b0;
      result_taken  <= 1'b0;
    end else begin
      if (write_valid)
        write_pointer <= write_pointer + 2'd1;
      if (load)
        read_pointer <= read_pointer + 2'd1;
      out_valid    <= load | (out_valid & ~res_ready);
      result_taken <= pop;
    end
  end

  assign res_valid      = out_valid & ~rst;
  assign res_l0_valid   = out_data[0];
  assign res_l1_valid   = out_data[1];
  assign res_l0_mv_x    = out_data[11:2];
  assign res_l0_mv_y    = out_data[21:12];
  assign res_l1_mv_x    = out_data[31:22];
  assign res_l1_mv_y    = out_data[41:32];
  assign res_l0_ref_idx = out_data[45:42];
  assign res_l1_ref_idx = out_data[49:46];
  assign res_l0_cost    = out_data[66:50];
  assign res_l1_cost    = out_data[83:67];

endmodule
