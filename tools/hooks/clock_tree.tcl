# sourced by the clock tree stage to build the tree

# the builder spends skew on data paths unless -max_skew bounds it
clock_tree_synthesis -max_skew $::env(TILE_CLOCK_SKEW) -max_slew $::env(TILE_CLOCK_SLEW)
