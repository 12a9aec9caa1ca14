module wc_tag_queue #(
  parameter DEPTH = 24
) (
  input  wire          clk,
  input  wire          rst,
  input  wire          push,
  input  wire [2:0]    push_tile,
  input  wire [2:0]    push_pair,
  input  wire [2:0]    push_row,
  input  wire          pop,
  output wire          head_valid,
  output wire [2:0]    head_tile,
  output wire [2:0]    head_pair,
  output wire [2:0]    head_row,
  output wire          room,
  output wire          empty
);

  reg  [8:0]  entry [0:DEPTH-1];
  reg  [4:0]  write_index;
  reg  [4:0]  read_index;
  reg  [5:0]  count;

  wire        do_push = push & (count != DEPTH);
  wire        do_pop = pop & (count != 6'd0);

  always @(posedge clk) begin : p_queue
    integer i;
    if (rst) begin
      write_index <= 5'd0;
      read_index <= 5'd0;
      count <= 6'd0;
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry[i] <= 9'd0;
      end
    end else begin
      if (do_push) begin
        entry[write_index] <= {push_tile, push_pair, push_row};
        write_index <= (write_index == DEPTH - 1) ? 5'd0 : write_index + 5'd1;
      end
      if (do_pop) begin
        read_index <= (read_index == DEPTH - 1) ? 5'd0 : read_index + 5'd1;
      end
      count <= count + {5'd0, do_push} - {5'd0, do_pop};
    end
  end

  assign head_valid = count != 6'd0;
  assign head_tile = entry[read_index][8:6];
  assign head_pair = entry[read_index][5:3];
  assign head_row = entry[read_index][2:0];
  assign room = count != DEPTH;
  assign empty = count == 6'd0;

endmodule
