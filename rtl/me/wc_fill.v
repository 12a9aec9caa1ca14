module wc_fill (
  input  wire          clk,
  input  wire          rst,

  input  wire          m_axi_rvalid,
  output wire          m_axi_rready,
  input  wire [255:0]  m_axi_rdata,
  input  wire [1:0]    m_axi_rresp,
  input  wire          m_axi_rlast,

  input  wire          head_valid,
  input  wire [2:0]    head_tile,
  input  wire [2:0]    head_pair,
  input  wire [2:0]    head_row,
  output wire          head_pop,

  input  wire [7:0]    credit_valid,
  input  wire [23:0]   credit_pair,
  output reg  [7:0]    credit_valid_q,
  output reg  [23:0]   credit_pair_q,

  output wire [7:0]    fill_valid,
  output wire [47:0]   fill_row,
  output wire [23:0]   fill_pair,
  output wire [511:0]  fill_data,

  input  wire          axi_error_clear,
  output wire          axi_error,
  output wire          idle
);

  // port registers, read data slice of four entries, registered ready
  reg          port_valid;
  reg  [258:0] port_beat;
  reg  [258:0] slice [0:3];
  reg  [1:0]   slice_write;
  reg  [1:0]   slice_read;
  reg  [2:0]   slice_count;
  reg          rready_q;

  reg  [4:0]   credits [0:7];
  reg  [2:0]   beat;
  reg          error_q;

  reg  [7:0]   fill_valid_q;
  reg  [5:0]   fill_row_q  [0:7];
  reg  [2:0]   fill_pair_q [0:7];
  reg  [255:0] fill_data_q;

  wire         take = port_valid;
  wire [258:0] head = slice[slice_read];
  wire         slice_ready = slice_count != 3'd0;
  wire         send = slice_ready & head_valid & (credits[head_tile] >= 5'd2);
  wire         stray = slice_ready & ~head_valid;
  wire         drop = send | stray;
  wire         last_beat = beat == 3'd7;
  wire [2:0]   slice_next = slice_count + {2'd0, take} - {2'd0, drop};
  wire [2:0]   slice_claim = slice_count + {2'd0, take} + {2'd0, rready_q};

  // the raw port inputs go straight into registers at the edge
  always @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= m_axi_rvalid & rready_q;
    end
  end

  // data registers carry no reset, since a valid bit or count qualifies each
  always @(posedge clk) begin
    port_beat <= {m_axi_rlast, m_axi_rresp, m_axi_rdata};
  end

  // A beat taken at the port reaches the slice one edge later, so rready counts the beat
  // that may still be taken in this cycle. It leaves out the beat that the slice sends in
  // this cycle, so that the send decision never reaches the port register at the east edge,
  // and the fourth entry covers that beat. One beat a cycle still flows.
  always @(posedge clk) begin
    if (rst) begin
      slice_write <= 2'd0;
      slice_read <= 2'd0;
      slice_count <= 3'd0;
      rready_q <= 1'b0;
    end else begin
      if (take) begin
        slice_write <= slice_write + 2'd1;
      end
      if (drop) begin
        slice_read <= slice_read + 2'd1;
      end
      slice_count <= slice_next;
      rready_q <= slice_claim < 3'd4;
    end
  end

  always @(posedge clk) begin
    if (take) begin
      slice[slice_write] <= port_beat;
    end
  end

  // the top gates the port with its own reset copy
  assign m_axi_rready = rready_q;

  // landing credits: two free group entries per beat
  always @(posedge clk) begin : p_credits
    integer t;
    if (rst) begin
      credit_valid_q <= 8'd0;
      credit_pair_q <= 24'd0;
      for (t = 0; t < 8; t = t + 1) begin
        credits[t] <= 5'd16;
      end
    end else begin
      credit_valid_q <= credit_valid;
      credit_pair_q <= credit_pair;
      for (t = 0; t < 8; t = t + 1) begin
        credits[t] <= credits[t] + {4'd0, credit_valid_q[t]} - ((send & (head_tile == t[2:0])) ? 5'd2 : 5'd0);
      end
    end
  end

  // beat count within the burst, and the sticky error
  always @(posedge clk) begin
    if (rst) begin
      beat <= 3'd0;
      error_q <= 1'b0;
    end else begin
      if (send) begin
        beat <= beat + 3'd1;
      end
      if (axi_error_clear) begin
        error_q <= 1'b0;
      end
      if (stray | (send & ((head[257:256] != 2'b00) | (head[258] != last_beat)))) begin
        error_q <= 1'b1;
      end
    end
  end

  assign head_pop = send & last_beat;
  assign axi_error = error_q;

  // fill registers toward the tiles
  always @(posedge clk) begin : p_fill_valid
    integer t;
    if (rst) begin
      fill_valid_q <= 8'd0;
    end else begin
      for (t = 0; t < 8; t = t + 1) begin
        fill_valid_q[t] <= send & (head_tile == t[2:0]);
      end
    end
  end

  always @(posedge clk) begin : p_fill_data
    integer t;
    for (t = 0; t < 8; t = t + 1) begin
      if (send & (head_tile == t[2:0])) begin
        fill_row_q[t] <= {head_row, beat};
        fill_pair_q[t] <= head_pair;
      end
    end
  end

  // The beat's data load every cycle and are qualified by the tile's fill_valid_q. A load
  // on send alone put the tag queue's head and the credit check in front of 256 enables.
  always @(posedge clk) begin
    fill_data_q <= head[255:0];
  end

  // one more register set for each half of the block, tiles 0, 1, 4, 5 west and 2, 3, 6, 7 east
  reg  [3:0]   west_valid;
  reg  [23:0]  west_row;
  reg  [11:0]  west_pair;
  reg  [255:0] west_data;
  reg  [3:0]   east_valid;
  reg  [23:0]  east_row;
  reg  [11:0]  east_pair;
  reg  [255:0] east_data;

  always @(posedge clk) begin
    if (rst) begin
      west_valid <= 4'd0;
      east_valid <= 4'd0;
    end else begin
      west_valid <= {fill_valid_q[5], fill_valid_q[4], fill_valid_q[1], fill_valid_q[0]};
      east_valid <= {fill_valid_q[7], fill_valid_q[6], fill_valid_q[3], fill_valid_q[2]};
    end
  end

  always @(posedge clk) begin
    west_row <= {fill_row_q[5], fill_row_q[4], fill_row_q[1], fill_row_q[0]};
    west_pair <= {fill_pair_q[5], fill_pair_q[4], fill_pair_q[1], fill_pair_q[0]};
    west_data <= fill_data_q;
    east_row <= {fill_row_q[7], fill_row_q[6], fill_row_q[3], fill_row_q[2]};
    east_pair <= {fill_pair_q[7], fill_pair_q[6], fill_pair_q[3], fill_pair_q[2]};
    east_data <= fill_data_q;
  end

  assign fill_valid = {east_valid[3:2], west_valid[3:2], east_valid[1:0], west_valid[1:0]} & {8{~rst}};
  assign fill_row = {east_row[23:12], west_row[23:12], east_row[11:0], west_row[11:0]};
  assign fill_pair = {east_pair[11:6], west_pair[11:6], east_pair[5:0], west_pair[5:0]};
  assign fill_data = {east_data, west_data};
  assign idle = ~slice_ready & ~port_valid;

endmodule
