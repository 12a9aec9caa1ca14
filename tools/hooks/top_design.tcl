# sourced by every stage of the top once design.tcl has run

# the spine's rows are about an eighth full, so repairs may spend area on
# speed, most of all on the long wires to the tiles
set_opt_config -area_per_period 20
