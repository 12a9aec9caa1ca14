set previous 1_floorplan
source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine: rails on M1 and M2, straps on M5 and M6; M7 straps over the whole
# block are the supply pins that the parent's M8 straps join
define_pdn_grid -name spine -voltage_domains CORE -pins M7
add_pdn_stripe -grid spine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -extend_to_boundary

# The clock root, the trunk's buffers and the hub's broadcast registers stand
# in the die's middle and draw several times the spine's average current
# there. Most of the drop was in the single-cut M2 to M5 via stacks, so M5
# straps at half the pitch over that band halve the current of each stack.
set strap_pitch 5.4
set dense_width $::env(ME_GRID_DENSE_WIDTH)
set die_middle [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set first [expr {floor(($die_middle - $dense_width / 2.0 - 3.0) / $strap_pitch)}]
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {3.0 + $first * $strap_pitch}] -number_of_straps [expr {int(ceil($dense_width / $strap_pitch)) + 1}]

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}

# V6 cuts at the default pitch stand 34 nm apart and the layout rules want
# 45, so every M6 to M7 connection gets a 78 nm cut pitch
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078

# tiles: their M6 straps are their supply pins, joined to the M7 straps; the
# halo keeps the spine's own straps out of the channels and clear of the
# tiles' pins
set halo_x [floorplan_value channel]
set halo_y [floorplan_value spine_gap]
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells divot_tile \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# Each crossing of a tile's M6 supply pin with an M7 strap of its net gets one
# via as wide as the strap. A cut of the pin's pieces under a strap would
# leave a narrower via there, or none.
set strap_width [expr {round(0.544 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "divot_tile"} {
        continue
    }
    set outline [$inst getBBox]
    foreach net_name {VDD VSS} {
        set count 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
                    continue
                }
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
                    continue
                }
                if {[$sbox getDX] != $strap_width} {
                    error "[$inst getName]: $net_name via at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) is [expr {double([$sbox getDX]) / $dbu}] um wide, not the strap's 0.544"
                }
                incr count
            }
        }
        puts "grid: [$inst getName] $net_name joined by $count full M6 to M7 vias"
        if {$count == 0} {
            error "[$inst getName]: no M6 to M7 via on $net_name"
        }
    }
}

write_db $::env(BUILD_DIR)/2_grid.odb
write_def $::env(BUILD_DIR)/2_grid.def
