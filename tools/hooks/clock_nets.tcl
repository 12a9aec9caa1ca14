# sourced by a clock tree stage that builds trees below nets of its own
# choosing; the stage sets tree_nets, tree_skew and tree_slew first

# the builder spends skew on data paths unless -max_skew bounds it
clock_tree_synthesis -clk_nets $tree_nets -max_skew $tree_skew -max_slew $tree_slew
