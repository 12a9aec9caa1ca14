`timescale 1ps / 1ps

module reset_me_tb;

  localparam int CLK_PERIOD = 709;
  localparam int HCLK_PERIOD = 2500;
  localparam int AFTER = 256;

  // reset lengths in cycles of each domain's own clock; both must also cover
  // the other clock's minimum, which the longer of the two times does
  int core_cycles = 32;
  int fabric_cycles = 8;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  wire [16:0] scan_out;
  wire cb_ready;
  wire recon_out_valid;
  wire [511:0] recon_out_data;
  wire res_valid;
  wire res_l0_valid;
  wire res_l1_valid;
  wire [9:0] res_l0_mv_x;
  wire [9:0] res_l0_mv_y;
  wire [9:0] res_l1_mv_x;
  wire [9:0] res_l1_mv_y;
  wire [3:0] res_l0_ref_idx;
  wire [3:0] res_l1_ref_idx;
  wire [16:0] res_l0_cost;
  wire [16:0] res_l1_cost;
  wire m_axi_arvalid;
  wire [39:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_rready;
  wire rowdone_ready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  divot_me dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out),
    .cb_valid(1'b0),
    .cb_ready(cb_ready),
    .cb_data(128'd0),
    .cb_first(1'b0),
    .cb_last(1'b0),
    .cb_pic_start(1'b0),
    .cb_block_x(8'd0),
    .cb_block_y(8'd0),
    .cb_center_l0_x(10'd0),
    .cb_center_l0_y(10'd0),
    .cb_center_l1_x(10'd0),
    .cb_center_l1_y(10'd0),
    .recon_in_valid(1'b0),
    .recon_in_data(512'd0),
    .recon_out_valid(recon_out_valid),
    .recon_out_data(recon_out_data),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_l0_valid(res_l0_valid),
    .res_l1_valid(res_l1_valid),
    .res_l0_mv_x(res_l0_mv_x),
    .res_l0_mv_y(res_l0_mv_y),
    .res_l1_mv_x(res_l1_mv_x),
    .res_l1_mv_y(res_l1_mv_y),
    .res_l0_ref_idx(res_l0_ref_idx),
    .res_l1_ref_idx(res_l1_ref_idx),
    .res_l0_cost(res_l0_cost),
    .res_l1_cost(res_l1_cost),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(1'b0),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(1'b0),
    .m_axi_rready(m_axi_rready),
    .m_axi_rdata(256'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .rowdone_valid(1'b0),
    .rowdone_ready(rowdone_ready),
    .rowdone_buffer(4'd0),
    .rowdone_tag(8'd0),
    .rowdone_rows(12'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // core-domain control outputs; res_l0_valid and res_l1_valid are fields of
  // a result and count only while res_valid is high
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown({cb_ready, recon_out_valid, res_valid, m_axi_arvalid, m_axi_arlen, m_axi_arsize,
                      m_axi_arburst, m_axi_rready, rowdone_ready})) begin
        if (unknown < 10)
          $display("%0t ps: cb_ready %b recon_out_valid %b res_valid %b m_axi_arvalid %b m_axi_rready %b rowdone_ready %b",
                   $time, cb_ready, recon_out_valid, res_valid, m_axi_arvalid, m_axi_rready, rowdone_ready);
        unknown++;
      end
    end
  end

  // fabric-domain control outputs
  always @(negedge hclk) begin
    if (checking) begin
      samples++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        if (unknown < 10)
          $display("%0t ps: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        unknown++;
      end
    end
  end

  initial begin
    int core_ps;
    int fabric_ps;
    int length_ps;

    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("fabric_cycles=%d", fabric_cycles));
    core_ps = core_cycles * CLK_PERIOD;
    fabric_ps = fabric_cycles * HCLK_PERIOD;
    length_ps = core_ps > fabric_ps ? core_ps : fabric_ps;
    rst_n = (core_cycles == 0);
    hresetn = (fabric_cycles == 0);

    // both registered resets act within four edges of their clocks
    #(4 * HCLK_PERIOD);
    checking = 1'b1;
    if (length_ps > 4 * HCLK_PERIOD)
      #(length_ps - 4 * HCLK_PERIOD);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (AFTER) @(posedge clk);

    $display("FIGURE reset_me_samples %0d", samples);
    $display("FIGURE reset_me_unknown %0d", unknown);
    if (unknown != 0 || samples == 0)
      $fatal(1, "FAIL reset divot_me: a control output is unknown in %0d of %0d samples", unknown, samples);
    $display("PASS reset divot_me");
    $finish;
  end

endmodule
