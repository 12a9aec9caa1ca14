module ahb_write_data #(
  parameter integer MIN_RESET_HCLK = 8,
  // edges, from the fall, at which the slave may still see the pin high
  parameter integer SEEN_EDGES = 1,
  // 1: the request data flip-flops see the fall edge apart from req's
  parameter integer SPLIT = 0
) (
  input  wire        hclk,
  input  wire        pin,
  input  wire        seen_by_slave,
  input  wire        seen_by_sync,
  input  wire        seen_by_data,
  input  wire        core_rst,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire [31:0] write_data,
  input  wire        ahb_hready,
  input  wire        ack,
  input  wire [31:0] ack_rdata
);

  // the pin falls just before the edge at which it is first sampled low, and at
  // that edge the slave and the synchronizer may each still see it high; with
  // SPLIT, a second copy of the slave gives the request data flip-flops a view
  // of their own
  reg [3:0] low_edges = 4'd0;
  reg       pin_q     = 1'b0;
  reg       fall_q    = 1'b0;

  wire fall      = pin_q & ~pin;
  wire uncertain = fall | ((SEEN_EDGES > 1) & fall_q);

  wire slave_hresetn = uncertain ? seen_by_slave : pin;
  wire sync_hresetn  = fall ? seen_by_sync : pin;
  wire data_hresetn  = (SPLIT != 0) && uncertain ? seen_by_data : slave_hresetn;

  always @(posedge hclk) begin
    pin_q     <= pin;
    fall_q    <= fall;
    low_edges <= pin ? 4'd0 : low_edges + {3'd0, low_edges <= MIN_RESET_HCLK};
  end

  // pin low from power-up, and low for the minimum after every fall edge
  always @(*) begin
    if (pin && !pin_q)
      assume (low_edges > MIN_RESET_HCLK);
  end

  // fabric reset as in divot_me
  wire fabric_rst;

  divot_sync_reset u_fabric_reset (
    .clk        (hclk),
    .reset_n_in (sync_hresetn),
    .scan_en    (1'b0),
    .reset_out  (fabric_rst)
  );

  wire        ahb_hreadyout;
  wire        req;
  wire        req_write;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;

  me_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (slave_hresetn),
    .fabric_rst    (fabric_rst),
    .core_rst      (core_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .req           (req),
    .req_write     (),
    .req_addr      (),
    .req_wdata     (),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  // the copy whose request data flip-flops are read; with the same view of
  // the pin it is equal to u_ahb
  me_ahb_slave u_data (
    .hclk          (hclk),
    .hresetn       (data_hresetn),
    .fabric_rst    (fabric_rst),
    .core_rst      (core_rst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .req           (),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  // core end of the handshake
  reg ack_q     = 1'b0;
  reg requested = 1'b0;

  always @(posedge hclk) begin
    ack_q     <= ack;
    requested <= (requested | req) & ~(ack & ~ack_q);
  end

  always @(*) begin
    if (ack && !ack_q)
      assume (requested || req);
    if (!ack && ack_q)
      assume (!req || core_rst);
  end

  // master's data phase, with the write data chosen at the address edge, so
  // that a write cut before any edge of its data phase still has defined data
  reg        data_phase = 1'b0;
  reg        phase_write;
  reg [9:0]  master_addr;
  reg [31:0] master_data;

  always @(posedge hclk) begin
    if (!pin) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase  <= ahb_hsel & ahb_htrans[1];
      phase_write <= ahb_hwrite;
      master_addr <= ahb_haddr[11:2];
      master_data <= write_data;
    end
  end

  always @(*) begin
    if (pin && data_phase) begin
      assume (ahb_hready == ahb_hreadyout);
      if (phase_write)
        assume (ahb_hwdata == master_data);
    end
  end

  // property, judged from the first release of the pin
  reg released = 1'b0;
  reg req_q    = 1'b1;

  always @(posedge hclk) begin
    released <= released | pin;
    req_q    <= req;
  end

  always @(*) begin
    if (released && req && !req_q) begin
      assert (req_write == phase_write);
      assert (req_addr == master_addr);
      if (req_write)
        assert (req_wdata == master_data);
    end
  end

endmodule
