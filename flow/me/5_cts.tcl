set previous 4_place
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

set_routing_layers -signal $::env(ME_SIGNAL_LAYERS) -clock $::env(ME_CLOCK_LAYERS)

# the tree's SLVT buffers are free for this stage until the repairs
set clock_cells [lsort -unique [concat $::env(ME_CLOCK_ROOT_BUFFER) $::env(ME_CLOCK_TRUNK_BUFFER) \
    $::env(ME_CLOCK_DELAY_BUFFER) $::env(ME_CLOCK_BUFFERS)]]
unset_dont_use $clock_cells
set spine_middle [expr {([floorplan_value spine_low] + [floorplan_value spine_high]) / 2}]

# the tiles' clock pins and the core clock's net, by query
set tile_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        lappend tile_pins [$inst findITerm [get_property $pin lib_pin_name]]
    }
}
set clock_net [[lindex $tile_pins 0] getNet]
foreach pin $tile_pins {
    if {[$pin getNet] ne $clock_net} {
        error "the tiles' clock pins lie on more than one net"
    }
}
if {[llength $tile_pins] != 8} {
    error "[llength $tile_pins] tile clock pins, not 8"
}

# A buffer of the clock tree: placed centred on x y (um), fed from a net,
# driving a new net of the given name, and left alone by later steps.
proc clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    # a net may not share its buffer's name in a Verilog netlist
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $input
        } elseif {[$pin isOutputSignal]} {
            $pin connect $output
        }
    }
    $inst setLocation [expr {int(round($x * $dbu)) - [$cell getWidth] / 2}] \
        [expr {int(round($y * $dbu)) - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    return $output
}

proc pin_x {pin} {
    set box [$pin getBBox]
    return [expr {double([$box xMin] + [$box xMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# root in the middle of the spine, over the tiles' clock pins; the port's
# wire comes up the middle channel of the south row
set columns [lsort -real -unique [lmap pin $tile_pins {format %.3f [pin_x $pin]}]]
if {[llength $columns] != 4} {
    error "the tiles' clock pins stand in [llength $columns] columns, not 4"
}
set root_x [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set root [insert_buffer -buffer_cell $::env(ME_CLOCK_ROOT_BUFFER) -net [$clock_net getName] \
    -location [list $root_x $spine_middle] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root
set root [$block findInst [get_full_name $root]]
foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
        set port_net [$pin getNet]
    } elseif {[$pin isOutputSignal]} {
        set clock_net [$pin getNet]
    }
}

# trunk to the tiles
# An H-tree on M6 and M7: the root's net feeds the trunk's first buffer,
# which drives a repeater half way to each pair of columns, the pair's
# buffer, and one buffer per column on the spine's middle line. That buffer
# drives the north and the south tile's pin, so every pin sits at the same
# wire length from the root.
foreach pin $tile_pins {
    $pin disconnect
}
set trunk_buffer $::env(ME_CLOCK_TRUNK_BUFFER)
set trunk [clock_buffer clock_trunk $trunk_buffer $root_x $spine_middle $clock_net]
set trunk_nets [list $trunk]
foreach side {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
    set pair_x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set half [clock_buffer clock_trunk_$side $trunk_buffer [expr {($root_x + $pair_x) / 2}] $spine_middle $trunk]
    set branch [clock_buffer clock_pair_$side $trunk_buffer $pair_x $spine_middle $half]
    lappend trunk_nets $half $branch
    foreach column $pair {
        set name clock_column_[lsearch $columns $column]
        set leaf [clock_buffer $name $trunk_buffer $column $spine_middle $branch]
        lappend trunk_nets $leaf
        foreach pin $tile_pins {
            if {abs([pin_x $pin] - $column) < 0.01} {
                $pin connect $leaf
            }
        }
    }
}
set layer_nets [lmap net $trunk_nets {$net getName}]
set layer_range $::env(ME_TRUNK_LAYERS)
source $::env(FLOW_HOOKS)/net_layers.tcl

# spine taps: the spine's registers hang on one buffer beside the root and
# its clock gates on another, and the builder makes the trees below them.
# As leaves of the registers' tree the gated registers would come a gate
# and a subtree later than the rest, and the builder does not balance
# across the nets that it is given.
set tap [clock_buffer clock_spine $::env(ME_CLOCK_TRUNK_BUFFER) $root_x $spine_middle $clock_net]
set gates [clock_buffer clock_gates $::env(ME_CLOCK_TRUNK_BUFFER) $root_x $spine_middle $clock_net]
foreach pin [$clock_net getITerms] {
    if {![$pin isInputSignal] || [[$pin getInst] getName] in {clock_trunk clock_spine clock_gates}} continue
    $pin disconnect
    if {[get_property [get_cells [[$pin getInst] getName]] is_clock_gate]} {
        $pin connect $gates
    } else {
        $pin connect $tap
    }
}

# the builder works below the tap, below every clock gate, and on the other
# clocks' own nets
set tree_nets [list [$tap getName] [$gates getName]]
foreach cell [get_cells -hierarchical * -filter "is_clock_gate"] {
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {$net ne $port_net} {
            lappend tree_nets [$net getName]
        }
    }
}
set tree_skew $::env(ME_CLOCK_SKEW)
set tree_slew $::env(ME_CLOCK_SLEW)
set_cts_config -buf_list $::env(ME_CLOCK_BUFFERS)
source $::env(FLOW_HOOKS)/clock_nets.tcl

detailed_placement
estimate_parasitics -placement

# tile insertion
# The tile's slow view gives the delay from its clock pin to its registers
# (min and max clock tree path, by the pin's slew); the mean of the two at
# the slew that the trunk gives is taken. A view without them gets the
# budget.
proc tile_insertion {pin} {
    set input [open $::env(ME_TILE_LIB)]
    set text [read $input]
    close $input
    set paths {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"} $kind]
        if {![regexp $pattern $text -> template values]} {
            return {}
        }
        set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\s*\("([^"]*)"} $template]
        regexp $pattern $text -> slews
        set slew [get_property [get_pins $pin] slew_max_rise]
        set slews [split $slews ,]
        set values [split $values ,]
        set index 0
        while {$index < [llength $slews] - 2 && [lindex $slews [expr {$index + 1}]] < $slew} {
            incr index
        }
        set low [lindex $slews $index]
        set high [lindex $slews [expr {$index + 1}]]
        set share [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
        lappend paths [expr {[lindex $values $index] + $share * ([lindex $values [expr {$index + 1}]] - [lindex $values $index])}]
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2}]
}

# The head (trunk, spine tap or gate tap) that each register's clock comes
# through, found by walking back through buffers and clock gates.
set heads {clock_trunk clock_spine clock_gates}
proc clock_head {inst} {
    global heads
    set block [ord::get_db_block]
    while 1 {
        set input {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term isClocked] || [$term isInputSignal] && [get_property [get_cells [$inst getName]] is_buffer]} {
                set input $term
            }
        }
        set driver {}
        foreach term [[$input getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            error "no head above [$inst getName]"
        }
        if {[$driver getName] in $heads} {
            return [$driver getName]
        }
        set inst $driver
    }
}

# late arrivals at the slow corner by head: the spine's registers, and the
# tiles' registers behind their pins
proc clock_arrivals {} {
    global tile_pins heads
    set block [ord::get_db_block]
    foreach head $heads {
        dict set arrivals $head {}
    }
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend arrivals [clock_head $inst] [get_property $pin arrival_max_rise]
    }
    foreach pin $tile_pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set insertion [tile_insertion $name]
        if {$insertion eq ""} {
            set insertion $::env(ME_TILE_INSERTION)
        }
        dict lappend arrivals clock_trunk [expr {[get_property [get_pins $name] arrival_max_rise] + $insertion}]
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_arrivals {arrivals} {
    set lines {}
    dict for {head values} $arrivals {
        lappend lines [format "%-12s %5d registers, %6.1f to %6.1f ps, mean %6.1f ps" $head [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
    }
    return [join $lines \n]
}

# Balance the heads: the earliest head's mean moves towards the latest by
# one delay buffer at a time, placed at the root, until it is within one
# buffer's delay. With three heads a tighter end let them overtake each
# other in turn, and 40 buffers took every head from 570 to 800 ps.
set delays 0
set step 20.0
while 1 {
    set arrivals [clock_arrivals]
    set means [dict map {head values} $arrivals {mean $values}]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
    set gap [expr {$target - [dict get $means $earliest]}]
    puts "[report_arrivals $arrivals]\n"
    if {$gap < $step} break
    if {$delays >= 40} {
        error "the tree does not balance after $delays delay buffers"
    }

    set head [$block findInst $earliest]
    foreach term [$head getITerms] {
        if {[$term isInputSignal]} {
            set input $term
        }
    }
    set feed [$input getNet]
    unset_dont_touch [get_cells $earliest]
    $input disconnect
    $input connect [clock_buffer clock_delay_$delays $::env(ME_CLOCK_DELAY_BUFFER) $root_x $spine_middle $feed]
    set_dont_touch [get_cells $earliest]
    incr delays
    detailed_placement
    estimate_parasitics -placement
    set step [expr {max(5.0, [mean [dict get [clock_arrivals] $earliest]] - [dict get $means $earliest])}]
}
puts "$delays delay buffers at the root"

# The through-bus stages' clock gates take their clock a subtree ahead of the
# 512 registers that each gates. The second stage's gate is enabled by the
# valid bit from the first stage, 450 um away, and missed setup by 11 ps on
# a routed top; the first stage's registers capture the input ports early.
# Delay buffers on each gate's clock input move the gate and its registers
# later, which the paths out of each stage can spare.
foreach {gate count} $::env(ME_THROUGH_GATE_DELAYS) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "no clock gate $gate"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set input [$inst findITerm CLK]
        set feed [$input getNet]
        $input disconnect
        $input connect [clock_buffer [string map {. _} $gate]_delay_$index $::env(ME_CLOCK_DELAY_BUFFER) \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $feed]
    }
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -corner slow -include_internal_latency > $reports/cts_clock.rpt
report_clock_latency -corner slow -include_internal_latency >> $reports/cts_clock.rpt
report_clock_skew -corner fast -include_internal_latency >> $reports/cts_clock.rpt
report_clock_latency -corner fast -include_internal_latency >> $reports/cts_clock.rpt
set output [open $reports/cts_clock.rpt a]
set arrivals [clock_arrivals]
set all [concat {*}[dict values $arrivals]]
puts $output [format "\nslow corner, across the hierarchy: insertion %.1f ps at most, skew %.1f ps" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts $output [report_arrivals $arrivals]
puts $output "$delays delay buffers at the root"
close $output
report_cts -out_file $reports/cts_tree.rpt

# port budgets count from the mean arrival at the registers once the tree
# stands
set ::clock_tree_built 1
foreach sdc $::env(ME_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/design.tcl
source $::env(FLOW_HOOKS)/top_design.tcl
set_dont_use $::env(ME_DONT_USE)
estimate_placed

set output [open $reports/cts_timing.rpt w]
foreach corner {slow fast} {
    puts $output [format "before repair, %s corner: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $output

# setup first, then hold at both corners
# Hold repair runs on its own and may not take setup slack, since in one call
# its buffers went onto port paths that missed setup already (res_ready took
# five of them, 170 ps).
repair_timing -setup
detailed_placement
estimate_placed
repair_timing -hold -hold_margin $::env(ME_HOLD_MARGIN)
detailed_placement
check_placement
estimate_placed

set output [open $reports/cts_timing.rpt a]
foreach corner {slow fast} {
    puts $output [format "after repair, %s corner: setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $output
report_tns >> $reports/cts_timing.rpt
report_wns >> $reports/cts_timing.rpt
report_worst_slack -max >> $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt
report_port_groups $reports/cts_timing.rpt A
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt

write_db $::env(BUILD_DIR)/5_cts.odb
write_def $::env(BUILD_DIR)/5_cts.def
