`timescale 1ns/1ps

module divot_through_bus (
  input  wire         clk,
  output reg          recon_in_valid,
  output reg  [511:0] recon_in_data,
  input  wire         recon_out_valid,
  input  wire [511:0] recon_out_data
);

  import divot_bench_pkg::*;

  // inputs of the last three samples, oldest last
  bit           valid_history[3];
  logic [511:0] data_history[3];
  bit           reset_history[3];
  logic [511:0] previous_out_data = '0;
  bit           previous_sampled = 0;
  int           run_left = 0;
  int           gap_left = 0;
  int unsigned  random_state = 32'h0badf00d;

  initial begin
    recon_in_valid = 0;
    recon_in_data = '0;
    for (int stage = 0; stage < 3; stage++) begin
      valid_history[stage] = 0;
      data_history[stage] = '0;
      reset_history[stage] = 1;
    end
  end

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = next_random(random_state);
    return value;
  endfunction

  always @(posedge clk) begin
    bit drive_valid;

    for (int stage = 2; stage > 0; stage--) begin
      valid_history[stage] = valid_history[stage - 1];
      data_history[stage] = data_history[stage - 1];
      reset_history[stage] = reset_history[stage - 1];
    end
    valid_history[0] = recon_in_valid;
    data_history[0] = recon_in_data;
    reset_history[0] = core_in_reset;

    // two cycles from input to output, nothing out while in reset
    if (checks_armed) begin
      if (core_in_reset) begin
        if (recon_out_valid !== 1'b0)
          fail("recon_out_valid high while the core domain is in reset");
      end else if (!reset_history[1] && !reset_history[2]) begin
        if (recon_out_valid !== valid_history[2])
          fail($sformatf("recon_out_valid %b, expected %b two cycles after the input",
                         recon_out_valid, valid_history[2]));
        else if (valid_history[2] && recon_out_data !== data_history[2])
          fail("recon_out_data is not the input data of two cycles before");
        else if (valid_history[2])
          through_beats_checked++;
      end
      if (!core_in_reset && !reset_history[1] && previous_sampled && recon_out_valid !== 1'b1
          && recon_out_data !== previous_out_data)
        fail("recon_out_data changed while recon_out_valid was low");
    end
    previous_out_data = recon_out_data;
    previous_sampled = checks_armed;

    // stimulus: off, random, isolated beats or bursts
    case (recon_mode)
      0: drive_valid = 0;
      1: drive_valid = chance(random_state, 50);
      2: begin
        if (gap_left > 0) begin
          gap_left--;
          drive_valid = 0;
        end else begin
          drive_valid = 1;
          gap_left = random_range(random_state, 2, 9);
        end
      end
      default: begin
        if (run_left > 0) begin
          run_left--;
          drive_valid = 1;
        end else if (gap_left > 0) begin
          gap_left--;
          drive_valid = 0;
        end else begin
          run_left = random_range(random_state, 1, 8) - 1;
          gap_left = random_range(random_state, 1, 4);
          drive_valid = 1;
        end
      end
    endcase
    recon_in_valid <= drive_valid;
    recon_in_data <= random_data();
  end

endmodule
