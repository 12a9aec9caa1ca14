module wc_ar_channel (
  input  wire          clk,
  input  wire          rst,

  input  wire          creg_valid,
  input  wire          creg_write,
  input  wire [11:2]   creg_addr,
  input  wire [31:0]   creg_wdata,
  output reg  [31:0]   creg_rdata,

  input  wire [6:0]    pairs_per_row,
  input  wire          issue,
  input  wire [3:0]    issue_buffer,
  input  wire [8:0]    issue_ty,
  input  wire [6:0]    issue_q,
  output wire          room,

  output wire          m_axi_arvalid,
  input  wire          m_axi_arready,
  output wire [39:0]   m_axi_araddr,
  output wire [7:0]    m_axi_arlen,
  output wire [2:0]    m_axi_arsize,
  output wire [1:0]    m_axi_arburst
);

  localparam DEPTH = 4;

  reg  [31:0] buf_base [0:15];

  reg         grant_valid;
  reg  [3:0]  grant_buffer;
  reg  [8:0]  grant_ty;
  reg  [6:0]  grant_q;
  reg         offset_valid;
  reg  [31:0] offset_base;
  reg  [15:0] offset_tiles;

  reg  [31:0] fifo_addr [0:DEPTH-1];
  reg  [1:0]  fifo_write;
  reg  [1:0]  fifo_read;
  reg  [2:0]  fifo_count;
  reg  [2:0]  free_slots;
  reg         arvalid_q;
  reg         handshake_q;

  wire        base_write = creg_valid & creg_write & (creg_addr[11:6] == 6'b000010);
  wire        handshake = arvalid_q & m_axi_arready;
  wire        push = offset_valid;

  // buffer base registers
  always @(posedge clk) begin : p_base
    integer i;
    if (rst) begin
      for (i = 0; i < 16; i = i + 1) begin
        buf_base[i] <= 32'd0;
      end
    end else if (base_write) begin
      buf_base[creg_addr[5:2]] <= creg_wdata;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      creg_rdata <= 32'd0;
    end else if (creg_valid & ~creg_write & (creg_addr[11:6] == 6'b000010)) begin
      creg_rdata <= buf_base[creg_addr[5:2]];
    end else begin
      creg_rdata <= 32'd0;
    end
  end

  // address: base + (tile row * pairs per row + pair), in 256-byte memory tiles
  always @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_buffer <= 4'd0;
      grant_ty <= 9'd0;
      grant_q <= 7'd0;
      offset_valid <= 1'b0;
      offset_base <= 32'd0;
      offset_tiles <= 16'd0;
    end else begin
      grant_valid <= issue;
      if (issue) begin
        grant_buffer <= issue_buffer;
        grant_ty <= issue_ty;
        grant_q <= issue_q;
      end
      offset_valid <= grant_valid;
      if (grant_valid) begin
        offset_base <= buf_base[grant_buffer];
        offset_tiles <= grant_ty * pairs_per_row + {9'd0, grant_q};
      end
    end
  end

  // The count and the valid bit are formed for both outcomes of the handshake
  // and picked by it, because m_axi_arready arrives late in rev B's budget and
  // must meet only the last gate.
  wire [2:0]  count_kept = fifo_count + {2'd0, push};
  wire [2:0]  count_taken = count_kept - 3'd1;
  wire        valid_kept = count_kept != 3'd0;
  wire        valid_taken = count_taken != 3'd0;

  // request queue; room is reserved at the grant so the pipeline never overruns it
  always @(posedge clk) begin : p_queue
    integer i;
    if (rst) begin
      fifo_write <= 2'd0;
      fifo_read <= 2'd0;
      fifo_count <= 3'd0;
      free_slots <= DEPTH;
      arvalid_q <= 1'b0;
      handshake_q <= 1'b0;
      for (i = 0; i < DEPTH; i = i + 1) begin
        fifo_addr[i] <= 32'd0;
      end
    end else begin
      if (push) begin
        fifo_addr[fifo_write] <= offset_base + {16'd0, offset_tiles};
        fifo_write <= fifo_write + 2'd1;
      end
      if (handshake) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= handshake ? count_taken : count_kept;
      // A slot is given back a cycle after its request leaves, so that the
      // count stays with the arbiter and only a register crosses from the
      // port at the east edge.
      handshake_q <= handshake;
      free_slots <= free_slots - {2'd0, issue} + {2'd0, handshake_q};
      arvalid_q <= handshake ? valid_taken : valid_kept;
    end
  end

  assign room = free_slots != 3'd0;
  // the top gates the port with its own reset copy
  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr = {fifo_addr[fifo_read], 8'h00};
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

endmodule
