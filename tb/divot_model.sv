`timescale 1ns/1ps

package divot_model;

  // list entries and list sets
  typedef struct {
    int unsigned buffer;
    int unsigned tag;
    int unsigned layer;
    bit          complete;
  } entry_t;

  typedef struct {
    int     length[2];
    entry_t entry[2][8];
  } list_set_t;

  typedef struct {
    int unsigned seed;
    int          width;
    int          height;
    int          lambda;
  } picture_config_t;

  typedef struct {
    int           block_x;
    int           block_y;
    bit           picture_start;
    int           center_x[2];
    int           center_y[2];
    logic [127:0] row[16];
  } block_t;

  typedef struct {
    bit valid[2];
    int mv_x[2];
    int mv_y[2];
    int ref_idx[2];
    int cost[2];
  } result_t;

  // one distinct picture of a list set
  typedef struct {
    int unsigned buffer;
    int unsigned tag;
    int unsigned layer;
    bit          complete;
    bit          in_list[2];
    int          ref_idx[2];
  } picture_t;

  localparam int SEARCH_COLUMNS = 16;

  // picture content
  // The pixel functions stay out of line. Inlined into the unrolled pixel
  // loops they make Verilator's C++ hundreds of megabytes long.
  function automatic int unsigned hash32(int unsigned value);
    /* verilator no_inline_task */
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Tags 0xF0 and above are flat pictures whose value depends on the tag alone,
  // and 0xE0 to 0xEF are vertical stripes two pixels apart, so that candidates
  // and pictures tie and the tie rules decide. Tags 0xD0 to 0xD2 are black,
  // white, and bars of 16 black and 16 white columns, which drive a cost past
  // 32,767.
  function automatic int reference_pixel(int unsigned seed, int unsigned buffer, int unsigned tag,
                                         int x, int y);
    /* verilator no_inline_task */
    int unsigned key;
    if (tag == 'hD0)
      return 0;
    if (tag == 'hD1)
      return 255;
    if (tag == 'hD2)
      return ((x >> 4) & 1) ? 255 : 0;
    if (tag >= 'hF0)
      return int'(hash32(seed + tag * 32'hc2b2ae35) & 8'hff);
    key = hash32(seed * 32'h9e3779b9 + buffer * 32'h85ebca6b + tag * 32'hc2b2ae35);
    if (tag >= 'hE0)
      return int'((hash32(key + (x & 1)) >> 8) & 8'hff);
    return int'(hash32(key ^ hash32((x << 13) ^ y)) & 8'hff);
  endfunction

  function automatic int clamp(int value, int low, int high);
    /* verilator no_inline_task */
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int clamped_pixel(picture_config_t cfg, int unsigned buffer, int unsigned tag,
                                       int x, int y);
    /* verilator no_inline_task */
    return reference_pixel(cfg.seed, buffer, tag, clamp(x, 0, cfg.width - 1),
                           clamp(y, 0, cfg.height - 1));
  endfunction

  // exp-Golomb bit counts
  function automatic int ue_bits(int unsigned code_num);
    /* verilator no_inline_task */
    int unsigned value;
    int log2_floor;
    value = code_num + 1;
    log2_floor = 0;
    while (value > 1) begin
      value = value >> 1;
      log2_floor++;
    end
    return 2 * log2_floor + 1;
  endfunction

  function automatic int se_bits(int value);
    /* verilator no_inline_task */
    if (value > 0)
      return ue_bits(2 * value - 1);
    return ue_bits(-2 * value);
  endfunction

  // center clamp
  function automatic int clamp_center_x(int center, int block_x);
    if (block_x % 2 == 0)
      return clamp(center, -88, 105);
    return clamp(center, -104, 89);
  endfunction

  function automatic int clamp_center_y(int center);
    return clamp(center, -24, 24);
  endfunction

  function automatic int sign_extend10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  // distinct pictures, L0 entries first
  function automatic void collect_pictures(list_set_t lists, ref picture_t pictures[$]);
    pictures.delete();
    for (int list = 0; list < 2; list++) begin
      for (int position = 0; position < lists.length[list]; position++) begin
        entry_t entry;
        int found;
        entry = lists.entry[list][position];
        found = -1;
        foreach (pictures[p])
          if (pictures[p].buffer == entry.buffer && pictures[p].tag == entry.tag)
            found = p;
        if (found < 0) begin
          picture_t picture;
          picture.buffer = entry.buffer;
          picture.tag = entry.tag;
          picture.layer = entry.layer;
          picture.complete = entry.complete;
          picture.in_list[0] = 0;
          picture.in_list[1] = 0;
          picture.ref_idx[0] = 0;
          picture.ref_idx[1] = 0;
          pictures.push_back(picture);
          found = pictures.size() - 1;
        end
        if (!pictures[found].in_list[list]) begin
          pictures[found].in_list[list] = 1;
          pictures[found].ref_idx[list] = position;
        end
      end
    end
  endfunction

  // one pass: per list, best vector, reference index and cost
  function automatic result_t search(block_t blk, list_set_t lists, picture_config_t cfg);
    /* verilator no_inline_task */
    result_t result;
    picture_t pictures[$];
    int current[16][16];
    int search_x[2];
    int search_y[2];
    int x0;
    int y0;

    for (int list = 0; list < 2; list++) begin
      result.valid[list] = 0;
      result.mv_x[list] = 0;
      result.mv_y[list] = 0;
      result.ref_idx[list] = 0;
      result.cost[list] = 0;
      search_x[list] = clamp_center_x(blk.center_x[list], blk.block_x);
      search_y[list] = clamp_center_y(blk.center_y[list]);
    end
    x0 = 16 * blk.block_x;
    y0 = 16 * blk.block_y;
    collect_pictures(lists, pictures);
    for (int i = 0; i < 16; i++)
      for (int k = 0; k < 16; k++)
        current[i][k] = int'(blk.row[i][8*k +: 8]);

    foreach (pictures[p]) begin
      int lane_list;
      int sad[SEARCH_COLUMNS];
      int window[16][SEARCH_COLUMNS + 15];
      int dy;

      // search around the L0 center when the picture is in L0
      lane_list = pictures[p].in_list[0] ? 0 : 1;
      dy = search_y[lane_list];
      for (int i = 0; i < 16; i++)
        for (int k = 0; k < SEARCH_COLUMNS + 15; k++)
          window[i][k] = clamped_pixel(cfg, pictures[p].buffer, pictures[p].tag,
                                       x0 + search_x[lane_list] - 8 + k, y0 + dy + i);
      for (int j = 0; j < SEARCH_COLUMNS; j++) begin
        sad[j] = 0;
        for (int i = 0; i < 16; i++)
          for (int k = 0; k < 16; k++) begin
            int difference;
            difference = current[i][k] - window[i][j + k];
            sad[j] += (difference < 0) ? -difference : difference;
          end
      end

      // one cost lane per list, rate from the supplied center
      for (int list = 0; list < 2; list++) begin
        int best_cost;
        int best_dx;
        if (!pictures[p].in_list[list])
          continue;
        best_cost = -1;
        best_dx = 0;
        for (int j = 0; j < SEARCH_COLUMNS; j++) begin
          int dx;
          int cost;
          dx = search_x[lane_list] - 8 + j;
          cost = sad[j] + cfg.lambda * (se_bits(dx - blk.center_x[list])
                                        + se_bits(dy - blk.center_y[list])
                                        + ue_bits(pictures[p].ref_idx[list]));
          if (best_cost < 0 || cost < best_cost) begin
            best_cost = cost;
            best_dx = dx;
          end
        end

        // merge: lowest cost, then lowest reference index
        if (!result.valid[list] || best_cost < result.cost[list]
            || (best_cost == result.cost[list] && pictures[p].ref_idx[list] < result.ref_idx[list])) begin
          result.valid[list] = 1;
          result.cost[list] = best_cost;
          result.mv_x[list] = best_dx;
          result.mv_y[list] = dy;
          result.ref_idx[list] = pictures[p].ref_idx[list];
        end
      end
    end
    return result;
  endfunction

  function automatic string result_text(result_t result);
    string text;
    text = "";
    for (int list = 0; list < 2; list++) begin
      if (result.valid[list])
        text = {text, $sformatf("L%0d mv (%0d,%0d) ref %0d cost %0d  ", list, result.mv_x[list],
                                result.mv_y[list], result.ref_idx[list], result.cost[list])};
      else
        text = {text, $sformatf("L%0d none  ", list)};
    end
    return text;
  endfunction

  function automatic bit same_result(result_t expected, result_t seen);
    for (int list = 0; list < 2; list++) begin
      if (expected.valid[list] != seen.valid[list])
        return 0;
      if (expected.mv_x[list] != seen.mv_x[list] || expected.mv_y[list] != seen.mv_y[list]
          || expected.ref_idx[list] != seen.ref_idx[list] || expected.cost[list] != seen.cost[list])
        return 0;
    end
    return 1;
  endfunction

  // refill release of the band of rows 8 band .. 8 band + 7 of a list picture
  function automatic bit band_released(entry_t entry, int unsigned board_tag, int board_count,
                                       int margin, int band, int height);
    int last_row;
    int needed;
    if (entry.complete)
      return 1;
    last_row = clamp(8 * band + 7, 0, height - 1);
    needed = clamp(last_row + margin + 1, 0, height);
    return entry.tag == board_tag && board_count >= needed;
  endfunction

  // Slot map at a list switch. Pictures are taken in list order: a resident
  // with the same buffer and tag keeps its tile, a new picture takes the
  // lowest empty tile, else the unnamed resident with the highest temporal
  // layer, assigned earliest, lowest tile. A resident outside the active lists
  // is dropped when its buffer is named with another tag.
  class slot_map;
    bit          valid[8];
    int unsigned buffer[8];
    int unsigned tag[8];
    int unsigned layer[8];
    int          assigned[8];
    int          switches;
    bit          before_valid[8];
    int unsigned before_buffer[8];
    int unsigned before_tag[8];
    int unsigned before_layer[8];
    int          before_assigned[8];

    function new();
      clear();
    endfunction

    function void clear();
      for (int tile = 0; tile < 8; tile++) begin
        valid[tile] = 0;
        buffer[tile] = 0;
        tag[tile] = 0;
        layer[tile] = 0;
        assigned[tile] = 0;
      end
      switches = 0;
    endfunction

    function void switch_lists(list_set_t lists);
      picture_t pictures[$];
      bit named[8];
      collect_pictures(lists, pictures);
      switches++;
      for (int tile = 0; tile < 8; tile++) begin
        named[tile] = 0;
        before_valid[tile] = valid[tile];
        before_buffer[tile] = buffer[tile];
        before_tag[tile] = tag[tile];
        before_layer[tile] = layer[tile];
        before_assigned[tile] = assigned[tile];
      end

      // residents of the new set
      foreach (pictures[p])
        for (int tile = 0; tile < 8; tile++)
          if (valid[tile] && buffer[tile] == pictures[p].buffer && tag[tile] == pictures[p].tag) begin
            named[tile] = 1;
            layer[tile] = pictures[p].layer;
          end

      foreach (pictures[p]) begin
        int chosen;
        chosen = -1;
        for (int tile = 0; tile < 8; tile++)
          if (named[tile] && buffer[tile] == pictures[p].buffer && tag[tile] == pictures[p].tag)
            chosen = 8;
        if (chosen == 8)
          continue;
        for (int tile = 0; tile < 8; tile++)
          if (chosen < 0 && !valid[tile])
            chosen = tile;
        if (chosen < 0)
          for (int tile = 0; tile < 8; tile++)
            if (!named[tile]
                && (chosen < 0 || layer[tile] > layer[chosen]
                    || (layer[tile] == layer[chosen] && assigned[tile] < assigned[chosen])))
              chosen = tile;
        valid[chosen] = 1;
        buffer[chosen] = pictures[p].buffer;
        tag[chosen] = pictures[p].tag;
        layer[chosen] = pictures[p].layer;
        assigned[chosen] = switches;
        named[chosen] = 1;
      end
    endfunction

    function void drop(int unsigned dropped_buffer, int unsigned new_tag, list_set_t active);
      picture_t pictures[$];
      collect_pictures(active, pictures);
      for (int tile = 0; tile < 8; tile++) begin
        bit listed;
        listed = 0;
        foreach (pictures[p])
          if (pictures[p].buffer == buffer[tile] && pictures[p].tag == tag[tile])
            listed = 1;
        if (valid[tile] && !listed && buffer[tile] == dropped_buffer && tag[tile] != new_tag)
          valid[tile] = 0;
      end
    endfunction

    // takes an observed map after a mismatch, so that the next switch is
    // judged on its own
    function void resync(list_set_t lists, bit [7:0] seen_valid, bit [31:0] seen_map);
      picture_t pictures[$];
      collect_pictures(lists, pictures);
      for (int tile = 0; tile < 8; tile++) begin
        int unsigned seen_buffer;
        seen_buffer = seen_map[4*tile +: 4];
        valid[tile] = seen_valid[tile];
        if (!seen_valid[tile])
          continue;
        buffer[tile] = seen_buffer;
        assigned[tile] = switches;
        for (int earlier = 0; earlier < 8; earlier++)
          if (before_valid[earlier] && before_buffer[earlier] == seen_buffer) begin
            tag[tile] = before_tag[earlier];
            layer[tile] = before_layer[earlier];
            assigned[tile] = before_assigned[earlier];
          end
        foreach (pictures[p])
          if (pictures[p].buffer == seen_buffer) begin
            if (tag[tile] != pictures[p].tag)
              assigned[tile] = switches;
            tag[tile] = pictures[p].tag;
            layer[tile] = pictures[p].layer;
          end
      end
    endfunction

    function bit [31:0] map_word();
      bit [31:0] word;
      word = 0;
      for (int tile = 0; tile < 8; tile++)
        word[4*tile +: 4] = buffer[tile][3:0];
      return word;
    endfunction

    function bit [7:0] valid_word();
      bit [7:0] word;
      for (int tile = 0; tile < 8; tile++)
        word[tile] = valid[tile];
      return word;
    endfunction
  endclass

endpackage
