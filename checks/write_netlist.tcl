foreach lef $::env(CHECK_LEF_FILES) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# fill, decap and taps have no pins and no model
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[$cell getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
