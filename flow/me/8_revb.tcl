set previous 7_eco
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports/revb
file mkdir $reports

if {$::env(DIVOT_REVISION) ne "B"} {
    error "the rev B ECO needs the rev B port budgets (DIVOT_REVISION=B)"
}

set_routing_layers -signal $::env(ME_SIGNAL_LAYERS) -clock $::env(ME_CLOCK_LAYERS)
set rcx_rules $::env(ME_RCX_RULES)
set hold_margin $::env(ME_HOLD_MARGIN)
extract_parasitics -for_timing -ext_model_file $rcx_rules

# rev A layout against the rev B budgets
set report $reports/timing_rev_a.rpt
set output [open $report w]
puts $output [format "worst slack max %.2f" [worst_slack -max -corner slow]]
puts $output [format "worst slack min %.2f" [worst_slack -min -corner fast]]
close $output
report_port_groups $report B

# The clock tree is frozen. Every cell that drives a clock net, and the
# nets themselves, are kept out of the repairs.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets [$net getName]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend clock_cells [[$term getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells [lsort -unique $clock_cells]]

# Locked in place as well, since the legalizer otherwise moves the tree's
# leaf buffers beside the memory port's moved cells.
set clock_cells [lsort -unique $clock_cells]
foreach name $clock_cells {
    [$block findInst $name] setPlacementStatus LOCKED
}
puts "clock nets kept: [llength $clock_nets], clock cells kept: [llength $clock_cells]"

# memory port pins
# The port's pins go to the middle 30 um of the east edge that rev A left
# free, on every other track of M4 and M6 and clear of the M6 straps, in the
# order of the rows that their registers stand in.
set die [$block getDieArea]
set die_east [$die xMax]
set band_middle [expr {([floorplan_value spine_low] + [floorplan_value spine_high]) / 2}]
set slot_low [expr {int(round(($band_middle - $::env(ME_REVB_PIN_BAND) / 2.0) * $dbu))}]
set slot_high [expr {int(round(($band_middle + $::env(ME_REVB_PIN_BAND) / 2.0) * $dbu))}]

proc strap_spans {layer_name clearance} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set spans {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend spans [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
            }
        }
    }
    return $spans
}

set slots {}
foreach layer_name {M4 M6} {
    set layer [[$db getTech] findLayer $layer_name]
    set straps [strap_spans $layer_name [$layer getPitch]]
    set index 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y < $slot_low || $y > $slot_high} continue
        set clear 1
        foreach span $straps {
            if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
                set clear 0
                break
            }
        }
        if {$clear && $index % 2 == 0} {
            lappend slots [list $y $layer_name]
        }
        if {$clear} {
            incr index
        }
    }
}
set slots [lsort -integer -index 0 $slots]

