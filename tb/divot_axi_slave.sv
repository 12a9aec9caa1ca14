`timescale 1ns/1ps

module divot_axi_slave (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         m_axi_arvalid,
  output wire         m_axi_arready,
  input  wire [39:0]  m_axi_araddr,
  output wire         m_axi_rvalid,
  input  wire         m_axi_rready,
  output reg  [255:0] m_axi_rdata,
  output reg  [1:0]   m_axi_rresp,
  output reg          m_axi_rlast
);

  import divot_model::*;
  import divot_bench_pkg::*;

  typedef struct {
    longint       due_cycle;
    logic [255:0] beat[8];
    int           error_beat;
    int           last_beat;
  } burst_t;

  burst_t      bursts[$];
  int          beat = 0;
  reg          arready_q = 0;
  reg          rvalid_q = 0;
  int unsigned random_state = 32'h9e3779b9;

  // The interconnect shares rst_n as ARESETn, so both channels drop at once
  // when the pin falls and nothing issued before the reset is answered.
  assign m_axi_arready = arready_q & rst_n;
  assign m_axi_rvalid = rvalid_q & rst_n;

  initial begin
    m_axi_rdata = '0;
    m_axi_rresp = 0;
    m_axi_rlast = 0;
  end

  function automatic burst_t make_burst(logic [39:0] address);
    burst_t burst;
    int buffer;
    int tile;
    int pairs;
    buffer = decode_buffer(address);
    tile = (buffer < 0) ? 0 : int'(address[39:8] - buffer_base[buffer]);
    pairs = picture_pairs();
    burst.due_cycle = cycle + memory_latency;
    burst.error_beat = -1;
    burst.last_beat = 7;
    for (int k = 0; k < 8; k++)
      for (int j = 0; j < 32; j++) begin
        int x;
        int y;
        x = 32 * (tile % ((pairs > 0) ? pairs : 1)) + j;
        y = 8 * (tile / ((pairs > 0) ? pairs : 1)) + k;
        if (buffer < 0)
          burst.beat[k][8*j +: 8] = 8'hxx;
        else
          burst.beat[k][8*j +: 8] = memory_pixel(buffer, x, y);
      end
    if (rresp_errors_to_inject > 0) begin
      rresp_errors_to_inject--;
      burst.error_beat = int'(next_random(random_state) % 8);
    end
    if (rlast_errors_to_inject > 0) begin
      rlast_errors_to_inject--;
      burst.last_beat = 5;
    end
    return burst;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts.delete();
      beat = 0;
      arready_q <= 0;
      rvalid_q <= 0;
    end else begin

      // address and data handshakes at this edge
      if (m_axi_arvalid && m_axi_arready)
        bursts.push_back(make_burst(m_axi_araddr));
      if (m_axi_rvalid && m_axi_rready) begin
        beats_served++;
        beat++;
        if (beat == 8) begin
          beat = 0;
          void'(bursts.pop_front());
        end
      end

      arready_q <= !chance(random_state, arready_low_percent) && !arready_hold_low;

      // a beat once offered stays until taken
      if (m_axi_rvalid && !m_axi_rready) begin
        rvalid_q <= 1;
      end else if (bursts.size() > 0 && bursts[0].due_cycle <= cycle
                   && !chance(random_state, rvalid_gap_percent)) begin
        rvalid_q <= 1;
        m_axi_rdata <= bursts[0].beat[beat];
        m_axi_rresp <= (beat == bursts[0].error_beat) ? 2'b10 : 2'b00;
        m_axi_rlast <= beat == bursts[0].last_beat;
      end else begin
        rvalid_q <= 0;
        m_axi_rdata <= {8{next_random(random_state)}};
        m_axi_rresp <= 0;
        m_axi_rlast <= 0;
      end
    end
  end

endmodule
