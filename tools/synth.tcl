set_thread_count $::env(SYNTH_THREADS)

# libraries: the first sets the time unit, the SRAM comes last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written and store the source's value, so that the
# reference and the layout pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates stay, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize
report_results
report_cell_usage
report_checks -path_count 5

write_netlist $::env(SYNTH_NETLIST)
