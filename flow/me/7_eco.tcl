set previous 6_route
set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports

set_routing_layers -signal $::env(ME_SIGNAL_LAYERS) -clock $::env(ME_CLOCK_LAYERS)
set rcx_rules $::env(ME_RCX_RULES)
extract_parasitics -for_timing -ext_model_file $rcx_rules

# Hold buffers on the input paths that the fast corner can spare. The
# tree stage's hold repair, made with estimated wires, left nine or ten
# buffers on each recon_in path and 46 ps or more of hold at FF, and flat
# timing, whose mean arrival includes the tiles' registers, missed setup
# there by 8.8 ps. The current-block inputs came out likewise (60 to 70 ps of
# hold at FF), and flat timing missed by 21.3 ps at the first through-bus
# stage's clock gate and by 19.5 ps at cb_data. The buffers with the longest
# delay at FF go first, as long as every endpoint that a buffer reaches keeps
# the margin.
set margin $::env(ME_ECO_INPUT_HOLD_MARGIN)
set endpoints [lmap register [get_cells $::env(ME_ECO_INPUT_REGISTERS)] {
    string cat [get_full_name $register] /D
}]
# and every endpoint of the listed inputs within the flat margin of setup
foreach path [find_timing_paths -from [get_ports $::env(ME_ECO_SPARE_INPUTS) -filter "direction == input"] \
        -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $::env(ME_ECO_SPARE_SETUP)] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
}
set endpoints [lsort -unique $endpoints]

# hold room of an endpoint at FF above the margin, less what was taken off
proc hold_room {endpoint} {
    global room margin
    if {![dict exists $room $endpoint]} {
        set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -corner fast] 0]
        dict set room $endpoint [expr {[get_property $path slack] - $margin}]
    }
    return [dict get $room $endpoint]
}
set room [dict create]
set spare {}
foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min -corner fast] 0]
    set delays {}
    set previous_arrival 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # the repair's hold buffers carry its own prefix
        if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] -> buffer] && $buffer ni $spare} {
            lappend delays [list $buffer [expr {$arrival - $previous_arrival}] $pin]
        }
        set previous_arrival $arrival
    }
    # a buffer goes only if every endpoint that it reaches keeps the margin
    foreach item [lsort -real -decreasing -index 1 $delays] {
        lassign $item buffer delay pin
        set reached [lmap end [get_fanout -from $pin -endpoints_only] {get_full_name $end}]
        if {[llength $reached] == 0} continue
        set least [tcl::mathfunc::min {*}[lmap end $reached {hold_room $end}]]
        if {$delay <= $least} {
            lappend spare $buffer
            foreach end $reached {
                dict set room $end [expr {[dict get $room $end] - $delay}]
            }
        }
    }
}
puts "hold buffers to take off the input paths: [llength $spare] on [llength $endpoints] endpoints"

source $::env(FLOW_HOOKS)/eco_open.tcl

foreach name $spare {
    set buffer [$block findInst $name]
    set feed [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach term [$output getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    odb::dbInst_destroy $buffer
    foreach term $loads {
        $term disconnect
        $term connect $feed
    }
    odb::dbNet_destroy $output
}

# Delay buffers off the through-bus stages' clock gates. With one of the
# three on the second stage's gate taken off, the recon_out port registers
# stood 47.5 ps after the mean arrival at sign-off on the layout of 911c683,
# and the gate's enable kept 47 ps of setup slack at this stage, so two come
# off (about 21 ps each at SS). The one on the first stage's gate put the
# recon_in port registers 38.9 ps after the mean (limit 35.45). The same change made at the
# tree stage was taken back by the repairs after it and cost 8.7 ps
# elsewhere, so it is made here, where the placed and routed paths stay as
# they are. It follows the hold buffers' removal, so that the first stage's
# earlier clock adds to the hold that those paths keep.
foreach {gate change} $::env(ME_ECO_GATE_DELAYS) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "no clock gate $gate"
    }
    set prefix [string map {. _} $gate]_delay_
    set count 0
    while {[$block findInst $prefix$count] ne "NULL"} {
        incr count
    }
    set input [$inst findITerm CLK]

    # take the buffers nearest the gate out
    for {} {$change < 0} {incr change} {
        incr count -1
        if {$count < 0} {
            error "$gate has no delay buffer left to take out"
        }
        set buffer [$block findInst $prefix$count]
        unset_dont_touch [get_cells $prefix$count]
        set feed [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        $input connect $feed
    }

    # or put more in front of it
    set master [$db findMaster $::env(ME_CLOCK_DELAY_BUFFER)]
    set location [$inst getLocation]
    for {} {$change > 0} {incr change -1} {
        set feed [$input getNet]
        set buffer [odb::dbInst_create $block $master $prefix$count]
        set output [odb::dbNet_create $block $prefix${count}_clock]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $input disconnect
        $input connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells $prefix$count]
        incr count
    }
}

# Buffers on late paths that stand off the way from their driver to their
# loads. The repairs can leave such a detour on a net from the broadcast
# registers to the tiles (a buffer 60 um back toward the hub cost 120 um of
# wire and a stage on cur_last, -29.9 ps), and later repairs build around it
# instead of taking it out.
set detoured [detoured_buffers $::env(ME_DETOUR)]
if {[llength $detoured]} {
    remove_buffers [get_cells $detoured]
}

# setup repair on the routed paths, with the nets that it changes routed
# again when the edits close
repair_timing -setup

# Hold of the current-block input paths. The sign-off timing reads their
# hold at FF about 5 ps below this stage (cb_data[16] -0.03 ps where this
# stage read +5.0 ps), because its extraction puts the mean clock arrival,
# which the port budgets count from, later. Each such path under the margin
# gets one more buffer in front of its register.
set hold_master [$db findMaster $::env(ME_ECO_HOLD_BUFFER)]
set hold_margin $::env(ME_ECO_BLOCK_HOLD_MARGIN)
set padded {}
foreach path [find_timing_paths -from [get_ports cb_* -filter "direction == input"] -path_delay min \
        -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set register [$block findInst [get_full_name [get_property $pin instance]]]
    set input [$register findITerm [get_property $pin lib_pin_name]]
    set name eco_hold[llength $padded]
    set buffer [odb::dbInst_create $block $hold_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm Y] connect $output
    $input disconnect
    $input connect $output
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    lappend padded $name
}
puts "current-block input paths padded for hold: [llength $padded]"

source $::env(FLOW_HOOKS)/eco_close.tcl

# filler back into the gaps that the edits opened
filler_placement $::env(ME_FILL_CELLS)
global_connect
check_placement

# the database and DEF are written before extraction, which drops the
# router's patches
write_db $::env(BUILD_DIR)/7_eco.odb
write_def $::env(BUILD_DIR)/7_eco.def
write_verilog $::env(BUILD_DIR)/7_eco.v

# timing after the change, as the routing stage reports it
extract_parasitics -for_timing -ext_model_file $rcx_rules
set report $reports/eco_timing.rpt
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
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $reports/eco_hold_slow.rpt
report_design_area > $reports/eco_area.rpt
