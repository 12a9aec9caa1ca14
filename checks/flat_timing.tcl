set name "flat $::env(CHECK_MODE) $::env(CHECK_CORNER)"

proc stop {reason} {
    global name
    puts "FAIL $name: $reason"
    exit 1
}

foreach variable {CHECK_LIB_FILES CHECK_TOP CHECK_TOP_NETLIST CHECK_TOP_SPEF CHECK_BLOCK CHECK_BLOCK_NETLIST
                  CHECK_BLOCK_SPEF CHECK_SDC} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        stop "$variable is not set"
    }
}

# a session that stops early must not leave the last run's arrivals behind
if {[info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne ""} {
    file delete $::env(CHECK_ARRIVALS)
}

foreach file [concat $::env(CHECK_LIB_FILES) $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF) \
                  $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF) $::env(CHECK_SDC)] {
    if {![file isfile $file]} {
        stop "missing input $file"
    }
}

# both levels' netlists, linked flat
suppress_msg 1212
foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(CHECK_BLOCK_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design $::env(CHECK_TOP)

set blocks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(CHECK_BLOCK)} {
        lappend blocks [get_full_name $cell]
    }
}
if {[llength $blocks] == 0} {
    stop "$::env(CHECK_TOP) holds no $::env(CHECK_BLOCK)"
}
puts "FIGURE flat_blocks_$::env(CHECK_MODE)_$::env(CHECK_CORNER) [llength $blocks]"

# the top's parasitics, then each copy of the block's own under its instance
proc read_parasitics {file args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    if {$divider eq ""} {
        stop "$file has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    read_spef {*}$args $file
    sta::set_path_divider /
}
read_parasitics $::env(CHECK_TOP_SPEF)
foreach block $blocks {
    read_parasitics $::env(CHECK_BLOCK_SPEF) -path $block
}

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Every loaded net must have its wires. The extraction leaves out nets that
# reach no load (an adder's unused carry or sum, an input port that nothing
# reads), so a driver without parasitics counts only where its net, followed
# across the tile boundary, has a load. A driver that cannot be found counts.
proc loaded {driver} {
    set pin [sta::find_pin $driver]
    if {$pin eq "" || $pin eq "NULL"} {
        return 1
    }
    set pins [$pin connected_pin_iterator]
    set found 0
    while {!$found && [$pins has_next]} {
        set found [[$pins next] is_load]
    }
    $pins finish
    return $found
}

sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    stop "cannot read the parasitic annotation report"
}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} continue
    if {[loaded $driver]} {
        lappend missing $driver
    } else {
        incr unloaded
    }
}
puts "FIGURE flat_unannotated_nets_$::env(CHECK_MODE)_$::env(CHECK_CORNER) [llength $missing]"
puts "FIGURE flat_unloaded_nets_$::env(CHECK_MODE)_$::env(CHECK_CORNER) $unloaded"
foreach driver [lrange $missing 0 9] {
    puts "without parasitics: $driver"
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach {figure value} [list setup_slack_ps $setup hold_slack_ps $hold setup_tns_ps $setup_total hold_tns_ps $hold_total] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        stop "$figure reads $value, so nothing was timed"
    }
    puts [format "FIGURE flat_%s_%s_%s %.1f" $figure $::env(CHECK_MODE) $::env(CHECK_CORNER) $value]
}

# worst endpoint of each check, for the verdict
proc worst_endpoint {delay} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "no path"
    }
    return [get_full_name [get_property [lindex $paths 0] endpoint]]
}

report_checks -path_delay max -group_path_count 5 -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(CHECK_REPORT)

# arrival of the clock at every register and SRAM, for the tree check
if {[info exists ::env(CHECK_ARRIVALS)] && $::env(CHECK_ARRIVALS) ne ""} {
    set arrivals [open $::env(CHECK_ARRIVALS).tmp w]
    puts $arrivals "pin\tclock\tarrival_ps"
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            puts $arrivals "[get_full_name $pin]\t-\t-"
            continue
        }
        puts $arrivals [format "%s\t%s\t%.2f" [get_full_name $pin] [get_full_name $clocks] \
            [get_property $pin arrival_max_rise]]
    }
    close $arrivals
    file rename -force $::env(CHECK_ARRIVALS).tmp $::env(CHECK_ARRIVALS)
}

set problems {}
if {[llength $missing] > 0} {
    lappend problems "[llength $missing] loaded nets without parasitics"
}
if {$setup < 0} {
    lappend problems [format "setup slack %.1f ps at %s" $setup [worst_endpoint max]]
}
if {$hold < 0} {
    lappend problems [format "hold slack %.1f ps at %s" $hold [worst_endpoint min]]
}
foreach problem $problems {
    puts "FAIL $name: $problem"
}
if {[llength $problems]} {
    exit 1
}
puts "PASS $name"
