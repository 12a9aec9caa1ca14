`timescale 1ns / 1ps

module wc_unit_tb;

  localparam WIDTH_GROUPS = 8;
  localparam PAIRS = WIDTH_GROUPS / 2;
  localparam HEIGHT = 80;
  localparam BLOCK_ROWS = (HEIGHT + 15) / 16;
  localparam PASSES_PER_POSITION = 2;
  localparam MEMORY_LATENCY = 40;
  localparam PASS_LATENCY = 200;
  localparam PASS_SPREAD = 127;
  localparam ROWDONE_PERIOD = 200;
  localparam MARGIN = 8;

  reg clk = 1'b0;
  reg rst = 1'b1;
  always #0.5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task fail(input [8*96-1:0] text);
    begin
      $display("ERROR at cycle %0d: %0s", cycle, text);
      errors = errors + 1;
    end
  endtask

  // device under test
  reg          pos_valid = 1'b0;
  reg  [7:0]   pos_block_x = 8'd0;
  reg  [7:0]   pos_block_y = 8'd0;
  reg          pos_pic_start = 1'b0;
  wire         pos_ready;
  reg          pass_accept = 1'b0;
  wire [3:0]   pass_slot_base;
  wire [7:0]   pass_in_l0;
  wire [7:0]   pass_in_l1;
  wire [31:0]  pass_ref_l0;
  wire [31:0]  pass_ref_l1;
  reg          pass_leave = 1'b0;
  reg          creg_valid = 1'b0;
  reg          creg_write = 1'b0;
  reg  [11:2]  creg_addr = 10'd0;
  reg  [31:0]  creg_wdata = 32'd0;
  wire [31:0]  creg_rdata;
  wire         list_error;
  wire         axi_error;
  wire         commit_pending;
  wire         m_axi_arvalid;
  reg          m_axi_arready = 1'b0;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  reg          m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  reg  [255:0] m_axi_rdata = 256'd0;
  reg          m_axi_rlast = 1'b0;
  reg          rowdone_valid = 1'b0;
  wire         rowdone_ready;
  reg  [3:0]   rowdone_buffer = 4'd0;
  reg  [7:0]   rowdone_tag = 8'd0;
  reg  [11:0]  rowdone_rows = 12'd0;
  wire [7:0]   fill_valid;
  wire [47:0]  fill_row;
  wire [23:0]  fill_pair;
  wire [511:0] fill_data;
  reg  [7:0]   fill_credit = 8'd0;
  reg  [23:0]  fill_credit_pair = 24'd0;

  divot_wincache dut (
    .clk (clk), .rst (rst),
    .pos_valid (pos_valid), .pos_block_x (pos_block_x), .pos_block_y (pos_block_y),
    .pos_pic_start (pos_pic_start), .pos_ready (pos_ready), .pass_accept (pass_accept),
    .pass_slot_base (pass_slot_base), .pass_in_l0 (pass_in_l0), .pass_in_l1 (pass_in_l1),
    .pass_ref_l0 (pass_ref_l0), .pass_ref_l1 (pass_ref_l1), .pass_leave (pass_leave),
    .creg_valid (creg_valid), .creg_write (creg_write), .creg_addr (creg_addr),
    .creg_wdata (creg_wdata), .creg_rdata (creg_rdata), .list_error (list_error),
    .axi_error (axi_error), .commit_pending (commit_pending), .axi_error_clear (1'b0),
    .cfg_width (WIDTH_GROUPS[7:0]), .cfg_height (HEIGHT[11:0]),
    .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (m_axi_arready), .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen (m_axi_arlen), .m_axi_arsize (m_axi_arsize), .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid (m_axi_rvalid), .m_axi_rready (m_axi_rready), .m_axi_rdata (m_axi_rdata),
    .m_axi_rresp (2'b00), .m_axi_rlast (m_axi_rlast),
    .rowdone_valid (rowdone_valid), .rowdone_ready (rowdone_ready), .rowdone_buffer (rowdone_buffer),
    .rowdone_tag (rowdone_tag), .rowdone_rows (rowdone_rows),
    .fill_valid (fill_valid), .fill_row (fill_row), .fill_pair (fill_pair), .fill_data (fill_data),
    .fill_credit (fill_credit), .fill_credit_pair (fill_credit_pair)
  );

  // pictures: buffer base (in 256-byte units), tag, and whether it is finished
  reg  [31:0]  base [0:15];
  integer      rows_sent [0:15];
  reg          finished [0:15];

  // core register bus
  task reg_write(input [11:0] address, input [31:0] value);
    begin
      @(negedge clk);
      creg_valid = 1'b1;
      creg_write = 1'b1;
      creg_addr = address[11:2];
      creg_wdata = value;
      @(negedge clk);
      creg_valid = 1'b0;
      creg_write = 1'b0;
    end
  endtask

  task reg_read(input [11:0] address, output [31:0] value);
    begin
      @(negedge clk);
      creg_valid = 1'b1;
      creg_write = 1'b0;
      creg_addr = address[11:2];
      @(negedge clk);
      creg_valid = 1'b0;
      value = creg_rdata;
    end
  endtask

  function [31:0] entry(input [3:0] buffer, input [7:0] tag, input [2:0] layer, input done);
    entry = {7'd0, done, 5'd0, layer, tag, 4'd0, buffer};
  endfunction

  // memory: in-order bursts after a fixed latency, each beat carries its own byte address
  reg  [39:0]  ar_queue [0:63];
  integer      ar_time [0:63];
  integer      ar_head = 0;
  integer      ar_tail = 0;
  integer      beat = 0;
  integer      word;

  function integer find_buffer(input [39:0] address);
    integer b;
    begin
      find_buffer = -1;
      for (b = 0; b < 16; b = b + 1) begin
        if (base[b] != 0 && address[39:8] >= base[b] && address[39:8] < base[b] + 32'h100) begin
          find_buffer = b;
        end
      end
    end
  endfunction

  // a burst may only be requested for rows that the row-done messages have released
  task check_release(input [39:0] address);
    integer b;
    integer tile_index;
    integer last;
    integer need;
    begin
      b = find_buffer(address);
      if (b < 0) begin
        fail("read outside every picture buffer");
      end else begin
        tile_index = address[39:8] - base[b];
        last = (tile_index / PAIRS) * 8 + 7;
        need = (last + MARGIN > HEIGHT - 1) ? HEIGHT - 1 : last + MARGIN;
        if (!finished[b] && rows_sent[b] <= need) begin
          $display("  buffer %0d tile row %0d needs row %0d, %0d sent", b, tile_index / PAIRS, need, rows_sent[b]);
          fail("burst requested before its rows were released");
        end
        if (address[7:0] != 8'd0) begin
          fail("burst address not 256-byte aligned");
        end
      end
    end
  endtask

  always @(posedge clk) begin
    m_axi_arready <= ($random & 3) != 0;
    if (m_axi_arvalid && m_axi_arready) begin
      if (m_axi_arlen != 8'd7 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1) begin
        fail("burst is not 8 beats of 32 bytes, INCR");
      end
      check_release(m_axi_araddr);
      ar_queue[ar_tail % 64] <= m_axi_araddr;
      ar_time[ar_tail % 64] <= cycle + MEMORY_LATENCY;
      ar_tail <= ar_tail + 1;
    end
    if (m_axi_rvalid && m_axi_rready) begin
      if (beat == 7) begin
        beat <= 0;
        ar_head <= ar_head + 1;
      end else begin
        beat <= beat + 1;
      end
    end
  end

  always @(*) begin
    m_axi_rvalid = (ar_head != ar_tail) && (cycle >= ar_time[ar_head % 64]);
    m_axi_rlast = beat == 7;
    for (word = 0; word < 8; word = word + 1) begin
      m_axi_rdata[32*word +: 32] = ar_queue[ar_head % 64][31:0] + 32 * beat;
    end
  end

  // tiles: landing buffer of 16 groups, one group written a cycle when the bank is free
  reg  [31:0]  window [0:8*8*64-1];
  reg  [31:0]  landing_address [0:7][0:31];
  reg  [8:0]   landing_place [0:7][0:31];
  integer      landing_head [0:7];
  integer      landing_count [0:7];
  integer      t;
  integer      g;

  // passes in flight and the slot pairs they read
  reg  [7:0]   flight_mask [0:63];
  integer      flight_time [0:63];
  integer      flight_head = 0;
  integer      flight_tail = 0;

  function [7:0] busy_mask(input integer unused);
    integer i;
    begin
      busy_mask = 8'd0;
      for (i = flight_head; i < flight_tail; i = i + 1) begin
        busy_mask = busy_mask | flight_mask[i % 64];
      end
    end
  endfunction

  initial begin
    for (t = 0; t < 8; t = t + 1) begin
      landing_head[t] = 0;
      landing_count[t] = 0;
    end
    for (g = 0; g < 8 * 8 * 64; g = g + 1) begin
      window[g] = 32'hffffffff;
    end
  end

  always @(posedge clk) begin : tiles
    integer slot;
    integer row;
    integer index;
    fill_credit <= 8'd0;
    for (t = 0; t < 8; t = t + 1) begin
      if (landing_count[t] > 0 && ($random & 3) != 0) begin
        index = (landing_head[t] + 0) % 32;
        slot = landing_place[t][index][8:6];
        row = landing_place[t][index][5:0];
        if (busy_mask(0) & (8'd1 << slot)) begin
          fail("a slot pair was written while a pass that reads it was in flight");
        end
        window[(t * 8 + slot) * 64 + row] = landing_address[t][index];
        landing_head[t] = landing_head[t] + 1;
        landing_count[t] = landing_count[t] - 1;
        fill_credit[t] <= 1'b1;
        fill_credit_pair[3*t +: 3] <= slot;
      end
      if (fill_valid[t]) begin
        if (landing_count[t] > 14) begin
          fail("landing buffer overrun");
        end
        for (g = 0; g < 2; g = g + 1) begin
          index = (landing_head[t] + landing_count[t]) % 32;
          landing_address[t][index] = fill_data[256 * ((t / 2) % 2) +: 32];
          landing_place[t][index] = {fill_pair[3*t +: 3], fill_row[6*t +: 6]};
          landing_count[t] = landing_count[t] + 1;
        end
      end
    end
  end

  // a pass reads, in every listed tile, the seven searched pairs of its block row
  task check_pass(input [7:0] bx, input [7:0] by);
    integer center;
    integer q;
    integer r;
    integer slot;
    integer b;
    reg [31:0] expected;
    begin
      if (pass_slot_base != ((2 * by * PAIRS) % 16)) begin
        fail("pass slot base");
      end
      center = bx / 2;
      for (t = 0; t < 8; t = t + 1) begin
        if (pass_in_l0[t] || pass_in_l1[t]) begin
          b = dut.u_slot_map.buffer[t];
          for (q = (center > 3 ? center - 3 : 0); q <= (center + 3 < PAIRS ? center + 3 : PAIRS - 1); q = q + 1) begin
            slot = (by * PAIRS + q) % 8;
            for (r = 16 * by - 24; r < 16 * by + 40; r = r + 1) begin
              if (r >= 0 && r < ((HEIGHT + 7) / 8) * 8) begin
                expected = base[b] * 256 + ((r / 8) * PAIRS + q) * 256 + (r % 8) * 32;
                if (window[(t * 8 + slot) * 64 + (r % 64)] !== expected) begin
                  $display("  tile %0d pair %0d row %0d holds %h, expected %h", t, q, r, window[(t * 8 + slot) * 64 + (r % 64)], expected);
                  fail("a pass was accepted on a pair that is not valid for its block row");
                end
              end
            end
          end
        end
      end
    end
  endtask

  // passes leave in acceptance order after a fixed time
  always @(posedge clk) begin
    pass_leave <= 1'b0;
    if (flight_head != flight_tail && cycle >= flight_time[flight_head % 64] && !pass_leave) begin
      pass_leave <= 1'b1;
      flight_head <= flight_head + 1;
    end
  end

  function [7:0] need_mask(input [7:0] bx, input [7:0] by);
    integer center;
    integer q;
    begin
      need_mask = 8'd0;
      center = bx / 2;
      for (q = (center > 3 ? center - 3 : 0); q <= (center + 3 < PAIRS ? center + 3 : PAIRS - 1); q = q + 1) begin
        need_mask = need_mask | (8'd1 << ((by * PAIRS + q) % 8));
      end
    end
  endfunction

  integer accepted = 0;

  task run_block(input [7:0] bx, input [7:0] by, input start);
    integer waited;
    begin
      @(negedge clk);
      pos_valid = 1'b1;
      pos_block_x = bx;
      pos_block_y = by;
      pos_pic_start = start;
      waited = 0;
      while (!pos_ready) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > 20000) begin
          $display("  block (%0d, %0d) never accepted", bx, by);
          fail("deadlock: a waiting block was never accepted");
          $finish;
        end
      end
      check_pass(bx, by);
      pass_accept = 1'b1;
      flight_mask[flight_tail % 64] = need_mask(bx, by);
      flight_time[flight_tail % 64] = cycle + PASS_LATENCY + ($random & PASS_SPREAD);
      flight_tail = flight_tail + 1;
      accepted = accepted + 1;
      @(negedge clk);
      pass_accept = 1'b0;
      pos_valid = 1'b0;
    end
  endtask

  task run_picture(input integer passes);
    integer bx;
    integer by;
    integer n;
    begin
      for (by = 0; by < BLOCK_ROWS; by = by + 1) begin
        for (bx = 0; bx < WIDTH_GROUPS; bx = bx + 1) begin
          for (n = 0; n < passes; n = n + 1) begin
            run_block(bx, by, bx == 0 && by == 0 && n == 0);
          end
        end
      end
    end
  endtask

  // sibling cores: buffer 1 is reconstructed eight rows at a time
  reg          rows_enable = 1'b0;
  integer      next_rows = 0;
  always @(posedge clk) begin
    if (rowdone_valid && rowdone_ready) begin
      rowdone_valid <= 1'b0;
      rows_sent[1] <= rowdone_rows;
    end else if (rows_enable && !rowdone_valid && cycle % ROWDONE_PERIOD == 0 && next_rows < HEIGHT) begin
      rowdone_valid <= 1'b1;
      rowdone_buffer <= 4'd1;
      rowdone_tag <= 8'd5;
      rowdone_rows <= (next_rows + 8 > HEIGHT) ? HEIGHT : next_rows + 8;
      next_rows <= (next_rows + 8 > HEIGHT) ? HEIGHT : next_rows + 8;
    end
  end

  reg [31:0] value;
  integer b;

  initial begin
    for (b = 0; b < 16; b = b + 1) begin
      base[b] = 0;
      rows_sent[b] = 0;
      finished[b] = 1'b0;
    end
    base[0] = 32'h1000;
    base[1] = 32'h2000;
    base[2] = 32'h3000;
    base[3] = 32'h4000;
    finished[0] = 1'b1;
    finished[2] = 1'b1;
    finished[3] = 1'b1;

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // buffers and lists of the first picture: A (buffer 0) and C (buffer 2) finished in L0,
    // B (buffer 1) still being reconstructed in L1
    for (b = 0; b < 4; b = b + 1) begin
      reg_write(12'h080 + 4 * b, base[b]);
    end
    reg_write(12'h0C0 + 4 * 0, {8'd0, 8'd1, 4'd0, HEIGHT[11:0]});
    reg_write(12'h0C0 + 4 * 2, {8'd0, 8'd2, 4'd0, HEIGHT[11:0]});
    reg_write(12'h040, entry(4'd0, 8'd1, 3'd1, 1'b1));
    reg_write(12'h044, entry(4'd2, 8'd2, 3'd2, 1'b1));
    reg_write(12'h060, entry(4'd1, 8'd5, 3'd0, 1'b0));
    reg_write(12'h014, {20'd0, 4'd1, 4'd0, 4'd2});
    reg_write(12'h010, 32'd1);
    repeat (20) @(negedge clk);
    if (!commit_pending || list_error) begin
      fail("commit of three pictures refused");
    end
    rows_enable = 1'b1;

    run_picture(PASSES_PER_POSITION);
    $display("picture 1: %0d passes accepted by cycle %0d", accepted, cycle);

    reg_read(12'h104, value);
    if (value[7:0] != 8'b00000111) begin
      fail("SLOT_VALID after the first switch");
    end
    reg_read(12'h100, value);
    if (value[11:0] != 12'h120) begin
      $display("  SLOT_MAP %h", value);
      fail("SLOT_MAP after the first switch: empty tiles are taken lowest first");
    end

    // nine distinct pictures: the commit is refused and the error bit set
    for (b = 0; b < 8; b = b + 1) begin
      reg_write(12'h040 + 4 * b, entry(b[3:0] + 4'd4, 8'd9, 3'd0, 1'b1));
    end
    reg_write(12'h060, entry(4'd3, 8'd3, 3'd0, 1'b1));
    reg_write(12'h014, {20'd0, 4'd1, 4'd0, 4'd8});
    reg_write(12'h010, 32'd1);
    repeat (20) @(negedge clk);
    if (!list_error || commit_pending) begin
      fail("commit of nine pictures accepted");
    end

    // second picture: C kept, D (buffer 3) new, A kept in L1, B resident in neither list
    reg_write(12'h040, entry(4'd2, 8'd2, 3'd2, 1'b1));
    reg_write(12'h044, entry(4'd3, 8'd3, 3'd1, 1'b1));
    reg_write(12'h060, entry(4'd0, 8'd1, 3'd1, 1'b1));
    reg_write(12'h014, {20'd0, 4'd1, 4'd0, 4'd2});
    reg_write(12'h010, 32'd1);
    repeat (20) @(negedge clk);
    if (list_error || !commit_pending) begin
      fail("good commit after the refused one");
    end

    run_picture(1);
    $display("picture 2: %0d passes accepted by cycle %0d", accepted, cycle);

    reg_read(12'h100, value);
    if (value[15:0] != 16'h3120) begin
      $display("  SLOT_MAP %h", value);
      fail("SLOT_MAP after the second switch: residents keep their tile");
    end
    if (pass_in_l0 != 8'b00001010 || pass_in_l1 != 8'b00000001) begin
      fail("active set after the second switch");
    end
    if (axi_error) begin
      fail("axi_error set");
    end

    repeat (100) @(negedge clk);
    if (errors == 0) begin
      $display("PASS %0d passes, %0d bursts", accepted, ar_tail);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
