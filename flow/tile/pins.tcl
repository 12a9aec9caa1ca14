# signal pins on M5 along the south edge, which faces the spine
set m5 [[$db getTech] findLayer M5]
set pin_length 0.192
set pin_width [expr {double([$m5 getWidth]) / $dbu}]
set edge_margin 2.0
set strap_clearance 0.1

# tracks that no M5 strap covers at the edge
set blocked {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m5 || [$box yMin] > ($pin_length + 1.0) * $dbu} continue
            lappend blocked [list [expr {double([$box xMin]) / $dbu - $strap_clearance}] [expr {double([$box xMax]) / $dbu + $strap_clearance}]]
        }
    }
}
set free {}
foreach track [[$block findTrackGrid $m5] getGridX] {
    set x [expr {double($track) / $dbu}]
    if {$x < $edge_margin || $x > $die_width - $edge_margin} continue
    set clear 1
    foreach span $blocked {
        if {$x + $pin_width / 2 > [lindex $span 0] && $x - $pin_width / 2 < [lindex $span 1]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free $x
    }
}

# bus order, bits in ascending order within each bus
set groups {cur_ fill_ best_ cfg_ scan_}
set ordered {}
foreach prefix $groups {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string first $prefix $name] != 0} continue
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            set base $name
            set index 0
        }
        if {![info exists bus_rank($base)]} {
            set bus_rank($base) [array size bus_rank]
        }
        lappend bits [list $bus_rank($base) $index $name]
    }
    foreach bit [lsort -integer -index 1 [lsort -integer -index 0 $bits]] {
        lappend ordered [lindex $bit 2]
    }
}

# clk and rst_n in the middle, with three empty slots on each side
set half [expr {[llength $ordered] / 2}]
set gap {"" "" ""}
set ordered [concat [lrange $ordered 0 [expr {$half - 1}]] $gap {clk rst_n} $gap [lrange $ordered $half end]]
set extra [lmap bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $ordered || ($net ne "NULL" && [$net getSigType] in {POWER GROUND})} continue
    set name
}]
if {[llength $extra]} {
    error "ports outside the pin plan: $extra"
}

set step [expr {double([llength $free]) / [llength $ordered]}]
if {$step < 2} {
    error "[llength $ordered] pins need [expr {2 * [llength $ordered]}] free M5 tracks, the edge has [llength $free]"
}
set slot 0
foreach name $ordered {
    set x [lindex $free [expr {int($slot * $step + $step / 2)}]]
    incr slot
    if {$name eq ""} continue
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] \
        -pin_size [list $pin_width $pin_length]
}
puts "pins: [expr {[llength $ordered] - 6}] on M5 along the south edge, one every [format %.2f $step] free tracks"
