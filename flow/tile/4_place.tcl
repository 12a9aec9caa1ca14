set previous 3_gplace
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# timing-driven placement from the places that ordered the chains
global_placement -incremental -timing_driven -density $::env(TILE_PLACE_DENSITY)
estimate_parasitics -placement

# slew, load and fan-out, which also gives scan_en its buffer tree
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# area and the share of each threshold flavour among the standard cells
report_design_area > $reports/place_area.rpt
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
set area_report [open $reports/place_area.rpt a]
dict for {flavour count} $flavours {
    puts $area_report [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $area_report

# slow-corner timing of the placement, clocks still ideal
report_tns > $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_worst_slack -max >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt

# worst setup paths, one line each: slack, cells on the path, start and end
set summary [open $reports/place_paths.tsv w]
puts $summary "slack_ps\tcells\tstartpoint\tendpoint"
foreach end [find_timing_paths -path_delay max -group_path_count 40 -sort_by_slack] {
    set cells {}
    foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    puts $summary [format "%.1f\t%d\t%s\t%s" [sta::time_sta_ui [$end slack]] [llength $cells] \
        [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
}
close $summary
source $::env(FLOW_HOOKS)/placed.tcl

write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def

# outline, pins and blockages for the top's floorplan until the routed tile exists
write_abstract_lef $::env(BUILD_DIR)/divot_tile.lef
