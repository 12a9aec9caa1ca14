# a stage that sets corners reads each corner's libraries from <CORNER>_LIB_FILES
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(SLOW_LIB_FILES) {
        read_liberty $lib
    }
}
read_db $::env(BUILD_DIR)/$previous.odb
read_sdc $::env(TILE_SDC)

# scan_en stays free in layout, so that shift paths get hold repair too. Its
# setup is not held to the functional period, since functional mode holds it
# at 0 and the shift mode times it at its own 10 ns period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $::env(RC_TCL)
# clock nets are routed on M5, not at the platform's average clock wire
set_wire_rc -clock -layer M5
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(LAYOUT_HOLD_CELLS)
set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
source $::env(FLOW_HOOKS)/design.tcl
