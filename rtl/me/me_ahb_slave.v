module me_ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        fabric_rst,
  input  wire        core_rst,

  input  wire        ahb_hsel,
  // word accesses only, and SEQ is served like NONSEQ
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hresp,

  output reg         req,
  output reg         req_write,
  output reg  [9:0]  req_addr,
  output reg  [31:0] req_wdata,
  input  wire        ack,
  input  wire [31:0] ack_rdata
);

  localparam STATE_IDLE  = 2'd0;
  localparam STATE_WAIT  = 2'd1;
  localparam STATE_BUSY  = 2'd2;
  localparam STATE_ERROR = 2'd3;

  wire ack_sync;
  wire core_in_reset;

  divot_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (ack),
    .data_out (ack_sync)
  );

  divot_sync u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_rst),
    .data_out (core_in_reset)
  );

  reg [1:0] state;
  reg       phase_write;
  reg [9:0] phase_addr;

  wire address_phase = ahb_hready & ahb_hsel & ahb_htrans[1];
  wire size_error    = ahb_hsize != 3'd2;

  // A request starts only once the fabric logic is out of reset and the previous
  // handshake has returned to zero. hresetn can fall at any time, and a master that is
  // reset stops driving the write data, so the request is loaded once, at the first edge
  // of the data phase, and passed on only if a register saw hresetn high at that edge and
  // the pin is still high. Only req and the state take the pin through issue.
  reg  hresetn_q;
  reg  data_held;
  wire issue   = (state == STATE_WAIT) & data_held & hresetn_q & hresetn & ~core_in_reset & ~fabric_rst & ~ack_sync & ~req;
  wire done    = (state == STATE_BUSY) & ack_sync;
  wire abandon = (state == STATE_BUSY) & ~ack_sync & core_in_reset;

  // address phase and response, reset straight from the pin
  always @(posedge hclk) begin
    if (!hresetn) begin
      state         <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (size_error || core_in_reset) begin
              state     <= STATE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state     <= STATE_WAIT;
              ahb_hresp <= 1'b0;
            end
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (core_in_reset) begin
            state     <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (issue) begin
            state <= STATE_BUSY;
          end
        end
        STATE_BUSY: begin
          if (done) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
          end else if (abandon) begin
            state     <= STATE_ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always @(posedge hclk) begin
    if (address_phase && state == STATE_IDLE) begin
      phase_write <= ahb_hwrite;
      phase_addr  <= ahb_haddr[11:2];
    end
  end

  always @(posedge hclk) begin
    if (done && !req_write)
      ahb_hrdata <= ack_rdata;
  end

  // request side of the handshake, data held while req is high
  always @(posedge hclk) begin
    if (fabric_rst)
      req <= 1'b0;
    else if (issue)
      req <= 1'b1;
    else if (state != STATE_BUSY || done || abandon)
      req <= 1'b0;
  end

  // write data and the reset seen at the same edge
  always @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  always @(posedge hclk) begin
    data_held <= (state == STATE_WAIT);
  end

  // request held from the first edge of the data phase, whatever issue is later
  always @(posedge hclk) begin
    if (state == STATE_WAIT && !data_held) begin
      req_write <= phase_write;
      req_addr  <= phase_addr;
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
