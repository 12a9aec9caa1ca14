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
  output wire [255:0]  fill_data,

  input  wire          axi_error_clear,
  output wire          axi_error,
  output wire          idle
);

  // read data slice, two entries, registered ready
  reg  [258:0] slice [0:1];
  reg          slice_write;
  reg          slice_read;
  reg  [1:0]   slice_count;
  reg          rready_q;

  reg  [4:0]   credits [0:7];
  reg  [2:0]   beat;
  reg          error_q;

  reg  [7:0]   fill_valid_q;
  reg  [5:0]   fill_row_q  [0:7];
  reg  [2:0]   fill_pair_q [0:7];
  reg  [255:0] fill_data_q;

  wire         take = m_axi_rvalid & rready_q;
  wire [258:0] head = slice[slice_read];
  wire         slice_ready = slice_count != 2'd0;
  wire         send = slice_ready & head_valid & (credits[head_tile] >= 5'd2);
  wire         stray = slice_ready & ~head_valid;
  wire         drop = send | stray;
  wire         last_beat = beat == 3'd7;
  wire [1:0]   slice_next = slice_count + {1'b0, take} - {1'b0, drop};

  always @(posedge clk) begin
    if (rst) begin
      slice[0] <= 259'd0;
      slice[1] <= 259'd0;
      slice_write <= 1'b0;
      slice_read <= 1'b0;
      slice_count <= 2'd0;
      rready_q <= 1'b0;
    end else begin
      if (take) begin
        slice[slice_write] <= {m_axi_rlast, m_axi_rresp, m_axi_rdata};
        slice_write <= ~slice_write;
      end
      if (drop) begin
        slice_read <= ~slice_read;
      end
      slice_count <= slice_next;
      rready_q <= slice_next != 2'd2;
    end
  end

  assign m_axi_rready = rready_q & ~rst;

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
  always @(posedge clk) begin : p_fill
    integer t;
    if (rst) begin
      fill_valid_q <= 8'd0;
      fill_data_q <= 256'd0;
      for (t = 0; t < 8; t = t + 1) begin
        fill_row_q[t] <= 6'd0;
        fill_pair_q[t] <= 3'd0;
      end
    end else begin
      for (t = 0; t < 8; t = t + 1) begin
        fill_valid_q[t] <= send & (head_tile == t[2:0]);
        if (send & (head_tile == t[2:0])) begin
          fill_row_q[t] <= {head_row, beat};
          fill_pair_q[t] <= head_pair;
        end
      end
      if (send) begin
        fill_data_q <= head[255:0];
      end
    end
  end

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_fill
      assign fill_row[6*g+5:6*g] = fill_row_q[g];
      assign fill_pair[3*g+2:3*g] = fill_pair_q[g];
    end
  endgenerate

  assign fill_valid = fill_valid_q & {8{~rst}};
  assign fill_data = fill_data_q;
  assign idle = ~slice_ready;

endmodule
