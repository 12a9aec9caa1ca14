set previous 4_place
source [file join [file dirname [info script]] load.tcl]

# the constraints take the revision's port budgets from DIVOT_REVISION
set revision $::env(DIVOT_REVISION)

estimate_placed

set report $::env(BUILD_DIR)/reports/place_rev$revision.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# the ports and stages whose registers the floorplan places
report_port_groups $report $revision

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack >> $report
source $::env(FLOW_HOOKS)/placed.tcl
