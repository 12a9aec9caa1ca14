module wc_slot_map (
  input  wire          clk,
  input  wire          rst,

  input  wire          creg_valid,
  input  wire          creg_write,
  input  wire [11:2]   creg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]   creg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0]   creg_rdata,

  output wire          list_error,
  output wire          commit_pending,
  output wire          commit_ready,

  input  wire          switch_start,
  output reg           switch_done,

  input  wire          update_valid,
  input  wire [3:0]    update_buffer,
  input  wire [7:0]    update_tag,
  input  wire          restore_valid,
  input  wire [3:0]    restore_buffer,
  input  wire [7:0]    restore_tag,

  output wire [7:0]    tile_searching,
  output wire [31:0]   tile_buffer,
  output wire [63:0]   tile_tag,
  output wire [7:0]    tile_complete,
  output wire [7:0]    tile_in_l0,
  output wire [7:0]    tile_in_l1,
  output wire [31:0]   tile_ref_l0,
  output wire [31:0]   tile_ref_l1
);

  localparam SWITCH_IDLE   = 2'd0;
  localparam SWITCH_MATCH  = 2'd1;
  localparam SWITCH_ASSIGN = 2'd2;
  localparam SWITCH_APPLY  = 2'd3;

  // shadow lists
  reg  [3:0]  len0;
  reg  [3:0]  len1;
  reg  [3:0]  l0_buffer   [0:7];
  reg  [7:0]  l0_tag      [0:7];
  reg  [2:0]  l0_layer    [0:7];
  reg         l0_complete [0:7];
  reg  [3:0]  l1_buffer   [0:7];
  reg  [7:0]  l1_tag      [0:7];
  reg  [2:0]  l1_layer    [0:7];
  reg         l1_complete [0:7];

  // distinct pictures of the committed lists
  reg  [7:0]  dist_valid;
  reg  [3:0]  dist_buffer   [0:7];
  reg  [7:0]  dist_tag      [0:7];
  reg  [2:0]  dist_layer    [0:7];
  reg  [7:0]  dist_complete;
  reg  [7:0]  dist_in_l0;
  reg  [7:0]  dist_in_l1;
  reg  [2:0]  dist_ref_l0   [0:7];
  reg  [2:0]  dist_ref_l1   [0:7];
  reg  [3:0]  dist_count;

  reg         commit_bit;
  reg         checking;
  reg         check_ok;
  reg         check_error;
  reg  [3:0]  check_index;
  reg         error_bit;

  // active set, by tile
  reg  [7:0]  valid;
  reg  [3:0]  buffer   [0:7];
  reg  [7:0]  tag      [0:7];
  reg  [2:0]  layer    [0:7];
  reg  [7:0]  complete;
  reg  [7:0]  in_l0;
  reg  [7:0]  in_l1;
  reg  [2:0]  ref_l0   [0:7];
  reg  [2:0]  ref_l1   [0:7];
  reg  [7:0]  older    [0:7];

  reg  [1:0]  switch_state;
  reg  [2:0]  assign_index;
  reg  [7:0]  taken;
  reg  [7:0]  placed;
  reg  [7:0]  fresh;
  reg  [2:0]  tile_dist [0:7];

  wire        write = creg_valid & creg_write;
  wire        lists_open = ~commit_bit & ~checking;
  wire [3:0]  len0_in = (creg_wdata[3:0] > 4'd8) ? 4'd8 : creg_wdata[3:0];
  wire [3:0]  len1_in = (creg_wdata[11:8] > 4'd8) ? 4'd8 : creg_wdata[11:8];
  wire        commit_write = write & (creg_addr == 10'h004) & creg_wdata[0];

  assign commit_pending = commit_bit;
  assign commit_ready = commit_bit & check_ok & ~checking;
  assign list_error = error_bit;

  // shadow list writes, ignored from COMMIT until the switch
  always @(posedge clk) begin : p_shadow
    integer i;
    if (rst) begin
      len0 <= 4'd0;
      len1 <= 4'd0;
      for (i = 0; i < 8; i = i + 1) begin
        l0_buffer[i] <= 4'd0;
        l0_tag[i] <= 8'd0;
        l0_layer[i] <= 3'd0;
        l0_complete[i] <= 1'b0;
        l1_buffer[i] <= 4'd0;
        l1_tag[i] <= 8'd0;
        l1_layer[i] <= 3'd0;
        l1_complete[i] <= 1'b0;
      end
    end else if (write & lists_open) begin
      if (creg_addr == 10'h005) begin
        len0 <= len0_in;
        len1 <= len1_in;
      end
      if (creg_addr[11:6] == 6'b000001) begin
        if (~creg_addr[5]) begin
          l0_buffer[creg_addr[4:2]] <= creg_wdata[3:0];
          l0_tag[creg_addr[4:2]] <= creg_wdata[15:8];
          l0_layer[creg_addr[4:2]] <= creg_wdata[18:16];
          l0_complete[creg_addr[4:2]] <= creg_wdata[24];
        end else begin
          l1_buffer[creg_addr[4:2]] <= creg_wdata[3:0];
          l1_tag[creg_addr[4:2]] <= creg_wdata[15:8];
          l1_layer[creg_addr[4:2]] <= creg_wdata[18:16];
          l1_complete[creg_addr[4:2]] <= creg_wdata[24];
        end
      end
    end
  end

  // commit check: one list entry a cycle, L0 first
  wire        check_list = check_index[3];
  wire [2:0]  check_entry = check_index[2:0];
  wire [3:0]  entry_buffer = check_list ? l1_buffer[check_entry] : l0_buffer[check_entry];
  wire [7:0]  entry_tag = check_list ? l1_tag[check_entry] : l0_tag[check_entry];
  wire [2:0]  entry_layer = check_list ? l1_layer[check_entry] : l0_layer[check_entry];
  wire        entry_complete = check_list ? l1_complete[check_entry] : l0_complete[check_entry];
  wire        entry_used = check_list ? ({1'b0, check_entry} < len1) : ({1'b0, check_entry} < len0);

  reg  [7:0]  entry_match;
  reg  [2:0]  match_index;
  always @(*) begin : p_match
    integer d;
    match_index = 3'd0;
    for (d = 0; d < 8; d = d + 1) begin
      entry_match[d] = dist_valid[d] & (dist_buffer[d] == entry_buffer) & (dist_tag[d] == entry_tag);
    end
    for (d = 7; d >= 0; d = d - 1) begin
      if (entry_match[d]) begin
        match_index = d[2:0];
      end
    end
  end

  wire        entry_hit = |entry_match;
  wire [2:0]  new_index = dist_count[2:0];

  always @(posedge clk) begin : p_check
    integer d;
    if (rst) begin
      commit_bit <= 1'b0;
      checking <= 1'b0;
      check_ok <= 1'b0;
      check_error <= 1'b0;
      check_index <= 4'd0;
      error_bit <= 1'b0;
      dist_count <= 4'd0;
      dist_valid <= 8'd0;
      dist_complete <= 8'd0;
      dist_in_l0 <= 8'd0;
      dist_in_l1 <= 8'd0;
      for (d = 0; d < 8; d = d + 1) begin
        dist_buffer[d] <= 4'd0;
        dist_tag[d] <= 8'd0;
        dist_layer[d] <= 3'd0;
        dist_ref_l0[d] <= 3'd0;
        dist_ref_l1[d] <= 3'd0;
      end
    end else if (commit_write & lists_open) begin
      commit_bit <= 1'b1;
      checking <= 1'b1;
      check_ok <= 1'b0;
      check_error <= 1'b0;
      check_index <= 4'd0;
      dist_count <= 4'd0;
      dist_valid <= 8'd0;
      dist_complete <= 8'd0;
      dist_in_l0 <= 8'd0;
      dist_in_l1 <= 8'd0;
    end else if (checking) begin
      if (entry_used) begin
        if (entry_hit) begin
          dist_complete[match_index] <= dist_complete[match_index] | entry_complete;
          if (~check_list & ~dist_in_l0[match_index]) begin
            dist_in_l0[match_index] <= 1'b1;
            dist_ref_l0[match_index] <= check_entry;
          end
          if (check_list & ~dist_in_l1[match_index]) begin
            dist_in_l1[match_index] <= 1'b1;
            dist_ref_l1[match_index] <= check_entry;
          end
        end else if (dist_count == 4'd8) begin
          check_error <= 1'b1;
        end else begin
          dist_valid[new_index] <= 1'b1;
          dist_buffer[new_index] <= entry_buffer;
          dist_tag[new_index] <= entry_tag;
          dist_layer[new_index] <= entry_layer;
          dist_complete[new_index] <= entry_complete;
          dist_in_l0[new_index] <= ~check_list;
          dist_in_l1[new_index] <= check_list;
          dist_ref_l0[new_index] <= check_entry;
          dist_ref_l1[new_index] <= check_entry;
          dist_count <= dist_count + 4'd1;
        end
      end
      check_index <= check_index + 4'd1;
      if (check_index == 4'd15) begin
        checking <= 1'b0;
        // more than eight pictures: refuse the commit and keep the active set
        if (check_error | (entry_used & ~entry_hit & (dist_count == 4'd8))) begin
          commit_bit <= 1'b0;
          error_bit <= 1'b1;
        end else begin
          check_ok <= 1'b1;
          error_bit <= 1'b0;
        end
      end
    end else if ((switch_state == SWITCH_APPLY) & (assign_index == 3'd7)) begin
      commit_bit <= 1'b0;
      check_ok <= 1'b0;
    end
  end

  // replacement choice: an empty tile first (lowest), else the highest temporal layer, then
  // the earliest switch, then the lowest tile. Tiles filled in one switch are equally old.
  reg  [7:0]  candidate;
  reg  [7:0]  empty;
  reg  [7:0]  beats_all;
  reg  [2:0]  victim;
  reg         beats;
  always @(*) begin : p_victim
    integer t;
    integer u;
    victim = 3'd0;
    candidate = ~taken;
    empty = ~taken & ~valid;
    for (t = 0; t < 8; t = t + 1) begin
      beats_all[t] = candidate[t];
      for (u = 0; u < 8; u = u + 1) begin
        beats = (layer[t] > layer[u]) | ((layer[t] == layer[u]) & (older[t][u] | (~older[u][t] & (t < u))));
        if ((u != t) & candidate[u] & ~beats) begin
          beats_all[t] = 1'b0;
        end
      end
    end
    if (|empty) begin
      for (t = 7; t >= 0; t = t - 1) begin
        if (empty[t]) begin
          victim = t[2:0];
        end
      end
    end else begin
      for (t = 7; t >= 0; t = t - 1) begin
        if (beats_all[t]) begin
          victim = t[2:0];
        end
      end
    end
  end

  // the switch steps through the distinct pictures three times: residents that keep their
  // tile, then a tile for each new picture, then the new active set
  wire [2:0]  step_dist = assign_index;
  wire        step_valid = dist_valid[step_dist];
  wire [3:0]  step_buffer = dist_buffer[step_dist];
  wire [7:0]  step_tag = dist_tag[step_dist];
  wire        assign_now = (switch_state == SWITCH_ASSIGN) & step_valid & ~placed[step_dist];

  reg  [7:0]  resident;
  always @(*) begin : p_resident
    integer t;
    for (t = 0; t < 8; t = t + 1) begin
      resident[t] = step_valid & valid[t] & (buffer[t] == step_buffer) & (tag[t] == step_tag);
    end
  end

  always @(posedge clk) begin : p_switch
    integer t;
    if (rst) begin
      switch_state <= SWITCH_IDLE;
      assign_index <= 3'd0;
      taken <= 8'd0;
      placed <= 8'd0;
      fresh <= 8'd0;
      switch_done <= 1'b0;
      for (t = 0; t < 8; t = t + 1) begin
        tile_dist[t] <= 3'd0;
      end
    end else begin
      switch_done <= 1'b0;
      case (switch_state)
        SWITCH_IDLE: begin
          taken <= 8'd0;
          placed <= 8'd0;
          fresh <= 8'd0;
          assign_index <= 3'd0;
          if (switch_start & commit_ready) begin
            switch_state <= SWITCH_MATCH;
          end
        end
        SWITCH_MATCH: begin
          for (t = 0; t < 8; t = t + 1) begin
            if (resident[t]) begin
              taken[t] <= 1'b1;
              tile_dist[t] <= step_dist;
            end
          end
          if (|resident) begin
            placed[step_dist] <= 1'b1;
          end
          assign_index <= assign_index + 3'd1;
          if (assign_index == 3'd7) begin
            switch_state <= SWITCH_ASSIGN;
          end
        end
        SWITCH_ASSIGN: begin
          if (assign_now) begin
            taken[victim] <= 1'b1;
            fresh[victim] <= 1'b1;
            tile_dist[victim] <= step_dist;
          end
          assign_index <= assign_index + 3'd1;
          if (assign_index == 3'd7) begin
            switch_state <= SWITCH_APPLY;
          end
        end
        default: begin
          assign_index <= assign_index + 3'd1;
          if (assign_index == 3'd7) begin
            switch_done <= 1'b1;
            switch_state <= SWITCH_IDLE;
          end
        end
      endcase
    end
  end

  // active set; a resident that no list names is dropped when its buffer reports another tag
  always @(posedge clk) begin : p_active
    integer t;
    integer u;
    if (rst) begin
      valid <= 8'd0;
      complete <= 8'd0;
      in_l0 <= 8'd0;
      in_l1 <= 8'd0;
      for (t = 0; t < 8; t = t + 1) begin
        buffer[t] <= 4'd0;
        tag[t] <= 8'd0;
        layer[t] <= 3'd0;
        ref_l0[t] <= 3'd0;
        ref_l1[t] <= 3'd0;
        older[t] <= 8'd0;
      end
    end else begin
      for (t = 0; t < 8; t = t + 1) begin
        if (update_valid & valid[t] & ~in_l0[t] & ~in_l1[t] & (buffer[t] == update_buffer) & (tag[t] != update_tag)) begin
          valid[t] <= 1'b0;
        end
        if (restore_valid & valid[t] & ~in_l0[t] & ~in_l1[t] & (buffer[t] == restore_buffer) & (tag[t] != restore_tag)) begin
          valid[t] <= 1'b0;
        end
      end
      if (assign_now) begin
        for (u = 0; u < 8; u = u + 1) begin
          older[victim][u] <= 1'b0;
          if ((u[2:0] != victim) & ~fresh[u]) begin
            older[u][victim] <= 1'b1;
          end
        end
      end
      if (switch_state == SWITCH_APPLY) begin
        for (t = 0; t < 8; t = t + 1) begin
          if (taken[t] & (tile_dist[t] == step_dist)) begin
            valid[t] <= 1'b1;
            buffer[t] <= step_buffer;
            tag[t] <= step_tag;
            layer[t] <= dist_layer[step_dist];
            complete[t] <= dist_complete[step_dist];
            in_l0[t] <= dist_in_l0[step_dist];
            in_l1[t] <= dist_in_l1[step_dist];
            ref_l0[t] <= dist_ref_l0[step_dist];
            ref_l1[t] <= dist_ref_l1[step_dist];
          end
          if (~taken[t] & (step_dist == 3'd0)) begin
            complete[t] <= 1'b0;
            in_l0[t] <= 1'b0;
            in_l1[t] <= 1'b0;
          end
        end
      end
    end
  end

  // register reads
  reg  [31:0] read_value;
  always @(*) begin
    read_value = 32'd0;
    if (creg_addr == 10'h004) begin
      read_value = {31'd0, commit_bit};
    end
    if (creg_addr == 10'h005) begin
      read_value = {20'd0, len1, 4'd0, len0};
    end
    if (creg_addr[11:6] == 6'b000001) begin
      if (~creg_addr[5]) begin
        read_value = {7'd0, l0_complete[creg_addr[4:2]], 5'd0, l0_layer[creg_addr[4:2]], l0_tag[creg_addr[4:2]], 4'd0, l0_buffer[creg_addr[4:2]]};
      end else begin
        read_value = {7'd0, l1_complete[creg_addr[4:2]], 5'd0, l1_layer[creg_addr[4:2]], l1_tag[creg_addr[4:2]], 4'd0, l1_buffer[creg_addr[4:2]]};
      end
    end
    if (creg_addr == 10'h040) begin
      read_value = {buffer[7], buffer[6], buffer[5], buffer[4], buffer[3], buffer[2], buffer[1], buffer[0]};
    end
    if (creg_addr == 10'h041) begin
      read_value = {24'd0, valid};
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      creg_rdata <= 32'd0;
    end else if (creg_valid & ~creg_write) begin
      creg_rdata <= read_value;
    end else begin
      creg_rdata <= 32'd0;
    end
  end

  // outputs by tile
  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_tile
      assign tile_buffer[4*g+3:4*g] = buffer[g];
      assign tile_tag[8*g+7:8*g] = tag[g];
      assign tile_ref_l0[4*g+3:4*g] = {1'b0, ref_l0[g]};
      assign tile_ref_l1[4*g+3:4*g] = {1'b0, ref_l1[g]};
    end
  endgenerate

  assign tile_searching = valid & (in_l0 | in_l1);
  assign tile_complete = complete;
  assign tile_in_l0 = in_l0;
  assign tile_in_l1 = in_l1;

endmodule
