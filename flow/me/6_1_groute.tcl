set previous 5_cts
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports

# the router keeps a quarter of every layer in reserve
set_routing_layers -signal $::env(ME_SIGNAL_LAYERS) -clock $::env(ME_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ME_SIGNAL_LAYERS) 0.25

# the through-bus repeaters' nets stay on the upper layers
set layer_nets [through_bus_wires]
set layer_range $::env(ME_THROUGH_LAYERS)
source $::env(FLOW_HOOKS)/net_layers.tcl

# so does the clock trunk to the tiles
set layer_nets [clock_trunk_nets]
set layer_range $::env(ME_TRUNK_LAYERS)
source $::env(FLOW_HOOKS)/net_layers.tcl

set congestion_file $reports/congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file
estimate_parasitics -global_routing
set output [open $reports/groute_timing.rpt w]
foreach corner {slow fast} {
    puts $output [format "before repair, %s corner: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $output

# Repairs on the global routes, setup first and then hold, as after the
# tree. No design repair runs here, because one took the worst setup slack
# from -451 to -881 ps with 4,800 buffers on nets over the tiles.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::env(ME_HOLD_MARGIN)
detailed_placement
check_placement
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file

# overflow, summed over the gcell edges of the router's congestion report
set overflow 0
set crowded 0
if {[file exists $congestion_file]} {
    set input [open $congestion_file]
    foreach line [split [read $input] \n] {
        if {[regexp {congestion:(\d+)} $line -> excess]} {
            incr overflow $excess
            incr crowded
        }
    }
    close $input
}

# busiest cut: the horizontal wires that cross each vertical line through the
# spine, against the tracks of the spine band
# The lines are the gcell boundaries. A guide that only reaches a pin stays
# within one gcell and crosses none, so a cut through a column of dense cells
# counts their wires, not their pin patches.
set band_low [expr {int(round(([floorplan_value spine_low] + [floorplan_value spine_gap]) * $dbu))}]
set band_high [expr {int(round(([floorplan_value spine_high] - [floorplan_value spine_gap]) * $dbu))}]
set layers {M2 M4 M6}
foreach name $layers {
    set tracks($name) 0
    foreach y [[$block findTrackGrid [[$db getTech] findLayer $name]] getGridY] {
        if {$y >= $band_low && $y <= $band_high} {
            incr tracks($name)
        }
    }
}
set lines [[$block getGCellGrid] getGridX]
foreach name $layers {
    foreach x $lines {
        set crossing($name,$x) 0
    }
}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        set box [$guide getBox]
        if {$name ni $layers || [$box yMax] < $band_low || [$box yMin] > $band_high} continue
        set i [lsearch -integer -sorted -bisect $lines [$box xMin]]
        while {[incr i] < [llength $lines] && [lindex $lines $i] < [$box xMax]} {
            incr crossing($name,[lindex $lines $i])
        }
    }
}
set busiest [lindex $lines 1]
foreach x $lines {
    if {$crossing(M4,$x) + $crossing(M6,$x) > $crossing(M4,$busiest) + $crossing(M6,$busiest)} {
        set busiest $x
    }
}

set report [open $reports/busiest_cut.rpt w]
puts $report "overflow $overflow wires on $crowded gcell edges"
puts $report [format "busiest cut of the spine at x = %.1f um" [expr {double($busiest) / $dbu}]]
puts $report [format "%-6s %8s %8s %8s" layer wires tracks use]
foreach name $layers {
    puts $report [format "%-6s %8d %8d %7.1f%%" $name $crossing($name,$busiest) $tracks($name) \
        [expr {100.0 * $crossing($name,$busiest) / $tracks($name)}]]
}
set wires [expr {$crossing(M4,$busiest) + $crossing(M6,$busiest)}]
set usable [expr {0.75 * ($tracks(M4) + $tracks(M6))}]
puts $report [format "M4 and M6: %d wires, %.1f%% of the %.0f tracks left after the reserve" \
    $wires [expr {100.0 * $wires / $usable}] $usable]
puts $report "\nM4 and M6 wires across the spine, about every 25 um"
set next [expr {25 * $dbu}]
foreach x $lines {
    if {$x < $next} continue
    set wires [expr {$crossing(M4,$x) + $crossing(M6,$x)}]
    puts $report [format "x = %5.1f um %6d %6.1f%%" [expr {double($x) / $dbu}] $wires [expr {100.0 * $wires / $usable}]]
    incr next [expr {25 * $dbu}]
}
close $report

# timing on the global routes, whose layers the placement estimate does not know
estimate_parasitics -global_routing
set report $reports/groute_timing.rpt
set output [open $report a]
foreach corner {slow fast} {
    puts $output [format "after repair, %s corner: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $output
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_port_groups $report [expr {[info exists ::env(DIVOT_REVISION)] ? $::env(DIVOT_REVISION) : "A"}]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/groute_hold.rpt

write_db $::env(BUILD_DIR)/6_1_groute.odb
write_def $::env(BUILD_DIR)/6_1_groute.def
