foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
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

# outline near 2:1
set width [um [$die dx]]
set height [um [$die dy]]
set ratio [expr {$width / $height}]
result outline [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "%.1f x %.1f um, ratio %.2f" $width $height $ratio]

# tiles: eight copies of one master, north row R0, south row mirrored
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CHECK_TILE_MASTER)} {
        lappend tiles $inst
    }
}
result tiles [expr {[llength $tiles] == 8}] "[llength $tiles] instances of $::env(CHECK_TILE_MASTER)"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set north {}
set south {}
foreach tile $tiles {
    set box [$tile getBBox]
    set orient [$tile getOrient]
    if {[$box yMin] > $middle} {
        lappend north $tile
        result orientation [expr {$orient eq "R0"}] "[$tile getName] north row, $orient"
    } else {
        lappend south $tile
        result orientation [expr {$orient eq "MX"}] "[$tile getName] south row, $orient"
    }
}
result rows [expr {[llength $north] == 4 && [llength $south] == 4}] \
    "[llength $north] tiles north and [llength $south] south of the middle"

# plain channels between neighbours in a row, and the spine between the rows
foreach row [list $north $south] {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [um [expr {[[[lindex $sorted $i] getBBox] xMin] - [[[lindex $sorted [expr {$i - 1}]] getBBox] xMax]}]]
        result channel [expr {$gap > 0 && $gap <= $::env(CHECK_CHANNEL_MAX)}] \
            [format "%.2f um between %s and %s" $gap [[lindex $sorted [expr {$i - 1}]] getName] [[lindex $sorted $i] getName]]
    }
}
if {[llength $north] && [llength $south]} {
    set spine_bottom [tcl::mathfunc::max {*}[lmap tile $south {[$tile getBBox] yMax}]]
    set spine_top [tcl::mathfunc::min {*}[lmap tile $north {[$tile getBBox] yMin}]]
    set spine [um [expr {$spine_top - $spine_bottom}]]
    result spine [expr {abs($spine - $::env(CHECK_SPINE)) <= 2.0}] [format "%.1f um between the rows" $spine]
}

# pin sides by prefix; the east band kept free for rev B
set edge_tolerance [expr {int(0.5 * $dbu)}]
set band_low [expr {$middle - int($::env(CHECK_EAST_BAND) * $dbu / 2)}]
set band_high [expr {$middle + int($::env(CHECK_EAST_BAND) * $dbu / 2)}]
set misplaced 0
set in_band 0
set unmatched 0
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern wanted} $::env(CHECK_PIN_SIDES) {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        incr unmatched
        puts "FAIL pin_side      $name matches no side rule"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr pins
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            # the nearest edge, so that a pin near a corner counts once
            set at ""
            set nearest $edge_tolerance
            foreach {edge distance} [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}]] {
                if {$distance <= $nearest} {
                    set at $edge
                    set nearest $distance
                }
            }
            if {$at ne $side} {
                incr misplaced
                puts "FAIL pin_side      $name on the [expr {$at eq {} ? {inside} : $at}] side, wanted $side"
            } elseif {$at eq "east" && $y > $band_low && $y < $band_high && ![string match $::env(CHECK_EAST_BAND_PINS) $name]} {
                incr in_band
                puts "FAIL east_band     $name in the middle $::env(CHECK_EAST_BAND) um of the east edge"
            }
        }
    }
}
result pin_sides [expr {$misplaced == 0 && $unmatched == 0 && $pins > 0}] \
    "$pins pin shapes, $misplaced on a wrong side, $unmatched with no side rule"
result east_band [expr {$in_band == 0}] "$in_band pins in the band kept for the rev B memory port"

# routing layers of the flow's settings and of the wires
set top_layer [[[$block getTech] findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
                incr above
            }
        }
    }
}
foreach setting {CHECK_SIGNAL_LAYERS CHECK_CLOCK_LAYERS} {
    set high [lindex [split $::env($setting) -] end]
    set level [[[$block getTech] findLayer $high] getRoutingLevel]
    result layers [expr {$level <= $top_layer}] "$setting $::env($setting), top layer $::env(CHECK_TOP_LAYER)"
}
result layers [expr {$above == 0}] "$above supply shapes above $::env(CHECK_TOP_LAYER)"

# the scan chains of the top pass through the tiles and are stitched with
# the spine's registers after placement; they are counted by the scan shift
# check on the routed netlist, not here
if {$failed} {
    puts "floorplan check failed"
    exit 1
}
puts "floorplan check passed"
