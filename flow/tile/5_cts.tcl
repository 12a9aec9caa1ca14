set previous 4_place
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

# SRAM clock pins
# the tree builder gives macros a tree of their own, which reaches the SRAMs
# long before the registers around them, so their pins leave the clock net
# for the build and are hung on the register tree afterwards
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend sram_clocks [list $inst $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# the tree is built of the fastest buffers, to keep within the 250 ps budget
set_cts_config -buf_list $::env(TILE_CLOCK_BUFFERS) -root_buf $::env(TILE_CLOCK_ROOT_BUFFER)
source $::env(FLOW_HOOKS)/clock_tree.tcl

# SRAM clock buffers
# each SRAM gets a buffer of its own at its clock pin, fed from a net of the
# tree some stages above the register leaves, so that the SRAM is clocked
# ahead of the registers that feed it. Its inputs need 50 ps of hold, and at
# the leaves' latency the address paths from the landing buffer could not meet
# hold at the fast corner and setup at the slow one together. The net whose
# driver stands nearest the pin is taken, and a net that feeds another SRAM
# only if no other is left, since each branch slows the registers behind it.
set used {}
set dbu [$block getDbUnitsPerMicron]
foreach entry $sram_clocks {
    lassign $entry sram iterm root

    # leaves: nets of the tree that reach registers, behind single-input cells
    # only, so that no clock gate lies between
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
                continue
            }
            set inputs [lmap pin [$inst getITerms] {if {![$pin isInputSignal]} continue; set pin}]
            set outputs [lmap pin [$inst getITerms] {if {![$pin isOutputSignal]} continue; set pin}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }

    # feeds: the nets the given number of stages above each leaf's driver
    set feeds [dict create]
    foreach leaf $leaves {
        set feed $leaf
        for {set stage 0} {$stage <= $::env(TILE_SRAM_CLOCK_EARLY_STAGES)} {incr stage} {
            set driver [lmap pin [$feed getITerms] {if {![$pin isOutputSignal]} continue; $pin getInst}]
            if {[llength $driver] != 1} break
            set inputs [lmap pin [[lindex $driver 0] getITerms] {if {![$pin isInputSignal]} continue; set pin}]
            if {[llength $inputs] != 1} break
            set feed [[lindex $inputs 0] getNet]
        }
        set driver [lmap pin [$feed getITerms] {if {![$pin isOutputSignal]} continue; $pin getInst}]
        if {[llength $driver] == 1} {
            dict set feeds [$feed getName] [list $feed [lindex $driver 0]]
        }
    }
    if {![dict size $feeds]} {
        error "no net of the clock tree found to feed [$sram getName]"
    }
    set free [dict filter $feeds script {name candidate} {expr {$name ni $used}}]
    if {[dict size $free]} {
        set feeds $free
    }

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    dict for {name candidate} $feeds {
        set box [[lindex $candidate 1] getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $candidate
            set best $distance
        }
    }
    lassign $nearest feed driver
    lappend used [$feed getName]

    set master [[ord::get_db] findMaster $::env(TILE_SRAM_CLOCK_BUFFER)]
    set buffer [odb::dbInst_create $block $master "[$sram getName]_clock_buffer"]
    set net [odb::dbNet_create $block "[$sram getName]_clock"]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $feed
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $iterm connect $net

    # the buffer stands at the clock pin, just outside the halo, so that it
    # drives the heavy pin over a short wire
    set sram_box [$sram getBBox]
    set clearance [expr {int(($::env(TILE_SRAM_HALO) + 0.5) * $dbu)}]
    if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
        set x [expr {[$sram_box xMin] - $clearance - [$master getWidth]}]
    } else {
        set x [expr {[$sram_box xMax] + $clearance}]
    }
    set top [expr {[[$block getCoreArea] yMax] - 2 * [$master getHeight]}]
    $buffer setLocation $x [expr {min($pin_y, $top)}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells [$buffer getName]]
    puts [format "clock of %s from %s, whose driver %s stands %.1f um from the pin" \
        [$sram getName] [$feed getName] [$driver getName] [expr {double($best) / $dbu}]]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -corner slow > $reports/cts_clock.rpt
report_clock_latency -corner slow >> $reports/cts_clock.rpt
report_clock_skew -corner fast >> $reports/cts_clock.rpt
report_clock_latency -corner fast >> $reports/cts_clock.rpt
report_cts -out_file $reports/cts_tree.rpt

# scan chains again, now by clock leaf
set scan_by_leaf 1
source [file join [file dirname [info script]] scan_chains.tcl]
detailed_placement

# port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/design.tcl
estimate_parasitics -placement

# setup at the slow corner, hold at both; the hold margin covers the step
# from this session's two corners to sign-off's one corner a session
repair_timing -setup -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

report_tns > $reports/cts_timing.rpt
report_wns >> $reports/cts_timing.rpt
report_worst_slack -max >> $reports/cts_timing.rpt
report_worst_slack -min >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/cts_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt

write_db $::env(BUILD_DIR)/5_cts.odb
write_def $::env(BUILD_DIR)/5_cts.def
