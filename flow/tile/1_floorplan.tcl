foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
link_design divot_tile
read_sdc $::env(TILE_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOOKS)/design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# outline
# each flip-flop is counted at the area of the scan flop that replaces it
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
        set master [$db findMaster SDFHx${drive}_$suffix]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend srams $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# The core keeps the planned 148 x 106 um shape and is scaled to the target
# utilization of the routed tile, from the synthesized cells grown by what
# placement, the clock tree and the repairs add. Taps are overcounted at one
# per tap distance in every row plus two end caps, which is under 0.5% of the
# core.
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set routed_cell_area [expr {$cell_area * (1.0 + $::env(TILE_LAYOUT_GROWTH) / 100.0)}]
set aspect [expr {106.0 / 148.0}]
set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set tap_distance 25.0
set core_area [expr {($routed_cell_area + $sram_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set width [expr {sqrt($core_area / $aspect)}]
    set height [expr {$width * $aspect}]
    set taps [expr {($height / $row_height) * (ceil($width / $tap_distance) + 2)}]
    set core_area [expr {($routed_cell_area + $sram_area + $taps * $tap_area) / $utilization}]
}

# the SRAM columns need a band below them for the interface registers and a
# tapped row area of at least 14 um
set height [expr {max($height, $sram_height + 16.0)}]
set width [expr {$core_area / $height}]

# whole sites and an even number of rows, so that the mirrored copies in the
# south row keep their rails; the rails stop ten sites short of the side
# edges, where they would otherwise become supply pins
set sites [expr {int(round($width / $site_width))}]
set rows [expr {2 * int(round($height / $row_height / 2))}]
set margin [expr {10 * $site_width}]
initialize_floorplan -site $::env(SITE) -rows $rows -sites $sites -core_space [list 0 0 $margin $margin]
source $::env(TRACKS_TCL)
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
set die_width [expr {$width + 2 * $margin}]
puts [format "outline %.3f x %.3f um, core %d sites x %d rows, cells %.1f um2 (%.1f um2 routed), SRAMs %.1f um2" \
    $die_width $height $sites $rows $cell_area $routed_cell_area $sram_area]

# SRAMs
# the banks hang from the north edge, one at each side and a back-to-back pair
# in the middle, so that each of the two logic columns between them takes the
# pins of two banks; the SRAM has all its pins on its west edge, which MY
# turns east
set m4_pitch 0.048
set sram_y [expr {floor(($height - $sram_height) / $m4_pitch) * $m4_pitch}]
set column [expr {($width - 4 * $sram_width) / 2}]
set places [list \
    [list 0.0 MY] \
    [list [expr {$sram_width + $column}] R0] \
    [list [expr {2 * $sram_width + $column}] MY] \
    [list [expr {$width - $sram_width}] R0]]
# the middle pair stands back to back, and their M4 edge shapes must keep the
# layer's spacing, which a gap of under one site does not
set m4_spacing [expr {double([[[$db getTech] findLayer M4] getSpacing]) / $dbu}]
set previous_end 0.0
foreach inst $srams place $places {
    lassign $place x orientation
    set x [expr {$margin + round($x / $site_width) * $site_width}]
    if {$x < $previous_end + $m4_spacing} {
        set x [expr {$margin + ceil(($previous_end + $m4_spacing - $margin) / $site_width) * $site_width}]
    }
    if {$x + $sram_width > $margin + $width} {
        set x [expr {$margin + $width - $sram_width}]
    }
    set previous_end [expr {$x + $sram_width}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# halos and taps
set halo $::env(TILE_SRAM_HALO)
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

source [file join [file dirname [info script]] grid.tcl]
source [file join [file dirname [info script]] pins.tcl]

write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
