// stand-in for the window cache: the list set is a function of the block
// position, pos_ready is steered by the testbench, the ports are idle and
// every ready and valid it drives is high, so only the spine's gates hold
// them low in reset
module divot_wincache (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         clk,
  input  wire         rst,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  output wire [39:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,
  input  wire [255:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         rowdone_valid,
  output wire         rowdone_ready,
  input  wire [3:0]   rowdone_buffer,
  input  wire [7:0]   rowdone_tag,
  input  wire [11:0]  rowdone_rows,
  output wire [7:0]   fill_valid,
  output wire [47:0]  fill_row,
  output wire [23:0]  fill_pair,
  output wire [511:0] fill_data,
  input  wire [7:0]   fill_credit,
  input  wire [23:0]  fill_credit_pair,
  input  wire         pos_valid,
  input  wire [7:0]   pos_block_x,
  input  wire [7:0]   pos_block_y,
  input  wire         pos_pic_start,
  output wire         pos_ready,
  input  wire         pass_accept,
  output wire [3:0]   pass_slot_base,
  output wire [7:0]   pass_in_l0,
  output wire [7:0]   pass_in_l1,
  output wire [31:0]  pass_ref_l0,
  output wire [31:0]  pass_ref_l1,
  input  wire         pass_leave,
  input  wire         creg_valid,
  input  wire         creg_write,
  input  wire [9:0]   creg_addr,
  input  wire [31:0]  creg_wdata,
  output wire [31:0]  creg_rdata,
  output wire         list_error,
  output wire         axi_error,
  output wire         commit_pending,
  input  wire         axi_error_clear,
  input  wire [7:0]   cfg_width,
  input  wire [11:0]  cfg_height
  /* verilator lint_on UNUSEDSIGNAL */
);

  assign m_axi_arvalid  = 1'b1;
  assign m_axi_araddr   = 40'd0;
  assign m_axi_arlen    = 8'd7;
  assign m_axi_arsize   = 3'd5;
  assign m_axi_arburst  = 2'd1;
  assign m_axi_rready   = 1'b1;
  assign rowdone_ready  = 1'b1;
  assign fill_valid     = 8'd0;
  assign fill_row       = 48'd0;
  assign fill_pair      = 24'd0;
  assign fill_data      = 512'd0;
  assign creg_rdata     = 32'd0;
  assign list_error     = 1'b0;
  assign axi_error      = 1'b0;
  assign commit_pending = 1'b0;

  // steered by the testbench: open gates the answer, late answers one
  // edge after the position first appears
  logic open = 1'b1;
  logic late = 1'b0;
  logic seen;

  always @(posedge clk) begin
    seen <= pos_valid & ~pass_accept & ~rst;
  end

  assign pos_ready = pos_valid & open & (~late | seen);

  // list set by position
  assign pass_slot_base = pos_block_y[3:0] + pos_block_x[3:0];
  assign pass_in_l0     = 8'b0011_0111 ^ {pos_block_x[1:0], 6'd0};
  assign pass_in_l1     = 8'b1110_1100 ^ {6'd0, pos_block_y[1:0]};
  assign pass_ref_l0    = 32'h7654_3210 ^ {8{pos_block_x[3:0]}};
  assign pass_ref_l1    = 32'h0123_4567 ^ {8{pos_block_y[3:0]}};

  int accepts = 0;
  int leaves = 0;

  always @(posedge clk) begin
    if (pass_accept)
      accepts <= accepts + 1;
    if (pass_leave)
      leaves <= leaves + 1;
  end

endmodule
