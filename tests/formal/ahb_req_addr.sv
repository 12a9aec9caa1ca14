module ahb_req_addr #(
  // 1: no reset at power-up, the start state is free
  parameter integer FREE_START = 0
) (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        fabric_rst,
  input  wire        core_rst,
  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  input  wire        ack,
  input  wire [31:0] ack_rdata
);

  wire        hreadyout, mutant_hreadyout;
  wire [31:0] hrdata, mutant_hrdata;
  wire        hresp, mutant_hresp;
  wire        req, mutant_req;
  wire        req_write, mutant_req_write;
  wire [9:0]  req_addr, mutant_req_addr;
  wire [31:0] req_wdata, mutant_req_wdata;

  me_ahb_slave u_rtl (
    .hclk (hclk), .hresetn (hresetn), .fabric_rst (fabric_rst), .core_rst (core_rst),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready), .ahb_hreadyout (hreadyout), .ahb_hrdata (hrdata),
    .ahb_hresp (hresp), .req (req), .req_write (req_write), .req_addr (req_addr),
    .req_wdata (req_wdata), .ack (ack), .ack_rdata (ack_rdata)
  );

  me_ahb_slave_mutant u_mutant (
    .hclk (hclk), .hresetn (hresetn), .fabric_rst (fabric_rst), .core_rst (core_rst),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hready), .ahb_hreadyout (mutant_hreadyout), .ahb_hrdata (mutant_hrdata),
    .ahb_hresp (mutant_hresp), .req (mutant_req), .req_write (mutant_req_write),
    .req_addr (mutant_req_addr), .req_wdata (mutant_req_wdata), .ack (ack),
    .ack_rdata (ack_rdata)
  );

  // the two copies power up alike; hresetn is low at the first edge
  reg started = 1'b0;

  always @(posedge hclk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      if (FREE_START == 0)
        assume (!hresetn);
      assume (u_mutant.state == u_rtl.state);
      assume (u_mutant.phase_write == u_rtl.phase_write);
      assume (u_mutant.phase_addr == u_rtl.phase_addr);
      assume (u_mutant.hresetn_q == u_rtl.hresetn_q);
      assume (u_mutant.data_held == u_rtl.data_held);
      assume (u_mutant.u_ack_sync.stage1 == u_rtl.u_ack_sync.stage1);
      assume (u_mutant.u_ack_sync.stage2 == u_rtl.u_ack_sync.stage2);
      assume (u_mutant.u_core_reset_sync.stage1 == u_rtl.u_core_reset_sync.stage1);
      assume (u_mutant.u_core_reset_sync.stage2 == u_rtl.u_core_reset_sync.stage2);
      assume (mutant_hreadyout == hreadyout);
      assume (mutant_hrdata == hrdata);
      assume (mutant_hresp == hresp);
      assume (mutant_req == req);
      assume (mutant_req_write == req_write);
      assume (mutant_req_addr == req_addr);
      assume (mutant_req_wdata == req_wdata);
    end
  end

  // every port alike at every edge; the request's fields are read by the
  // core end only while req is high
  always @(*) begin
    if (started) begin
      assert (mutant_hreadyout == hreadyout);
      assert (mutant_hrdata == hrdata);
      assert (mutant_hresp == hresp);
      assert (mutant_req == req);
      if (req) begin
        assert (mutant_req_write == req_write);
        assert (mutant_req_addr == req_addr);
        assert (mutant_req_wdata == req_wdata);
      end
    end
  end

endmodule
