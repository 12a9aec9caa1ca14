`timescale 1ns/1ps

module divot_block_source (
  input  wire         clk,
  input  wire         cb_ready,
  output reg          cb_valid,
  output reg  [127:0] cb_data,
  output reg          cb_first,
  output reg          cb_last,
  output reg          cb_pic_start,
  output reg  [7:0]   cb_block_x,
  output reg  [7:0]   cb_block_y,
  output reg  [9:0]   cb_center_l0_x,
  output reg  [9:0]   cb_center_l0_y,
  output reg  [9:0]   cb_center_l1_x,
  output reg  [9:0]   cb_center_l1_y
);

  import divot_model::*;
  import divot_bench_pkg::*;

  pending_block_t current;
  bit             busy = 0;
  int             row = 0;
  int             wait_left = 0;
  int unsigned    random_state = 32'h1234567;

  initial begin
    cb_valid = 0;
    cb_data = '0;
    cb_first = 0;
    cb_last = 0;
    cb_pic_start = 0;
    cb_block_x = 0;
    cb_block_y = 0;
    cb_center_l0_x = 0;
    cb_center_l0_y = 0;
    cb_center_l1_x = 0;
    cb_center_l1_y = 0;
  end

  function automatic logic [127:0] random_row();
    logic [127:0] value;
    for (int word = 0; word < 4; word++)
      value[32*word +: 32] = next_random(random_state);
    return value;
  endfunction

  // another pass at the last position or the next position in raster order
  function automatic bit in_raster_order(block_t block, picture_config_t cfg);
    if (block.block_y == last_block_y)
      return block.block_x == last_block_x || block.block_x == last_block_x + 1;
    return block.block_y == last_block_y + 1 && block.block_x == 0 && last_block_x == cfg.width / 16 - 1;
  endfunction

  always @(posedge clk) begin
    bit offer;

    // row taken at this edge; the fourth row taken means the block is accepted
    if (cb_valid && cb_ready && busy) begin
      rows_taken++;
      if (row == 0) begin
        accepted_block_t accepted;
        accepted.pending = current;
        accepted.first_row_cycle = cycle;
        accepted.last_row_cycle = -1;
        accepted.complete = 0;
        accepted_queue.push_back(accepted);
        first_row_cycles[current.number] = cycle;
        if (current.block.picture_start) begin
          picture_starts++;
          picture_start_set = current.set_index;
          picture_in_order = 1;
        end else if (!in_raster_order(current.block, current.cfg)) begin
          picture_in_order = 0;
        end
        last_block_x = current.block.block_x;
        last_block_y = current.block.block_y;
      end
      if (row == 3) begin
        blocks_accepted++;
        blocks_in_flight++;
        if (current.block.picture_start) begin
          active_set = current.set_index;
          slots.switch_lists(list_sets[current.set_index]);
        end
        note_progress();
      end
      if (row == 15) begin
        accepted_queue[accepted_queue.size() - 1].last_row_cycle = cycle;
        accepted_queue[accepted_queue.size() - 1].complete = 1;
        last_row_cycles[current.number] = cycle;
        busy = 0;
      end
      row++;
      if (row < 16)
        wait_left = current.gap[row];
    end

    if (abort_blocks)
      busy = 0;

    if (!busy && !abort_blocks && block_queue.size() > 0) begin
      current = block_queue.pop_front();
      busy = 1;
      row = 0;
      wait_left = current.gap[0];
    end

    source_busy = busy;

    // present the next row, or noise while idle
    offer = 0;
    if (busy) begin
      if (cb_valid && !cb_ready)
        offer = 1;
      else if (wait_left > 0)
        wait_left--;
      else
        offer = 1;
    end

    if (offer) begin
      cb_valid <= 1;
      cb_data <= current.block.row[row];
      cb_first <= row == 0;
      cb_last <= row == 15;
      if (row == 0) begin
        cb_pic_start <= current.block.picture_start;
        cb_block_x <= current.block.block_x[7:0];
        cb_block_y <= current.block.block_y[7:0];
        cb_center_l0_x <= current.block.center_x[0][9:0];
        cb_center_l0_y <= current.block.center_y[0][9:0];
        cb_center_l1_x <= current.block.center_x[1][9:0];
        cb_center_l1_y <= current.block.center_y[1][9:0];
      end else begin
        cb_pic_start <= next_random(random_state) % 2;
        cb_block_x <= next_random(random_state);
        cb_block_y <= next_random(random_state);
        cb_center_l0_x <= next_random(random_state);
        cb_center_l0_y <= next_random(random_state);
        cb_center_l1_x <= next_random(random_state);
        cb_center_l1_y <= next_random(random_state);
      end
    end else begin
      cb_valid <= 0;
      cb_data <= random_row();
      cb_first <= next_random(random_state) % 2;
      cb_last <= next_random(random_state) % 2;
      cb_pic_start <= next_random(random_state) % 2;
      cb_block_x <= next_random(random_state);
      cb_block_y <= next_random(random_state);
    end
  end

endmodule
