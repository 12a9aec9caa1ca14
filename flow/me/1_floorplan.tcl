foreach lef [concat $::env(ME_LEF_FILES) $::env(ME_TILE_LEF)] {
    read_lef $lef
}
foreach lib $::env(ME_SLOW_LIB_FILES) {
    read_liberty $lib
}
read_liberty $::env(ME_TILE_LIB)
read_verilog $::env(ME_NETLIST)
link_design divot_me
foreach sdc $::env(ME_SDC) {
    read_sdc $sdc
}
source $::env(FLOW_HOOKS)/design.tcl
source $::env(FLOW_HOOKS)/top_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(ME_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# tiles, sorted by name: u_tile0..3 form the north row, u_tile4..7 the south
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "divot_tile"} {
        lappend tiles [$inst getName]
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
    error "divot_me holds [llength $tiles] instances of divot_tile, not 8: $tiles"
}
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
if {$tile_width % $site_width != 0 || $tile_height % (2 * $row_height) != 0} {
    error [format "divot_tile is %.3f x %.3f um, not whole sites by an even number of rows" \
        [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}]]
}

# outline, in database units
# tile columns step by a multiple of both the site and the M5 pitch, so that
# every tile's M5 pins land on the top's M5 tracks
set m5_pitch [[[$db getTech] findLayer M5] getPitch]
set x_step $site_width
while {$x_step % $m5_pitch != 0} {
    incr x_step $site_width
}
set channel_target [expr {$::env(ME_CHANNEL) * $dbu}]
set column_pitch [expr {int(ceil(double($tile_width + $channel_target) / $x_step)) * $x_step}]
set channel [expr {$column_pitch - $tile_width}]
if {$channel > 12 * $dbu} {
    error [format "channel of %.3f um is wider than 12 um" [expr {double($channel) / $dbu}]]
}
set row_pair [expr {2 * $row_height}]
set spine_height [expr {int(round($::env(ME_SPINE) * $dbu / $row_pair)) * $row_pair}]
set die_width [expr {3 * $column_pitch + $tile_width}]
set die_height [expr {2 * $tile_height + $spine_height}]
set spine_low $tile_height
set spine_high [expr {$tile_height + $spine_height}]

initialize_floorplan -site $::env(ME_SITE) \
    -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
    -core_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
source $::env(ME_TRACKS_TCL)
puts [format "outline %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
    [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] \
    [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}] \
    [expr {double($channel) / $dbu}] [expr {double($spine_height) / $dbu}]]

# tiles
# the north row stands R0 with its pins facing south; the south row is the
# same master MX, pins facing north, and its rows keep their rails since the
# tile holds an even number of rows
foreach name $tiles column {0 1 2 3 0 1 2 3} row {north north north north south south south south} {
    set x [expr {double($column * $column_pitch) / $dbu}]
    if {$row eq "north"} {
        place_macro -macro_name $name -location [list $x [expr {double($spine_high) / $dbu}]] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list $x 0] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}

# routing blockages over the tiles
# the tiles own M1 to M6 and the top crosses them on M7 alone, whatever the
# abstract leaves open; a strip along the pin edge stays free for the pins,
# and on M6 so do the tiles' supply straps, where the M7 straps land
set tech [$db getTech]
set strip $dbu
set m6 [$tech findLayer M6]
set m6_spacing [$m6 getSpacing]
foreach name $tiles {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        incr y0 $strip
    } else {
        incr y1 -$strip
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$m6 getRoutingLevel]} {
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        }
    }
    set straps {}
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $m6} continue
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                lappend straps [list [expr {[$rect yMin] - $m6_spacing}] [expr {[$rect yMax] + $m6_spacing}]]
            }
        }
    }
    set low $y0
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap strap_low strap_high
        if {$strap_low > $low} {
            odb::dbObstruction_create $block $m6 $x0 $low $x1 [expr {min($strap_low, $y1)}]
        }
        set low [expr {max($low, $strap_high)}]
    }
    if {$low < $y1} {
        odb::dbObstruction_create $block $m6 $x0 $low $x1 $y1
    }
}

# rows and taps
# rows stay in the spine, two row pairs clear of the tiles, so that the
# spine's M5 straps stop short of the tiles' M5 pins; the halo across the
# channel leaves the channels without rows
set spine_gap [expr {2 * $row_pair}]
tapcell -distance 25 -tapcell_master $::env(ME_TAP_CELL) -endcap_master $::env(ME_TAP_CELL) \
    -halo_width_x [expr {double($channel) / $dbu}] \
    -halo_width_y [expr {double($spine_gap) / $dbu}]
foreach column {0 1 2} {
    set x [expr {$column * $column_pitch + $tile_width}]
    foreach y [list 0 $spine_high] {
        odb::dbBlockage_create $block $x $y [expr {$x + $channel}] [expr {$y + $tile_height}]
    }
}

foreach {name value} [list channel $channel spine_gap $spine_gap spine_low $spine_low spine_high $spine_high] {
    odb::dbIntProperty_create $block $name $value
}

write_db $::env(BUILD_DIR)/1_floorplan.odb
write_def $::env(BUILD_DIR)/1_floorplan.def
