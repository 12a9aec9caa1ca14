set previous 5_cts
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports

# global route; an overflow stops the stage here, before detailed routing
global_route -verbose -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_tns > $reports/groute_timing_before.rpt
report_wns >> $reports/groute_timing_before.rpt
report_worst_slack -max >> $reports/groute_timing_before.rpt
report_worst_slack -min >> $reports/groute_timing_before.rpt

# repairs on the global routes, which are updated where cells changed
set_dont_use $::env(TILE_GROUTE_DONT_USE)
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $::env(TILE_HOLD_MARGIN)

# port buffers
# an input that still meets logic directly after the repairs gets a buffer at
# its pin, which later repairs keep, so that every input drives one cell
set port_buffers 0
foreach port [all_inputs -no_clocks] {
    set net [get_nets -of_objects $port]
    set logic 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $load]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            set logic 1
        }
    }
    if {!$logic} continue
    set name [string trimright [regsub -all {[\[\]]} [get_name $port] _] _]
    set buffer [insert_buffer -buffer_cell $::env(TILE_PORT_BUFFER) -net $net \
        -buffer_name ${name}_port_buffer -net_name ${name}_port]
    set_dont_touch $buffer
    incr port_buffers
}
puts "port buffers: $port_buffers inputs that met logic"
detailed_placement
check_placement
global_route -end_incremental -verbose -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing

report_tns > $reports/groute_timing.rpt
report_wns >> $reports/groute_timing.rpt
report_worst_slack -max >> $reports/groute_timing.rpt
report_worst_slack -min >> $reports/groute_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/groute_timing.rpt
report_clock_skew -corner slow >> $reports/groute_timing.rpt
report_clock_latency -corner slow >> $reports/groute_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/groute_hold.rpt

write_db $::env(BUILD_DIR)/6_1_groute.odb
write_def $::env(BUILD_DIR)/6_1_groute.def
