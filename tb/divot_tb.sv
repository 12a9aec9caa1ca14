`timescale 1ns/1ps

module divot_tb;

  import divot_model::*;
  import divot_bench_pkg::*;

  localparam int STATUS = 'h000;
  localparam int PIC_SIZE = 'h004;
  localparam int LAMBDA = 'h008;
  localparam int MARGIN = 'h00C;
  localparam int COMMIT = 'h010;
  localparam int LIST_LEN = 'h014;
  localparam int L0_ENTRY = 'h040;
  localparam int L1_ENTRY = 'h060;
  localparam int BUF_BASE = 'h080;
  localparam int BUF_ROWS = 'h0C0;
  localparam int SLOT_MAP = 'h100;
  localparam int SLOT_VALID = 'h104;
  localparam int TARGET = 'h07C;
  localparam int NEIGHBOUR = 'h078;

  // clocks and resets
  real clk_period = 0.709;
  real hclk_period = 2.5;
  reg  clk = 0;
  reg  hclk = 0;
  reg  rst_n = 0;
  wire hresetn;
  reg  [2:0] core_sync = 3'b111;

  // design ports
  reg           scan_en = 0;
  reg  [16:0]   scan_in = 0;
  wire [16:0]   scan_out;
  wire          cb_valid;
  wire          cb_ready;
  wire [127:0]  cb_data;
  wire          cb_first;
  wire          cb_last;
  wire          cb_pic_start;
  wire [7:0]    cb_block_x;
  wire [7:0]    cb_block_y;
  wire [9:0]    cb_center_l0_x;
  wire [9:0]    cb_center_l0_y;
  wire [9:0]    cb_center_l1_x;
  wire [9:0]    cb_center_l1_y;
  wire          recon_in_valid;
  wire [511:0]  recon_in_data;
  wire          recon_out_valid;
  wire [511:0]  recon_out_data;
  wire          res_valid;
  wire          res_ready;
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
  wire          m_axi_arready;
  wire [39:0]   m_axi_araddr;
  wire [7:0]    m_axi_arlen;
  wire [2:0]    m_axi_arsize;
  wire [1:0]    m_axi_arburst;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  wire [255:0]  m_axi_rdata;
  wire [1:0]    m_axi_rresp;
  wire          m_axi_rlast;
  wire          rowdone_valid;
  wire          rowdone_ready;
  wire [3:0]    rowdone_buffer;
  wire [7:0]    rowdone_tag;
  wire [11:0]   rowdone_rows;
  wire          ahb_hsel;
  wire [11:0]   ahb_haddr;
  wire [1:0]    ahb_htrans;
  wire          ahb_hwrite;
  wire [2:0]    ahb_hsize;
  wire [31:0]   ahb_hwdata;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hresp;

  divot_me dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .cb_valid        (cb_valid),
    .cb_ready        (cb_ready),
    .cb_data         (cb_data),
    .cb_first        (cb_first),
    .cb_last         (cb_last),
    .cb_pic_start    (cb_pic_start),
    .cb_block_x      (cb_block_x),
    .cb_block_y      (cb_block_y),
    .cb_center_l0_x  (cb_center_l0_x),
    .cb_center_l0_y  (cb_center_l0_y),
    .cb_center_l1_x  (cb_center_l1_x),
    .cb_center_l1_y  (cb_center_l1_y),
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
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .rowdone_valid   (rowdone_valid),
    .rowdone_ready   (rowdone_ready),
    .rowdone_buffer  (rowdone_buffer),
    .rowdone_tag     (rowdone_tag),
    .rowdone_rows    (rowdone_rows),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp)
  );

  divot_block_source u_blocks (
    .clk            (clk),
    .cb_ready       (cb_ready),
    .cb_valid       (cb_valid),
    .cb_data        (cb_data),
    .cb_first       (cb_first),
    .cb_last        (cb_last),
    .cb_pic_start   (cb_pic_start),
    .cb_block_x     (cb_block_x),
    .cb_block_y     (cb_block_y),
    .cb_center_l0_x (cb_center_l0_x),
    .cb_center_l0_y (cb_center_l0_y),
    .cb_center_l1_x (cb_center_l1_x),
    .cb_center_l1_y (cb_center_l1_y)
  );

  divot_result_sink u_results (
    .clk            (clk),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_l0_valid   (res_l0_valid),
    .res_l1_valid   (res_l1_valid),
    .res_l0_mv_x    (res_l0_mv_x),
    .res_l0_mv_y    (res_l0_mv_y),
    .res_l1_mv_x    (res_l1_mv_x),
    .res_l1_mv_y    (res_l1_mv_y),
    .res_l0_ref_idx (res_l0_ref_idx),
    .res_l1_ref_idx (res_l1_ref_idx),
    .res_l0_cost    (res_l0_cost),
    .res_l1_cost    (res_l1_cost)
  );

  divot_axi_slave u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast)
  );

  divot_rowdone_source u_rowdone (
    .clk            (clk),
    .rowdone_ready  (rowdone_ready),
    .rowdone_valid  (rowdone_valid),
    .rowdone_buffer (rowdone_buffer),
    .rowdone_tag    (rowdone_tag),
    .rowdone_rows   (rowdone_rows)
  );

  divot_ahb_master u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  divot_through_bus u_through (
    .clk             (clk),
    .recon_in_valid  (recon_in_valid),
    .recon_in_data   (recon_in_data),
    .recon_out_valid (recon_out_valid),
    .recon_out_data  (recon_out_data)
  );

  divot_protocol_checks u_checks (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cb_valid      (cb_valid),
    .cb_ready      (cb_ready),
    .cb_first      (cb_first),
    .cb_last       (cb_last),
    .cb_block_x    (cb_block_x),
    .cb_block_y    (cb_block_y),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_fields    ({12'd0, res_l0_valid, res_l1_valid, res_l0_mv_x, res_l0_mv_y, res_l1_mv_x,
                     res_l1_mv_y, res_l0_ref_idx, res_l1_ref_idx, res_l0_cost, res_l1_cost}),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .rowdone_ready (rowdone_ready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.709;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period))
      hclk_period = 2.5;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.31;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // The bench keeps its own copy of the core reset: two synchronizer flops and
  // the registered copy that drives the units and gates their ready and valid
  // outputs.
  always @(posedge clk)
    core_sync <= {core_sync[1:0], ~rst_n};

  always @(negedge clk) begin
    cycle++;
    if (!core_sync[2] && core_in_reset)
      core_release_cycle = cycle;
    if (core_sync[2] && !core_in_reset) begin
      accepted_queue.delete();
      blocks_in_flight = 0;
      active_set = -1;
      pending_set = -1;
      margin_rows = 8;
      clear_board();
      slots.clear();
    end
    core_in_reset = core_sync[2];
  end

  // watchdog
  int watchdog_cycles = 60000;
  longint cycle_limit = 400000;

  always @(negedge clk) begin
    if (cycle - last_progress_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no result, transfer or message for %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // sequencer state
  string       test_name = "workload";
  int unsigned random_state = 1;
  int          blocks_pushed = 0;
  int unsigned register_lambda = 0;
  int unsigned bench_seed = 1;
  string       checked[$];

  `include "divot_list_sets.svh"

  // list sets
  function automatic list_set_t empty_lists();
    list_set_t lists;
    for (int list = 0; list < 2; list++) begin
      lists.length[list] = 0;
      for (int position = 0; position < 8; position++)
        lists.entry[list][position] = '{buffer: 0, tag: 0, layer: 0, complete: 0};
    end
    return lists;
  endfunction

  function automatic void add_entry(ref list_set_t lists, input int list, input int buffer,
                                    input int tag, input int layer, input bit complete);
    lists.entry[list][lists.length[list]] = '{buffer: buffer, tag: tag, layer: layer, complete: complete};
    lists.length[list]++;
  endfunction

  function automatic int add_set(list_set_t lists);
    list_sets.push_back(lists);
    return list_sets.size() - 1;
  endfunction

  // eight flat or barred pictures, each in both lists, so every tile runs both lanes
  function automatic list_set_t extreme_lists(int tag);
    list_set_t lists;
    int buffers[8] = '{0, 1, 9, 10, 11, 12, 13, 14};
    lists = empty_lists();
    for (int p = 0; p < 8; p++)
      add_entry(lists, 0, buffers[p], tag, p % 4, 1);
    for (int p = 7; p >= 0; p--)
      add_entry(lists, 1, buffers[p], tag, p % 4, 1);
    return lists;
  endfunction

  function automatic int unsigned entry_word(entry_t entry);
    return (entry.complete << 24) | ((entry.layer & 7) << 16) | ((entry.tag & 'hff) << 8) | (entry.buffer & 'hf);
  endfunction

  // AHB transfers
  function automatic int ahb_post(bit write, int unsigned address, int unsigned data, int size,
                                  bit other_slave);
    ahb_request_t request;
    request.number = ahb_next_number++;
    request.write = write;
    request.address = address;
    request.data = data;
    request.size = size;
    request.other_slave = other_slave;
    ahb_queue.push_back(request);
    return request.number;
  endfunction

  task automatic ahb_wait(int number, output ahb_response_t response);
    while (!ahb_responses.exists(number))
      @(posedge clk);
    response = ahb_responses[number];
    ahb_responses.delete(number);
    if (ahb_capture_cycles.exists(number))
      ahb_capture_cycles.delete(number);
  endtask

  task automatic ahb_access(bit write, int unsigned address, int unsigned data, int size,
                            output ahb_response_t response);
    ahb_wait(ahb_post(write, address, data, size, 0), response);
  endtask

  // register mirror updates that the checks depend on
  function automatic void note_write(int unsigned address, int unsigned data);
    if (address == MARGIN)
      margin_rows = data & 'h3f;
    if (address == LAMBDA)
      register_lambda = data & 'hff;
    if (address >= BUF_BASE && address < BUF_BASE + 64)
      buffer_base[(address - BUF_BASE) / 4] = data;
    if (address >= BUF_ROWS && address < BUF_ROWS + 64)
      board_update((address - BUF_ROWS) / 4, (data >> 16) & 'hff, data & 'hfff);
  endfunction

  task automatic reg_write(int unsigned address, int unsigned data);
    ahb_response_t response;
    note_write(address, data);
    ahb_access(1, address, data, 2, response);
    if (response.outcome != AHB_OKAY)
      fail($sformatf("write of %h to %03h ended %s", data, address, response.outcome.name()));
  endtask

  task automatic reg_read(int unsigned address, output int unsigned data);
    ahb_response_t response;
    ahb_access(0, address, 0, 2, response);
    if (response.outcome != AHB_OKAY)
      fail($sformatf("read of %03h ended %s", address, response.outcome.name()));
    data = response.data;
  endtask

  task automatic expect_register(int unsigned address, int unsigned expected, string what);
    int unsigned data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %h, expected %h", what, address, data, expected));
  endtask

  // reads until the core domain answers, then checks the value
  task automatic read_after_reset(int unsigned address, int unsigned expected_a,
                                  int unsigned expected_b, string what);
    ahb_response_t response;
    int tries;
    int error_window;
    error_window = $ceil(4.0 * hclk_period / clk_period) + 2;
    tries = 0;
    do begin
      ahb_access(0, address, 0, 2, response);
      tries++;
      if (response.outcome == AHB_ERROR && !core_in_reset && rst_n
          && response.start_cycle > core_release_cycle + error_window)
        fail($sformatf("%s: ERROR for a read starting %0d cycles after the core domain left reset",
                       what, response.start_cycle - core_release_cycle));
    end while (response.outcome != AHB_OKAY && tries < 200);
    if (response.outcome != AHB_OKAY)
      fail($sformatf("%s: no OKAY answer after %0d reads", what, tries));
    else if (response.data !== expected_a && response.data !== expected_b)
      fail($sformatf("%s: register %03h reads %h, expected %h or %h", what, address, response.data,
                     expected_a, expected_b));
  endtask

  // configuration
  task automatic configure(int width, int height, int lambda, int margin);
    current_cfg.seed = bench_seed;
    current_cfg.width = width;
    current_cfg.height = height;
    current_cfg.lambda = lambda;
    reg_write(PIC_SIZE, (height << 16) | (width / 16));
    reg_write(LAMBDA, lambda);
    reg_write(MARGIN, margin);
  endtask

  // only while no list set names the buffers
  task automatic write_bases();
    for (int buffer = 0; buffer < 16; buffer++)
      reg_write(BUF_BASE + 4 * buffer, buffer_base[buffer]);
  endtask

  task automatic write_lists(int set_index);
    list_set_t lists;
    lists = list_sets[set_index];
    reg_write(LIST_LEN, lists.length[0] | (lists.length[1] << 8));
    for (int list = 0; list < 2; list++)
      for (int position = 0; position < lists.length[list]; position++)
        reg_write(L0_ENTRY + 'h20 * list + 4 * position, entry_word(lists.entry[list][position]));
  endtask

  task automatic commit(int set_index);
    pending_set = set_index;
    reg_write(COMMIT, 1);
  endtask

  task automatic store_set_pictures(int set_index);
    list_set_t lists;
    lists = list_sets[set_index];
    for (int list = 0; list < 2; list++)
      for (int position = 0; position < lists.length[list]; position++)
        if (lists.entry[list][position].complete
            && memory_tag[lists.entry[list][position].buffer] != lists.entry[list][position].tag)
          store_picture(lists.entry[list][position].buffer, lists.entry[list][position].tag);
  endtask

  function automatic void start_reconstruction(int unsigned buffer, int unsigned tag, int row_interval,
                                               int message_rows, int message_delay);
    reconstruction_t job;
    memory_previous_tag[buffer] = memory_tag[buffer];
    memory_tag[buffer] = tag;
    memory_rows_written[buffer] = 0;
    job.buffer = buffer;
    job.tag = tag;
    job.rows_done = 0;
    job.row_interval = row_interval;
    job.message_rows = message_rows;
    job.message_delay = message_delay;
    job.next_row_cycle = cycle + row_interval;
    reconstructions.push_back(job);
  endfunction

  function automatic int reconstruction_rows(int unsigned buffer);
    foreach (reconstructions[r])
      if (reconstructions[r].buffer == buffer)
        return reconstructions[r].rows_done;
    return 0;
  endfunction

  // blocks: the current block is a reference region moved by a small vector,
  // plus noise, so that the search has a clear minimum
  function automatic int pick_center(int mode);
    int extremes[16] = '{-512, -300, -105, -104, -89, -88, -25, -24, 0, 7, 24, 25, 89, 105, 106, 511};
    case (mode)
      0: return random_range(random_state, -12, 12);
      1: return random_range(random_state, -120, 120);
      default: return extremes[random_range(random_state, 0, 15)];
    endcase
  endfunction

  function automatic pending_block_t make_block(int block_x, int block_y, bit picture_start,
                                                int set_index, int center_mode);
    pending_block_t pending;
    picture_t pictures[$];
    pending.block.block_x = block_x;
    pending.block.block_y = block_y;
    pending.block.picture_start = picture_start;
    for (int list = 0; list < 2; list++) begin
      pending.block.center_x[list] = pick_center(center_mode);
      pending.block.center_y[list] = (center_mode == 0) ? random_range(random_state, -8, 8)
                                                         : pick_center(center_mode);
    end
    collect_pictures(list_sets[set_index], pictures);
    if (pictures.size() > 0 && !chance(random_state, 10)) begin
      picture_t source;
      int list;
      int motion_x;
      int motion_y;
      source = pictures[random_range(random_state, 0, pictures.size() - 1)];
      list = source.in_list[0] ? 0 : 1;
      motion_x = clamp_center_x(pending.block.center_x[list], block_x) + random_range(random_state, -9, 9);
      motion_y = clamp_center_y(pending.block.center_y[list]);
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < 16; k++)
          pending.block.row[i][8*k +: 8] = clamp(clamped_pixel(current_cfg, source.buffer, source.tag,
                                                               16 * block_x + motion_x + k,
                                                               16 * block_y + motion_y + i)
                                                 + random_range(random_state, -3, 3), 0, 255);
    end else begin
      for (int i = 0; i < 16; i++)
        for (int word = 0; word < 4; word++)
          pending.block.row[i][32*word +: 32] = next_random(random_state);
    end
    for (int i = 0; i < 16; i++)
      pending.gap[i] = chance(random_state, row_gap_percent) ? random_range(random_state, 1, row_gap_max) : 0;
    pending.set_index = set_index;
    pending.cfg = current_cfg;
    pending.number = blocks_pushed++;
    return pending;
  endfunction

  function automatic void push_block(pending_block_t pending);
    block_queue.push_back(pending);
  endfunction

  // every position of the picture in raster order, passes of a position together
  task automatic push_picture(int set_index, int passes_low, int passes_high, int center_mode);
    bit start;
    start = 1;
    for (int block_y = 0; block_y < (current_cfg.height + 15) / 16; block_y++)
      for (int block_x = 0; block_x < current_cfg.width / 16; block_x++) begin
        int passes;
        passes = random_range(random_state, passes_low, passes_high);
        for (int pass = 0; pass < passes; pass++) begin
          push_block(make_block(block_x, block_y, start, set_index, center_mode));
          start = 0;
        end
      end
  endtask

  task automatic wait_drained();
    while (block_queue.size() > 0 || source_busy || accepted_queue.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_accepted(int count);
    while (blocks_accepted < count)
      @(posedge clk);
  endtask

  task automatic check_slot_map(string what);
    int unsigned valid_bits;
    int unsigned map_bits;
    bit [31:0] expected_map;
    bit [7:0] expected_valid;
    bit mismatch;
    expected_map = slots.map_word();
    expected_valid = slots.valid_word();
    reg_read(SLOT_VALID, valid_bits);
    reg_read(SLOT_MAP, map_bits);
    mismatch = valid_bits !== {24'd0, expected_valid};
    for (int tile = 0; tile < 8; tile++)
      if (expected_valid[tile] && map_bits[4*tile +: 4] !== expected_map[4*tile +: 4])
        mismatch = 1;
    if (mismatch) begin
      fail($sformatf("%s: SLOT_MAP %08h SLOT_VALID %02h, expected %08h and %02h", what, map_bits,
                     valid_bits, expected_map, expected_valid));
      slots.resync(list_sets[active_set], valid_bits[7:0], map_bits);
    end
  endtask

  // resets
  // rst_n moves 1 ps after the point that the caller waited for, because Verilator leaves an
  // output that the design gates with the pin unsettled until the next edge when the pin
  // changes in the same time step as a clk edge
  task automatic drive_rst_n(bit level);
    #0.001;
    rst_n = level;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    drive_rst_n(0);
    repeat (cycles)
      @(negedge clk);
    drive_rst_n(1);
  endtask

  task automatic fabric_reset(int cycles);
    fabric_reset_left = cycles + 1;
  endtask

  // hresetn falls at once, between hclk edges, as AHB-Lite allows
  task automatic fabric_reset_now(int cycles);
    hresetn_cut = 1;
    fabric_reset_left = cycles + 1;
  endtask

  function automatic int core_reset_minimum();
    int from_hclk;
    from_hclk = $ceil(8.0 * hclk_period / clk_period);
    return (from_hclk > 32) ? from_hclk : 32;
  endfunction

  function automatic int fabric_reset_minimum();
    int from_clk;
    from_clk = $ceil(32.0 * clk_period / hclk_period);
    return (from_clk > 8) ? from_clk : 8;
  endfunction

  task automatic wait_core_reset_done();
    while (core_in_reset || !rst_n)
      @(posedge clk);
  endtask

  task automatic finish_run();
    $display("RUN %s: %0d passes checked against the model, %0d reads checked for release, %0d beats served,",
             test_name, passes_checked, bursts_checked, beats_served);
    $display("RUN %s: %0d row-done messages, %0d AHB transfers, %0d through-bus beats, %0d reset cycles checked",
             test_name, row_messages_sent, ahb_transfers, through_beats_checked, reset_checks);
    $display("RUN %s: %0d clk edges with rst_n low checked for m_axi_arvalid low", test_name,
             arvalid_reset_edges);
    $display("RUN %s: %0d reads counted against the pairs that cover them, %0d pairs followed after a PIC_SIZE change",
             test_name, reads_counted, pairs_followed);
    $display("RUN %s: %0d bursts checked against the passes in flight that read their slot pair",
             test_name, claims_checked);
    $display("RUN %s: %0d window moves with the memory port idle, %0d of 64 pairs of claimed slot pair and queue entry of its one reader in flight",
             test_name, idle_moves, slot_entries_covered);
    foreach (checked[c])
      $display("CHECKED %s", checked[c]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish(0);
  endtask

  // sustained workload
  task automatic test_workload();
    int set_index;
    int columns;
    int first_pass;
    int last_pass;
    int turn_before;
    real per_pass;
    set_index = add_set(workload_lists());
    memory_latency = 120;
    recon_mode = 1;
    configure(288, 32, 4, 8);
    store_set_pictures(set_index);
    write_lists(set_index);
    commit(set_index);

    // 24 passes a position on average, 22 to 26 for two neighbours
    columns = current_cfg.width / 16;
    first_pass = blocks_pushed;
    turn_before = -1;
    for (int block_y = 0; block_y < 2; block_y++)
      for (int block_x = 0; block_x < columns; block_x += 2) begin
        int spread;
        spread = random_range(random_state, 0, 2);
        for (int pass = 0; pass < 24 - spread; pass++)
          push_block(make_block(block_x, block_y, block_x == 0 && block_y == 0 && pass == 0, set_index, 0));
        for (int pass = 0; pass < 24 + spread; pass++)
          push_block(make_block(block_x + 1, block_y, 0, set_index, 0));
        if (block_y == 0 && block_x + 2 >= columns)
          turn_before = blocks_pushed - 1;
      end
    last_pass = blocks_pushed - 1;
    wait_drained();

    // mean cycles a pass at the result port, picture-start fill left out
    per_pass = real'(result_cycles[last_pass] - result_cycles[first_pass]) / real'(last_pass - first_pass);
    $display("FIGURE cycles_per_block %0.2f", per_pass);
    $display("FIGURE result_latency %0d", max_result_latency);
    $display("FIGURE row_turn_stall %0d", first_row_cycles[turn_before + 1] - last_row_cycles[turn_before] - 1);
    $display("FIGURE cycles %0d", result_cycles[last_pass] - result_cycles[first_pass]);
    $display("workload: %0d passes, memory latency %0d cycles from the address handshake to the first beat",
             last_pass - first_pass + 1, memory_latency);
    if (per_pass > 16.0)
      fail($sformatf("workload: mean cycles a pass %0.2f is above the limit of 16.0", per_pass));
    if (max_result_latency > 18)
      fail($sformatf("workload: result latency %0d is above the limit of 18", max_result_latency));
    checked.push_back("workload: 288x32 picture, 24 passes a position on average (22 to 26), 8 references");
    checked.push_back("workload: one row turn on a width that is not a multiple of 256 pixels");
    checked.push_back("workload: fails above 16.0 cycles a pass or a result latency of 18 edges");

    // 22 passes a position at a memory latency of 150 cycles, the least that Divot-ME
    // specification, Throughput, sustains, then the load above on other sizes
    for (int step = 0; step < 2; step++) begin
      int widths[2] = '{1920, 160};
      int heights[2] = '{48, 64};
      int rows[2] = '{1, 4};
      int fewest[2] = '{22, 22};
      int most[2] = '{22, 26};
      int latencies[2] = '{150, 120};
      sustained_picture(set_index, widths[step], heights[step], rows[step], fewest[step], most[step],
                        latencies[step]);
    end
  endtask

  // both resets from idle, as at power-up
  task automatic reset_both();
    fabric_reset(20);
    core_reset(48);
    wait_core_reset_done();
    while (!hresetn)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  // sustained load after both resets, over the first block rows of a picture
  task automatic sustained_picture(int set_index, int width, int height, int block_rows, int fewest,
                                   int most, int latency);
    int columns;
    int first_pass;
    int last_pass;
    int stalls;
    int stall_cycles;
    int longest;
    int longest_pass;
    int block_x_of[int];
    int block_y_of[int];
    real per_pass;
    string load;
    reset_both();
    memory_latency = latency;
    write_bases();
    configure(width, height, 4, 8);
    write_lists(set_index);
    commit(set_index);
    columns = width / 16;
    first_pass = blocks_pushed;
    for (int block_y = 0; block_y < block_rows; block_y++)
      for (int block_x = 0; block_x < columns; block_x++) begin
        int passes;
        passes = random_range(random_state, fewest, most);
        for (int pass = 0; pass < passes; pass++) begin
          block_x_of[blocks_pushed] = block_x;
          block_y_of[blocks_pushed] = block_y;
          push_block(make_block(block_x, block_y, block_x == 0 && block_y == 0 && pass == 0, set_index, 0));
        end
      end
    last_pass = blocks_pushed - 1;
    wait_drained();

    // rows come with no gaps, so every cycle beyond 16 between two last rows is a stall
    stalls = 0;
    stall_cycles = 0;
    longest = 0;
    longest_pass = first_pass;
    for (int pass = first_pass + 1; pass <= last_pass; pass++) begin
      int stall;
      stall = int'(last_row_cycles[pass] - last_row_cycles[pass - 1]) - 16;
      if (stall > 0) begin
        stalls++;
        stall_cycles += stall;
      end
      if (stall > longest) begin
        longest = stall;
        longest_pass = pass;
      end
    end
    per_pass = real'(result_cycles[last_pass] - result_cycles[first_pass]) / real'(last_pass - first_pass);
    load = $sformatf("%0dx%0d picture, %s, %0d to %0d passes a position, memory latency %0d",
                     width, height,
                     (16 * block_rows >= height) ? "all block rows"
                     : (block_rows == 1) ? "block row 0" : $sformatf("block rows 0 to %0d", block_rows - 1),
                     fewest, most, latency);
    $display("workload: %s: %0d passes, %0.3f cycles a pass, %0d stalls of %0d cycles in all, longest %0d at block (%0d,%0d)",
             load, last_pass - first_pass + 1, per_pass, stalls, stall_cycles, longest,
             block_x_of[longest_pass], block_y_of[longest_pass]);
    if (stalls > 0)
      fail($sformatf("workload: %s: cb_ready held rows back %0d times, %0d cycles in all, longest %0d cycles at block (%0d,%0d), %0.3f cycles a pass",
                     load, stalls, stall_cycles, longest, block_x_of[longest_pass],
                     block_y_of[longest_pass], per_pass));
    if (per_pass > 16.0)
      fail($sformatf("workload: %s: mean cycles a pass %0.3f is above the limit of 16.0", load, per_pass));
    checked.push_back($sformatf("workload: %s, at most 16.0 cycles a pass and no stall", load));
  endtask

  // picture edges, far centers, ties and a picture in both lists
  task automatic test_edges();
    int edge_set;
    int tie_set;
    int narrow_set;
    int tall_set;
    edge_set = add_set(edge_lists());
    tie_set = add_set(tie_lists());
    narrow_set = add_set(narrow_lists());

    // centers beyond the window and every picture edge
    configure(160, 44, 3, 8);
    store_set_pictures(edge_set);
    write_lists(edge_set);
    commit(edge_set);
    for (int block_y = 0; block_y < 3; block_y++)
      for (int block_x = 0; block_x < 10; block_x++) begin
        for (int pass = 0; pass < 2; pass++)
          push_block(make_block(block_x, block_y, block_x == 0 && block_y == 0 && pass == 0, edge_set, 2));
        if (block_x == 3 || block_x == 9) begin
          pending_block_t spread;
          spread = make_block(block_x, block_y, 0, edge_set, 0);
          spread.block.center_y[0] = -32;
          spread.block.center_y[1] = 32;
          push_block(spread);
        end
      end
    wait_drained();
    checked.push_back("edges: 160x44 picture, every block position, centers from -512 to 511 in x and y");
    checked.push_back("edges: L0 center 32 rows up and L1 center 32 rows down in one block, no stall");

    // ties: flat pictures and stripes, lambda 0 and 255
    configure(96, 32, 0, 8);
    store_set_pictures(tie_set);
    write_lists(tie_set);
    commit(tie_set);
    push_picture(tie_set, 1, 2, 0);
    wait_drained();
    reg_write(LAMBDA, 255);
    current_cfg.lambda = 255;
    commit(tie_set);
    push_picture(tie_set, 1, 2, 1);
    wait_drained();
    checked.push_back("edges: equal costs resolved to the lowest column and the lowest reference index");

    // the narrowest picture, one picture in both lists
    configure(32, 20, 7, 8);
    store_set_pictures(narrow_set);
    write_lists(narrow_set);
    commit(narrow_set);
    push_picture(narrow_set, 3, 3, 2);
    wait_drained();
    checked.push_back("edges: 32x20 picture held by one tile for both lists");

    // a tall picture one pair wide, whose landing pair lies eight block rows on
    tall_set = add_set(tall_lists());
    configure(32, 200, 2, 8);
    store_set_pictures(tall_set);
    write_lists(tall_set);
    commit(tall_set);
    push_picture(tall_set, 1, 2, 1);
    wait_drained();
    checked.push_back("edges: 32x200 picture in raster order, one pair a row, through its last block row");

    // black, white and barred references against current rows of 255 and 0
    configure(64, 32, 5, 8);
    for (int step = 0; step < 4; step++) begin
      int tags[4] = '{'hD0, 'hD1, 'hD2, 'hD2};
      int fills[4] = '{255, 0, -1, 255};
      int extreme_set;
      extreme_set = add_set(extreme_lists(tags[step]));
      store_set_pictures(extreme_set);
      write_lists(extreme_set);
      commit(extreme_set);
      for (int block_y = 0; block_y < 2; block_y++)
        for (int block_x = 0; block_x < 4; block_x++)
          for (int pass = 0; pass < 2; pass++) begin
            pending_block_t extreme;
            extreme = make_block(block_x, block_y, block_x == 0 && block_y == 0 && pass == 0,
                                 extreme_set, pass ? 2 : 0);
            if (fills[step] >= 0)
              for (int i = 0; i < 16; i++)
                extreme.block.row[i] = {16{fills[step][7:0]}};
            push_block(extreme);
          end
      wait_drained();
    end
    checked.push_back("edges: costs from 32,768 to 65,280 in every tile and lane (rows of 255 on black, 0 on white)");
    checked.push_back("edges: barred references whose candidates span costs of 0 to 65,280");
  endtask

  // list switches, COMMIT, slot map, over-eight lists
  task automatic test_lists();
    int sets[10];
    int unsigned status;
    configure(96, 16, 2, 8);
    for (int p = 0; p < 10; p++) begin
      sets[p] = add_set(gop_lists(p));
      store_set_pictures(sets[p]);
    end
    write_lists(sets[0]);
    commit(sets[0]);
    expect_register(COMMIT, 1, "COMMIT after the write");
    expect_register(STATUS, 4, "commit_pending after COMMIT");

    for (int p = 0; p < 10; p++) begin
      int accepted_before;
      int rows_before;
      int next;
      if (p == 6)
        continue;
      accepted_before = blocks_accepted;
      rows_before = rows_taken;

      if (p == 2) begin
        // picture start held until COMMIT
        push_picture(sets[2], 1, 1, 0);
        repeat (400)
          @(posedge clk);
        if (rows_taken - rows_before > 3)
          fail("a picture-start block was accepted before COMMIT was written");
        commit(sets[2]);
      end else if (p == 7) begin
        // nine distinct pictures are refused
        write_lists(sets[6]);
        commit(sets[6]);
        push_picture(sets[7], 1, 1, 0);
        repeat (400)
          @(posedge clk);
        if (rows_taken - rows_before > 3)
          fail("a picture-start block was accepted after lists with nine pictures");
        reg_read(STATUS, status);
        if (status[0] !== 1'b1)
          fail($sformatf("STATUS %h: list_error not set by nine distinct pictures", status));
        write_lists(sets[7]);
        commit(sets[7]);
      end else begin
        push_picture(sets[p], 1, 1, 0);
      end

      wait_accepted(accepted_before + 1);
      check_slot_map($sformatf("list set %0d", p));
      reg_read(STATUS, status);
      if (status[2] !== 1'b0)
        fail($sformatf("STATUS %h: commit_pending still set after the switch", status));
      if (status[0] !== 1'b0)
        fail($sformatf("STATUS %h: list_error set after good lists", status));

      // the next picture's lists go in during this picture's last block row
      next = (p == 5) ? 7 : p + 1;
      if (next < 10 && next != 7) begin
        write_lists(sets[next]);
        if (next != 2) begin
          commit(sets[next]);
          expect_register(STATUS, 4, "commit_pending during the last block row");
        end
      end
      wait_drained();
    end
    checked.push_back("lists: 9 list switches of a hierarchical GOP, results with the set of their own picture");
    checked.push_back("lists: next lists and COMMIT written while the last block row ran");
    checked.push_back("lists: picture start held until COMMIT; nine pictures set list_error and are held off");
    checked.push_back("lists: SLOT_MAP and SLOT_VALID after every switch (residents kept, replacement order)");
    checked.push_back("lists: empty lists give res_l0_valid and res_l1_valid low with zero fields");

    // equal layers: the resident of the earlier switch goes first, not the lowest tile
    for (int step = 0; step < 3; step++) begin
      list_set_t lists;
      int age_set;
      lists = empty_lists();
      for (int p = 0; p < ((step == 0) ? 8 : 4); p++)
        add_entry(lists, p % 2, p, 'hB0 + p, 1, 1);
      if (step > 0)
        add_entry(lists, 0, 8 + step, 'hB8 + step, 1, 1);
      age_set = add_set(lists);
      store_set_pictures(age_set);
      write_lists(age_set);
      commit(age_set);
      push_picture(age_set, 1, 1, 0);
      wait_drained();
      check_slot_map($sformatf("age step %0d", step));
    end
    checked.push_back("lists: among unnamed residents of one layer the one assigned earliest is replaced");

    // an unnamed resident leaves its tile when its buffer gets another tag
    reg_write(BUF_ROWS + 4 * 4, ('hC4 << 16) | 16);
    reg_write(BUF_ROWS + 4 * 5, ('hC5 << 16) | 16);
    check_slot_map("after BUF_ROWS named an unnamed resident's buffer with another tag");
    while (row_messages.size() > 0)
      @(posedge clk);
    start_reconstruction(6, 'hC6, 1, 16, 1);
    start_reconstruction(7, 'hC7, 1, 16, 1);
    while (board_tag[6] != 'hC6 || board_tag[7] != 'hC7)
      @(posedge clk);
    repeat (10)
      @(posedge clk);
    check_slot_map("after a row-done message named an unnamed resident's buffer with another tag");
    checked.push_back("lists: a BUF_ROWS write or a row-done message with another tag empties an unnamed resident's tile");

    // a listed picture keeps its tile when its buffer is named with another tag
    reg_write(BUF_ROWS + 4 * 0, ('hC8 << 16) | 16);
    check_slot_map("after BUF_ROWS named a listed picture's buffer with another tag");
    reg_write(BUF_ROWS + 4 * 0, ('hB0 << 16) | 16);
    commit(active_set);
    push_picture(active_set, 1, 1, 0);
    wait_drained();
    check_slot_map("after the listed picture's tag was written back");
    checked.push_back("lists: a listed picture stays in its tile while its buffer shows another tag");

    // random switches, one block each
    configure(32, 16, 2, 8);
    for (int step = 0; step < 30; step++) begin
      int random_set;
      random_set = add_set(random_lists());
      store_set_pictures(random_set);
      write_lists(random_set);
      commit(random_set);
      push_block(make_block(0, 0, 1, random_set, 0));
      wait_drained();
      check_slot_map($sformatf("random switch %0d", step));
    end
    checked.push_back("lists: 30 random switches of one to eight pictures, mostly in two layers, slot map after each");
  endtask

  // BUF_ROWS of every picture of a set whose entries fill both lists to four
  task automatic set_jump_rows(int set_index, int rows);
    for (int p = 0; p < 8; p++) begin
      entry_t entry;
      entry = list_sets[set_index].entry[p / 4][p % 4];
      reg_write(BUF_ROWS + 4 * entry.buffer, (entry.tag << 16) | rows);
    end
  endtask

  // no burst outstanding and none issued for 100 cycles
  task automatic wait_memory_idle();
    int quiet;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge clk);
      if (beats_served == 8 * bursts_checked && !m_axi_arvalid)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // like wait_drained, with a bound
  task automatic wait_drained_within(int limit, string what);
    longint start;
    start = cycle;
    while ((block_queue.size() > 0 || source_busy || accepted_queue.size() > 0) && cycle - start < limit)
      @(posedge clk);
    if (block_queue.size() > 0 || source_busy || accepted_queue.size() > 0)
      fail($sformatf("%s: the picture stopped, %0d results taken, cb_ready %b for block (%0d,%0d) after %0d cycles",
                     what, results_received, cb_ready, last_block_x, last_block_y, limit));
  endtask

  // the sibling's last row-done message for buffer 9 (tag 77, 64 rows) meets the restore write
  // of BUF_ROWS[9] (tag 77, 58 rows) after a core reset, and the larger count must stand whether
  // the message reaches the table before, with or after the write
  task automatic restore_race();
    int race_set;
    int first_offset;
    int last_offset;
    int first_end;
    int last_end;
    race_set = add_set(race_lists());
    configure(64, 64, 5, 8);
    for (int buffer = 0; buffer < 16; buffer++)
      if (buffer != 9)
        store_picture(buffer, 'hC0 + buffer);

    // the sibling core's picture in buffer 9, messages up to 58 rows
    memory_previous_tag[9] = memory_tag[9];
    memory_tag[9] = 77;
    memory_rows_written[9] = 58;
    for (int rows = 8; rows <= 58; rows += (rows == 56) ? 2 : 8)
      row_messages.push_back('{due_cycle: cycle, buffer: 9, tag: 77, rows: rows});
    while (row_messages.size() > 0 || board_count[9] != 58)
      @(posedge clk);

    first_offset = 1000;
    last_offset = -1000;
    first_end = 1000;
    last_end = -1000;
    // delays of 0 to 28 edges run past the end of the write, which reaches the table 10 or 11
    // edges after its address phase by the phase of the two clocks, so delays of 4 to 12 come
    // twice more to meet it in the same cycle at both phases
    for (int step = 0; step < 48; step++) begin
      int delay;
      int number;
      int offset;
      longint capture;
      ahb_response_t response;
      delay = (step < 29) ? step : (step < 47) ? 4 + (step - 29) % 9 : -1;
      core_reset(core_reset_minimum());
      memory_rows_written[9] = 58;

      // software restore
      read_after_reset(STATUS, 0, 0, "STATUS after the core reset of the restore race");
      wait_core_reset_done();
      write_bases();
      configure(64, 64, 5, 8);
      for (int buffer = 0; buffer < 16; buffer++)
        if (buffer != 9)
          reg_write(BUF_ROWS + 4 * buffer, (('hC0 + buffer) << 16) | 64);

      // the write, and the message at its delay from the address phase or before it
      note_write(BUF_ROWS + 4 * 9, (77 << 16) | 58);
      if (delay < 0) begin
        memory_rows_written[9] = 64;
        row_messages.push_back('{due_cycle: cycle, buffer: 9, tag: 77, rows: 64});
      end
      number = ahb_post(1, BUF_ROWS + 4 * 9, (77 << 16) | 58, 2, 0);
      while (!ahb_capture_cycles.exists(number))
        @(posedge clk);
      capture = ahb_capture_cycles[number];
      if (delay >= 0) begin
        while (cycle < capture + delay - 1)
          @(posedge clk);
        memory_rows_written[9] = 64;
        row_messages.push_back('{due_cycle: cycle, buffer: 9, tag: 77, rows: 64});
      end
      ahb_wait(number, response);
      if (response.outcome != AHB_OKAY)
        fail($sformatf("restore race: BUF_ROWS[9] write ended %s", response.outcome.name()));
      while (row_messages.size() > 0)
        @(posedge clk);
      offset = int'(message_taken_cycle - capture);
      first_offset = (offset < first_offset) ? offset : first_offset;
      last_offset = (offset > last_offset) ? offset : last_offset;
      first_end = (response.end_cycle - capture < first_end) ? int'(response.end_cycle - capture) : first_end;
      last_end = (response.end_cycle - capture > last_end) ? int'(response.end_cycle - capture) : last_end;
      repeat (4)
        @(posedge clk);
      expect_register(BUF_ROWS + 4 * 9, (77 << 16) | 64,
                      $sformatf("restore race, message taken at edge %0d of the write, which was captured at edge 0 and done at edge %0d",
                                offset, response.end_cycle - capture));

      // the picture again from block (0, 0)
      write_lists(race_set);
      commit(race_set);
      push_picture(race_set, 1, 1, 0);
      wait_drained_within(5000, $sformatf("restore race, message taken at edge %0d of the write", offset));
    end
    $display("rowdone: restore race, message taken at edges %0d to %0d of the BUF_ROWS[9] write, which was captured at edge 0 and done at edges %0d to %0d",
             first_offset, last_offset, first_end, last_end);
    checked.push_back($sformatf("rowdone: restore write of BUF_ROWS[9] at 58 rows and the message of 64 rows of the same tag at edges %0d to %0d of the write, count 64 and the whole picture searched each time",
                                first_offset, last_offset));
  endtask

  // row-done messages, buffer reuse, margin, a jump past released rows
  task automatic test_rowdone();
    int reuse[4];
    int jump_set;
    int unsigned rows_word;
    restore_race();
    for (int step = 0; step < 4; step++)
      reuse[step] = add_set(reuse_lists(step));
    configure(128, 64, 3, 8);
    rowdone_gap_percent = 30;
    store_picture(3, 'h30);
    store_picture(7, 'h70);

    // buffer 5 holds a finished picture, counted by its messages
    start_reconstruction(5, 'h11, 1, 64, 1);
    while (board_count[5] != 64)
      @(posedge clk);
    write_lists(reuse[0]);
    commit(reuse[0]);
    push_picture(reuse[0], 1, 2, 0);
    wait_drained();
    expect_register(BUF_ROWS + 4 * 5, ('h11 << 16) | 64, "BUF_ROWS of a finished picture");

    // a repeated and a stale message of the same tag
    row_messages.push_back('{due_cycle: cycle, buffer: 5, tag: 'h11, rows: 64});
    row_messages.push_back('{due_cycle: cycle, buffer: 5, tag: 'h11, rows: 40});
    while (row_messages.size() > 0)
      @(posedge clk);
    repeat (10)
      @(posedge clk);
    expect_register(BUF_ROWS + 4 * 5, ('h11 << 16) | 64, "BUF_ROWS after a repeated and a stale message");

    // buffer 5 leaves the lists and is reused for a picture still being
    // reconstructed, with late messages; buffer 9 is counted before it is listed
    write_lists(reuse[1]);
    commit(reuse[1]);
    start_reconstruction(5, 'h22, 16, 8, 400);
    start_reconstruction(9, 'h90, 14, 4, 100);
    push_picture(reuse[1], 1, 1, 0);
    wait_drained();
    write_lists(reuse[2]);
    commit(reuse[2]);
    push_picture(reuse[2], 1, 2, 0);
    wait_drained();
    while (reconstruction_rows(9) < 64 || row_messages.size() > 0)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    expect_register(BUF_ROWS + 4 * 9, ('h90 << 16) | 64, "BUF_ROWS of a buffer counted before it was listed");

    // a wider margin
    reg_write(MARGIN, 12);
    write_lists(reuse[3]);
    commit(reuse[3]);
    push_picture(reuse[3], 1, 1, 1);
    wait_drained();
    reg_read(BUF_ROWS + 4 * 5, rows_word);
    if (rows_word[23:16] !== 8'h22)
      fail($sformatf("BUF_ROWS of buffer 5 reads %h, tag 22 expected", rows_word));

    // A jump from block row 0 to block row 3 (outside the order of Divot-ME
    // interface, Current block) restarts the claim cursor on a slot that holds a
    // released pair of block row 1. With MARGIN 4 a count of 60 does not release
    // the last band of block row 3, so the pair claimed there must wait. The block
    // at (1, 0) ends the refill hold after the picture start, because a pair left
    // unissued at a jump is never fetched. The jump is repeated at each phase of
    // the scoreboard's eight-cycle turn, so every tile is visited in the cycle
    // after the claim.
    reg_write(MARGIN, 4);
    for (int phase = 0; phase < 8; phase++) begin
      jump_set = add_set(jump_lists(phase));
      for (int p = 0; p < 8; p++)
        store_picture(list_sets[jump_set].entry[p / 4][p % 4].buffer, list_sets[jump_set].entry[p / 4][p % 4].tag);
      write_lists(jump_set);
      set_jump_rows(jump_set, 60);
      commit(jump_set);
      push_block(make_block(0, 0, 1, jump_set, 0));
      push_block(make_block(1, 0, 0, jump_set, 0));
      wait_drained();
      wait_memory_idle();
      while (cycle % 8 != phase)
        @(posedge clk);
      push_block(make_block(0, 3, 0, jump_set, 0));
      repeat (300)
        @(posedge clk);
      set_jump_rows(jump_set, 64);
      wait_drained();
    end
    checked.push_back("rowdone: buffer 5 reused with a new tag while its old count was 64, late messages");
    checked.push_back("rowdone: no read of rows before their release for the right tag (every burst)");
    checked.push_back("rowdone: messages for a buffer before its picture is listed are kept");
    checked.push_back("rowdone: a repeated or stale message of the stored tag keeps the larger count");
    checked.push_back("rowdone: MARGIN 12 honoured, live BUF_ROWS reads, rowdone_valid gaps");
    checked.push_back("rowdone: a jump of three block rows (outside raster order) waits for its own rows although the claimed slot's previous pair was released, at every phase of the scoreboard turn");
  endtask

  // backpressure everywhere and a varying number of passes a position
  task automatic test_backpressure();
    int set_index;
    int move_set;
    set_index = add_set(backpressure_lists());
    configure(224, 48, 5, 8);
    store_set_pictures(set_index);
    res_ready_low_percent = 30;
    res_ready_hold_low = 40;
    rvalid_gap_percent = 30;
    arready_low_percent = 40;
    rowdone_gap_percent = 40;
    row_gap_percent = 15;
    memory_latency = 140;
    start_reconstruction(14, 'hA0, 8, 2, 30);
    write_lists(set_index);
    commit(set_index);
    push_picture(set_index, 1, 5, 1);
    wait_drained();
    while (reconstruction_rows(14) < 48 || row_messages.size() > 0)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    expect_register(BUF_ROWS + 4 * 14, ('hA0 << 16) | 48, "BUF_ROWS after row-done messages with gaps");
    checked.push_back("backpressure: res_ready, m_axi_arready, m_axi_rvalid, rowdone_valid and row gaps");
    checked.push_back("backpressure: 1 to 5 passes a position over 3 block rows of a 224-pixel picture");
    checked.push_back("backpressure: slot base changes from row to row (width of 7 pairs)");

    // slow current rows with a fast memory, so passes stay in flight while
    // the next position's pairs are claimed
    res_ready_low_percent = 0;
    res_ready_hold_low = 0;
    rvalid_gap_percent = 0;
    arready_low_percent = 0;
    rowdone_gap_percent = 0;
    row_gap_percent = 100;
    row_gap_max = 24;
    memory_latency = 2;
    configure(256, 32, 5, 8);
    commit(set_index);
    push_picture(set_index, 1, 2, 0);
    wait_drained();
    checked.push_back("backpressure: rows 1 to 24 cycles apart, memory latency 2, every result checked");

    // one tile takes every beat, back to back, while the passes keep its banks
    // busy; each step's new picture lands in another tile, so all eight are loaded
    row_gap_percent = 0;
    row_gap_max = 3;
    memory_latency = 4;
    configure(128, 64, 5, 8);
    for (int step = 0; step < 8; step++) begin
      list_set_t lists;
      int single_set;
      lists = empty_lists();
      add_entry(lists, step % 2, step, 'hC0 + step, 0, 1);
      single_set = add_set(lists);
      store_set_pictures(single_set);
      write_lists(single_set);
      commit(single_set);
      push_picture(single_set, 3, 6, 0);
      wait_drained();
    end
    checked.push_back("backpressure: each tile alone refilled at the full port rate, landing credits limit rready");

    // window moves with the memory port idle
    move_set = add_set(workload_lists());
    memory_latency = 20;
    configure(352, 144, 5, 8);
    store_set_pictures(move_set);
    write_lists(move_set);
    commit(move_set);
    push_idle_moves(move_set);
    wait_drained();
    if (slot_entries_covered < 64)
      fail($sformatf("backpressure: only %0d of 64 pairs of slot pair and queue entry met a window move with the memory port idle",
                     slot_entries_covered));
    checked.push_back($sformatf("backpressure: 352x144 picture, %0d window moves with the memory port idle, each second block of a center pair after a gap",
                                idle_moves));
    checked.push_back("backpressure: the claimed slot pair and the queue entry of its one reader in flight in all 64 pairs");

    // address channel held off at a picture start
    memory_latency = 20;
    configure(64, 32, 5, 8);
    commit(move_set);
    arready_hold_low = 1;
    push_picture(move_set, 1, 2, 0);
    while (m_axi_arvalid !== 1'b1)
      @(posedge clk);
    repeat (300)
      @(posedge clk);
    arready_hold_low = 0;
    wait_drained_within(20000, "backpressure: m_axi_arready held low for 300 cycles at a picture start");
    checked.push_back("backpressure: m_axi_arready low for 300 cycles while eight tiles ask for their first pairs, the waiting address held, then every burst and result checked");
  endtask

  // The second block of each center pair waits out the landing pair's refill, eight bursts of
  // eight beats in each tile at one beat a cycle (half a beat for a lone tile), and the next block
  // follows it at once, so the window moves with the memory port idle. A second pass at the first
  // block of each row moves the queue entry on by one from row to row, and with 11 pairs a row
  // every block row meets all eight slot pairs.
  task automatic push_idle_moves(int set_index);
    picture_t pictures[$];
    int refill_cycles;
    int idle_gap;
    bit start;
    collect_pictures(list_sets[set_index], pictures);
    refill_cycles = 64 * ((pictures.size() > 2) ? pictures.size() : 2);
    idle_gap = refill_cycles + memory_latency + 200;
    start = 1;
    for (int block_y = 0; block_y < (current_cfg.height + 15) / 16; block_y++)
      for (int block_x = 0; block_x < current_cfg.width / 16; block_x++)
        for (int pass = 0; pass < ((block_x == 0) ? 2 : 1); pass++) begin
          pending_block_t pending;
          pending = make_block(block_x, block_y, start, set_index, 0);
          if (block_x % 2 == 1)
            pending.gap[0] = idle_gap;
          push_block(pending);
          start = 0;
        end
  endtask

  // through-bus
  task automatic test_through_bus();
    recon_mode = 2;
    repeat (600)
      @(posedge clk);
    recon_mode = 3;
    repeat (600)
      @(posedge clk);
    recon_mode = 1;
    repeat (300)
      @(posedge clk);
    core_reset(core_reset_minimum());
    wait_core_reset_done();
    repeat (300)
      @(posedge clk);
    recon_mode = 0;
    repeat (200)
      @(posedge clk);
    if (through_beats_checked < 500)
      fail($sformatf("only %0d through-bus beats checked", through_beats_checked));
    checked.push_back("through_bus: isolated, back-to-back and random beats, two cycles, data held");
    checked.push_back("through_bus: recon_out_valid low during a core reset in mid-traffic");
  endtask

  // register map and AHB-Lite
  task automatic test_ahb();
    int unsigned value;
    int unsigned expected;
    int          numbers[$];
    int unsigned expected_data[$];
    int          set_index;
    int          second_set;
    list_set_t   lists;
    ahb_response_t response;
    int unsigned unmapped[8] = '{'h018, 'h01C, 'h03C, 'h108, 'h10C, 'h200, 'h7FC, 'hFFC};
    int unsigned rw_address[8] = '{PIC_SIZE, LAMBDA, MARGIN, LIST_LEN, L0_ENTRY + 8, L1_ENTRY + 28,
                                   BUF_BASE + 20, BUF_ROWS + 44};
    int unsigned rw_mask[8] = '{'h0FFF00FF, 'hFF, 'h3F, 'h0F0F, 'h0107FF0F, 'h0107FF0F,
                                'hFFFFFFFF, 'h00FF0FFF};

    // reset values
    expect_register(STATUS, 0, "reset value");
    expect_register(PIC_SIZE, 0, "reset value");
    expect_register(LAMBDA, 0, "reset value");
    expect_register(MARGIN, 8, "reset value");
    expect_register(COMMIT, 0, "reset value");
    expect_register(LIST_LEN, 0, "reset value");
    expect_register(SLOT_VALID, 0, "reset value");
    for (int buffer = 0; buffer < 16; buffer++)
      expect_register(BUF_ROWS + 4 * buffer, 0, "reset value");
    checked.push_back("ahb: reset values of STATUS, PIC_SIZE, LAMBDA, MARGIN, COMMIT, LIST_LEN, SLOT_VALID, BUF_ROWS");

    // read and write of every field
    for (int round = 0; round < 3; round++)
      for (int r = 0; r < 8; r++) begin
        value = next_random(random_state);
        if (rw_address[r] == LIST_LEN)
          value = (value & 'hF0F0F0F0) | random_range(random_state, 0, 8)
                  | (random_range(random_state, 0, 8) << 8);
        reg_write(rw_address[r], value);
        if (rw_address[r] == BUF_ROWS + 44)
          expect_register(rw_address[r], (board_tag[11] << 16) | board_count[11], "read back");
        else
          expect_register(rw_address[r], value & rw_mask[r], "read back");
      end
    for (int a = 0; a < 8; a++) begin
      reg_write(unmapped[a], next_random(random_state));
      expect_register(unmapped[a], 0, "unmapped address");
    end
    reg_write(SLOT_VALID, 'hFF);
    expect_register(SLOT_VALID, 0, "write to a read-only register");
    checked.push_back("ahb: field masks of every register kind, unmapped addresses read 0, read-only ignored");

    // sizes other than a word
    reg_write(PIC_SIZE, 'h00200006);
    for (int size = 0; size < 4; size++) begin
      if (size == 2)
        continue;
      ahb_access(1, PIC_SIZE, 'h12345678, size, response);
      if (response.outcome != AHB_ERROR)
        fail($sformatf("write of size %0d ended %s, ERROR expected", size, response.outcome.name()));
      ahb_access(0, PIC_SIZE, 0, size, response);
      if (response.outcome != AHB_ERROR)
        fail($sformatf("read of size %0d ended %s, ERROR expected", size, response.outcome.name()));
    end
    expect_register(PIC_SIZE, 'h00200006, "after refused writes");
    checked.push_back("ahb: byte, halfword and doubleword accesses get a two-cycle ERROR and change nothing");

    // pipelined transfers between transfers to another slave with wait states
    other_wait_max = 3;
    ahb_idle_percent = 10;
    expected = 'h00200006;
    for (int t = 0; t < 40; t++) begin
      case (random_range(random_state, 0, 2))
        0: begin
          numbers.push_back(ahb_post(1, 'h300, next_random(random_state), 2, 1));
          expected_data.push_back(0);
        end
        1: begin
          value = next_random(random_state) & 'h0FFF00FF;
          numbers.push_back(ahb_post(1, PIC_SIZE, value, 2, 0));
          expected_data.push_back(0);
          expected = value;
        end
        default: begin
          numbers.push_back(ahb_post(0, PIC_SIZE, 0, 2, 0));
          expected_data.push_back(expected);
        end
      endcase
    end
    foreach (numbers[n]) begin
      ahb_wait(numbers[n], response);
      if (response.outcome != AHB_OKAY)
        fail($sformatf("pipelined transfer %0d ended %s", n, response.outcome.name()));
      else if (expected_data[n] != 0 && response.data !== expected_data[n])
        fail($sformatf("pipelined read %0d gave %h, expected %h", n, response.data, expected_data[n]));
    end
    ahb_idle_percent = 30;
    checked.push_back("ahb: 40 pipelined transfers mixed with another slave's wait states on the bus HREADY");

    // COMMIT, commit_pending and the AXI error status
    set_index = add_set(single_lists());
    lists = empty_lists();
    add_entry(lists, 0, 9, 'h61, 0, 1);
    second_set = add_set(lists);
    for (int buffer = 0; buffer < 16; buffer++)
      reg_write(BUF_ROWS + 4 * buffer, 0);
    write_bases();
    configure(64, 32, 1, 8);
    store_set_pictures(set_index);
    store_set_pictures(second_set);
    write_lists(set_index);
    reg_write(COMMIT, 0);
    expect_register(COMMIT, 0, "COMMIT after writing 0");
    commit(set_index);
    expect_register(COMMIT, 1, "COMMIT after writing 1");
    rresp_errors_to_inject = 1;
    push_picture(set_index, 1, 1, 0);
    wait_drained();
    expect_register(STATUS, 2, "axi_error after a beat with RRESP set, commit_pending cleared by the switch");
    reg_write(STATUS, 'hFFFFFFFD);
    expect_register(STATUS, 2, "STATUS after writing 0 to axi_error");
    reg_write(STATUS, 2);
    expect_register(STATUS, 0, "STATUS after clearing axi_error");
    write_lists(second_set);
    commit(second_set);
    rlast_errors_to_inject = 1;
    push_picture(second_set, 1, 1, 0);
    wait_drained();
    expect_register(STATUS, 2, "axi_error after a burst with RLAST on the wrong beat");
    reg_write(STATUS, 2);
    expect_register(STATUS, 0, "STATUS after clearing axi_error");
    checked.push_back("ahb: COMMIT is write-1-to-set and cleared by the switch, commit_pending follows it");
    checked.push_back("ahb: RRESP error and RLAST mismatch set axi_error, results still correct, W1C clears it");
  endtask

  // resets alone and together in mid-traffic, restore after a core reset
  task automatic restore_core(int set_index, int width, int height, int lambda);
    write_bases();
    configure(width, height, lambda, 8);
    reg_write(BUF_ROWS + 4 * 2, ('h42 << 16) | reconstruction_rows(2));
    write_lists(set_index);
    commit(set_index);
  endtask

  task automatic reset_in_traffic(int set_index, bit core, bit fabric);
    int reads[$];
    ahb_response_t response;
    longint reset_start;
    longint reset_end;

    ahb_idle_percent = 0;
    @(negedge clk);
    if (core) begin
      if (fabric)
        fabric_reset(12);
      drive_rst_n(0);
      reset_start = cycle;
      abort_blocks = 1;
      block_queue.delete();
      repeat (2)
        @(negedge clk);
      abort_blocks = 0;

      // a read during the reset, then blocks waiting at the port
      reads.push_back(ahb_post(0, LAMBDA, 0, 2, 0));
      push_picture(set_index, 2, 2, 0);
      repeat (38)
        @(negedge clk);
      drive_rst_n(1);
      reset_end = cycle;

      // an access in the first cycle after the reset ends
      read_after_reset(LAMBDA, 0, 0, "LAMBDA after a core reset");
      foreach (reads[r]) begin
        ahb_wait(reads[r], response);
        if (!fabric && response.outcome == AHB_OKAY && response.start_cycle > reset_start + 8
            && response.end_cycle < reset_end)
          fail("a read made while the core domain was in reset ended OKAY");
      end
      wait_core_reset_done();
      expect_register(MARGIN, 8, "MARGIN after a core reset");
      expect_register(PIC_SIZE, 0, "PIC_SIZE after a core reset");
      expect_register(STATUS, 0, "STATUS after a core reset");
      expect_register(SLOT_VALID, 0, "SLOT_VALID after a core reset");
      expect_register(BUF_ROWS + 4 * 2, 0, "BUF_ROWS after a core reset");
      restore_core(set_index, 128, 48, 2);
    end else begin

      // a read in flight when the reset comes, one queued for its first cycle
      reads.push_back(ahb_post(0, LAMBDA, 0, 2, 0));
      repeat (5)
        @(negedge clk);
      fabric_reset(12);
      while (fabric_reset_left > 2)
        @(negedge clk);
      reads.push_back(ahb_post(0, LAMBDA, 0, 2, 0));
      foreach (reads[r]) begin
        ahb_wait(reads[r], response);
        if (r == reads.size() - 1 && (response.outcome != AHB_OKAY || response.data !== register_lambda))
          fail($sformatf("read in the first cycle after hresetn rose ended %s with %h, OKAY with %h expected",
                         response.outcome.name(), response.data, register_lambda));
      end
    end
    ahb_idle_percent = 30;
  endtask

  // an address waits on m_axi_arready when rst_n falls between two clk edges
  task automatic reset_with_address_waiting();
    int set_index;
    int high_edges;
    set_index = add_set(single_lists());
    configure(64, 32, 1, 8);
    store_set_pictures(set_index);
    write_lists(set_index);
    commit(set_index);
    arready_low_percent = 100;
    push_picture(set_index, 1, 1, 0);
    while (m_axi_arvalid !== 1'b1)
      @(posedge clk);
    repeat (3)
      @(posedge clk);
    #(0.3 * clk_period);
    drive_rst_n(0);
    abort_blocks = 1;
    block_queue.delete();
    high_edges = 0;
    repeat (40) begin
      @(posedge clk);
      if (m_axi_arvalid !== 1'b0)
        high_edges++;
    end
    @(negedge clk);
    drive_rst_n(1);
    abort_blocks = 0;
    arready_low_percent = 0;
    if (high_edges > 0)
      fail($sformatf("m_axi_arvalid high at %0d of the 40 clk edges of a core reset that came while an address waited",
                     high_edges));

    // the design goes on after the reset
    read_after_reset(LAMBDA, 0, 0, "LAMBDA after a core reset with an address waiting");
    wait_core_reset_done();
    write_bases();
    configure(64, 32, 1, 8);
    write_lists(set_index);
    commit(set_index);
    push_picture(set_index, 1, 1, 0);
    wait_drained();
    checked.push_back("resets: rst_n falls between clk edges while an address waits on m_axi_arready, m_axi_arvalid low at every edge of the 40-cycle reset");
  endtask

  task automatic test_resets();
    int set_index;
    int third_set;
    list_set_t lists;
    int results_before;
    int unsigned value;
    ahb_response_t response;
    reset_with_address_waiting();
    set_index = add_set(restore_lists());
    store_picture(1, 'h41);
    start_reconstruction(2, 'h42, 2, 8, 20);
    configure(128, 48, 2, 8);
    while (board_count[2] != 48)
      @(posedge clk);

    // core reset alone
    write_lists(set_index);
    commit(set_index);
    push_picture(set_index, 2, 2, 0);
    while (results_received < 12)
      @(posedge clk);
    reset_in_traffic(set_index, 1, 0);
    wait_drained();
    checked.push_back("resets: core reset alone in mid-traffic, reads in reset get ERROR, reset values after");
    checked.push_back("resets: a block, a row-done message and a read waiting in the first cycle after rst_n rose");
    checked.push_back("resets: restore by BUF_ROWS and complete flags, the picture searched again with correct results");

    // fabric reset alone, core traffic goes on
    commit(set_index);
    push_picture(set_index, 2, 2, 0);
    results_before = results_received;
    while (results_received < results_before + 20)
      @(posedge clk);
    reset_in_traffic(set_index, 0, 1);
    fabric_reset(12);
    while (fabric_reset_left == 0)
      @(negedge clk);
    while (fabric_reset_left > 2)
      @(negedge clk);
    ahb_idle_percent = 0;
    value = next_random(random_state) & 'h0107FF0F;
    ahb_wait(ahb_post(1, L1_ENTRY + 28, value, 2, 0), response);
    if (response.outcome != AHB_OKAY)
      fail($sformatf("write in the first cycle after hresetn rose ended %s", response.outcome.name()));
    ahb_idle_percent = 30;
    expect_register(L1_ENTRY + 28, value, "write in the first cycle after hresetn rose");
    wait_drained();
    checked.push_back("resets: fabric reset alone in mid-traffic, core results unaffected");
    checked.push_back("resets: read and write in the first cycle after hresetn rose end OKAY");

    // both together
    commit(set_index);
    push_picture(set_index, 2, 2, 0);
    results_before = results_received;
    while (results_received < results_before + 6)
      @(posedge clk);
    repeat (random_range(random_state, 0, 40))
      @(posedge clk);
    reset_in_traffic(set_index, 1, 1);
    wait_drained();
    checked.push_back("resets: both resets together in mid-traffic, restore and resume");

    // core reset right after a list switch, then three new pictures with the
    // third alone in L1, so that tile 2 gives every L1 result
    commit(set_index);
    push_picture(set_index, 1, 1, 0);
    wait_accepted(blocks_accepted + 1);
    drive_rst_n(0);
    abort_blocks = 1;
    block_queue.delete();
    repeat (core_reset_minimum())
      @(negedge clk);
    drive_rst_n(1);
    abort_blocks = 0;
    read_after_reset(LAMBDA, 0, 0, "LAMBDA after a core reset that followed a switch");
    wait_core_reset_done();
    lists = empty_lists();
    add_entry(lists, 0, 1, 'h41, 0, 1);
    add_entry(lists, 0, 3, 'h43, 1, 1);
    add_entry(lists, 1, 4, 'h44, 0, 1);
    third_set = add_set(lists);
    store_set_pictures(third_set);
    write_bases();
    configure(128, 48, 6, 8);
    write_lists(third_set);
    commit(third_set);
    push_picture(third_set, 1, 2, 2);
    wait_drained();
    check_slot_map("after a core reset that followed a switch");
    checked.push_back("resets: core reset right after a switch, new lists, L1 from tile 2 alone with far centers");

    fabric_cuts_in_accesses();
  endtask

  // hresetn falls between hclk edges at every clk cycle of a register write or read. The cut
  // access may be done or dropped, but a later access must neither repeat it nor see stale data.
  task automatic fabric_cuts_in_accesses();
    ahb_response_t response;
    int duration;
    int unsigned kept;
    int unsigned neighbour;
    int writes_done;
    int writes_dropped;
    writes_done = 0;
    writes_dropped = 0;
    kept = next_random(random_state) & 'h0107FF0F;
    neighbour = next_random(random_state) & 'h0107FF0F;
    reg_write(TARGET, kept);
    reg_write(NEIGHBOUR, neighbour);
    ahb_idle_percent = 0;
    @(posedge hclk);
    ahb_access(0, TARGET, 0, 2, response);
    duration = int'(response.end_cycle - response.start_cycle);
    for (int offset = 0; offset <= duration + 2; offset++) begin
      bit write;
      int number;
      int first;
      int unsigned value;
      ahb_response_t first_response;
      write = offset % 2 == 0;
      value = next_random(random_state) & 'h0107FF0F;
      @(posedge hclk);
      number = ahb_post(write, TARGET, value, 2, 0);
      repeat (offset)
        @(negedge clk);
      #(0.37 * hclk_period);
      fabric_reset_now(fabric_reset_minimum());
      while (fabric_reset_left > 2)
        @(negedge clk);

      // a read in the first cycle after hresetn rises
      first = ahb_post(0, TARGET, 0, 2, 0);
      ahb_wait(number, response);
      ahb_wait(first, first_response);
      if (first_response.outcome != AHB_OKAY)
        fail($sformatf("offset %0d: read after hresetn fell in a %s ended %s", offset,
                       write ? "write" : "read", first_response.outcome.name()));
      else if (!write && response.outcome == AHB_OKAY && response.data !== kept)
        fail($sformatf("offset %0d: read cut by hresetn ended OKAY with %h, not %h", offset,
                       response.data, kept));
      else if (write && response.outcome == AHB_OKAY && first_response.data !== value)
        fail($sformatf("offset %0d: L1_ENTRY[7] reads %h after a write of %h that ended OKAY", offset,
                       first_response.data, value));
      else if (first_response.data !== kept && !(write && first_response.data === value))
        fail($sformatf("offset %0d: L1_ENTRY[7] reads %h after hresetn fell in a %s, expected %h%s",
                       offset, first_response.data, write ? "write" : "read", kept,
                       write ? $sformatf(" or the written %h", value) : ""));
      else begin
        if (write && first_response.data === value)
          writes_done++;
        else if (write)
          writes_dropped++;
        kept = first_response.data;
      end

      // the next write goes elsewhere and leaves the cut entry alone
      neighbour = next_random(random_state) & 'h0107FF0F;
      reg_write(NEIGHBOUR, neighbour);
      expect_register(NEIGHBOUR, neighbour, $sformatf("offset %0d: write after a cut access", offset));
      expect_register(TARGET, kept, $sformatf("offset %0d: entry of the cut access", offset));
    end
    ahb_idle_percent = 30;
    checked.push_back($sformatf("resets: hresetn falls between hclk edges at each of %0d clk cycles of a register write or read, %0d cut writes done and %0d dropped, the read after each sees the old or the written value, and a later write changes no other entry",
                                duration + 3, writes_done, writes_dropped));
  endtask

  // minimum reset lengths at every cycle of an AHB-to-core transfer
  task automatic test_reset_min();
    int set_index;
    int duration;
    int core_cycles;
    int fabric_cycles;
    int unsigned lambda_now;
    int unsigned target_now;
    ahb_response_t response;
    core_cycles = core_reset_minimum();
    fabric_cycles = fabric_reset_minimum();
    memory_latency = 30;
    set_index = add_set(single_lists());
    configure(64, 32, 1, 8);
    store_set_pictures(set_index);
    write_lists(set_index);
    commit(set_index);
    push_picture(set_index, 1, 1, 0);
    wait_drained();

    // length of one transfer
    ahb_idle_percent = 0;
    @(posedge hclk);
    ahb_access(0, LAMBDA, 0, 2, response);
    duration = int'(response.end_cycle - response.start_cycle);
    $display("reset_min: core register read takes %0d clk cycles; resets of %0d clk and %0d hclk cycles",
             duration, core_cycles, fabric_cycles);
    lambda_now = 1;
    target_now = 0;

    for (int kind = 0; kind < 3; kind++) begin
      bit core;
      bit fabric;
      core = kind != 1;
      fabric = kind != 0;
      for (int offset = 0; offset <= duration + 4; offset += (kind == 1) ? 3 : 1) begin
        int number;
        int first;
        bit write;
        int unsigned value;
        ahb_response_t first_response;

        // traffic in flight when the reset comes
        reg_write(PIC_SIZE, (32 << 16) | 4);
        reg_write(LAMBDA, lambda_now);
        reg_write(BUF_BASE + 4 * 6, buffer_base[6]);
        write_lists(set_index);
        commit(set_index);
        current_cfg.lambda = lambda_now;
        push_picture(set_index, 1, 1, 0);
        wait_accepted(blocks_accepted + 2);

        write = offset % 2;
        value = next_random(random_state) & 'h0107FF0F;
        if (core && !write) begin
          target_now = (next_random(random_state) & 'h0107FF0F) | 1;
          reg_write(TARGET, target_now);
        end
        ahb_idle_percent = 0;
        @(posedge hclk);
        number = ahb_post(write, TARGET, value, 2, 0);
        repeat (offset)
          @(negedge clk);
        if (fabric)
          fabric_reset(fabric_cycles);
        if (core) begin
          drive_rst_n(0);
          abort_blocks = 1;
          block_queue.delete();
          repeat (core_cycles)
            @(negedge clk);
          drive_rst_n(1);
          abort_blocks = 0;
        end else begin
          while (fabric_reset_left == 0)
            @(negedge clk);
          while (fabric_reset_left > 2)
            @(negedge clk);
        end

        // an access in the first cycle after the reset ends
        first = ahb_post(0, TARGET, 0, 2, 0);
        ahb_wait(number, response);
        ahb_wait(first, first_response);
        if (core && !write && response.outcome == AHB_OKAY && response.data !== target_now)
          fail($sformatf("offset %0d kind %0d: read cut by the core reset ended OKAY with %h, not the %h from before",
                         offset, kind, response.data, target_now));
        if (!core) begin
          if (first_response.outcome != AHB_OKAY)
            fail($sformatf("offset %0d: read after the fabric reset ended %s", offset,
                           first_response.outcome.name()));
          else begin
            if (first_response.data !== target_now && !(write && first_response.data === value))
              fail($sformatf("offset %0d: L1_ENTRY[7] reads %h after a fabric reset that cut a %s, expected %h%s",
                             offset, first_response.data, write ? "write" : "read", target_now,
                             write ? $sformatf(" or the written %h", value) : ""));
            target_now = first_response.data;
          end
        end else begin
          if (first_response.outcome == AHB_OKAY && first_response.data !== 0)
            fail($sformatf("offset %0d: entry reads %h after the core reset", offset, first_response.data));
          read_after_reset(TARGET, 0, 0, $sformatf("offset %0d kind %0d", offset, kind));
          wait_core_reset_done();
          expect_register(PIC_SIZE, 0, "PIC_SIZE after a core reset");
          expect_register(LAMBDA, 0, "LAMBDA after a core reset");
          reg_write(TARGET, 0);
          target_now = 0;
        end
        while (!hresetn)
          @(posedge clk);
        if (!core)
          wait_drained();
      end
    end

    // the design works after the last reset
    reg_write(PIC_SIZE, (32 << 16) | 4);
    reg_write(LAMBDA, lambda_now);
    reg_write(BUF_BASE + 4 * 6, buffer_base[6]);
    write_lists(set_index);
    commit(set_index);
    current_cfg.lambda = lambda_now;
    push_picture(set_index, 1, 1, 0);
    wait_drained();
    checked.push_back("reset_min: rst_n alone, hresetn alone and both at minimum length at every offset of a transfer");
    checked.push_back("reset_min: each from traffic in flight, then a read in the first cycle after, then traffic");
    checked.push_back("reset_min: a read cut by the core reset ends ERROR or with the value from before, a cut write is cleared");
  endtask

  // a picture taller than 4080 rows, one pair wide, so that the claim cursor's
  // block row wraps from 255 to 0 after the last pair
  task automatic test_tall();
    int tall_set;
    int next_set;
    int height;
    int width;
    if (!$value$plusargs("tall_height=%d", height))
      height = 4095;
    if (!$value$plusargs("tall_width=%d", width))
      width = 32;
    if ($value$plusargs("latency=%d", memory_latency))
      ;
    tall_set = add_set(tall_lists());
    configure(width, height, 2, 8);
    store_set_pictures(tall_set);
    write_lists(tall_set);
    commit(tall_set);
    push_picture(tall_set, 1, 2, 1);
    wait_drained();
    checked.push_back($sformatf("tall: %0dx%0d picture in raster order through block row 255", width, height));

    // the next picture after the wrap
    next_set = add_set(narrow_lists());
    configure(32, 20, 7, 8);
    store_set_pictures(next_set);
    write_lists(next_set);
    commit(next_set);
    push_picture(next_set, 2, 2, 2);
    wait_drained();
    checked.push_back("tall: a 32x20 picture after the wrap");
  endtask

  // PIC_SIZE grown after a picture in raster order, with no list switch after it, so the window
  // cache keeps the old size and no burst may follow
  task automatic grown_size(int height);
    list_set_t lists;
    int grown_set;
    int bursts_before;
    lists = empty_lists();
    add_entry(lists, 0, 0, 'h70, 0, 1);
    add_entry(lists, 0, 1, 'h71, 1, 1);
    grown_set = add_set(lists);
    configure(128, height, 3, 8);
    store_set_pictures(grown_set);
    write_lists(grown_set);
    commit(grown_set);
    push_picture(grown_set, 1, 1, 1);
    wait_drained();
    repeat (200)
      @(posedge clk);

    bursts_before = bursts_checked;
    $display("STEP cycle %0d: PIC_SIZE from 128x%0d to 4000x1548 with no list switch", cycle, height);
    configure(4000, 1548, 3, 8);
    repeat (3000)
      @(posedge clk);
    if (bursts_checked != bursts_before)
      fail($sformatf("%0d bursts in the 3000 cycles after PIC_SIZE grew from 128x%0d to 4000x1548 with no list switch",
                     bursts_checked - bursts_before, height));
    checked.push_back($sformatf("%s: 128x%0d picture, then PIC_SIZE 4000x1548 with no lists and no blocks, no burst in 3000 cycles",
                                test_name, height));
  endtask

  // PIC_SIZE written between pictures while the window stands at the old
  // picture's last block
  task automatic test_resize(int old_width, int old_height, int new_width, int idle);
    int old_set;
    int new_set;
    int back;
    if ($value$plusargs("resize_idle=%d", idle))
      ;
    if ($value$plusargs("old_height=%d", old_height))
      ;
    if ($value$plusargs("new_width=%d", new_width))
      ;
    if ($value$plusargs("old_width=%d", old_width))
      ;
    if (!$value$plusargs("resize_back=%d", back))
      back = 1;
    if ($value$plusargs("latency=%d", memory_latency))
      ;
    if (test_name == "resize")
      for (int step = 0; step < 2; step++)
        grown_size((step == 0) ? 41 : 20);
    old_set = add_set(tall_lists());
    configure(old_width, old_height, 2, 8);
    store_set_pictures(old_set);
    write_lists(old_set);
    commit(old_set);
    push_picture(old_set, 1, 2, 1);
    wait_drained();
    checked.push_back($sformatf("%s: %0dx%0d picture", test_name, old_width, old_height));

    new_set = add_set(narrow_lists());
    $display("STEP cycle %0d: PIC_SIZE to %0d wide", cycle, new_width);
    configure(new_width, 64, 3, 8);
    repeat (idle)
      @(posedge clk);
    store_set_pictures(new_set);
    write_lists(new_set);
    commit(new_set);
    push_picture(new_set, 1, 2, 1);
    wait_drained();
    checked.push_back($sformatf("%s: then %0dx64 after %0d idle cycles at the old last block", test_name, new_width, idle));
    checked.push_back($sformatf("%s: no pair that its slot held fetched again after the PIC_SIZE change (%0d pairs followed)",
                                test_name, pairs_followed));

    // and back to the old size
    if (back == 0)
      return;
    $display("STEP cycle %0d: PIC_SIZE back to %0d wide", cycle, old_width);
    configure(old_width, old_height, 2, 8);
    repeat (idle)
      @(posedge clk);
    write_lists(old_set);
    commit(old_set);
    push_picture(old_set, 1, 2, 1);
    wait_drained();
    checked.push_back($sformatf("%s: back to the old size", test_name));
  endtask

  // run selection
  initial begin
    int seed_value;
    if ($value$plusargs("seed=%d", seed_value))
      bench_seed = seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    random_state = 32'h9e3779b9 ^ (bench_seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
    current_cfg.seed = bench_seed;
    for (int buffer = 0; buffer < 16; buffer++) begin
      buffer_base[buffer] = 32'h8000_0000 + ((buffer * 7 + bench_seed) % 16) * 32'h0001_0000
                            + 32'h0100_0000;
      memory_tag[buffer] = 0;
      memory_previous_tag[buffer] = 0;
      memory_rows_written[buffer] = 0;
    end
    clear_board();

    // reset from power-up
    rst_n = 0;
    if (test_name == "reset_min") begin
      fabric_reset(fabric_reset_minimum());
      core_reset(core_reset_minimum());
      checked.push_back("both resets at their minimum length from power-up");
    end else begin
      fabric_reset(20);
      core_reset(48);
    end
    wait_core_reset_done();
    while (!hresetn)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
    checks_armed = 1;
    note_progress();
    if (test_name != "ahb")
      write_bases();

    case (test_name)
      "workload":     test_workload();
      "edges":        test_edges();
      "lists":        test_lists();
      "rowdone":      test_rowdone();
      "backpressure": test_backpressure();
      "through_bus":  test_through_bus();
      "ahb":          test_ahb();
      "resets":       test_resets();
      "reset_min":    test_reset_min();
      "tall":         test_tall();
      "resize":       test_resize(32, 64, 288, 200);
      "refetch":      test_resize(64, 16, 288, 0);
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    repeat (20)
      @(posedge clk);
    finish_run();
  end

endmodule
