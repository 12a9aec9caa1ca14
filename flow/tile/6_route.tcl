set previous 6_1_groute
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports

# detailed routing starts only from a global route that met setup or nearly
# did, since it gains little on a late design and costs the longest step
estimate_parasitics -global_routing
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -$::env(TILE_ROUTE_SETUP_LIMIT)} {
    error [format "setup slack %.1f ps at global route is beyond the %s ps allowed into detailed routing" \
        $setup_slack $::env(TILE_ROUTE_SETUP_LIMIT)]
}

# detailed route, signals from M2 up, pin access on M1
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
source $::env(FLOW_HOOKS)/routed.tcl

# the kit's technology LEF has no antenna rules, so this check finds nothing
# unless the LEF changes
check_antennas -report_file $reports/route_antenna.rpt

# filler in every gap, so that every row is filled for the decks
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $::env(BUILD_DIR)/6_route.odb
write_def $::env(BUILD_DIR)/6_route.def
write_verilog $::env(BUILD_DIR)/6_route.v

# routed timing on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_tns > $reports/route_timing.rpt
report_wns >> $reports/route_timing.rpt
report_worst_slack -max >> $reports/route_timing.rpt
report_worst_slack -min >> $reports/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/route_timing.rpt
report_clock_skew -corner slow >> $reports/route_timing.rpt
report_clock_latency -corner slow >> $reports/route_timing.rpt
report_clock_skew -corner fast >> $reports/route_timing.rpt
report_clock_latency -corner fast >> $reports/route_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/route_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/route_hold_slow.rpt
report_design_area > $reports/route_area.rpt
