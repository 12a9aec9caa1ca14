module me_registers (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // handshake from the fabric clock, data held while req is high
  input  wire        fabric_rst,
  input  wire        req,
  input  wire        req_write,
  input  wire [9:0]  req_addr,
  input  wire [31:0] req_wdata,
  output reg         ack,
  output reg  [31:0] ack_rdata,

  // core register bus
  output reg         creg_valid,
  output reg         creg_write,
  output reg  [9:0]  creg_addr,
  output reg  [31:0] creg_wdata,
  input  wire [31:0] creg_rdata,

  input  wire        list_error,
  input  wire        axi_error,
  input  wire        commit_pending,
  output reg         axi_error_clear,

  output reg  [7:0]  cfg_width,
  output reg  [11:0] cfg_height,
  output reg  [7:0]  cfg_lambda
);

  localparam STATE_IDLE    = 2'd0;
  localparam STATE_STROBE  = 2'd1;
  localparam STATE_COLLECT = 2'd2;
  localparam STATE_HOLD    = 2'd3;

  localparam ADDR_STATUS   = 10'h000;
  localparam ADDR_PIC_SIZE = 10'h001;
  localparam ADDR_LAMBDA   = 10'h002;

  wire req_sync;
  wire fabric_in_reset;

  divot_sync u_req_sync (
    .clk      (clk),
    .data_in  (req),
    .data_out (req_sync)
  );

  divot_sync u_fabric_reset_sync (
    .clk      (clk),
    .data_in  (fabric_rst),
    .data_out (fabric_in_reset)
  );

  reg  [1:0] state;
  wire       start = (state == STATE_IDLE) & req_sync & ~fabric_in_reset;

  // handshake, abandoned while the fabric side is in reset
  always @(posedge clk) begin
    if (rst || fabric_in_reset) begin
      state      <= STATE_IDLE;
      ack        <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state      <= STATE_STROBE;
            creg_valid <= 1'b1;
          end
        end
        STATE_STROBE: begin
          state      <= STATE_COLLECT;
          creg_valid <= 1'b0;
        end
        STATE_COLLECT: begin
          state <= STATE_HOLD;
          ack   <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= STATE_IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (rst)
      axi_error_clear <= 1'b0;
    else
      axi_error_clear <= creg_valid & creg_write & (creg_addr == ADDR_STATUS) & creg_wdata[1];
  end

  // data registers run only around a transfer and during reset
  wire data_clk;

  divot_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (rst | req_sync | (state != STATE_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  reg [31:0] own_rdata;

  always @(posedge data_clk) begin
    if (start) begin
      creg_write <= req_write;
      creg_addr  <= req_addr;
      creg_wdata <= req_wdata;
    end
  end

  always @(posedge data_clk) begin
    if (rst) begin
      cfg_width  <= 8'd0;
      cfg_height <= 12'd0;
      cfg_lambda <= 8'd0;
    end else if (creg_valid && creg_write) begin
      if (creg_addr == ADDR_PIC_SIZE) begin
        cfg_width  <= creg_wdata[7:0];
        cfg_height <= creg_wdata[27:16];
      end
      if (creg_addr == ADDR_LAMBDA)
        cfg_lambda <= creg_wdata[7:0];
    end
  end

  always @(posedge data_clk) begin
    case (creg_addr)
      ADDR_STATUS:   own_rdata <= {29'd0, commit_pending, axi_error, list_error};
      ADDR_PIC_SIZE: own_rdata <= {4'd0, cfg_height, 8'd0, cfg_width};
      ADDR_LAMBDA:   own_rdata <= {24'd0, cfg_lambda};
      default:       own_rdata <= 32'd0;
    endcase
  end

  always @(posedge data_clk) begin
    if (state == STATE_COLLECT)
      ack_rdata <= creg_rdata | own_rdata;
  end

endmodule
