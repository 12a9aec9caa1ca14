set previous 6_route
set ::env(TILE_SDC) $::env(VIEW_SDC)
set corners [list $::env(VIEW_CORNER)]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set views $::env(BUILD_DIR)/views
file mkdir $views

# timing of this corner alone, on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_timing_model -corner $::env(VIEW_CORNER) -library_name divot_tile_$::env(VIEW_NAME) \
    $views/divot_tile_$::env(VIEW_NAME).lib

# the abstract is written once, with the slow view
if {$::env(VIEW_CORNER) eq "slow"} {
    source [file join [file dirname [info script]] abstract.tcl]
}
