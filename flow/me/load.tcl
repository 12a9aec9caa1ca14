# opens the previous stage's database with the slow corner, the tile's timing
# view and the flow's constraints; a stage that sets corners gets the fast
# corner too
if {[info exists corners]} {
    define_corners slow fast
    foreach lib [concat $::env(ME_SLOW_LIB_FILES) $::env(ME_TILE_LIB)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(ME_FAST_LIB_FILES) $::env(ME_TILE_FAST_LIB)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(ME_SLOW_LIB_FILES) {
        read_liberty $lib
    }
    read_liberty $::env(ME_TILE_LIB)
}
read_db $::env(BUILD_DIR)/$previous.odb
foreach sdc $::env(ME_SDC) {
    read_sdc $sdc
}
source $::env(ME_RC_TCL)
# the spine's clock leaves are routed on M4 and M5, not at the platform's
# average clock wire
set_wire_rc -clock -layer M5
set_dont_use $::env(ME_DONT_USE)
source $::env(FLOW_HOOKS)/design.tcl
source $::env(FLOW_HOOKS)/top_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sizes that the floorplan derived, kept in the database
proc floorplan_value {name} {
    set property [odb::dbIntProperty_find [ord::get_db_block] $name]
    if {$property eq "NULL"} {
        error "the floorplan holds no $name"
    }
    return [expr {double([$property getValue]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# worst setup slack of the paths that the floorplan's fences and pins serve
proc report_port_groups {file revision} {
    set output [open $file a]
    foreach {group direction objects} [list \
        block_in from [get_ports {cb_valid cb_data* cb_first cb_last cb_pic_start cb_block_* cb_center_*}] \
        block_ready to [get_ports cb_ready] \
        recon_in from [get_ports recon_in_*] \
        recon_middle to [get_cells $::env(ME_THROUGH_EAST_CELLS)] \
        recon_out to [get_ports recon_out_*] \
        memory_in from [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast}] \
        memory_out to [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_rready}] \
        results_in from [get_ports res_ready] \
        results_out to [get_ports {res_valid res_l*}]] {
        set paths [find_timing_paths -$direction $objects -path_delay max]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "unconstrained"}]
        puts $output [format "rev %s %-13s worst setup slack %s" $revision $group $slack]
    }
    close $output
}

# The through-bus middle segment: the first stage's registers and the nets
# and cells between them and the second stage, found by walking forward from
# each register's output.
proc through_bus_registers {} {
    set registers {}
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {[string match $::env(ME_THROUGH_WEST_CELLS) $name]} {
            lappend registers [[ord::get_db_block] findInst $name]
        }
    }
    if {[llength $registers] == 0} {
        error "no register matches $::env(ME_THROUGH_WEST_CELLS)"
    }
    return $registers
}

proc output_term {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            return $term
        }
    }
    error "[$inst getName] drives nothing"
}

proc input_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && ![string match scan_link* [[$term getInst] getName]]} {
            lappend terms $term
        }
    }
    return $terms
}

# returns {cells nets}; cells in the order met, so the last lie nearest the
# second stage
proc through_bus_segment {} {
    set cells {}
    set nets {}
    foreach register [through_bus_registers] {
        set drivers [list [output_term $register]]
        while {[llength $drivers]} {
            set net [[lindex $drivers 0] getNet]
            set drivers [lrange $drivers 1 end]
            lappend nets $net
            foreach term [input_terms $net] {
                set inst [$term getInst]
                if {[string match $::env(ME_THROUGH_EAST_CELLS) [$inst getName]]} continue
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                    error "[$register getName] reaches [$inst getName] before the second stage"
                }
                lappend cells $inst
                lappend drivers [output_term $inst]
            }
        }
    }
    return [list $cells $nets]
}

# the nets of the segment's repeaters, which are routed on the upper layers
proc through_bus_wires {} {
    set wires {}
    foreach inst [lindex [through_bus_segment] 0] {
        if {![get_property [get_cells [$inst getName]] is_buffer]} continue
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] || [$term isOutputSignal]} {
                lappend wires [[$term getNet] getName]
            }
        }
    }
    return [lsort -unique $wires]
}

