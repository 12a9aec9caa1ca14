foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failed 0

proc result {name ok text} {
    global failed
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} {
        set failed 1
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set macros {}
set cells {}
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set cell_area [expr {$cell_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline
set site [[lindex [$block getRows] 0] getSite]
set rows [expr {double([$die dy]) / [$site getHeight]}]
set columns [expr {double([$die dx]) / [$site getWidth]}]
result outline [expr {$rows == int($rows) && int($rows) % 2 == 0 && $columns == int($columns)}] \
    [format "%.3f x %.3f um, %.1f rows, %.1f site columns" [um [$die dx]] [um [$die dy]] $rows $columns]

# utilization
set target $::env(CHECK_UTILIZATION)
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {abs($utilization - $target) <= $::env(CHECK_UTILIZATION_SPREAD)}] \
    [format "%.1f%% (cells, taps and macros over the core), target %s%% within %s points" \
        $utilization $target $::env(CHECK_UTILIZATION_SPREAD)]
result taps [expr {$taps > 0}] "$taps well taps and end caps"

# macros
set halo [expr {round($::env(CHECK_HALO) * $dbu)}]
result macros [expr {[llength $macros] == $::env(CHECK_MACROS)}] "[llength $macros] placed, $::env(CHECK_MACROS) expected"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]

    # the outer edge is north in the tile's own orientation
    result outer_edge [expr {[$die yMax] - [$box yMax] < 0.1 * $dbu}] \
        [format "%s top at %.3f um, die top at %.3f um" $name [um [$box yMax]] [um [$die yMax]]]

    # the side that holds the signal pins
    set west 0
    set east 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$pin getBBox]
        if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
            incr west
        } else {
            incr east
        }
    }
    set side [expr {$west > $east ? "west" : "east"}]
    set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
    set room [expr {$side eq "west" ? $edge - [$die xMin] : [$die xMax] - $edge}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {$side eq "west" && [$other_box xMax] <= $edge} {
            set room [expr {min($room, $edge - [$other_box xMax])}]
        } elseif {$side eq "east" && [$other_box xMin] >= $edge} {
            set room [expr {min($room, [$other_box xMin] - $edge)}]
        }
    }
    result pin_edge [expr {$room >= 10 * $dbu}] \
        [format "%s (%s) pins face %s, %.1f um of logic in front" $name [$inst getOrient] $side [um $room]]

    # no standard cell within the halo
    set x0 [expr {[$box xMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
    result keep_out [expr {$intruders == 0}] [format "%s: %d cells within the %.1f um halo" $name $intruders [um $halo]]
}

# pins
# signals lie on the pin layer at the south edge with clk and rst_n in the
# middle fifth, supplies on the strap layer
set pin_layer $::env(CHECK_PIN_LAYER)
set off_edge {}
set middle {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set power [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$power} {
                if {$layer ne $::env(CHECK_SUPPLY_LAYER)} {
                    lappend off_edge "$name on $layer"
                }
            } elseif {$layer ne $pin_layer || [$box yMin] != [$die yMin]} {
                lappend off_edge "$name on $layer at y [um [$box yMin]]"
            } elseif {$name in {clk rst_n}} {
                set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
                if {abs($centre - [$die dx] / 2.0) > [$die dx] / 10.0} {
                    lappend middle "$name at x [format %.2f [um $centre]]"
                }
            }
        }
    }
}
result pin_side [expr {[llength $off_edge] == 0}] \
    "[llength $off_edge] pins off the south edge or layer [lrange $off_edge 0 4]"
result pin_middle [expr {[llength $middle] == 0}] "clk and rst_n in the middle fifth of the edge $middle"

# scan chains
# a chain runs from scan_in[k] over scan inputs and flop outputs, through
# buffers and inverters only, to scan_out[k]
proc readers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return 0
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $::env(CHECK_CHAINS)} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set complete 0
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set net [$port getNet]
        while {1} {
            set next [readers $net]
            if {[llength $next] != 1} break
            incr length
            set net [[[lindex $next 0] findITerm QN] getNet]
            if {$net eq "NULL" || $length > $scan_flops} break
            if {[reaches_port $net "scan_out\[$chain\]"]} {
                set complete 1
                break
            }
        }
    }
    lappend lengths $length
    if {$complete} {
        incr chained $length
    }
    result chain [expr {$complete && $length > 0}] "scan_in\[$chain\] to scan_out\[$chain\] over $length flops"
}
set extra [$block findBTerm "scan_in\[$::env(CHECK_CHAINS)\]"]
result chains [expr {$extra eq "NULL" && $chained == $scan_flops}] \
    "$::env(CHECK_CHAINS) chains hold $chained of $scan_flops scan flops, lengths $lengths"
result scan_flops [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] flip-flops without scan [lrange $plain_flops 0 4]"

# routing layers of the flow against the level's top layer in its limits
regexp {top_layer\s*=\s*"(M\d+)"} [read [open $::env(CHECK_LIMITS)]] -> limit
set top [[$tech findLayer $limit] getRoutingLevel]
foreach setting {CHECK_SIGNAL_LAYERS CHECK_CLOCK_LAYERS} {
    lassign [split $::env($setting) -] low high
    result layers [expr {[[$tech findLayer $high] getRoutingLevel] <= $top}] "$setting $::env($setting), top layer $limit"
}
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
                incr high_shapes
            }
        }
    }
}
result layers [expr {$high_shapes == 0}] "$high_shapes supply shapes above $limit"

if {$failed} {
    puts "floorplan check FAILED"
    exit 1
}
puts "floorplan check passed"
