set ::clock_tree_built 1
define_corners {*}$::env(VIEW_CORNERS)
foreach corner $::env(VIEW_CORNERS) {
    foreach lib $::env(VIEW_${corner}_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(VIEW_DATABASE)
foreach sdc $::env(VIEW_SDC) {
    read_sdc $sdc
}
source $::env(ME_RC_TCL)
set views $::env(BUILD_DIR)
set name $::env(VIEW_NAME)

if {$name eq "design"} {
    # abstract, netlist and constraints
    write_abstract_lef -bloat_occupied_layers $views/divot_me.lef
    write_verilog $views/divot_me.v
    write_sdc $views/divot_me.sdc
} else {
    # timing of this corner alone, on extracted wires
    extract_parasitics -for_timing -ext_model_file $::env(ME_RCX_RULES)
    write_timing_model -corner $name -library_name divot_me_$name $views/divot_me_$name.lib
    write_spef $views/divot_me_$name.spef
}
