`timescale 1ns/1ps

module divot_rowdone_source (
  input  wire        clk,
  input  wire        rowdone_ready,
  output reg         rowdone_valid,
  output reg  [3:0]  rowdone_buffer,
  output reg  [7:0]  rowdone_tag,
  output reg  [11:0] rowdone_rows
);

  import divot_model::*;
  import divot_bench_pkg::*;

  int unsigned random_state = 32'h6c8e9cf5;

  initial begin
    rowdone_valid = 0;
    rowdone_buffer = 0;
    rowdone_tag = 0;
    rowdone_rows = 0;
  end

  always @(posedge clk) begin

    // message taken at this edge
    if (rowdone_valid && rowdone_ready === 1'b1) begin
      row_message_t message;
      message = row_messages.pop_front();
      board_update(message.buffer, message.tag, message.rows);
      row_messages_sent++;
      message_taken_cycle = cycle;
      note_progress();
    end

    // rows reconstructed by the sibling core
    foreach (reconstructions[r]) begin
      if (reconstructions[r].rows_done < current_cfg.height && cycle >= reconstructions[r].next_row_cycle) begin
        reconstructions[r].rows_done++;
        reconstructions[r].next_row_cycle = cycle + reconstructions[r].row_interval;
        memory_rows_written[reconstructions[r].buffer] = reconstructions[r].rows_done;
        if (reconstructions[r].rows_done % reconstructions[r].message_rows == 0
            || reconstructions[r].rows_done == current_cfg.height) begin
          row_message_t message;
          message.due_cycle = cycle + reconstructions[r].message_delay;
          message.buffer = reconstructions[r].buffer;
          message.tag = reconstructions[r].tag;
          message.rows = reconstructions[r].rows_done;
          row_messages.push_back(message);
        end
      end
    end

    // offer the oldest message once due
    if (rowdone_valid && rowdone_ready !== 1'b1) begin
      rowdone_valid <= 1;
    end else if (row_messages.size() > 0 && row_messages[0].due_cycle <= cycle
                 && !chance(random_state, rowdone_gap_percent)) begin
      rowdone_valid <= 1;
      rowdone_buffer <= row_messages[0].buffer[3:0];
      rowdone_tag <= row_messages[0].tag[7:0];
      rowdone_rows <= row_messages[0].rows[11:0];
    end else begin
      rowdone_valid <= 0;
      rowdone_buffer <= next_random(random_state);
      rowdone_tag <= next_random(random_state);
      rowdone_rows <= next_random(random_state);
    end
  end

endmodule
