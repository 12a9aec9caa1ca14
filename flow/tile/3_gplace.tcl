set previous 2_scan
source [file join [file dirname [info script]] load.tcl]

# a first placement, without timing, only to order the scan chains by place
global_placement -density $::env(TILE_PLACE_DENSITY)
source [file join [file dirname [info script]] scan_chains.tcl]

write_db $::env(BUILD_DIR)/3_gplace.odb
write_def $::env(BUILD_DIR)/3_gplace.def
