`timescale 1ns/1ps

module divot_result_sink (
  input  wire        clk,
  input  wire        res_valid,
  output reg         res_ready,
  input  wire        res_l0_valid,
  input  wire        res_l1_valid,
  input  wire [9:0]  res_l0_mv_x,
  input  wire [9:0]  res_l0_mv_y,
  input  wire [9:0]  res_l1_mv_x,
  input  wire [9:0]  res_l1_mv_y,
  input  wire [3:0]  res_l0_ref_idx,
  input  wire [3:0]  res_l1_ref_idx,
  input  wire [16:0] res_l0_cost,
  input  wire [16:0] res_l1_cost
);

  import divot_model::*;
  import divot_bench_pkg::*;

  int unsigned random_state = 32'h2545f491;
  int          hold_low_left = 0;
  bit          head_seen = 0;
  longint      head_visible_cycle = 0;

  initial res_ready = 0;

  function automatic result_t seen_result();
    result_t seen;
    seen.valid[0] = res_l0_valid;
    seen.valid[1] = res_l1_valid;
    seen.mv_x[0] = sign_extend10(res_l0_mv_x);
    seen.mv_y[0] = sign_extend10(res_l0_mv_y);
    seen.mv_x[1] = sign_extend10(res_l1_mv_x);
    seen.mv_y[1] = sign_extend10(res_l1_mv_y);
    seen.ref_idx[0] = res_l0_ref_idx;
    seen.ref_idx[1] = res_l1_ref_idx;
    seen.cost[0] = res_l0_cost;
    seen.cost[1] = res_l1_cost;
    return seen;
  endfunction

  always @(posedge clk) begin
    if (core_in_reset) begin
      head_seen = 0;
    end else if (res_valid === 1'b1) begin

      // first cycle that this result is offered
      if (!head_seen) begin
        head_seen = 1;
        head_visible_cycle = cycle;
        if (accepted_queue.size() == 0)
          fail("result offered with no block accepted");
        else if (!accepted_queue[0].complete)
          fail("result offered before its block's last row was accepted");
        else if (res_ready_low_percent == 0 && res_ready_hold_low == 0) begin
          int latency;
          latency = int'(cycle - 1 - accepted_queue[0].last_row_cycle);
          if (latency > max_result_latency)
            max_result_latency = latency;
        end
      end

      if (res_ready && accepted_queue.size() > 0) begin
        accepted_block_t head;
        result_t expected;
        result_t seen;
        head = accepted_queue.pop_front();
        expected = search(head.pending.block, list_sets[head.pending.set_index], head.pending.cfg);
        seen = seen_result();
        for (int list = 0; list < 2; list++)
          if (!seen.valid[list] && (seen.mv_x[list] != 0 || seen.mv_y[list] != 0
                                    || seen.ref_idx[list] != 0 || seen.cost[list] != 0))
            fail($sformatf("pass %0d: L%0d not valid but its fields are not 0", head.pending.number, list));
        if (!same_result(expected, seen))
          fail($sformatf("pass %0d at block (%0d,%0d) centers L0 (%0d,%0d) L1 (%0d,%0d): expected %s seen %s",
                         head.pending.number, head.pending.block.block_x, head.pending.block.block_y,
                         head.pending.block.center_x[0], head.pending.block.center_y[0],
                         head.pending.block.center_x[1], head.pending.block.center_y[1],
                         result_text(expected), result_text(seen)));
        passes_checked++;
        results_received++;
        blocks_in_flight--;
        result_cycles[head.pending.number] = head_visible_cycle;
        head_seen = 0;
        note_progress();
      end
    end

    // backpressure
    if (hold_low_left > 0) begin
      hold_low_left--;
      res_ready <= 0;
    end else if (res_ready_hold_low > 0 && chance(random_state, 2)) begin
      hold_low_left = res_ready_hold_low;
      res_ready <= 0;
    end else begin
      res_ready <= !chance(random_state, res_ready_low_percent);
    end
  end

endmodule
