// Proof for mutant 105 of the sign-off mutation check: the register block's
// handshake state is not cleared by the core reset or by the fabric reset's
// synchronized copy, while ack and creg_valid still are. mutant_source.py
// makes that copy of me_registers, with two ports for this proof only.
//
// The state then keeps stepping during a reset. This proves that it is back
// in STATE_IDLE at the edge where the block leaves its reset condition
// (rst || fabric_in_reset), for every pair of resets that Divot-ME interface,
// Resets, allows: each held for at least 32 clk and 8 hclk cycles, asserted
// and released in any order, with both clocks running, at any phase and with
// periods within a factor of 8 of each other, also when they change during a
// reset (each clock rises at least once in MAX_GAP steps of the proof's time,
// and a period takes at least two), with any AHB traffic, from any start state. The unchanged version is in
// STATE_IDLE there by its reset, so both leave every reset in the same state.
//
// The fabric end is me_ahb_slave as written, and the resets reach both ends as
// in divot_me: through the two synchronizers and the spine's copy. The kit's
// clock gate is the bench's model of it.
module register_reset #(
  parameter integer MIN_RESET_CLK  = 32,
  parameter integer MIN_RESET_HCLK = 8,
  parameter integer MAX_GAP        = 16
) (
  input  wire        clk,
  input  wire        hclk,
  input  wire        rst_n,
  input  wire        hresetn,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  input  wire [31:0] creg_rdata,
  input  wire        list_error,
  input  wire        axi_error,
  input  wire        commit_pending
);

  wire core_rst;
  wire fabric_rst;
  wire spine_rst;

  divot_sync_reset u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_en    (1'b0),
    .reset_out  (core_rst)
  );

  divot_sync_reset u_fabric_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_en    (1'b0),
    .reset_out  (fabric_rst)
  );

  me_reset_copy u_reset_spine (
    .clk       (clk),
    .scan_en   (1'b0),
    .reset_in  (core_rst),
    .reset_out (spine_rst)
  );

  wire        req;
  wire        req_write;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] ack_rdata;
  wire [1:0]  state;
  wire        in_reset;

  me_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fabric_rst    (fabric_rst),
    .core_rst      (spine_rst),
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
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  me_registers u_registers (
    .clk             (clk),
    .rst             (spine_rst),
    .scan_en         (1'b0),
    .fabric_rst      (fabric_rst),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .creg_valid      (),
    .creg_write      (),
    .creg_addr       (),
    .creg_wdata      (),
    .creg_rdata      (creg_rdata),
    .list_error      (list_error),
    .axi_error       (axi_error),
    .commit_pending  (commit_pending),
    .axi_error_clear (),
    .cfg_width       (),
    .cfg_height      (),
    .cfg_lambda      (),
    .formal_state    (state),
    .formal_in_reset (in_reset)
  );

  // the environment: both resets start low (power-up), and each rises only
  // after MIN_RESET_CLK clk edges and MIN_RESET_HCLK hclk edges low
  reg [7:0] core_clk_edges    = 8'd0;
  reg [7:0] core_hclk_edges   = 8'd0;
  reg [7:0] fabric_clk_edges  = 8'd0;
  reg [7:0] fabric_hclk_edges = 8'd0;
  reg       rst_n_q   = 1'b0;
  reg       hresetn_q = 1'b0;
  reg       clk_q     = 1'b1;
  reg       hclk_q    = 1'b1;

  // rising edges, counted while each reset is low and cleared whenever it is
  // high, on the steps of the proof's own time
  wire clk_rise  = clk & ~clk_q;
  wire hclk_rise = hclk & ~hclk_q;

  // counted up to the minimum only, which is all that the assumptions read
  function automatic [7:0] count(input [7:0] edges, input high, input rise, input integer limit);
    count = high ? 8'd0 : edges + {7'd0, rise && (edges < limit)};
  endfunction

  // both clocks run: a rising edge at least once in MAX_GAP steps
  reg [7:0] clk_gap  = 8'd0;
  reg [7:0] hclk_gap = 8'd0;

  always @(*) begin
    assume (clk_gap < MAX_GAP);
    assume (hclk_gap < MAX_GAP);
  end

  always @($global_clock) begin
    clk_gap           <= clk_rise ? 8'd0 : clk_gap + {7'd0, clk_gap < MAX_GAP};
    hclk_gap          <= hclk_rise ? 8'd0 : hclk_gap + {7'd0, hclk_gap < MAX_GAP};
    clk_q             <= clk;
    hclk_q            <= hclk;
    rst_n_q           <= rst_n;
    hresetn_q         <= hresetn;
    core_clk_edges    <= count(core_clk_edges, rst_n, clk_rise, MIN_RESET_CLK);
    core_hclk_edges   <= count(core_hclk_edges, rst_n, hclk_rise, MIN_RESET_HCLK);
    fabric_clk_edges  <= count(fabric_clk_edges, hresetn, clk_rise, MIN_RESET_CLK);
    fabric_hclk_edges <= count(fabric_hclk_edges, hresetn, hclk_rise, MIN_RESET_HCLK);
  end

  always @(*) begin
    if (rst_n && !rst_n_q)
      assume ((core_clk_edges >= MIN_RESET_CLK) && (core_hclk_edges >= MIN_RESET_HCLK));
    if (hresetn && !hresetn_q)
      assume ((fabric_clk_edges >= MIN_RESET_CLK) && (fabric_hclk_edges >= MIN_RESET_HCLK));
  end

  // judged once the synchronizers hold the power-up resets (their start state
  // is arbitrary): three hclk edges, then seven clk edges
  reg [1:0] hclk_edges = 2'd0;
  reg [2:0] clk_edges  = 3'd0;
  reg       in_reset_q = 1'b0;

  always @(posedge hclk) begin
    if (hclk_edges != 2'd3)
      hclk_edges <= hclk_edges + 2'd1;
  end

  always @(posedge clk) begin
    in_reset_q <= in_reset;
    if ((hclk_edges == 2'd3) && (clk_edges != 3'd7))
      clk_edges <= clk_edges + 3'd1;
  end

  // the property, at the edge where the block leaves its reset condition
  always @(*) begin
    if ((clk_edges == 3'd7) && in_reset_q && !in_reset)
      assert (state == 2'd0);
  end

endmodule
