`timescale 1ns/1ps

module divot_protocol_checks (
  input wire         clk,
  input wire         rst_n,
  input wire         hclk,
  input wire         hresetn,
  input wire         cb_valid,
  input wire         cb_ready,
  input wire         cb_first,
  input wire         cb_last,
  input wire [7:0]   cb_block_x,
  input wire [7:0]   cb_block_y,
  input wire         res_valid,
  input wire         res_ready,
  input wire [95:0]  res_fields,
  input wire         m_axi_arvalid,
  input wire         m_axi_arready,
  input wire [39:0]  m_axi_araddr,
  input wire [7:0]   m_axi_arlen,
  input wire [2:0]   m_axi_arsize,
  input wire [1:0]   m_axi_arburst,
  input wire         m_axi_rvalid,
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

  // refill count: reads of each memory tile of a buffer in the present span, which starts at a
  // list switch, a PIC_SIZE change or a core reset, and in all of the picture's spans together
  int          tile_reads[int];
  int          picture_reads[int];
  string       span_start = "core reset";
  int          span_set = -1;
  int          span_width = 0;
  int          span_height = 0;
  bit          span_in_order = 0;
  bit          span_resized = 0;
  int          starts_seen = 0;
  int          owed_beats = 0;
  int          reset_edges = 0;

  // after a PIC_SIZE change: the pair that each slot pair holds, and the pair that each buffer's
  // tile is reading, both as seen from its bursts
  bit          held_known = 0;
  bit          held_valid[16][8];
  int          held_row[16][8];
  int          held_column[16][8];
  bit          open_valid[16];
  int          open_column[16];
  int          open_first[16];
  int          open_last[16];
  logic [39:0] open_address[16];

  // slot-pair check state
  typedef struct {
    int     block_x;
    int     block_y;
    int     width;
    int     picture;
    int     entry;
    longint accepted;
    longint last_row;
  } flight_t;

  typedef struct {
    longint      cycle;
    int          buffer;
    int          pair;
    logic [39:0] address;
  } claim_burst_t;

  bit           lanes_known = 0;
  bit           lane_lost[16];
  int           lane_pair[16];
  int           lane_band[16];
  flight_t      flights[$];
  claim_burst_t recent_bursts[$];
  bit           result_seen = 0;
  bit           ready_steady = 0;
  int           quiet_edges = 0;
  int           passes_accepted = 0;
  int           port_block_x = -1;
  int           port_block_y = -1;

  function automatic int last_band();
    return (span_height - 1) / 8;
  endfunction

  function automatic int block_rows();
    return (span_height + 15) / 16;
  endfunction

  // pairs of the picture whose bands 2by-3 to 2by+4 hold this band
  function automatic int covering_pairs(int band);
    int count;
    count = 0;
    for (int row = band / 2 - 2; row <= band / 2 + 2; row++)
      if (row >= 0 && row < block_rows() && 2 * row - 3 <= band && band <= 2 * row + 4)
        count++;
    return count;
  endfunction

  function automatic int pair_first_band(int row);
    return (row > 1) ? 2 * row - 3 : 0;
  endfunction

  function automatic int pair_last_band(int row);
    return (2 * row + 4 < last_band()) ? 2 * row + 4 : last_band();
  endfunction

  // tile of a buffer in the span's list set, before the bench's own slot map has switched too
  function automatic int refill_tile(int buffer);
    slot_map view;
    int unsigned tag;
    bit listed;
    if (span_set < 0)
      return -1;
    listed = 0;
    for (int list = 0; list < 2; list++)
      for (int position = 0; position < list_sets[span_set].length[list]; position++)
        if (list_sets[span_set].entry[list][position].buffer == buffer) begin
          tag = list_sets[span_set].entry[list][position].tag;
          listed = 1;
        end
    if (!listed)
      return -1;
    view = slots;
    if (span_set != active_set) begin
      view = new slots;
      view.switch_lists(list_sets[span_set]);
    end
    for (int tile = 0; tile < 8; tile++)
      if (view.valid[tile] && view.buffer[tile] == buffer && view.tag[tile] == tag)
        return tile;
    return -1;
  endfunction

  function automatic bit slot_holds(int buffer, int row, int column);
    int slot;
    slot = (row * (span_width / 32) + column) % 8;
    return held_valid[buffer][slot] && held_row[buffer][slot] == row && held_column[buffer][slot] == column;
  endfunction

  // A pair's bursts come band by band from its top band, so the bands of a finished pair name
  // its block row. Only rows 0 and 1 share a top band, and they read the same bands when the
  // picture has at most 40 rows. Then the pair is taken as fetched again only if both are held.
  function automatic void close_pair(int buffer);
    int rows[$];
    int found;
    int slot;
    int key;
    if (!open_valid[buffer])
      return;
    open_valid[buffer] = 0;
    pairs_followed++;
    for (int row = 0; row < block_rows(); row++)
      if (pair_first_band(row) == open_first[buffer] && pair_last_band(row) == open_last[buffer])
        rows.push_back(row);
    if (rows.size() == 0)
      return;
    found = -1;
    foreach (rows[r])
      if (found < 0 && !slot_holds(buffer, rows[r], open_column[buffer]))
        found = rows[r];
    if (found < 0) begin
      found = rows[0];
      key = buffer * 1048576 + open_first[buffer] * 256 + open_column[buffer];
      fail($sformatf("tile %0d buffer %0d address %h (memory tile (%0d, %0d)) read %0d times since the list switch: pair %0d of block row %0d fetched again while slot pair %0d still held it from before the PIC_SIZE change",
                     refill_tile(buffer), buffer, open_address[buffer], open_column[buffer],
                     open_first[buffer], picture_reads[key], open_column[buffer], found,
                     (found * (span_width / 32) + open_column[buffer]) % 8));
    end
    slot = (found * (span_width / 32) + open_column[buffer]) % 8;
    held_valid[buffer][slot] = 1;
    held_row[buffer][slot] = found;
    held_column[buffer][slot] = open_column[buffer];
  endfunction

  function automatic void follow_pair(logic [39:0] address, int buffer, int column, int band);
    int longest;
    longest = (open_first[buffer] > 0) ? open_first[buffer] + 7 : (block_rows() > 1) ? 6 : 4;
    if (open_valid[buffer] && column == open_column[buffer] && band == open_last[buffer] + 1
        && band <= longest) begin
      open_last[buffer] = band;
      return;
    end
    close_pair(buffer);
    open_valid[buffer] = 1;
    open_column[buffer] = column;
    open_first[buffer] = band;
    open_last[buffer] = band;
    open_address[buffer] = address;
  endfunction

  function automatic void close_pairs();
    if (held_known)
      for (int buffer = 0; buffer < 16; buffer++)
        close_pair(buffer);
    held_known = 0;
  endfunction

  function automatic void count_read(logic [39:0] address, int buffer, int tile);
    int key;
    int column;
    int band;
    int pair;
    if (!span_in_order)
      return;
    column = tile % picture_pairs();
    band = tile / picture_pairs();
    key = buffer * 65536 + tile;
    tile_reads[key] = tile_reads.exists(key) ? tile_reads[key] + 1 : 1;
    key = buffer * 1048576 + band * 256 + column;
    picture_reads[key] = picture_reads.exists(key) ? picture_reads[key] + 1 : 1;
    reads_counted++;
    if (tile_reads[buffer * 65536 + tile] > covering_pairs(band))
      fail($sformatf("tile %0d buffer %0d address %h (memory tile (%0d, %0d)) read %0d times since the %s, %0d allowed by the pairs that cover it",
                     refill_tile(buffer), buffer, address, column, band, tile_reads[buffer * 65536 + tile],
                     span_start, covering_pairs(band)));
    if (held_known)
      follow_pair(address, buffer, column, band);
    pair = follow_lane(buffer, column, band);
    if (pair >= 0)
      check_burst('{cycle: cycle, buffer: buffer, pair: pair, address: address});
  endfunction

  // lane order
  function automatic void start_lanes();
    for (int buffer = 0; buffer < 16; buffer++) begin
      lane_lost[buffer] = 0;
      lane_pair[buffer] = 0;
      lane_band[buffer] = 0;
    end
    lanes_known = 1;
  endfunction

  // From a list switch at a constant size each lane fetches every pair of its picture once, in
  // the order of the running pair index and band by band from the top, so a buffer's next burst
  // names its pair. A burst out of that order stops the slot-pair check for that buffer instead.
  function automatic int follow_lane(int buffer, int column, int band);
    int pairs;
    int pair;
    pairs = span_width / 32;
    if (!lanes_known || span_resized || lane_lost[buffer] || pairs == 0)
      return -1;
    pair = lane_pair[buffer];
    if (pair / pairs >= block_rows() || column != pair % pairs || band != lane_band[buffer]) begin
      lane_lost[buffer] = 1;
      return -1;
    end
    if (band < pair_last_band(pair / pairs)) begin
      lane_band[buffer] = band + 1;
    end else begin
      lane_pair[buffer] = pair + 1;
      lane_band[buffer] = pair_first_band((pair + 1) / pairs);
    end
    return pair;
  endfunction

  // pass against burst
  function automatic void check_pass(flight_t flight, claim_burst_t burst, longint leaves);
    int pairs;
    int center;
    string bound;
    pairs = flight.width / 32;
    center = flight.block_x / 2;
    if (flight.picture != starts_seen || flight.width != span_width || pairs == 0)
      return;
    bound = (leaves < 0) ? "its last row not yet taken"
                         : $sformatf("its results enter the merge at edge %0d or later", leaves);

    // the slot mask comes from the accepted position, so all seven searched pairs count
    for (int column = center - 3; column <= center + 3; column++) begin
      int held;
      if (column < 0 || column >= pairs)
        continue;
      held = flight.block_y * pairs + column;
      if (held % 8 == burst.pair % 8 && held != burst.pair)
        fail($sformatf("tile %0d buffer %0d burst %h of pair %0d in block row %0d taken for slot pair %0d at edge %0d, while the pass at block (%0d,%0d), which reads pair %0d of block row %0d from that slot pair, was in flight (%s)",
                       refill_tile(burst.buffer), burst.buffer, burst.address, burst.pair % pairs,
                       burst.pair / pairs, burst.pair % 8, burst.cycle, flight.block_x,
                       flight.block_y, column, flight.block_y, bound));
    end
  endfunction

  // A pass's best_ results enter the merge input register no sooner than 14 edges after the edge
  // that takes its last row (Divot-ME specification, Latency). A burst taken at that edge still
  // fails, since m_axi_arvalid changes only at an edge, so its claim came while the pass was in
  // flight.
  function automatic void check_burst(claim_burst_t burst);
    recent_bursts.push_back(burst);
    while (recent_bursts[0].cycle < cycle - 64)
      void'(recent_bursts.pop_front());
    foreach (flights[f])
      if (flights[f].accepted < burst.cycle
          && (flights[f].last_row < 0 || burst.cycle <= flights[f].last_row + 14))
        check_pass(flights[f], burst, (flights[f].last_row < 0) ? -1 : flights[f].last_row + 14);
    claims_checked++;
  endfunction

  // reader of a claimed slot pair
  function automatic bit reads_slot(flight_t flight, int pair);
    int pairs;
    int center;
    pairs = flight.width / 32;
    center = flight.block_x / 2;
    if (flight.picture != starts_seen || flight.width != span_width || pairs == 0)
      return 0;
    for (int column = center - 3; column <= center + 3; column++)
      if (column >= 0 && column < pairs && (flight.block_y * pairs + column) % 8 == pair % 8
          && flight.block_y * pairs + column != pair)
        return 1;
    return 0;
  endfunction

  // A move of the window by one pair lets the claim cursor take the new landing pair into the
  // slot pair of the pair just left. With the memory port idle, its first burst can come before
  // the last pass that reads that slot pair leaves, so the move is counted with the queue entry
  // (acceptance count since the core reset, modulo 8) of that pass when it is the only one.
  function automatic void note_move(int block_x, int block_y);
    int pairs;
    int landing;
    int readers;
    int entry;
    pairs = span_width / 32;
    if (!lanes_known || span_resized || pairs == 0 || owed_beats != 0 || m_axi_arvalid === 1'b1)
      return;
    idle_moves++;
    landing = block_y * pairs + block_x / 2 + 4;
    if (landing / pairs >= block_rows())
      return;
    readers = 0;
    entry = 0;
    foreach (flights[f])
      if ((flights[f].last_row < 0 || cycle <= flights[f].last_row + 14)
          && reads_slot(flights[f], landing)) begin
        readers++;
        entry = flights[f].entry;
      end
    if (readers == 1 && !slot_entry_seen[landing % 8][entry]) begin
      slot_entry_seen[landing % 8][entry] = 1;
      slot_entries_covered++;
    end
  endfunction

  // later bursts, once the result shows when the pass left
  function automatic void check_late_bursts(longint leaves);
    if (flights.size() == 0 || flights[0].last_row < 0)
      return;
    foreach (recent_bursts[b])
      if (recent_bursts[b].cycle > flights[0].last_row + 14 && recent_bursts[b].cycle <= leaves
          && recent_bursts[b].cycle > flights[0].accepted)
        check_pass(flights[0], recent_bursts[b], leaves);
  endfunction

  // At a PIC_SIZE change after a whole picture in raster order, slot pair R mod 8 holds pair R
  // for the picture's last eight running pair indices R. The cursor then skips those pairs
  // that the new width leaves in the same slot pair.
  function automatic void change_size();
    int pairs;
    int last;
    close_pairs();
    lanes_known = 0;
    pairs = span_width / 32;
    last = (span_height + 15) / 16 - 1;
    if (span_set >= 0 && span_in_order && !span_resized && starts_seen == picture_starts && pairs > 0
        && last_block_y == last && last_block_x == span_width / 16 - 1) begin
      for (int buffer = 0; buffer < 16; buffer++) begin
        open_valid[buffer] = 0;
        for (int slot = 0; slot < 8; slot++)
          held_valid[buffer][slot] = 0;
        for (int index = (last + 1) * pairs - 8; index < (last + 1) * pairs; index++)
          if (index >= 0) begin
            held_valid[buffer][index % 8] = 1;
            held_row[buffer][index % 8] = index / pairs;
            held_column[buffer][index % 8] = index % pairs;
          end
      end
      held_known = 1;
    end
    span_resized = 1;
    span_width = current_cfg.width;
    span_height = current_cfg.height;
    span_start = "PIC_SIZE change";
    tile_reads.delete();
  endfunction

  // core clock domain
  always @(posedge clk) begin

    // refill spans: the switch waits for every burst to return, so a burst issued once the
    // picture start is taken and the port is empty belongs to the new picture
    if (core_in_reset) begin
      close_pairs();
      tile_reads.delete();
      picture_reads.delete();
      span_start = "core reset";
      span_set = -1;
      span_in_order = 0;
      span_resized = 0;
      starts_seen = picture_starts;
      owed_beats = 0;
      lanes_known = 0;
      flights.delete();
      recent_bursts.delete();
      result_seen = 0;
      ready_steady = 0;
      quiet_edges = 0;
      passes_accepted = 0;
      port_block_x = -1;
      port_block_y = -1;
      window_width = 0;
      window_height = 0;
    end else begin
      if (starts_seen != picture_starts && owed_beats == 0) begin
        close_pairs();
        tile_reads.delete();
        picture_reads.delete();
        span_start = "list switch";
        span_set = picture_start_set;
        span_in_order = picture_in_order;
        span_resized = 0;
        starts_seen = picture_starts;
        window_width = current_cfg.width;
        window_height = current_cfg.height;
        start_lanes();
      end
      if (starts_seen == picture_starts && !picture_in_order)
        span_in_order = 0;
      if (current_cfg.width != span_width || current_cfg.height != span_height)
        change_size();
    end

    // AXI drives ARVALID low from the start of ARESETn, which is rst_n itself
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (m_axi_arvalid !== 1'b0)
        fail($sformatf("m_axi_arvalid %b at clk edge %0d with rst_n low", m_axi_arvalid, reset_edges));
      arvalid_reset_edges++;
    end else begin
      reset_edges = 0;
    end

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
      if (!core_in_reset && rst_n === 1'b1 && address_waiting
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
          if (tile >= window_width / 32 * ((window_height + 7) / 8))
            fail($sformatf("read of buffer %0d memory tile %0d lies outside the %0dx%0d picture of the last list switch (%0d tiles), PIC_SIZE now %0dx%0d",
                           buffer, tile, window_width, window_height,
                           window_width / 32 * ((window_height + 7) / 8), current_cfg.width,
                           current_cfg.height));
          else if (8 * tile_row >= current_cfg.height)
            fail($sformatf("read of buffer %0d tile (%0d,%0d) lies below the picture", buffer,
                           tile % pairs, tile_row));
          else if (!read_released(buffer, tile_row))
            fail($sformatf("read of buffer %0d rows %0d to %0d not released (rows done %0d, tag %0d, margin %0d)",
                           buffer, 8 * tile_row, 8 * tile_row + 7, board_count[buffer],
                           board_tag[buffer], margin_rows));
          else
            count_read(m_axi_araddr, buffer, tile);
          bursts_checked++;
        end
      end

      // result held until taken
      if (!core_in_reset && result_waiting && (res_valid !== 1'b1 || res_fields !== waiting_fields))
        fail("res_valid or a result field changed before res_ready");
    end

    // passes in flight
    if (cb_valid && cb_ready && !core_in_reset) begin

      // window moves in raster order
      if (rows_in_block == 0 && cb_first) begin
        if ((cb_block_y == port_block_y && cb_block_x == port_block_x + 1 && cb_block_x % 2 == 0)
            || (cb_block_y == port_block_y + 1 && cb_block_x == 0
                && port_block_x == span_width / 16 - 1))
          note_move(cb_block_x, cb_block_y);
        port_block_x = cb_block_x;
        port_block_y = cb_block_y;
      end

      // a block is accepted by the edge that takes its fourth row (Divot-ME interface, Current block)
      if (rows_in_block == 3 && accepted_queue.size() > 0) begin
        flight_t flight;
        pending_block_t newest;
        newest = accepted_queue[accepted_queue.size() - 1].pending;
        flight.block_x = newest.block.block_x;
        flight.block_y = newest.block.block_y;
        flight.width = newest.cfg.width;
        flight.picture = picture_starts;
        flight.entry = passes_accepted % 8;
        flight.accepted = cycle;
        flight.last_row = -1;
        flights.push_back(flight);
        passes_accepted++;
      end
      if (cb_last && rows_in_block == 15 && flights.size() > 0)
        flights[flights.size() - 1].last_row = cycle;
    end

    // results in acceptance order
    if (!core_in_reset) begin

      // Only a result that finds the queue empty rises on res_valid 2 edges after its pass left,
      // so the later bound is taken only after two quiet edges with res_ready high throughout.
      if (res_valid === 1'b1 && !result_seen) begin
        result_seen = 1;

        // res_valid rose at the edge before this one
        if (ready_steady && quiet_edges >= 2)
          check_late_bursts(cycle - 3);
        ready_steady = 1;
      end
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        result_seen = 0;
        if (flights.size() > 0)
          void'(flights.pop_front());
      end
      ready_steady = ready_steady && res_ready === 1'b1;
      quiet_edges = (res_valid === 1'b1) ? 0 : quiet_edges + 1;
    end

    if (cb_valid && cb_ready && !core_in_reset)
      rows_in_block = cb_last ? 0 : rows_in_block + 1;
    if (core_in_reset || abort_blocks)
      rows_in_block = 0;
    if (!core_in_reset) begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1)
        owed_beats += 8;
      if (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1)
        owed_beats--;
    end
    address_waiting = !core_in_reset && rst_n === 1'b1 && m_axi_arvalid === 1'b1
                      && m_axi_arready !== 1'b1;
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
