set previous 6_1_groute
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports

# the layer ranges of the global route hold here too
set_routing_layers -signal $::env(ME_SIGNAL_LAYERS) -clock $::env(ME_CLOCK_LAYERS)
set layer_nets [through_bus_wires]
set layer_range $::env(ME_THROUGH_LAYERS)
source $::env(FLOW_HOOKS)/net_layers.tcl
set layer_nets [clock_trunk_nets]
set layer_range $::env(ME_TRUNK_LAYERS)
source $::env(FLOW_HOOKS)/net_layers.tcl

# detailed route, signals from M2 to M7, pin access on M1
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set hold_margin $::env(ME_HOLD_MARGIN)
set rcx_rules $::env(ME_RCX_RULES)
source $::env(FLOW_HOOKS)/routed.tcl

# the scan enable's tree, which the routed repairs do not see: its root net
# read 0.327 ns of slew at sign-off, against a limit of 0.32
source $::env(FLOW_HOOKS)/scan_enable_routed.tcl

# the kit's technology LEF has no antenna rules, so this check finds nothing
# unless the LEF changes
check_antennas -report_file $reports/route_antenna.rpt

# filler in every gap of the spine's rows
filler_placement $::env(ME_FILL_CELLS)
global_connect
check_placement

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $::env(BUILD_DIR)/6_route.odb
write_def $::env(BUILD_DIR)/6_route.def
write_verilog $::env(BUILD_DIR)/6_route.v

# routed timing on extracted wires: setup at the slow corner, hold at the
# fast one, and hold at the slow corner beside it
extract_parasitics -for_timing -ext_model_file $::env(ME_RCX_RULES)
set report $reports/route_timing.rpt
set output [open $report w]
puts $output [format "worst slack max %.2f" [worst_slack -max -corner slow]]
puts $output [format "worst slack min %.2f" [worst_slack -min -corner fast]]
puts $output [format "worst slack min at the slow corner %.2f" [worst_slack -min -corner slow]]
close $output
report_tns >> $report
report_port_groups $report A
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -corner slow >> $report
report_clock_skew -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/route_hold_slow.rpt
report_design_area > $reports/route_area.rpt
