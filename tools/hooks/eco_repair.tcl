# sourced by the rev B ECO after its edits: setup and hold repair that keeps
# the logic; cells on late paths may move nearer their loads, but the clock
# tree's cells are locked, and the last gasp, which may change the tree, is
# left out
repair_timing -setup -skip_remap -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
