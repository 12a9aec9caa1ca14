module spine_path_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF    = 355;
  localparam int HCLK_HALF   = 1250;
  localparam int DRIVE       = 100;
  localparam int LATENCY_MAX = 18;
  localparam int PASS_CYCLES = 16;

  typedef struct packed {
    logic        l0_valid;
    logic        l1_valid;
    logic [9:0]  l0_mv_x;
    logic [9:0]  l0_mv_y;
    logic [9:0]  l1_mv_x;
    logic [9:0]  l1_mv_y;
    logic [3:0]  l0_ref;
    logic [3:0]  l1_ref;
    logic [16:0] l0_cost;
    logic [16:0] l1_cost;
  } result_t;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  // ports
  logic         cb_valid = 1'b0;
  wire          cb_ready;
  logic [127:0] cb_data = '0;
  logic         cb_first = 1'b0;
  logic         cb_last = 1'b0;
  logic         cb_pic_start = 1'b0;
  logic [7:0]   cb_block_x = '0;
  logic [7:0]   cb_block_y = '0;
  logic [9:0]   center_l0_x = '0;
  logic [9:0]   center_l0_y = '0;
  logic [9:0]   center_l1_x = '0;
  logic [9:0]   center_l1_y = '0;
  logic         recon_in_valid = 1'b0;
  logic [511:0] recon_in_data = '0;
  wire          recon_out_valid;
  wire [511:0]  recon_out_data;
  logic         res_ready = 1'b1;
  wire          res_valid;
  wire          res_l0_valid;
  wire          res_l1_valid;
  wire [9:0]    res_l0_mv_x;
  wire [9:0]    res_l0_mv_y;
  wire [9:0]    res_l1_mv_x;
  wire [9:0]    res_l1_mv_y;
  wire [3:0]    res_l0_ref_idx;
  wire [3:0]    res_l1_ref_idx;
  wire [16:0]   res_l0_cost;
  wire [16:0]   res_l1_cost;
  wire          m_axi_arvalid;
  wire [39:0]   m_axi_araddr;
  wire [7:0]    m_axi_arlen;
  wire [2:0]    m_axi_arsize;
  wire [1:0]    m_axi_arburst;
  wire          m_axi_rready;
  wire          rowdone_ready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;
  wire [16:0]   scan_out;

  divot_me dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (1'b0),
    .scan_in         (17'd0),
    .scan_out        (scan_out),
    .cb_valid        (cb_valid),
    .cb_ready        (cb_ready),
    .cb_data         (cb_data),
    .cb_first        (cb_first),
    .cb_last         (cb_last),
    .cb_pic_start    (cb_pic_start),
    .cb_block_x      (cb_block_x),
    .cb_block_y      (cb_block_y),
    .cb_center_l0_x  (center_l0_x),
    .cb_center_l0_y  (center_l0_y),
    .cb_center_l1_x  (center_l1_x),
    .cb_center_l1_y  (center_l1_y),
    .recon_in_valid  (recon_in_valid),
    .recon_in_data   (recon_in_data),
    .recon_out_valid (recon_out_valid),
    .recon_out_data  (recon_out_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_l0_valid    (res_l0_valid),
    .res_l1_valid    (res_l1_valid),
    .res_l0_mv_x     (res_l0_mv_x),
    .res_l0_mv_y     (res_l0_mv_y),
    .res_l1_mv_x     (res_l1_mv_x),
    .res_l1_mv_y     (res_l1_mv_y),
    .res_l0_ref_idx  (res_l0_ref_idx),
    .res_l1_ref_idx  (res_l1_ref_idx),
    .res_l0_cost     (res_l0_cost),
    .res_l1_cost     (res_l1_cost),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (1'b0),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (1'b0),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (256'd0),
    .m_axi_rresp     (2'd0),
    .m_axi_rlast     (1'b0),
    .rowdone_valid   (1'b0),
    .rowdone_ready   (rowdone_ready),
    .rowdone_buffer  (4'd0),
    .rowdone_tag     (8'd0),
    .rowdone_rows    (12'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  int      errors = 0;
  longint  cycle = 0;
  result_t expected [$];
  longint  last_taken [$];
  longint  first_taken [$];
  int      results = 0;
  int      latency_min = 1000;
  int      latency_max = 0;
  logic    measure = 1'b0;
  logic    gaps = 1'b0;
  logic    backpressure = 1'b0;

  task automatic fail(input string what);
    errors = errors + 1;
    $error("%s", what);
  endtask

  function automatic logic [9:0] clamp(input logic signed [9:0] center, input int low, input int high);
    int value = int'(center);
    if (value < low)
      return low[9:0];
    if (value > high)
      return high[9:0];
    return center;
  endfunction

  // expected result of a block, from the stand-ins' cost rule and the
  // merge's rules (lowest cost, ties to the lowest reference index)
  function automatic result_t predict(input logic [7:0] bx, input logic [7:0] by, input logic [31:0] sum,
                                      input logic [9:0] p0x, input logic [9:0] p0y,
                                      input logic [9:0] p1x, input logic [9:0] p1y);
    result_t     r;
    logic [7:0]  in0 = 8'b0011_0111 ^ {bx[1:0], 6'd0};
    logic [7:0]  in1 = 8'b1110_1100 ^ {6'd0, by[1:0]};
    logic [31:0] ref0 = 32'h7654_3210 ^ {8{bx[3:0]}};
    logic [31:0] ref1 = 32'h0123_4567 ^ {8{by[3:0]}};
    logic [9:0]  s0x = clamp(p0x, bx[0] ? -104 : -88, bx[0] ? 89 : 105);
    logic [9:0]  s1x = clamp(p1x, bx[0] ? -104 : -88, bx[0] ? 89 : 105);
    logic [9:0]  s0y = clamp(p0y, -24, 24);
    logic [9:0]  s1y = clamp(p1y, -24, 24);
    logic [21:0] best0 = '1;
    logic [21:0] best1 = '1;
    r = '{default: '0};
    r.l0_valid = |in0;
    r.l1_valid = |in1;
    for (int t = 0; t < 8; t++) begin
      logic [3:0]  u0 = ref0[4*t +: 4];
      logic [3:0]  u1 = ref1[4*t +: 4];
      logic [16:0] cost;
      logic [3:0]  col;
      if (in0[t]) begin
        cost = ((sum[16:0] ^ {13'd0, u0}) & 17'h00FF0) | {13'd0, u0 ^ 4'h3};
        col  = sum[3:0] ^ u0;
        if ({1'b0, cost, u0} < best0) begin
          best0     = {1'b0, cost, u0};
          r.l0_cost = cost;
          r.l0_ref  = u0;
          r.l0_mv_x = s0x + {6'd0, col} - 10'd8;
          r.l0_mv_y = s0y;
        end
      end
      if (in1[t]) begin
        cost = ((sum[16:0] ^ {13'd0, u1}) & 17'h00FF0) | {13'd0, u1 ^ 4'h5};
        col  = sum[7:4] ^ u1 ^ bx[3:0];
        if ({1'b0, cost, u1} < best1) begin
          best1     = {1'b0, cost, u1};
          r.l1_cost = cost;
          r.l1_ref  = u1;
          r.l1_mv_x = (in0[t] ? s0x : s1x) + {6'd0, col} - 10'd8;
          r.l1_mv_y = in0[t] ? s0y : s1y;
        end
      end
    end
    return r;
  endfunction

  function automatic string show(input result_t r);
    return $sformatf("l0 %0b (%0d, %0d) ref %0d cost %0d, l1 %0b (%0d, %0d) ref %0d cost %0d",
                     r.l0_valid, $signed(r.l0_mv_x), $signed(r.l0_mv_y), r.l0_ref, r.l0_cost,
                     r.l1_valid, $signed(r.l1_mv_x), $signed(r.l1_mv_y), r.l1_ref, r.l1_cost);
  endfunction

  // row source
  logic ready_seen = 1'b0;

  always @(negedge clk)
    ready_seen = cb_ready;

  task automatic block(input logic [7:0] bx, input logic [7:0] by);
    logic [127:0] rows [16];
    logic [31:0]  sum = '0;
    logic [9:0]   p0x = 10'($urandom_range(0, 300)) - 10'd150;
    logic [9:0]   p0y = 10'($urandom_range(0, 80)) - 10'd40;
    logic [9:0]   p1x = 10'($urandom_range(0, 300)) - 10'd150;
    logic [9:0]   p1y = 10'($urandom_range(0, 80)) - 10'd40;
    for (int i = 0; i < 16; i++) begin
      rows[i] = {$urandom, $urandom, $urandom, $urandom};
      sum = sum + (rows[i][31:0] ^ rows[i][63:32] ^ rows[i][95:64] ^ rows[i][127:96]);
    end
    expected.push_back(predict(bx, by, sum, p0x, p0y, p1x, p1y));
    for (int i = 0; i < 16; i++) begin
      cb_valid     = 1'b1;
      cb_data      = rows[i];
      cb_first     = i == 0;
      cb_last      = i == 15;
      cb_pic_start = 1'b0;
      cb_block_x   = i == 0 ? bx : 8'($urandom);
      cb_block_y   = i == 0 ? by : 8'($urandom);
      center_l0_x  = i == 0 ? p0x : 10'($urandom);
      center_l0_y  = i == 0 ? p0y : 10'($urandom);
      center_l1_x  = i == 0 ? p1x : 10'($urandom);
      center_l1_y  = i == 0 ? p1y : 10'($urandom);
      do @(posedge clk); while (!ready_seen);
      #DRIVE;
      if (gaps && $urandom_range(0, 3) == 0) begin
        cb_valid = 1'b0;
        @(posedge clk);
        #DRIVE;
      end
    end
    cb_valid = 1'b0;
  endtask

  task automatic run_blocks(input int count, input int row);
    for (int b = 0; b < count; b++)
      block(8'(b), 8'(row));
  endtask

  task automatic drain;
    int waited = 0;
    while (expected.size() > 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d results never came", expected.size()));
    #DRIVE;
  endtask

  // takes, results and latency
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cb_valid && cb_ready && cb_first)
      first_taken.push_back(cycle);
    if (cb_valid && cb_ready && cb_last)
      last_taken.push_back(cycle);
  end

  logic    shown = 1'b0;
  result_t held;

  // reset stages of rst_n, as the copies see them
  logic [2:0] reset_stages = '0;
  logic       reset_watch = 1'b0;

  always @(posedge clk) begin
    if (reset_stages[2]) begin
      shown <= 1'b0;
    end else if (res_valid) begin
      result_t got;
      got = '{res_l0_valid, res_l1_valid, res_l0_mv_x, res_l0_mv_y, res_l1_mv_x, res_l1_mv_y,
              res_l0_ref_idx, res_l1_ref_idx, res_l0_cost, res_l1_cost};
      if (!shown) begin
        int latency;
        if (expected.size() == 0 || last_taken.size() == 0) begin
          fail("res_valid with no block outstanding");
        end else begin
          latency = int'(cycle - 1 - last_taken.pop_front());
          if (measure) begin
            if (latency > latency_max)
              latency_max = latency;
            if (latency < latency_min)
              latency_min = latency;
          end
          if (got !== expected[0])
            fail($sformatf("result %0d: got %s, expected %s", results, show(got), show(expected[0])));
        end
        held = got;
      end else if (got !== held) begin
        fail($sformatf("result %0d changed while waiting for res_ready", results));
      end
      if (res_ready) begin
        if (expected.size() > 0)
          void'(expected.pop_front());
        results++;
      end
      shown <= !res_ready;
    end else begin
      if (shown)
        fail($sformatf("res_valid fell before result %0d was taken", results));
      shown <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (backpressure)
      res_ready <= $urandom_range(0, 2) == 0;
  end

  // reset: three edges after the pin, every ready and valid is low

  always @(posedge clk) begin
    reset_stages <= {reset_stages[1:0], ~rst_n};
    if (reset_watch) begin
      if (reset_stages[2] && (cb_ready || res_valid || recon_out_valid || m_axi_arvalid
                              || m_axi_rready || rowdone_ready))
        fail("a ready or valid output is high in reset");
      if (!reset_stages[2] && !m_axi_arvalid)
        fail("m_axi_arvalid low out of reset");
      if (reset_stages[2] != dut.u_input.rst)
        fail("the input unit's reset is not three edges behind rst_n");
    end
  end

  // through-bus valid bits, cleared by the reset
  logic [1:0] through_model = '0;

  always @(posedge clk) begin
    through_model <= {through_model[0] & ~reset_stages[2], recon_in_valid & ~reset_stages[2]};
    if (reset_watch && recon_out_valid !== (through_model[1] & ~reset_stages[2]))
      fail("recon_out_valid is not the gated recon_in_valid of two edges before");
  end

  task automatic core_reset;
    @(posedge clk);
    #DRIVE;
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    #DRIVE;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #DRIVE;
    if (cb_ready)
      fail("cb_ready high before the third edge after rst_n rises");
    @(posedge clk);
    #DRIVE;
    if (cb_ready)
      fail("cb_ready high while the input unit is in reset");
    @(posedge clk);
    #DRIVE;
    if (!cb_ready)
      fail("cb_ready low one edge after the reset ends");
  endtask

  // phases
  initial begin : phases
    real pass_cycles;
    int  accepted;

    repeat (40) @(posedge clk);
    #DRIVE;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    reset_watch = 1'b1;
    repeat (10) @(posedge clk);
    #DRIVE;

    // back to back, window always ready
    measure = 1'b1;
    run_blocks(40, 0);
    pass_cycles = real'(first_taken[$] - first_taken[0]) / 39.0;
    $display("back to back: %0.2f cycles a pass", pass_cycles);
    if (first_taken[$] - first_taken[0] != 39 * PASS_CYCLES)
      fail($sformatf("back-to-back blocks took %0.2f cycles a pass", pass_cycles));
    drain();

    // the window answers one edge after the position appears
    dut.u_wincache.late = 1'b1;
    first_taken.delete();
    run_blocks(20, 1);
    pass_cycles = real'(first_taken[$] - first_taken[0]) / 19.0;
    $display("late window answer: %0.2f cycles a pass", pass_cycles);
    if (first_taken[$] - first_taken[0] != 19 * PASS_CYCLES)
      fail($sformatf("blocks with a late window answer took %0.2f cycles a pass", pass_cycles));
    drain();
    dut.u_wincache.late = 1'b0;

    // window stalls, then row gaps
    fork
      run_blocks(20, 2);
      begin
        repeat (300) begin
          @(posedge clk);
          #DRIVE;
          dut.u_wincache.open = $urandom_range(0, 2) != 0;
        end
        dut.u_wincache.open = 1'b1;
      end
    join
    drain();
    gaps = 1'b1;
    run_blocks(20, 3);
    drain();
    $display("latency with res_ready high: %0d to %0d edges", latency_min, latency_max);
    if (latency_max > LATENCY_MAX)
      fail($sformatf("latency %0d edges, more than %0d", latency_max, LATENCY_MAX));
    measure = 1'b0;

    // result backpressure, which also fills the queue
    gaps = 1'b0;
    backpressure = 1'b1;
    run_blocks(30, 4);
    backpressure = 1'b0;
    @(posedge clk);
    #DRIVE;
    res_ready = 1'b1;
    drain();

    // core reset with results waiting and beats on the through-bus
    res_ready = 1'b0;
    run_blocks(3, 5);
    repeat (40) @(posedge clk);
    #DRIVE;
    recon_in_valid = 1'b1;
    core_reset();
    expected.delete();
    last_taken.delete();
    repeat (4) @(posedge clk);
    #DRIVE;
    recon_in_valid = 1'b0;
    res_ready = 1'b1;
    repeat (20) @(posedge clk);
    #DRIVE;
    run_blocks(10, 6);
    drain();

    accepted = dut.u_wincache.accepts;
    $display("results %0d, passes accepted %0d, left %0d", results, accepted, dut.u_wincache.leaves);
    if (results != 140)
      fail($sformatf("%0d results, expected 140", results));
    if (errors == 0)
      $display("PATH PASS");
    else
      $display("PATH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20_000_000;
    fail("watchdog");
    $display("PATH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
