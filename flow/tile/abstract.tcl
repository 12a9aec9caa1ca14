# abstract, pins as written
set lef $::env(BUILD_DIR)/views/divot_tile.lef
write_abstract_lef $lef.pins

# obstructions: M1 to M6 are blocked over the whole outline, since the top
# crosses the tile on M7 alone, but for the band of signal pins on M5 along
# the south edge and the M6 supply straps, which are pins themselves
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pin_top [$die yMin]
set straps {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer eq "M6"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {!$supply && $layer eq "M5"} {
                set pin_top [expr {max($pin_top, [$box yMax])}]
            }
        }
    }
}

set obstructions {}
foreach name {M1 M2 M3 M4} {
    lappend obstructions $name $die_box
}
set clearance [[$tech findLayer M5] getSpacing]
lappend obstructions M5 [list [$die xMin] [expr {$pin_top + $clearance}] [$die xMax] [$die yMax]]

# M6 between and beside the straps, a spacing clear of each
set clearance [[$tech findLayer M6] getSpacing]
set straps [lsort -integer -index 1 $straps]
set below [$die yMin]
foreach strap $straps {
    lassign $strap x_low y_low x_high y_high
    if {$y_low - $clearance > $below} {
        lappend obstructions M6 [list [$die xMin] $below [$die xMax] [expr {$y_low - $clearance}]]
    }
    lappend obstructions M6 [list [$die xMin] $y_low [expr {$x_low - $clearance}] $y_high]
    lappend obstructions M6 [list [expr {$x_high + $clearance}] $y_low [$die xMax] $y_high]
    set below [expr {$y_high + $clearance}]
}
lappend obstructions M6 [list [$die xMin] $below [$die xMax] [$die yMax]]

set text "  OBS\n"
set current ""
foreach {name box} $obstructions {
    if {$name ne $current} {
        append text "    LAYER $name ;\n"
        set current $name
    }
    append text "      RECT [join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
}
append text "  END\n"

# the written obstructions are replaced by these
set file [open $lef.pins]
set written [read $file]
close $file
set start [string first "  OBS\n" $written]
set end [string first "END divot_tile\n" $written]
if {$end < 0} {
    error "no end of the divot_tile macro in $lef.pins"
}
if {$start < 0} {
    set start $end
}
set file [open $lef w]
puts -nonewline $file "[string range $written 0 [expr {$start - 1}]]$text[string range $written $end end]"
close $file
file delete $lef.pins