# Placement estimates with the layer that the through-bus is routed on. The
# segment's nets are estimated with that layer's values, written out, and
# read back over the estimate of the rest with the platform's values.
proc estimate_placed {} {
    set base $::env(BUILD_DIR)/through_bus_[pid]
    set_wire_rc -signal -layer $::env(ME_THROUGH_LAYER)
    estimate_parasitics -placement -spef_file $base.spef
    source $::env(ME_RC_TCL)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement

    set wanted {}
    foreach name [through_bus_wires] {
        dict set wanted [string map {\\ {}} $name] 1
    }

    # with several corners the estimate writes one file per corner
    if {[info exists ::corners]} {
        set files [lmap corner $::corners {list $corner ${base}_$corner.spef}]
    } else {
        set files [list [list {} $base.spef]]
    }
    foreach entry $files {
        lassign $entry corner spef
        set input [open $spef]
        set text [read $input]
        close $input
        set start [string first "\n*D_NET " $text]
        set header [string range $text 0 $start]
        set names {}
        foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
            dict set names $index [string map {\\ {}} $name]
        }
        set output [open $spef w]
        puts -nonewline $output $header
        set kept 0
        foreach record [lrange [split [string map [list "\n*D_NET " \x01] [string range $text $start end]] \x01] 1 end] {
            regexp {^\*(\d+)} $record -> index
            if {[dict exists $wanted [dict get $names $index]]} {
                puts $output "*D_NET $record"
                incr kept
            }
        }
        close $output
        if {$kept != [dict size $wanted]} {
            error "the estimate holds $kept of the [dict size $wanted] through-bus nets"
        }
        if {$corner eq ""} {
            read_spef $spef
        } else {
            read_spef -corner $corner $spef
        }
        file delete $spef
    }
}

# the clock trunk: from the tiles' clock pins back through the trunk's
# buffers to the root's net
proc clock_trunk_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
            while {[llength [$net getBTerms]] == 0 && [$net getName] ni $nets} {
                lappend nets [$net getName]
                set driver {}
                foreach term [$net getITerms] {
                    if {[$term isOutputSignal]} {
                        set driver [$term getInst]
                    }
                }
                if {$driver eq "" || ![get_property [get_cells [$driver getName]] is_buffer]} break
                foreach term [$driver getITerms] {
                    if {[$term isInputSignal]} {
                        set net [$term getNet]
                    }
                }
            }
        }
    }
    return $nets
}

# buffers on late paths that stand more than limit_um off the way from their
# driver to their loads
proc cell_middle {term} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc detoured_buffers {limit_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set detour_limit [expr {$limit_um * $dbu}]
    set detoured {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        if {![get_property [get_cells [$inst getName]] is_buffer]} continue
        set input ""
        set output ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input $term }
            if {[$term isOutputSignal]} { set output $term }
        }
        if {$input eq "" || $output eq ""} continue
        set feed [$input getNet]
        set load_net [$output getNet]
        if {$feed eq "NULL" || $load_net eq "NULL"} continue
        if {[$feed getSigType] eq "CLOCK" || [$load_net getSigType] eq "CLOCK"} continue
        if {[llength [$load_net getBTerms]]} continue
        set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
        if {$slack >= 0} continue
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL"} continue

        # the loads' middle
        set loads 0
        set x 0
        set y 0
        foreach term [$load_net getITerms] {
            if {![$term isInputSignal]} continue
            lassign [cell_middle $term] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
            incr loads
        }
        if {$loads == 0} continue
        set middle [list [expr {$x / $loads}] [expr {$y / $loads}]]

        set start [cell_middle $driver]
        set here [cell_middle $output]
        set extra [expr {[manhattan $start $here] + [manhattan $here $middle] - [manhattan $start $middle]}]
        if {$extra > $detour_limit} {
            lappend detoured [$inst getName]
            puts [format "detoured buffer %s: %.1f um off the way, slack %.1f ps" [$inst getName] \
                [expr {double($extra) / $dbu}] $slack]
        }
    }
    return $detoured
}
