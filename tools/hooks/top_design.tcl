# sourced by every stage of the top once design.tcl has run

# the spine's rows are about an eighth full, so repairs may spend area on
# speed, most of all on the long wires to the tiles
set_opt_config -area_per_period 20

# every port keeps the buffer that placement gives it
set_opt_config -keep_port_buffers 1

# The sign-off timer reads no crosstalk, and the aim's crosstalk terms and
# noise cures had repairs string thousands of small buffers on the wires
# over the tiles. It reads the Liberty tables as they stand, where the aim
# took them 6% faster at this voltage: a routed path that the flow read at
# 626 ps read 697 ps at sign-off, so late data are taken 5% slower.
set_signoff_aim -coupling 1 -share 1.05
set_signoff_parts -noise_cures 0

# The top's repairs stopped 26 to 35 ps short at high fanout paths at normal
# effort; high effort rewrites their logic, and its run time is still short
set_effort high
