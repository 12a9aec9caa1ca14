// entries: list, buffer, tag, temporal layer, complete

// sustained workload: eight pictures, four in each list
function automatic list_set_t workload_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 0, 8'h10, 0, 1);
  add_entry(lists, 0, 1, 8'h11, 1, 1);
  add_entry(lists, 0, 2, 8'h12, 2, 1);
  add_entry(lists, 0, 3, 8'h13, 2, 1);
  add_entry(lists, 1, 4, 8'h14, 0, 1);
  add_entry(lists, 1, 5, 8'h15, 1, 1);
  add_entry(lists, 1, 6, 8'h16, 2, 1);
  add_entry(lists, 1, 7, 8'h17, 3, 1);
  return lists;
endfunction

// edges: buffer 3 is in both lists
function automatic list_set_t edge_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 2, 8'h21, 0, 1);
  add_entry(lists, 0, 3, 8'h22, 1, 1);
  add_entry(lists, 1, 3, 8'h22, 1, 1);
  add_entry(lists, 1, 4, 8'h23, 0, 1);
  return lists;
endfunction

// ties: buffers 5 and 7 hold the same flat picture, buffer 6 stripes
function automatic list_set_t tie_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 5, 8'hF1, 0, 1);
  add_entry(lists, 0, 6, 8'hE2, 1, 1);
  add_entry(lists, 1, 6, 8'hE2, 1, 1);
  add_entry(lists, 1, 7, 8'hF1, 0, 1);
  return lists;
endfunction

// smallest picture: one picture in both lists
function automatic list_set_t narrow_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 8, 8'h31, 0, 1);
  add_entry(lists, 1, 8, 8'h31, 0, 1);
  return lists;
endfunction

// tall picture one pair wide: one picture in L0 alone
function automatic list_set_t tall_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 15, 8'h35, 0, 1);
  return lists;
endfunction

// list switches of a hierarchical GOP, in decoding order
function automatic list_set_t gop_lists(int picture);
  list_set_t lists;
  lists = empty_lists();
  case (picture)
    0: begin
      add_entry(lists, 0, 0, 8'h80, 0, 1);
    end
    1: begin
      add_entry(lists, 0, 0, 8'h80, 0, 1);
      add_entry(lists, 1, 1, 8'h88, 0, 1);
    end
    2: begin
      add_entry(lists, 0, 0, 8'h80, 0, 1);
      add_entry(lists, 0, 2, 8'h84, 1, 1);
      add_entry(lists, 1, 2, 8'h84, 1, 1);
      add_entry(lists, 1, 1, 8'h88, 0, 1);
    end
    3: begin
      add_entry(lists, 0, 3, 8'h82, 2, 1);
      add_entry(lists, 0, 0, 8'h80, 0, 1);
      add_entry(lists, 0, 2, 8'h84, 1, 1);
      add_entry(lists, 1, 2, 8'h84, 1, 1);
      add_entry(lists, 1, 1, 8'h88, 0, 1);
      add_entry(lists, 1, 4, 8'h86, 3, 1);
    end
    4: begin
      // eight pictures, six of them new
      add_entry(lists, 0, 5, 8'h8A, 2, 1);
      add_entry(lists, 0, 6, 8'h8B, 3, 1);
      add_entry(lists, 0, 7, 8'h8D, 3, 1);
      add_entry(lists, 0, 0, 8'h80, 0, 1);
      add_entry(lists, 1, 1, 8'h88, 0, 1);
      add_entry(lists, 1, 8, 8'h8C, 1, 1);
      add_entry(lists, 1, 9, 8'h8E, 2, 1);
      add_entry(lists, 1, 10, 8'h8F, 3, 1);
    end
    5: begin
      add_entry(lists, 0, 11, 8'h90, 0, 1);
      add_entry(lists, 0, 5, 8'h8A, 2, 1);
      add_entry(lists, 1, 8, 8'h8C, 1, 1);
      add_entry(lists, 1, 12, 8'h98, 1, 1);
    end
    6: begin
      // nine distinct pictures: refused
      add_entry(lists, 0, 0, 8'h80, 0, 1);
      add_entry(lists, 0, 1, 8'h88, 0, 1);
      add_entry(lists, 0, 2, 8'h84, 1, 1);
      add_entry(lists, 0, 3, 8'h82, 2, 1);
      add_entry(lists, 0, 4, 8'h86, 3, 1);
      add_entry(lists, 1, 5, 8'h8A, 2, 1);
      add_entry(lists, 1, 6, 8'h8B, 3, 1);
      add_entry(lists, 1, 7, 8'h8D, 3, 1);
      add_entry(lists, 1, 8, 8'h8C, 1, 1);
    end
    7: begin
      add_entry(lists, 0, 13, 8'h94, 2, 1);
      add_entry(lists, 1, 14, 8'h96, 1, 1);
      add_entry(lists, 1, 11, 8'h90, 0, 1);
    end
    8: begin
      // no reference at all
    end
    default: begin
      add_entry(lists, 1, 11, 8'h90, 0, 1);
      add_entry(lists, 1, 12, 8'h98, 1, 1);
    end
  endcase
  return lists;
endfunction

// buffer reuse: buffer 5 first holds tag 0x11, later tag 0x22 while it is
// being reconstructed
function automatic list_set_t reuse_lists(int step);
  list_set_t lists;
  lists = empty_lists();
  case (step)
    0: begin
      add_entry(lists, 0, 5, 8'h11, 1, 1);
      add_entry(lists, 1, 3, 8'h30, 0, 1);
    end
    1: begin
      add_entry(lists, 0, 3, 8'h30, 0, 1);
      add_entry(lists, 1, 7, 8'h70, 0, 1);
    end
    2: begin
      add_entry(lists, 0, 5, 8'h22, 1, 0);
      add_entry(lists, 0, 3, 8'h30, 0, 1);
      add_entry(lists, 1, 7, 8'h70, 0, 1);
    end
    default: begin
      add_entry(lists, 0, 9, 8'h90, 2, 0);
      add_entry(lists, 1, 5, 8'h22, 1, 0);
    end
  endcase
  return lists;
endfunction

// eight pictures whose memory is written but whose row-done messages are late,
// so that only BUF_ROWS releases them, new ones in each phase because a restore
// write of the stored tag cannot lower the count
function automatic list_set_t jump_lists(int phase);
  list_set_t lists;
  int buffers[8] = '{0, 1, 2, 4, 6, 8, 10, 11};
  lists = empty_lists();
  for (int p = 0; p < 8; p++)
    add_entry(lists, p / 4, buffers[p], ((phase == 0) ? 8'hA0 : 8'h10 * phase) + buffers[p], p % 4, 0);
  return lists;
endfunction

// restore race, buffer 9 still being reconstructed and buffer 4 complete
function automatic list_set_t race_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 9, 8'd77, 0, 0);
  add_entry(lists, 1, 4, 8'hC4, 0, 1);
  return lists;
endfunction

function automatic list_set_t backpressure_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 10, 8'h50, 0, 1);
  add_entry(lists, 0, 11, 8'h51, 1, 1);
  add_entry(lists, 1, 12, 8'h52, 0, 1);
  add_entry(lists, 1, 13, 8'h53, 2, 1);
  return lists;
endfunction

// buffer 2 is finished but not marked complete, so only its row count
// releases it
function automatic list_set_t restore_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 1, 8'h41, 0, 1);
  add_entry(lists, 1, 2, 8'h42, 1, 0);
  return lists;
endfunction

function automatic list_set_t single_lists();
  list_set_t lists;
  lists = empty_lists();
  add_entry(lists, 0, 6, 8'h60, 0, 1);
  return lists;
endfunction

// one to eight pictures in a random order, mostly in layers 0 and 1, so that
// replacement often falls to the age order
function automatic list_set_t random_lists();
  list_set_t lists;
  int buffers[16];
  int count;
  lists = empty_lists();
  for (int b = 0; b < 16; b++)
    buffers[b] = b;
  for (int b = 15; b > 0; b--) begin
    int other;
    int kept;
    other = random_range(random_state, 0, b);
    kept = buffers[b];
    buffers[b] = buffers[other];
    buffers[other] = kept;
  end
  count = random_range(random_state, 1, 8);
  for (int p = 0; p < count; p++) begin
    int membership;
    int layer;
    membership = random_range(random_state, 0, 2);
    layer = chance(random_state, 80) ? random_range(random_state, 0, 1) : random_range(random_state, 2, 7);
    if (membership != 1)
      add_entry(lists, 0, buffers[p], 8'h60 + buffers[p], layer, 1);
    if (membership != 0)
      add_entry(lists, 1, buffers[p], 8'h60 + buffers[p], layer, 1);
  end
  return lists;
endfunction
