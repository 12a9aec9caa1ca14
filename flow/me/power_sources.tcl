set previous 2_grid
source [file join [file dirname [info script]] load.tcl]

# The parent feeds the block from its M8 straps. Each of its crossings is
# taken as a source point on the M7 straps, every 40 um in both directions.
set die [$block getDieArea]
set pitch [expr {40 * $dbu}]
set output [open $::env(BUILD_DIR)/power_sources.toml w]
puts $output {[power]}

foreach name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps $box
            }
        }
    }
    if {[llength $straps] == 0} {
        error "$name has no M7 straps"
    }
    set points {}
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax]} {incr x $pitch} {
        set nearest {}
        foreach strap $straps {
            set distance [expr {abs(([$strap xMin] + [$strap xMax]) / 2 - $x)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $strap
                set nearest_distance $distance
            }
        }
        set strap_x [expr {([$nearest xMin] + [$nearest xMax]) / 2.0 / $dbu}]
        for {set y [expr {$pitch / 2}]} {$y < [$die yMax]} {incr y $pitch} {
            if {$y >= [$nearest yMin] && $y <= [$nearest yMax]} {
                lappend points [format {["M7", %.3f, %.3f]} $strap_x [expr {double($y) / $dbu}]]
            }
        }
    }
    puts $output "sources.$name = \[\n    [join $points ",\n    "]\n\]"
    puts "$name: [llength $points] source points on [llength $straps] M7 straps"
}
close $output
