# sourced by a routing stage after detailed routing; the top's stage sets
# hold_margin and rcx_rules first, the tile's takes its own settings
if {![info exists hold_margin]} {
    set hold_margin $::env(TILE_HOLD_MARGIN)
}
if {![info exists rcx_rules]} {
    set rcx_rules $::env(RCX_RULES)
}

# timing on extracted wires, repaired and routed again in rounds
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rcx_rules]

# mends the markers that the router left, and reports what remains
puts "router markers left after repair: [finish_route]"
