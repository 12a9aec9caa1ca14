set previous 6_route
source [file join [file dirname [info script]] load.tcl]
set views $::env(BUILD_DIR)/handoff
file mkdir $views

# the kit has one set of extraction rules, so one SPEF serves every corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/divot_tile.spef
write_verilog $views/divot_tile.v
