`timescale 1ps/100fs

module tile_tb;

  localparam int COLUMNS = 16;
  localparam int WIDTH_GROUPS = 8;
  localparam int WIDTH = 16 * WIDTH_GROUPS;
  localparam int HEIGHT = 50;
  localparam int LATENCY = 11;

  typedef struct {
    int bx;
    int by;
    int slot_base;
    int search_l0_x;
    int search_l0_y;
    int search_l1_x;
    int search_l1_y;
    int pred_l0_x;
    int pred_l0_y;
    int pred_l1_x;
    int pred_l1_y;
    bit in_l0;
    bit in_l1;
    int ref_l0;
    int ref_l1;
    int match_x;
    int match_y;
    int noise;
    int gaps;
  } pass_t;

  typedef struct {
    bit     l0;
    bit     l1;
    int     cost_l0;
    int     col_l0;
    int     cost_l1;
    int     col_l1;
    longint last_edge;
    string  name;
  } result_t;

  typedef struct {
    int row;
    int pair;
    int slot_pair;
  } beat_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'b0;
  logic [7:0]   scan_out;
  logic         cur_valid = 1'b0;
  logic [127:0] cur_data = '0;
  logic         cur_first = 1'b0;
  logic         cur_last = 1'b0;
  logic [7:0]   cur_block_x = '0;
  logic [7:0]   cur_block_y = '0;
  logic [3:0]   cur_slot_base = '0;
  logic [9:0]   cur_search_l0_x = '0;
  logic [9:0]   cur_search_l0_y = '0;
  logic [9:0]   cur_search_l1_x = '0;
  logic [9:0]   cur_search_l1_y = '0;
  logic [9:0]   cur_pred_l0_x = '0;
  logic [9:0]   cur_pred_l0_y = '0;
  logic [9:0]   cur_pred_l1_x = '0;
  logic [9:0]   cur_pred_l1_y = '0;
  logic         cur_in_l0 = 1'b0;
  logic         cur_in_l1 = 1'b0;
  logic [3:0]   cur_ref_l0 = '0;
  logic [3:0]   cur_ref_l1 = '0;
  logic         fill_valid = 1'b0;
  logic [5:0]   fill_row = '0;
  logic [2:0]   fill_pair = '0;
  logic [255:0] fill_data = '0;
  logic         fill_credit;
  logic [2:0]   fill_credit_pair;
  logic         best_valid;
  logic         best_l0_valid;
  logic         best_l1_valid;
  logic [16:0]  best_l0_cost;
  logic [16:0]  best_l1_cost;
  logic [3:0]   best_l0_col;
  logic [3:0]   best_l1_col;
  logic [7:0]   cfg_width = WIDTH_GROUPS;
  logic [11:0]  cfg_height = HEIGHT;
  logic [7:0]   cfg_lambda = 8'd5;

  always #354.5 clk = ~clk;

  divot_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cur_valid        (cur_valid),
    .cur_data         (cur_data),
    .cur_first        (cur_first),
    .cur_last         (cur_last),
    .cur_block_x      (cur_block_x),
    .cur_block_y      (cur_block_y),
    .cur_slot_base    (cur_slot_base),
    .cur_search_l0_x  (cur_search_l0_x),
    .cur_search_l0_y  (cur_search_l0_y),
    .cur_search_l1_x  (cur_search_l1_x),
    .cur_search_l1_y  (cur_search_l1_y),
    .cur_pred_l0_x    (cur_pred_l0_x),
    .cur_pred_l0_y    (cur_pred_l0_y),
    .cur_pred_l1_x    (cur_pred_l1_x),
    .cur_pred_l1_y    (cur_pred_l1_y),
    .cur_in_l0        (cur_in_l0),
    .cur_in_l1        (cur_in_l1),
    .cur_ref_l0       (cur_ref_l0),
    .cur_ref_l1       (cur_ref_l1),
    .fill_valid       (fill_valid),
    .fill_row         (fill_row),
    .fill_pair        (fill_pair),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .fill_credit_pair (fill_credit_pair),
    .best_valid       (best_valid),
    .best_l0_valid    (best_l0_valid),
    .best_l1_valid    (best_l1_valid),
    .best_l0_cost     (best_l0_cost),
    .best_l1_cost     (best_l1_cost),
    .best_l0_col      (best_l0_col),
    .best_l1_col      (best_l1_col),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_lambda       (cfg_lambda)
  );

  longint  cycle = 0;
  int      errors = 0;
  int      results = 0;
  bit      running = 1'b0;
  int      picture [HEIGHT][WIDTH];
  result_t expected [$];
  beat_t   beats [$];
  int      credits = 16;
  int      pending [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference model

  function automatic int reference(int x, int y);
    int cx = x < 0 ? 0 : (x > WIDTH - 1 ? WIDTH - 1 : x);
    int cy = y < 0 ? 0 : (y > HEIGHT - 1 ? HEIGHT - 1 : y);
    return picture[cy][cx];
  endfunction

  function automatic int ue_bits(int n);
    int bits = 0;
    while (((n + 1) >> (bits + 1)) != 0)
      bits++;
    return 2 * bits + 1;
  endfunction

  function automatic int se_bits(int v);
    return ue_bits(v > 0 ? 2 * v - 1 : -2 * v);
  endfunction

  function automatic result_t model(pass_t p, int current [16][16], int lambda, string name);
    result_t r;
    int cx = p.in_l0 ? p.search_l0_x : p.search_l1_x;
    int cy = p.in_l0 ? p.search_l0_y : p.search_l1_y;
    int sad [COLUMNS];
    for (int j = 0; j < COLUMNS; j++) begin
      sad[j] = 0;
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < 16; k++) begin
          int d = current[i][k] - reference(16 * p.bx + cx - 8 + j + k, 16 * p.by + cy + i);
          sad[j] += d < 0 ? -d : d;
        end
    end
    r.l0 = p.in_l0;
    r.l1 = p.in_l1;
    r.cost_l0 = 1 << 30;
    r.cost_l1 = 1 << 30;
    r.col_l0 = 0;
    r.col_l1 = 0;
    r.name = name;
    for (int j = 0; j < COLUMNS; j++) begin
      int dx = cx - 8 + j;
      int cost0 = sad[j] + lambda * (se_bits(dx - p.pred_l0_x) + se_bits(cy - p.pred_l0_y) + ue_bits(p.ref_l0));
      int cost1 = sad[j] + lambda * (se_bits(dx - p.pred_l1_x) + se_bits(cy - p.pred_l1_y) + ue_bits(p.ref_l1));
      if (cost0 < r.cost_l0) begin
        r.cost_l0 = cost0;
        r.col_l0 = j;
      end
      if (cost1 < r.cost_l1) begin
        r.cost_l1 = cost1;
        r.col_l1 = j;
      end
    end
    return r;
  endfunction

  // refill stream, held to the landing credits

  task automatic queue_window(int by, int slot_base);
    int first = 16 * by - 24 < 0 ? 0 : 16 * by - 24;
    int last = 16 * by + 39 > HEIGHT - 1 ? HEIGHT - 1 : 16 * by + 39;
    for (int y = first; y <= last; y++)
      for (int q = 0; q < WIDTH_GROUPS / 2; q++) begin
        beat_t b;
        b.row = y;
        b.pair = q;
        b.slot_pair = (slot_base / 2 + q) % 8;
        beats.push_back(b);
      end
  endtask

  always @(negedge clk) begin
    if (running && fill_credit) begin
      credits++;
      pending[fill_credit_pair]--;
      if (pending[fill_credit_pair] < 0) begin
        $error("credit for slot pair %0d that has no group waiting", fill_credit_pair);
        errors++;
      end
    end
    fill_valid <= 1'b0;
    fill_data <= {8{$urandom}};
    fill_row <= 6'($urandom);
    fill_pair <= 3'($urandom);
    if (running && beats.size() > 0 && credits >= 2 && $urandom_range(0, 3) != 0) begin
      automatic beat_t b = beats.pop_front();
      automatic logic [255:0] data;
      for (int k = 0; k < 32; k++)
        data[8*k +: 8] = 8'(picture[b.row][32 * b.pair + k]);
      fill_valid <= 1'b1;
      fill_row <= 6'(b.row % 64);
      fill_pair <= 3'(b.slot_pair);
      fill_data <= data;
      credits -= 2;
      pending[b.slot_pair] += 2;
    end
  end

  task automatic wait_fill();
    while (beats.size() > 0 || credits != 16)
      @(negedge clk);
  endtask

  // current rows

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      cur_valid <= 1'b0;
      cur_first <= 1'b0;
      cur_last <= 1'b0;
      cur_data <= {4{$urandom}};
    end
  endtask

  task automatic run_pass(pass_t p, string name);
    int current [16][16];
    result_t r;
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < 16; k++) begin
        int value = reference(16 * p.bx + p.match_x + k, 16 * p.by + p.match_y + i);
        if (p.noise > 0)
          value += $urandom_range(0, 2 * p.noise) - p.noise;
        current[i][k] = value < 0 ? 0 : (value > 255 ? 255 : value);
      end
    r = model(p, current, int'(cfg_lambda), name);
    for (int i = 0; i < 16; i++) begin
      if (i > 0 && p.gaps > 0)
        idle($urandom_range(0, p.gaps));
      @(negedge clk);
      cur_valid <= 1'b1;
      cur_first <= i == 0;
      cur_last <= i == 15;
      for (int k = 0; k < 16; k++)
        cur_data[8*k +: 8] <= 8'(current[i][k]);
      // block fields count only with the first row
      if (i == 0) begin
        cur_block_x <= 8'(p.bx);
        cur_block_y <= 8'(p.by);
        cur_slot_base <= 4'(p.slot_base);
        cur_search_l0_x <= 10'(p.search_l0_x);
        cur_search_l0_y <= 10'(p.search_l0_y);
        cur_search_l1_x <= 10'(p.search_l1_x);
        cur_search_l1_y <= 10'(p.search_l1_y);
        cur_pred_l0_x <= 10'(p.pred_l0_x);
        cur_pred_l0_y <= 10'(p.pred_l0_y);
        cur_pred_l1_x <= 10'(p.pred_l1_x);
        cur_pred_l1_y <= 10'(p.pred_l1_y);
        cur_in_l0 <= p.in_l0;
        cur_in_l1 <= p.in_l1;
        cur_ref_l0 <= 4'(p.ref_l0);
        cur_ref_l1 <= 4'(p.ref_l1);
      end else begin
        {cur_block_x, cur_block_y, cur_slot_base} <= 20'($urandom);
        {cur_search_l0_x, cur_search_l0_y, cur_search_l1_x} <= 30'($urandom);
        {cur_pred_l0_x, cur_pred_l0_y, cur_search_l1_y} <= 30'($urandom);
        {cur_pred_l1_x, cur_pred_l1_y} <= 20'($urandom);
        {cur_in_l0, cur_in_l1, cur_ref_l0, cur_ref_l1} <= 10'($urandom);
      end
      if (i == 15)
        r.last_edge = cycle + 1;
    end
    expected.push_back(r);
  endtask

  function automatic pass_t make_pass(int bx, int by, bit in_l0, bit in_l1,
                                      int sx0, int sy0, int sx1, int sy1,
                                      int px0, int py0, int px1, int py1,
                                      int ref0, int ref1, int mx, int my, int noise, int gaps);
    pass_t p;
    p.bx = bx;
    p.by = by;
    p.slot_base = (2 * by * (WIDTH_GROUPS / 2)) % 16;
    p.in_l0 = in_l0;
    p.in_l1 = in_l1;
    p.search_l0_x = sx0;
    p.search_l0_y = sy0;
    p.search_l1_x = sx1;
    p.search_l1_y = sy1;
    p.pred_l0_x = px0;
    p.pred_l0_y = py0;
    p.pred_l1_x = px1;
    p.pred_l1_y = py1;
    p.ref_l0 = ref0;
    p.ref_l1 = ref1;
    p.match_x = mx;
    p.match_y = my;
    p.noise = noise;
    p.gaps = gaps;
    return p;
  endfunction

  // results

  always @(negedge clk) begin
    if (running && $isunknown({fill_credit, best_valid, best_l0_valid, best_l1_valid})) begin
      $error("control output unknown after reset");
      errors++;
    end
  end

  always @(negedge clk) begin
    if (running && best_valid) begin
      if (expected.size() == 0) begin
        $error("best_valid with no pass in flight");
        errors++;
      end else begin
        automatic result_t r = expected.pop_front();
        automatic bit fail = 1'b0;
        if (cycle - r.last_edge != LATENCY)
          fail = 1'b1;
        if (best_l0_valid !== r.l0 || best_l1_valid !== r.l1)
          fail = 1'b1;
        if (r.l0 && (int'(best_l0_cost) != r.cost_l0 || int'(best_l0_col) != r.col_l0))
          fail = 1'b1;
        if (r.l1 && (int'(best_l1_cost) != r.cost_l1 || int'(best_l1_col) != r.col_l1))
          fail = 1'b1;
        if (fail) begin
          $error("%s: latency %0d, l0 %0b %0d col %0d, l1 %0b %0d col %0d; expected latency %0d, l0 %0b %0d col %0d, l1 %0b %0d col %0d",
                 r.name, cycle - r.last_edge, best_l0_valid, best_l0_cost, best_l0_col,
                 best_l1_valid, best_l1_cost, best_l1_col, LATENCY,
                 r.l0, r.cost_l0, r.col_l0, r.l1, r.cost_l1, r.col_l1);
          errors++;
        end else begin
          $display("%s: l0 %0b cost %0d col %0d, l1 %0b cost %0d col %0d", r.name,
                   r.l0, r.cost_l0, r.col_l0, r.l1, r.cost_l1, r.col_l1);
        end
        results++;
      end
    end
  end

  initial begin
    #(709ps * 40000);
    $error("watchdog: %0d results, %0d passes waiting, %0d beats waiting", results, expected.size(), beats.size());
    $finish;
  end

  // sequence

  initial begin
    for (int y = 0; y < HEIGHT; y++)
      for (int x = 0; x < WIDTH; x++)
        picture[y][x] = $urandom_range(0, 255);
    for (int s = 0; s < 8; s++)
      pending[s] = 0;

    repeat (40) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    running = 1'b1;

    // window of block row 0 in slot pairs 0 to 3
    queue_window(0, 0);
    wait_fill();

    // block row 1 fills slot pairs 4 to 7 while block row 0 is searched
    queue_window(1, 8);
    run_pass(make_pass(0, 0, 1, 0, -8, 0, 0, 0, -8, 0, 0, 0, 0, 0, -5, 0, 3, 0), "left edge");
    run_pass(make_pass(3, 0, 1, 1, 2, -5, 30, 10, 0, 0, 4, -3, 1, 2, 5, -5, 0, 0), "exact match, both lists");
    run_pass(make_pass(7, 0, 0, 1, 0, 0, 10, 3, 0, 0, 12, 3, 0, 3, 12, 3, 2, 3), "right edge, list 1");
    run_pass(make_pass(0, 0, 1, 1, -88, -24, 0, 0, -300, 200, 5, -7, 0, 7, 0, 0, 4, 0), "far left and top");
    idle(3);
    run_pass(make_pass(6, 0, 1, 0, 105, 24, 0, 0, 100, 20, 0, 0, 4, 0, 0, 0, 4, 2), "far right");
    run_pass(make_pass(3, 0, 0, 1, 0, 0, -104, 7, 0, 0, -96, 7, 0, 1, 0, 0, 4, 2), "far left, odd column");
    idle(1);
    wait_fill();

    run_pass(make_pass(2, 1, 1, 1, 0, 24, 0, 0, 1, 20, -2, 22, 0, 1, 3, 20, 2, 0), "bottom rows");
    run_pass(make_pass(7, 1, 1, 0, 20, -24, 0, 0, 300, -511, 0, 0, 15, 0, 18, -20, 1, 0), "right edge, top rows");
    run_pass(make_pass(4, 1, 0, 1, 0, 0, -3, 1, 0, 0, -6, 2, 0, 2, -6, 1, 0, 1), "exact match, list 1");
    idle(2);
    cfg_lambda <= 8'd0;
    idle(4);
    run_pass(make_pass(5, 1, 1, 1, 89, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0), "ties beyond the right edge");
    idle(1);

    while (expected.size() > 0)
      @(negedge clk);
    repeat (20) @(negedge clk);

    if (credits != 16) begin
      $error("%0d landing credits returned of 16", credits);
      errors++;
    end
    if (results != 10) begin
      $error("%0d results of 10", results);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
