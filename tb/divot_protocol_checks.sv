`timescale 1ns/1ps

module divot_protocol_checks (
  input wire         clk,
  input wire         hclk,
  input wire         hresetn,
  input wire         cb_valid,
  input wire         cb_ready,
  input wire         cb_last,
  input wire         res_valid,
  input wire         res_ready,
  input wire [95:0]  res_fields,
  input wire         m_axi_arvalid,
  input wire         m_axi_arready,
  input wire [39:0]  m_axi_araddr,
  input wire [7:0]   m_axi_arlen,
  input wire [2:0]   m_axi_arsize,
  input wire [1:0]   m_axi_arburst,
  input wire         m_axi_rready,
  input wire         rowdone_ready,
  input wire         ahb_hreadyout,
  input wire         ahb_hresp
);

  import divot_model::*;
  import divot_bench_pkg::*;

  int          rows_in_block = 0;
  bit          address_waiting = 0;
  logic [39:0] waiting_address = 0;
  bit          result_waiting = 0;
  logic [95:0] waiting_fields = 0;
  bit          fabric_armed = 0;
  bit          hresetn_before = 0;
  bit          hreadyout_before = 1;
  bit          hresp_before = 0;

  // core clock domain
  always @(posedge clk) begin
    if (checks_armed) begin

      // no ready or valid while the core domain is in reset
      if (core_in_reset) begin
        if (cb_ready !== 1'b0 || rowdone_ready !== 1'b0 || m_axi_arvalid !== 1'b0
            || m_axi_rready !== 1'b0 || res_valid !== 1'b0)
          fail($sformatf("ready or valid high in reset: cb_ready %b rowdone_ready %b arvalid %b rready %b res_valid %b",
                         cb_ready, rowdone_ready, m_axi_arvalid, m_axi_rready, res_valid));
        reset_checks++;
      end else if ($isunknown({cb_ready, rowdone_ready, m_axi_arvalid, m_axi_rready, res_valid})) begin
        fail("a ready or valid output is unknown");
      end

      // once four rows are taken the block is accepted and no row is refused
      if (!core_in_reset && cb_valid && rows_in_block >= 4 && !cb_ready)
        fail($sformatf("row %0d of an accepted block was refused", rows_in_block));

      // a pass holds its result entry from acceptance
      if (blocks_in_flight > 4)
        fail($sformatf("%0d accepted passes without a free result entry of four", blocks_in_flight));

      // address channel
      if (!core_in_reset && address_waiting
          && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== waiting_address))
        fail("m_axi_arvalid or m_axi_araddr changed before the address was taken");
      if (m_axi_arvalid === 1'b1
          && (m_axi_arlen !== 8'd7 || m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'd1
              || m_axi_araddr[7:0] !== 8'd0))
        fail($sformatf("read burst %h len %0d size %0d burst %0d is not an aligned 8-beat INCR of 32 bytes",
                       m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst));
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        int buffer;
        int tile;
        int pairs;
        int tile_row;
        buffer = decode_buffer(m_axi_araddr);
        pairs = picture_pairs();
        if (buffer < 0 || pairs == 0) begin
          fail($sformatf("read of %h is in no picture buffer", m_axi_araddr));
        end else begin
          tile = int'(m_axi_araddr[39:8] - buffer_base[buffer]);
          tile_row = tile / pairs;
          if (8 * tile_row >= current_cfg.height)
            fail($sformatf("read of buffer %0d tile (%0d,%0d) lies below the picture", buffer,
                           tile % pairs, tile_row));
          else if (!read_released(buffer, tile_row))
            fail($sformatf("read of buffer %0d rows %0d to %0d not released (rows done %0d, tag %0d, margin %0d)",
                           buffer, 8 * tile_row, 8 * tile_row + 7, board_count[buffer],
                           board_tag[buffer], margin_rows));
          bursts_checked++;
        end
      end

      // result held until taken
      if (!core_in_reset && result_waiting && (res_valid !== 1'b1 || res_fields !== waiting_fields))
        fail("res_valid or a result field changed before res_ready");
    end

    if (cb_valid && cb_ready && !core_in_reset)
      rows_in_block = cb_last ? 0 : rows_in_block + 1;
    if (core_in_reset || abort_blocks)
      rows_in_block = 0;
    address_waiting = !core_in_reset && m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
    waiting_address = m_axi_araddr;
    result_waiting = !core_in_reset && res_valid === 1'b1 && res_ready !== 1'b1;
    waiting_fields = res_fields;
  end

  // fabric clock domain
  always @(posedge hclk) begin
    if (fabric_armed) begin
      if (!hresetn && !hresetn_before && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("ahb_hreadyout low or ahb_hresp high while hresetn is low");
      if (hresetn && hresetn_before) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("ahb_hreadyout or ahb_hresp unknown");
        if (hresp_before && !hreadyout_before && !(ahb_hresp && ahb_hreadyout))
          fail("ERROR response without its second cycle");
        if (ahb_hresp && ahb_hreadyout && !(hresp_before && !hreadyout_before))
          fail("ERROR response without its first cycle");
      end
    end
    if (!hresetn)
      fabric_armed = 1;
    hresetn_before = hresetn;
    hreadyout_before = ahb_hreadyout;
    hresp_before = ahb_hresp;
  end

endmodule
