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

# Supply pins: each M6 strap is given as pieces of one M7 strap pitch of the
# top, each around one crossing of the top's M7 strap of its net, where the
# tile's current leaves the strap. The metal is the same; a drop analysis at
# the top, which feeds a block's current at the centre of each pin shape,
# then takes it in at every crossing and not at the middle of each strap. The
# pieces end under the other net's M7 straps (TILE_PIN_PIECE_START_<net>, in
# the tile's frame), far from a via of their own net, so that the top's grid
# joins each crossing with the same full via as before.
proc strap_pieces {name box dbu} {
    set pitch [expr {round($::env(TILE_PIN_PIECE_PITCH) * $dbu)}]
    set start [expr {round($::env(TILE_PIN_PIECE_START_$name) * $dbu)}]
    lassign $box x_low y_low x_high y_high
    set cuts {}
    for {set x $start} {$x < $x_high} {incr x $pitch} {
        if {$x > $x_low} {
            lappend cuts $x
        }
    }
    set pieces {}
    foreach left [concat $x_low $cuts] right [concat $cuts $x_high] {
        lappend pieces [list $left $y_low $right $y_high]
    }
    return $pieces
}

set pin_text {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pin "  PIN $name\n    DIRECTION INOUT ;\n    USE $type ;\n    PORT\n      LAYER M6 ;\n"
    set count 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} {
                error "supply pin $name has a shape on [[$box getTechLayer] getName], not M6"
            }
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            foreach piece [strap_pieces $name $strap $dbu] {
                append pin "        RECT [join [lmap value $piece {format %.3f [expr {double($value) / $dbu}]}]] ;\n"
                incr count
            }
        }
    }
    append pin "    END\n  END $name\n"
    dict set pin_text $name $pin
    puts "abstract: supply pin $name in $count pieces"
}

# the written obstructions are replaced by these
set file [open $lef.pins]
set written [read $file]
close $file

# and the written supply pins by the pieces
dict for {name pin} $pin_text {
    set start [string first "  PIN $name\n" $written]
    set end_text "  END $name\n"
    set end [string first $end_text $written $start]
    if {$start < 0 || $end < 0} {
        error "no supply pin $name in $lef.pins"
    }
    set written [string replace $written $start [expr {$end + [string length $end_text] - 1}] $pin]
}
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
