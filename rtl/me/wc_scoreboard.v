module wc_scoreboard (
  input  wire          clk,
  input  wire          rst,

  input  wire          rowdone_valid,
  output wire          rowdone_ready,
  input  wire [3:0]    rowdone_buffer,
  input  wire [7:0]    rowdone_tag,
  input  wire [11:0]   rowdone_rows,

  input  wire          creg_valid,
  input  wire          creg_write,
  input  wire [11:2]   creg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]   creg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0]   creg_rdata,


  // entry changes of this cycle, by message and by restore write
  output wire          update_valid,
  output wire [3:0]    update_buffer,
  output wire [7:0]    update_tag,
  output wire          restore_valid,
  output wire [3:0]    restore_buffer,
  output wire [7:0]    restore_tag,

  // release of each tile's pair, one tile a cycle
  input  wire [11:0]   last_row,
  input  wire [31:0]   tile_buffer,
  input  wire [63:0]   tile_tag,
  input  wire [7:0]    tile_complete,
  input  wire [71:0]   need_ty,
  output wire [7:0]    release_hit,
  output wire [7:0]    score_change
);

  reg  [5:0]  margin;
  reg  [7:0]  entry_tag  [0:15];
  reg  [11:0] entry_rows [0:15];
  reg         ready_q;
  reg         port_valid;
  reg  [3:0]  port_buffer;
  reg  [7:0]  port_tag;
  reg  [11:0] port_rows;
  reg         message_valid;
  reg  [3:0]  message_buffer;
  reg  [7:0]  message_tag;
  reg  [11:0] message_rows;

  wire        rows_write = creg_valid & creg_write & (creg_addr[11:6] == 6'b000011);
  wire        margin_write = creg_valid & creg_write & (creg_addr == 10'h003);
  wire        rows_read = creg_valid & ~creg_write & (creg_addr[11:6] == 6'b000011);
  wire [3:0]  write_buffer = creg_addr[5:2];
  wire [7:0]  stored_tag = entry_tag[message_buffer];
  wire [11:0] stored_rows = entry_rows[message_buffer];
  wire        new_tag = stored_tag != message_tag;
  wire        more_rows = message_rows > stored_rows;

  // the top gates the port with its own reset copy
  assign rowdone_ready = ready_q;

  // port registers at the edge, then the message register ahead of the table
  always @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      port_valid <= 1'b0;
      port_buffer <= 4'd0;
      port_tag <= 8'd0;
      port_rows <= 12'd0;
      message_valid <= 1'b0;
      message_buffer <= 4'd0;
      message_tag <= 8'd0;
      message_rows <= 12'd0;
    end else begin
      ready_q <= 1'b1;
      port_valid <= rowdone_valid & ready_q;
      port_buffer <= rowdone_buffer;
      port_tag <= rowdone_tag;
      port_rows <= rowdone_rows;
      message_valid <= port_valid;
      if (port_valid) begin
        message_buffer <= port_buffer;
        message_tag <= port_tag;
        message_rows <= port_rows;
      end
    end
  end

  // A restore write of the entry's own tag keeps the larger count, because a message can
  // overtake the write between its address and data phases. In a shared cycle the message
  // goes first.
  wire        write_meets = message_valid & (message_buffer == write_buffer);
  wire [7:0]  entry_tag_now = write_meets & new_tag ? message_tag : entry_tag[write_buffer];
  wire [11:0] entry_rows_now = write_meets & (new_tag | more_rows) ? message_rows : entry_rows[write_buffer];
  wire        write_same_tag = creg_wdata[23:16] == entry_tag_now;
  wire [11:0] write_rows = write_same_tag & (entry_rows_now > creg_wdata[11:0]) ? entry_rows_now : creg_wdata[11:0];

  // table update, the write after the message for the same buffer
  always @(posedge clk) begin : p_table
    integer b;
    if (rst) begin
      for (b = 0; b < 16; b = b + 1) begin
        entry_tag[b] <= 8'd0;
        entry_rows[b] <= 12'd0;
      end
    end else begin
      if (message_valid) begin
        if (new_tag) begin
          entry_tag[message_buffer] <= message_tag;
          entry_rows[message_buffer] <= message_rows;
        end else if (more_rows) begin
          entry_rows[message_buffer] <= message_rows;
        end
      end
      if (rows_write) begin
        entry_tag[write_buffer] <= creg_wdata[23:16];
        entry_rows[write_buffer] <= write_rows;
      end
    end
  end

  assign update_valid = message_valid;
  assign update_buffer = message_buffer;
  assign update_tag = message_tag;
  assign restore_valid = rows_write;
  assign restore_buffer = write_buffer;
  assign restore_tag = creg_wdata[23:16];

  // margin register
  always @(posedge clk) begin
    if (rst) begin
      margin <= 6'd8;
    end else if (margin_write) begin
      margin <= creg_wdata[5:0];
    end
  end

  // register reads and the release turns share one read port of the table; a register read
  // takes it and the turn waits a cycle
  reg  [2:0]  turn;
  wire [3:0]  turn_buffer = tile_buffer[4*turn +: 4];
  wire [3:0]  look_buffer = rows_read ? creg_addr[5:2] : turn_buffer;
  wire [7:0]  look_tag = entry_tag[look_buffer];
  wire [11:0] look_rows = entry_rows[look_buffer];

  always @(posedge clk) begin
    if (rst) begin
      creg_rdata <= 32'd0;
    end else if (creg_valid & ~creg_write) begin
      if (rows_read) begin
        creg_rdata <= {8'd0, look_tag, 4'd0, look_rows};
      end else if (creg_addr == 10'h003) begin
        creg_rdata <= {26'd0, margin};
      end else begin
        creg_rdata <= 32'd0;
      end
    end else begin
      creg_rdata <= 32'd0;
    end
  end

  // a pair is released when its last row plus the margin, capped at the picture's last row,
  // is counted under the picture's tag, or when the picture is complete
  always @(posedge clk) begin
    if (rst) begin
      turn <= 3'd0;
    end else if (~rows_read) begin
      turn <= turn + 3'd1;
    end
  end

  wire [7:0]  turn_tag = tile_tag[8*turn +: 8];
  wire [8:0]  turn_ty = need_ty[9*turn +: 9];
  wire [12:0] turn_row_raw = {1'b0, turn_ty, 3'b111} + {7'd0, margin};
  wire [11:0] turn_row = (turn_row_raw > {1'b0, last_row}) ? last_row : turn_row_raw[11:0];
  wire        turn_released = tile_complete[turn] | (~rows_read & (look_tag == turn_tag) & (look_rows > turn_row));

  assign release_hit = {7'd0, turn_released} << turn;

  // entry changes clear the tiles' releases of that buffer for a cycle
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_change
      assign score_change[t] = (message_valid & (message_buffer == tile_buffer[4*t+3:4*t])) | (rows_write & (write_buffer == tile_buffer[4*t+3:4*t]));
    end
  endgenerate

endmodule
