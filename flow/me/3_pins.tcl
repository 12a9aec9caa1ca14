set previous 2_grid
source [file join [file dirname [info script]] load.tcl]

set tech [$db getTech]
set die [$block getDieArea]

# Pins over the tiles are placed here on free M7 tracks, because the pin
# placer closes every stretch of an edge that a macro touches. They keep 1 um
# from the M7 straps: the router sees a gcell beside a strap as full and steps
# sideways, where the tile leaves no horizontal layer.
proc spread_pins {patterns edge x_low x_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set clearance $dbu
    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7} {
                    lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                }
            }
        }
    }
    set free {}
    foreach x [[$block findTrackGrid $m7] getGridX] {
        if {$x < $x_low * $dbu || $x > $x_high * $dbu} continue
        set clear 1
        foreach strap $straps {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend free $x
        }
    }
    set names [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
    if {[llength $names] == 0 || 2 * [llength $names] > [llength $free]} {
        error "[llength $names] pins for [llength $free] free M7 tracks on the $edge edge"
    }
    set y [expr {$edge eq "north" ? double([[$block getDieArea] yMax]) / $dbu : 0.0}]
    set step [expr {double([llength $free]) / [llength $names]}]
    set slot 0
    foreach name $names {
        set x [expr {double([lindex $free [expr {int($slot * $step + $step / 2)}]]) / $dbu}]
        incr slot
        place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
    }
}

proc tile_span {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

# north: rev A memory port above the east end of the fourth north tile, over
# the port's fence, so that its wires come straight down to the registers
set die_east [expr {double([$die xMax]) / $dbu}]
spread_pins {m_axi_*} north [expr {$die_east - $::env(ME_MEMORY_PIN_SPAN)}] $die_east

# south: fabric side and scan over the western tiles, clk in the middle
# channel, row-done and the core reset over the eastern tiles
spread_pins {ahb_* hclk hresetn scan_*} south [lindex [tile_span u_tile4] 0] [lindex [tile_span u_tile5] 1]
set clock_x [expr {([lindex [tile_span u_tile5] 1] + [lindex [tile_span u_tile6] 0]) / 2}]
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary
spread_pins {rowdone_* rst_n} south [lindex [tile_span u_tile6] 0] [lindex [tile_span u_tile7] 1]

# sides: within the spine band, clear of the tiles' corners
set band_low [expr {[floorplan_value spine_low] + [floorplan_value spine_gap]}]
set band_high [expr {[floorplan_value spine_high] - [floorplan_value spine_gap]}]
set band_middle [expr {($band_low + $band_high) / 2}]
set_io_pin_constraint -pin_names [get_ports {cb_* recon_in_*}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports {recon_out_* res_*}] -region right:$band_low-$band_high

# the middle 30 um of the east edge stays free for the rev B memory port
set reserve [list [expr {$band_middle - 15}] [expr {$band_middle + 15}]]
place_pins -hor_layers {M4 M6} -ver_layers {M7} -exclude right:[join $reserve -]

# every port has its pin
set missing [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE" || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
if {[llength $missing]} {
    error "ports without a pin: $missing"
}

write_db $::env(BUILD_DIR)/3_pins.odb
write_def $::env(BUILD_DIR)/3_pins.def
