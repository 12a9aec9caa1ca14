# The res_ready steps of the rev B stage at commit 6966637, which gave that
# input a 50% budget. The first ran after the memory port's pin slots were
# found, the second after its cells were moved; both use the stage's procs.

# Hold buffers behind res_ready. Rev A's hold repair, timed against the
# 38% budget, padded the shared part of the ready's fan-out to the result
# queue, where the rev B budget leaves no room. Every hold buffer in that
# fan-out is taken out, and the hold repair below pads again where the rev B
# setup slack allows.
set cone {}
set nets [list [[$block findBTerm res_ready] getNet]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [signal_loads $net] {
        set inst [$term getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend cone [$inst getName]
        }
        lappend nets [[output_term $inst] getNet]
    }
}
remove_named_buffers [lsort -unique $cone]
puts "hold buffers taken out behind res_ready: [llength [lsort -unique $cone]]"

# Loads of res_ready's fan-out hung on a repeater far from them. Rev A's
# repairs spread the ready's inverter tree over the result queue's two
# groups of rows, 45 um apart, and left two of the lower group's gates on a
# buffer in the upper group (-25.7 ps, the worst rev B path). Each such load
# moves to the nearest repeater of the same polarity in the tree, which
# drives the same signal.
proc regroup_tree_loads {root_net limit_um} {
    set block [ord::get_db_block]
    set limit [expr {$limit_um * [$block getDbUnitsPerMicron]}]
    set drivers [list [list $root_net 0 [cell_middle [$root_net getFirstOutput]]]]
    set nets [list [list $root_net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net parity
        set nets [lrange $nets 1 end]
        foreach term [signal_loads $net] {
            set inst [$term getInst]
            if {![is_repeater $inst]} continue
            set next [expr {[get_property [get_cells [$inst getName]] is_inverter] ? 1 - $parity : $parity}]
            set output [[output_term $inst] getNet]
            lappend drivers [list $output $next [cell_middle [output_term $inst]]]
            lappend nets [list $output $next]
        }
    }
    set moved 0
    foreach driver $drivers {
        lassign $driver net parity here
        foreach term [signal_loads $net] {
            set inst [$term getInst]
            if {[is_repeater $inst]} continue
            set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
            if {[get_property $pin slack_max] >= 0} continue
            set load [cell_middle $term]
            set distance [manhattan $here $load]
            if {$distance <= $limit} continue
            set best ""
            set best_distance $distance
            foreach other $drivers {
                lassign $other other_net other_parity there
                if {$other_parity != $parity || $other_net eq $net} continue
                set other_distance [manhattan $there $load]
                if {$other_distance < $best_distance} {
                    set best $other_net
                    set best_distance $other_distance
                }
            }
            if {$best eq "" || $distance - $best_distance < $limit} continue
            $term disconnect
            $term connect $best
            incr moved
        }
    }
    return $moved
}
set ready_gates {}
foreach inst [lindex [port_chain [$block findBTerm res_ready]] 1] {
    if {![is_repeater $inst]} {
        set output [output_term $inst]
        lappend ready_gates [list [$output getNet] \
            [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]]
    }
}
set ready_root [lindex [lsort -real -index 1 $ready_gates] 0 0]
puts "res_ready loads moved to a nearer repeater: [regroup_tree_loads $ready_root $::env(ME_DETOUR_REVB)]"
