`timescale 1ns/1ps

package divot_bench_pkg;

  import divot_model::*;

  // blocks on their way to the block source, then to the result sink
  typedef struct {
    block_t          block;
    int              set_index;
    picture_config_t cfg;
    int              gap[16];
    int              number;
  } pending_block_t;

  typedef struct {
    pending_block_t pending;
    longint         first_row_cycle;
    longint         last_row_cycle;
    bit             complete;
  } accepted_block_t;

  // AHB transfers
  typedef struct {
    int          number;
    bit          write;
    int unsigned address;
    int unsigned data;
    int          size;
    bit          other_slave;
  } ahb_request_t;

  typedef enum int {AHB_OKAY = 0, AHB_ERROR = 1, AHB_ABANDONED = 2} ahb_outcome_t;

  typedef struct {
    ahb_outcome_t outcome;
    int unsigned  data;
    longint       start_cycle;
    longint       end_cycle;
  } ahb_response_t;

  // loop filter of a sibling core: rows written, then row-done messages
  typedef struct {
    int unsigned buffer;
    int unsigned tag;
    int          rows_done;
    int          row_interval;
    int          message_rows;
    int          message_delay;
    longint      next_row_cycle;
  } reconstruction_t;

  typedef struct {
    longint      due_cycle;
    int unsigned buffer;
    int unsigned tag;
    int          rows;
  } row_message_t;

  // core clock edges since start
  longint cycle = 0;

  // errors and counts
  int errors = 0;
  int passes_checked = 0;
  int bursts_checked = 0;
  int beats_served = 0;
  int row_messages_sent = 0;
  int ahb_transfers = 0;
  int through_beats_checked = 0;
  int reset_checks = 0;
  int arvalid_reset_edges = 0;
  int reads_counted = 0;
  int pairs_followed = 0;
  int claims_checked = 0;
  int idle_moves = 0;
  int slot_entries_covered = 0;
  bit slot_entry_seen[8][8];
  longint last_progress_cycle = 0;

  // list sets, by index; the bench's view of the window cache's sets
  list_set_t list_sets[$];
  int active_set = -1;
  int pending_set = -1;
  slot_map slots = new();

  // configuration mirror, and the picture size that the window cache took at the last list switch
  picture_config_t current_cfg = '{seed: 1, width: 0, height: 0, lambda: 0};
  int window_width = 0;
  int window_height = 0;
  int margin_rows = 8;
  int unsigned buffer_base[16];

  // scoreboard mirror: what the core was told, in order
  int unsigned board_tag[16];
  int          board_count[16];

  // picture memory: each buffer holds rows of its current picture up to
  // rows_written, and of the picture before it below that
  int unsigned memory_tag[16];
  int unsigned memory_previous_tag[16];
  int          memory_rows_written[16];

  // traffic between the bench modules
  pending_block_t  block_queue[$];
  accepted_block_t accepted_queue[$];
  int              blocks_accepted = 0;
  int              blocks_in_flight = 0;
  int              rows_taken = 0;
  longint          result_cycles[int];
  bit              source_busy = 0;
  longint          first_row_cycles[int];
  longint          last_row_cycles[int];
  int              results_received = 0;
  bit              abort_blocks = 0;
  int              picture_starts = 0;
  int              picture_start_set = -1;
  bit              picture_in_order = 0;
  int              last_block_x = 0;
  int              last_block_y = 0;
  ahb_request_t    ahb_queue[$];
  ahb_response_t   ahb_responses[int];
  longint          ahb_capture_cycles[int];
  int              ahb_next_number = 0;
  reconstruction_t reconstructions[$];
  row_message_t    row_messages[$];
  longint          message_taken_cycle = -1;

  // core reset as the design's units see it
  bit core_in_reset = 1;
  bit checks_armed = 0;
  int fabric_reset_left = 0;
  bit hresetn_cut = 0;

  // stimulus settings
  int     memory_latency = 120;
  int     arready_low_percent = 0;
  bit     arready_hold_low = 0;
  int     rvalid_gap_percent = 0;
  int     res_ready_low_percent = 0;
  int     res_ready_hold_low = 0;
  int     row_gap_percent = 0;
  int     row_gap_max = 3;
  int     rowdone_gap_percent = 0;
  int     recon_mode = 1;
  int     other_wait_max = 2;
  int     ahb_idle_percent = 30;
  int     rresp_errors_to_inject = 0;
  int     rlast_errors_to_inject = 0;

  // figures
  int     max_result_latency = 0;
  longint core_release_cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("BENCH ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  // pixel as the memory holds it now
  function automatic int memory_pixel(int unsigned buffer, int x, int y);
    if (y >= current_cfg.height)
      return int'(hash32(buffer * 32'h1000193 + y * 32'h3c6ef372 + x) & 8'hff);
    if (y < memory_rows_written[buffer])
      return reference_pixel(current_cfg.seed, buffer, memory_tag[buffer], x, y);
    return reference_pixel(current_cfg.seed, buffer, memory_previous_tag[buffer], x, y);
  endfunction

  // a whole picture already in memory
  function automatic void store_picture(int unsigned buffer, int unsigned tag);
    memory_previous_tag[buffer] = memory_tag[buffer];
    memory_tag[buffer] = tag;
    memory_rows_written[buffer] = 4096;
  endfunction

  // byte address to buffer and tile; -1 when no buffer holds it
  function automatic int decode_buffer(logic [39:0] address);
    int unsigned unit;
    unit = address[39:8];
    for (int buffer = 0; buffer < 16; buffer++)
      if (unit >= buffer_base[buffer] && unit - buffer_base[buffer] < 32'h10000)
        return buffer;
    return -1;
  endfunction

  function automatic int picture_pairs();
    return current_cfg.width / 32;
  endfunction

  // is a read of this band of a buffer released for a listed picture
  function automatic bit read_released(int unsigned buffer, int band);
    int sets[2];
    sets[0] = active_set;
    sets[1] = pending_set;
    foreach (sets[s]) begin
      if (sets[s] < 0)
        continue;
      for (int list = 0; list < 2; list++)
        for (int position = 0; position < list_sets[sets[s]].length[list]; position++) begin
          entry_t entry;
          entry = list_sets[sets[s]].entry[list][position];
          if (entry.buffer == buffer
              && band_released(entry, board_tag[buffer], board_count[buffer], margin_rows, band,
                               current_cfg.height))
            return 1;
        end
    end
    return 0;
  endfunction

  // scoreboard entry written by a message or a BUF_ROWS write, where either one with the stored
  // tag keeps the larger count, so the order of a message and a restore write does not matter
  function automatic void board_update(int unsigned buffer, int unsigned tag, int count);
    list_set_t none;
    if (tag != board_tag[buffer]) begin
      none.length[0] = 0;
      none.length[1] = 0;
      slots.drop(buffer, tag, (active_set >= 0) ? list_sets[active_set] : none);
    end
    if (tag == board_tag[buffer] && count < board_count[buffer])
      count = board_count[buffer];
    board_tag[buffer] = tag;
    board_count[buffer] = count;
  endfunction

  function automatic void clear_board();
    for (int buffer = 0; buffer < 16; buffer++) begin
      board_tag[buffer] = 0;
      board_count[buffer] = 0;
    end
  endfunction

  function automatic void note_progress();
    last_progress_cycle = cycle;
  endfunction

endpackage
