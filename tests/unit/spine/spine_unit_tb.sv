module spine_unit_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF  = 355;
  localparam int HCLK_HALF = 1250;
  localparam int DRIVE     = 100;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;

  always #CLK_HALF clk = ~clk;
  always #HCLK_HALF hclk = ~hclk;

  wire core_rst;
  wire fabric_rst;

  divot_sync_reset u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_en    (scan_en),
    .reset_out  (core_rst)
  );

  // the logic takes a registered copy of the core reset, as in the top
  wire spine_rst;

  me_reset_copy u_reset_spine (
    .clk       (clk),
    .scan_en   (scan_en),
    .reset_in  (core_rst),
    .reset_out (spine_rst)
  );

  divot_sync_reset u_fabric_reset (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_en    (scan_en),
    .reset_out  (fabric_rst)
  );

  // AHB-Lite slave and register block
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        other_busy = 1'b0;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  wire         hready = hreadyout & ~other_busy;

  wire        req;
  wire        req_write;
  wire [9:0]  req_addr;
  wire [31:0] req_wdata;
  wire        ack;
  wire [31:0] ack_rdata;

  me_ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .fabric_rst    (fabric_rst),
    .core_rst      (spine_rst),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hready),
    .ahb_hreadyout (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hresp     (hresp),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata)
  );

  wire        creg_valid;
  wire        creg_write;
  wire [9:0]  creg_addr;
  wire [31:0] creg_wdata;
  logic [31:0] creg_rdata;
  logic        list_error = 1'b1;
  logic        axi_error = 1'b0;
  logic        commit_pending = 1'b1;
  wire         axi_error_clear;
  wire [7:0]   cfg_width;
  wire [11:0]  cfg_height;
  wire [7:0]   cfg_lambda;

  me_registers u_registers (
    .clk             (clk),
    .rst             (spine_rst),
    .scan_en         (scan_en),
    .fabric_rst      (fabric_rst),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .ack_rdata       (ack_rdata),
    .creg_valid      (creg_valid),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_rdata      (creg_rdata),
    .list_error      (list_error),
    .axi_error       (axi_error),
    .commit_pending  (commit_pending),
    .axi_error_clear (axi_error_clear),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_lambda      (cfg_lambda)
  );

  // another unit on the core register bus, holding one register at 0x014
  localparam logic [9:0] UNIT_ADDR = 10'h005;

  logic [31:0] unit_value;
  int          strobes = 0;
  int          clears = 0;
  logic        creg_valid_last;

  always @(posedge clk) begin
    creg_rdata      <= '0;
    creg_valid_last <= creg_valid;
    if (spine_rst) begin
      unit_value <= 32'h0000_0800;
    end else if (creg_valid) begin
      strobes <= strobes + 1;
      if (creg_write && creg_addr == UNIT_ADDR)
        unit_value <= creg_wdata;
      if (!creg_write && creg_addr == UNIT_ADDR)
        creg_rdata <= unit_value;
    end
    if (axi_error_clear)
      clears <= clears + 1;
    if (creg_valid && creg_valid_last)
      $error("core register strobe longer than one cycle");
  end

  // through-bus, both stages
  logic         recon_in_valid = 1'b0;
  logic [511:0] recon_in_data = '0;
  wire          middle_valid;
  wire [511:0]  middle_data;
  wire          recon_out_valid;
  wire [511:0]  recon_out_data;

  me_through_stage u_through_west (
    .clk       (clk),
    .rst       (spine_rst),
    .scan_en   (scan_en),
    .in_valid  (recon_in_valid),
    .in_data   (recon_in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  me_through_stage u_through_east (
    .clk       (clk),
    .rst       (spine_rst),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (recon_out_valid),
    .out_data  (recon_out_data)
  );

  int           errors = 0;
  logic         ahb_done = 1'b0;
  logic         bus_done = 1'b0;
  logic         expected_valid [0:1];
  logic [511:0] expected_data [0:1];
  logic [511:0] held_data;
  int           beats = 0;

  task automatic fail(input string what);
    errors = errors + 1;
    $error("%s", what);
  endtask

  // hreadyout stays high while the fabric side is in reset
  logic hresetn_last = 1'b0;

  always @(posedge hclk) begin
    hresetn_last <= hresetn;
    if (!hresetn && !hresetn_last && !hreadyout && $time > 10000)
      fail("hreadyout low during fabric reset");
  end

  // one transfer, no pipelining; returns the response after the last data phase cycle
  task automatic ahb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     input logic [2:0] size, output logic [31:0] rdata, output logic error);
    int cycles;
    hsel   = 1'b1;
    htrans = 2'd2;
    haddr  = addr;
    hwrite = write;
    hsize  = size;
    do @(posedge hclk); while (!hready);
    #DRIVE;
    hsel   = 1'b0;
    htrans = 2'd0;
    hwdata = wdata;
    cycles = 0;
    error  = 1'b0;
    forever begin
      @(posedge hclk);
      cycles = cycles + 1;
      if (hresp && !hreadyout)
        error = 1'b1;
      if (hreadyout)
        break;
      if (cycles > 200) begin
        fail($sformatf("transfer to 0x%03h never ends", addr));
        break;
      end
    end
    if (error && !hresp)
      fail("ERROR response without its second cycle");
    if (hresp && !error)
      fail("ERROR response without its first cycle");
    rdata = hrdata;
    #DRIVE;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic        error;
    ahb(1'b1, addr, wdata, 3'd2, unused, error);
    if (error)
      fail($sformatf("write 0x%03h got ERROR", addr));
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    ahb(1'b0, addr, 32'd0, 3'd2, rdata, error);
    if (error)
      fail($sformatf("read 0x%03h got ERROR", addr));
    else if (rdata !== expected)
      fail($sformatf("read 0x%03h gave 0x%08h, expected 0x%08h", addr, rdata, expected));
  endtask

  task automatic expect_error(input logic write, input logic [11:0] addr, input logic [2:0] size,
                              input string what);
    logic [31:0] rdata;
    logic        error;
    ahb(write, addr, 32'hFFFF_FFFF, size, rdata, error);
    if (!error)
      fail($sformatf("%s: no ERROR", what));
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #DRIVE;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #DRIVE;
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #DRIVE;
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #DRIVE;
    hresetn = 1'b1;
  endtask

  // register handshake
  initial begin : ahb_checks
    logic [31:0] rdata;
    logic        error;
    int          earlier;
    int          offset;
    int          refused;

    #(40 * 2 * HCLK_HALF);
    @(posedge hclk);
    #DRIVE;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    #DRIVE;

    // ordinary accesses
    read_check(12'h004, 32'h0000_0000);
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_check(12'h004, 32'h0FFF_00FF);
    write_ok(12'h008, 32'h0000_1234);
    read_check(12'h008, 32'h0000_0034);
    if (cfg_width !== 8'hFF || cfg_height !== 12'hFFF || cfg_lambda !== 8'h34)
      fail("settings outputs do not follow the writes");
    read_check(12'h000, 32'h0000_0005);
    write_ok(12'h014, 32'h0000_0302);
    read_check(12'h014, 32'h0000_0302);
    read_check(12'h3FC, 32'h0000_0000);
    write_ok(12'h3FC, 32'hDEAD_BEEF);
    read_check(12'h004, 32'h0FFF_00FF);
    $display("checked: PIC_SIZE, LAMBDA, STATUS, a unit register and an unmapped address");

    earlier = clears;
    write_ok(12'h000, 32'h0000_0001);
    if (clears != earlier)
      fail("STATUS write without bit 1 cleared axi_error");
    write_ok(12'h000, 32'h0000_0002);
    if (clears != earlier + 1)
      fail("STATUS write of bit 1 gave no axi_error clear pulse");
    $display("checked: STATUS write one to clear");

    // byte and halfword sizes are refused without a core access
    earlier = strobes;
    expect_error(1'b0, 12'h004, 3'd0, "byte read");
    expect_error(1'b1, 12'h004, 3'd1, "halfword write");
    if (strobes != earlier)
      fail("a refused size reached the core register bus");
    $display("checked: ERROR for byte and halfword accesses");

    // an address phase held by another slave's data phase is taken once
    earlier = strobes;
    @(posedge hclk);
    #DRIVE;
    other_busy = 1'b1;
    fork
      begin
        repeat (3) @(posedge hclk);
        #DRIVE;
        other_busy = 1'b0;
      end
      read_check(12'h008, 32'h0000_0034);
    join
    if (strobes != earlier + 1)
      fail($sformatf("address phase during HREADY low gave %0d core accesses", strobes - earlier));
    $display("checked: address phase waits for bus HREADY");

    // access during a core reset, and in the first cycle after it
    wait (bus_done);
    fork
      core_reset(32);
      begin
        repeat (4) @(posedge hclk);
        #DRIVE;
        expect_error(1'b0, 12'h004, 3'd2, "read during core reset");
        expect_error(1'b1, 12'h008, 3'd2, "write during core reset");
      end
    join
    wait (rst_n);
    @(posedge hclk);
    #DRIVE;
    expect_error(1'b0, 12'h004, 3'd2, "read in the first cycle after the core reset");
    repeat (4) @(posedge hclk);
    #DRIVE;
    read_check(12'h004, 32'h0000_0000);
    read_check(12'h008, 32'h0000_0000);
    read_check(12'h014, 32'h0000_0800);
    $display("checked: ERROR during a core reset and in the first cycle after it, reset values after it");

    // access in the first cycle after a fabric reset
    write_ok(12'h004, 32'h0040_0016);
    fabric_reset(10);
    read_check(12'h004, 32'h0040_0016);
    write_ok(12'h008, 32'h0000_0007);
    read_check(12'h008, 32'h0000_0007);
    $display("checked: access in the first cycle after a fabric reset, core registers kept");

    // core reset at each clock offset of a transfer
    refused = 0;
    for (offset = 0; offset < 24; offset = offset + 1) begin
      fork
        begin
          ahb(1'b0, 12'h004, 32'd0, 3'd2, rdata, error);
          if (error)
            refused = refused + 1;
          else if (rdata !== 32'h0040_0016)
            fail($sformatf("offset %0d: read gave 0x%08h with OKAY", offset, rdata));
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge clk);
          #DRIVE;
          rst_n = 1'b0;
          repeat (32) @(posedge clk);
          #DRIVE;
          rst_n = 1'b1;
        end
      join
      wait (rst_n);
      repeat (6) @(posedge hclk);
      #DRIVE;
      read_check(12'h004, 32'h0000_0000);
      write_ok(12'h004, 32'h0040_0016);
    end
    $display("checked: core reset at 24 clock offsets of a read (%0d ERROR, %0d OKAY), then a good access",
             refused, 24 - refused);

    // fabric reset at each clock offset of a transfer
    for (offset = 0; offset < 24; offset = offset + 1) begin
      fork
        ahb(1'b1, 12'h008, 32'h0000_0055, 3'd2, rdata, error);
        begin
          @(posedge hclk);
          repeat (offset) @(posedge clk);
          @(posedge hclk);
          #DRIVE;
          hresetn = 1'b0;
          repeat (10) @(posedge hclk);
          #DRIVE;
          hresetn = 1'b1;
        end
      join
      read_check(12'h004, 32'h0040_0016);
      write_ok(12'h008, 32'h0000_0007);
      read_check(12'h008, 32'h0000_0007);
    end
    $display("checked: fabric reset at 24 clock offsets of a write, then good accesses");

    ahb_done = 1'b1;
  end

  // through-bus latency and held data

  function automatic logic [511:0] pattern(input int n);
    logic [511:0] value;
    for (int w = 0; w < 16; w = w + 1)
      value[32*w +: 32] = n * 32'h9E37_79B9 + w;
    return value;
  endfunction

  initial begin : through_bus
    int cycle;
    wait (rst_n);
    repeat (40) @(posedge clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      #DRIVE;
      if (cycle < 100)
        recon_in_valid = (cycle % 7) == 3;
      else if (cycle < 200)
        recon_in_valid = 1'b1;
      else
        recon_in_valid = ($urandom % 2) == 1;
      recon_in_data = pattern(cycle);
      @(posedge clk);
    end
    #DRIVE;
    recon_in_valid = 1'b0;
    repeat (4) @(posedge clk);
    bus_done = 1'b1;
  end

  always @(posedge clk) begin
    expected_valid[0] <= recon_in_valid;
    expected_data[0]  <= recon_in_data;
    expected_valid[1] <= expected_valid[0];
    expected_data[1]  <= expected_data[0];
    if (rst_n && !spine_rst && !bus_done && $time > 60000) begin
      if (recon_out_valid !== expected_valid[1])
        fail("recon_out_valid is not recon_in_valid two cycles later");
      if (recon_out_valid) begin
        beats <= beats + 1;
        held_data <= recon_out_data;
        if (recon_out_data !== expected_data[1])
          fail("recon_out_data is not the beat of two cycles before");
      end else if (beats > 0 && recon_out_data !== held_data) begin
        fail("recon_out_data changed while valid was low");
      end
    end
  end

  // watchdog and verdict
  initial begin
    fork
      wait (ahb_done && bus_done);
      #50_000_000;
    join_any
    if (!(ahb_done && bus_done))
      fail("watchdog");
    $display("through-bus beats checked: %0d", beats);
    if (errors == 0 && beats > 200)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
