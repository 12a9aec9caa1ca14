# sourced by the routing stage after detailed routing

# timing on extracted wires, repaired and routed again in rounds
repair_routed_timing -hold_margin $::env(TILE_HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]

# mends the markers that the router left, and reports what remains
puts "router markers left after repair: [finish_route]"