# The buffers and inverters in a row between a port and its logic: from an
# input port, each the only load of the net before it; to an output port,
# each the only driver of a net with one load.
proc is_repeater {inst} {
    set cell [get_cells [$inst getName]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}
proc signal_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    return $loads
}
proc port_chain {bterm} {
    set chain {}
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
        while 1 {
            set loads [signal_loads $net]
            if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} break
            set inst [[lindex $loads 0] getInst]
            lappend chain $inst
            set net [[output_term $inst] getNet]
        }
        set ends [lmap term [signal_loads $net] {$term getInst}]
    } else {
        while 1 {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "[$bterm getName] has no driver"
            }
            set inst [$driver getInst]
            if {![is_repeater $inst]} break
            lappend chain $inst
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    set net [$term getNet]
                }
            }
            if {[llength [signal_loads $net]] + [llength [$net getBTerms]] != 1} break
        }
        set ends [list [[$net getFirstOutput] getInst]]
    }
    return [list $chain $ends]
}
# remove_buffers with no cell strips every buffer, so each name must match
proc remove_named_buffers {names} {
    if {[llength $names] == 0} return
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        error "[llength $names] buffers named, [llength $cells] found"
    }
    remove_buffers $cells
}
proc inst_middle {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves the -max input delays of one clock's ports later by margin (ps),
# for repairs that must leave that much more room on the input paths; the
# constraints as read are given back by restore_input_delays with the
# returned lines. The delays are taken from the constraints as this
# session holds them, so each keeps its reference pin.
proc later_input_delays {clock margin} {
    set file [file join $::env(BUILD_DIR) later_input_delays.sdc]
    write_sdc -digits 4 $file
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    file delete $file
    set kept {}
    set pattern "^set_input_delay (\[-0-9.\]+) (-clock \\\[get_clocks \\{$clock\\}\\\] -max .*)$"
    foreach line $lines {
        if {[regexp $pattern $line -> delay rest]} {
            # a second delay on the same edge adds to the first
            set rest [string map {{ -add_delay} {}} $rest]
            lappend kept "set_input_delay $delay $rest"
            eval "set_input_delay [expr {$delay + $margin}] $rest"
        }
    }
    if {[llength $kept] == 0} {
        error "no -max input delay of $clock in the constraints"
    }
    puts "[llength $kept] -max input delays of $clock moved $margin ps later"
    return $kept
}
proc restore_input_delays {lines} {
    foreach line $lines {
        eval $line
    }
}

source $::env(FLOW_HOOKS)/eco_open.tcl

# each port with its chain, and the middle of the logic at its far end
set ports {}
foreach name [lsort -dictionary [lmap port [get_ports m_axi_*] {get_full_name $port}]] {
    set bterm [$block findBTerm $name]
    lassign [port_chain $bterm] chain ends
    if {[llength $chain] == 0} {
        error "$name has no buffer"
    }
    set x 0
    set y 0
    foreach inst $ends {
        lassign [inst_middle $inst] end_x end_y
        set x [expr {$x + $end_x}]
        set y [expr {$y + $end_y}]
    }
    set count [llength $ends]
    lappend ports [list $name $chain [expr {$x / $count}] [expr {$y / $count}] $ends]
}
if {[llength $ports] > [llength $slots]} {
    error "[llength $ports] memory port pins for [llength $slots] slots on the east edge"
}

# Each pin takes an even share of the slots, in the order of its logic's
# rows. The port's own buffer moves beside its pin, and so does the tie cell
# of a constant output. Repeaters that rev A put on the way to the north edge
# are taken out where they stand off the new way.
set step [expr {double([llength $slots]) / [llength $ports]}]
set index 0
set moved {}
set removed {}
set detour_limit [expr {$::env(ME_DETOUR_REVB) * $dbu}]
set buffer_depth [expr {int(round($::env(ME_REVB_BUFFER_DEPTH) * $dbu))}]
foreach entry [lsort -integer -index 3 $ports] {
    lassign $entry name chain end_x end_y ends
    lassign [lindex $slots [expr {int($index * $step + $step / 2)}]] pin_y layer_name
    incr index
    place_pin -pin_name $name -layer $layer_name -location [list [expr {double($die_east) / $dbu}] \
        [expr {double($pin_y) / $dbu}]] -force_to_die_boundary
    set bterm [$block findBTerm $name]
    set wire [[$bterm getNet] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }

    set pin [list $die_east $pin_y]
    set end [list $end_x $end_y]
    set port_cell [lindex $chain 0]
    set master [$port_cell getMaster]
    $port_cell setLocation [expr {$die_east - $buffer_depth - [$master getWidth]}] \
        [expr {$pin_y - [$master getHeight] / 2}]
    $port_cell setPlacementStatus PLACED
    lappend moved [$port_cell getName]
    foreach inst [lrange $chain 1 end] {
        set here [inst_middle $inst]
        set extra [expr {[manhattan $pin $here] + [manhattan $here $end] - [manhattan $pin $end]}]
        if {$extra <= $detour_limit} continue
        if {[get_property [get_cells [$inst getName]] is_buffer]} {
            lappend removed [$inst getName]
        } else {
            $inst setLocation {*}[$port_cell getLocation]
            $inst setPlacementStatus PLACED
            lappend moved [$inst getName]
        }
    }
    foreach inst $ends {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            $inst setLocation {*}[$port_cell getLocation]
            $inst setPlacementStatus PLACED
            lappend moved [$inst getName]
        }
    }
}
remove_named_buffers $removed
puts "memory port: [llength $ports] pins moved, [llength $moved] cells moved, [llength $removed] repeaters taken out"

# the moved cells placed and the changed nets routed globally
source $::env(FLOW_HOOKS)/eco_place.tcl

# Setup and hold repair that keeps the logic and the clock tree.
# The moved nets still carry rev A's extracted wires to the north edge here,
# so this repair also sizes up their drivers; the rounds on the routed wires
# below time them again. Estimating every net instead read the unchanged
# ones slower than their extracted wires, and the repair then resized 16,089
# cells.
#
# Flat timing of the whole hierarchy counts the port budgets from the mean
# clock arrival over the tiles' registers too, which lies later than the
# mean over the spine's registers that this stage counts from. On the rev B
# layout of 911c683 it read 31 ps less setup slack than this stage from
# m_axi_arready and 14 ps less from res_ready, and missed by 18.4 ps. The
# repairs therefore time the clk inputs later by a margin; the constraints
# as read come back before the reports.
set flat_inputs [later_input_delays clk $::env(ME_REVB_FLAT_MARGIN)]
source $::env(FLOW_HOOKS)/eco_repair.tcl
source $::env(FLOW_HOOKS)/eco_close.tcl

# rounds of repair on extracted wires, each routed again
source $::env(FLOW_HOOKS)/eco_routed.tcl
restore_input_delays $flat_inputs

filler_placement $::env(ME_FILL_CELLS)
global_connect
check_placement
foreach name $clock_cells {
    [$block findInst $name] setPlacementStatus PLACED
}

write_db $::env(BUILD_DIR)/8_revb.odb
write_def $::env(BUILD_DIR)/8_revb.def
write_verilog $::env(BUILD_DIR)/8_revb.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
set report $reports/timing.rpt
set output [open $report w]
puts $output [format "worst slack max %.2f" [worst_slack -max -corner slow]]
puts $output [format "worst slack min %.2f" [worst_slack -min -corner fast]]
puts $output [format "worst slack min at the slow corner %.2f" [worst_slack -min -corner slow]]
close $output
report_tns >> $report
report_port_groups $report B
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -corner slow >> $report
report_clock_skew -corner fast >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/hold_slow.rpt
report_design_area > $reports/area.rpt
