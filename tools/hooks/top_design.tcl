# sourced by every stage of the top once design.tcl has run

# the spine's rows are about an eighth full, so repairs may spend area on
# speed, most of all on the long wires to the tiles
set_opt_config -area_per_period 20

# The sign-off timer reads no crosstalk, and the aim's crosstalk terms and
# noise cures had repairs string thousands of small buffers on the wires
# over the tiles.
set_signoff_aim -coupling 1
set_signoff_parts -noise_cures 0
