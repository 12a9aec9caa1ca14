set previous 3_pins
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal $::env(ME_SIGNAL_LAYERS) -clock $::env(ME_CLOCK_LAYERS)

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set band_low [expr {[floorplan_value spine_low] + [floorplan_value spine_gap]}]
set band_high [expr {[floorplan_value spine_high] - [floorplan_value spine_gap]}]
set band_middle [expr {($band_low + $band_high) / 2}]

# A fence holds every cell whose name matches one of its patterns. A pattern
# that matches nothing stops the run, since the netlist has then changed.
proc fence {name patterns boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    foreach pattern $patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
                lappend members $inst
                incr found
            }
        }
        if {$found == 0} {
            error "fence $name: no instance matches $pattern"
        }
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set members [lsort -unique $members]
    foreach inst $members {
        $group addInst $inst
    }
    puts "fence $name: [llength $members] cells in $boxes"
}

# Fences must not overlap, since the legalizer gives each site to one fence.

# west: input registers at the edge, and the first through-bus stage with
# its clock gate in a narrow column that ends at the 50 um mark
set column $::env(ME_THROUGH_COLUMN)
set west_mark $::env(ME_THROUGH_WEST_MARK)
fence input $::env(ME_INPUT_CELLS) [list [list 0 $band_low 20 $band_high]]
fence through_west $::env(ME_THROUGH_WEST_CELLS) \
    [list [list [expr {$west_mark - $column}] $band_low $west_mark $band_high]]

# second through-bus stage in a column as wide, from 150 um off the east edge
set east_mark [expr {$die_width - $::env(ME_THROUGH_EAST_MARK)}]
fence through_east $::env(ME_THROUGH_EAST_CELLS) \
    [list [list $east_mark $band_low [expr {$east_mark + $column}] $band_high]]

# Memory port registers and their arready and rready slices at the middle
# of the east edge, in front of the 30 um that rev B gives the port's pins.
# No rev A pin stands there, so the fence stops no wire to the edge, where a
# fence 20 um off the edge and 80 um tall had walled off the through-bus and
# result wires and overflowed above and below it.
set memory_depth $::env(ME_MEMORY_PORT_DEPTH)
set memory_half [expr {$::env(ME_MEMORY_PORT_HEIGHT) / 2.0}]
set memory_low [expr {$band_middle - $memory_half}]
set memory_high [expr {$band_middle + $memory_half}]
fence memory_port $::env(ME_MEMORY_PORT_CELLS) \
    [list [list [expr {$die_width - $memory_depth}] $memory_low $die_width $memory_high]]

# result registers along the east edge, above and below the memory port
fence results $::env(ME_RESULT_CELLS) [list \
    [list [expr {$die_width - 20}] $band_low $die_width $memory_low] \
    [list [expr {$die_width - 20}] $memory_high $die_width $band_high]]

# The broadcast registers, which drive all eight tiles, stand in the middle
# of the spine. Placed by their drivers they went to the west end, up to
# 580 um from the far tiles' pins. A strip along the spine's middle line
# stays free for the clock root and trunk buffers.
set hub_half [expr {$::env(ME_HUB_WIDTH) / 2.0}]
set die_middle [expr {$die_width / 2}]
set clock_half 3
fence hub $::env(ME_HUB_CELLS) [list \
    [list [expr {$die_middle - $hub_half}] $band_low [expr {$die_middle + $hub_half}] [expr {$band_middle - $clock_half}]] \
    [list [expr {$die_middle - $hub_half}] [expr {$band_middle + $clock_half}] [expr {$die_middle + $hub_half}] $band_high]]

# The refill registers of each half stand in the middle of that half, between
# the two tile columns that they feed, and the strip along the middle line
# stays free for the trunk's pair buffers.
set refill_half [expr {$::env(ME_REFILL_WIDTH) / 2.0}]
foreach side {west east} middle [list [expr {$die_width / 4}] [expr {3 * $die_width / 4}]] {
    fence refill_$side $::env(ME_REFILL_[string toupper $side]_CELLS) [list \
        [list [expr {$middle - $refill_half}] $band_low [expr {$middle + $refill_half}] [expr {$band_middle - $clock_half}]] \
        [list [expr {$middle - $refill_half}] [expr {$band_middle + $clock_half}] [expr {$middle + $refill_half}] $band_high]]
}

# scan flip-flops, stitched after the first global placement
source [file join [file dirname [info script]] scan_swap.tcl]

global_placement -timing_driven -density $::env(ME_PLACE_DENSITY)

# through-bus middle segment
# The placer's buffers between the two stages are replaced by one repeater
# beside each first-stage register and more at a regular pitch, sized for
# the segment's own layer. The repair steps would otherwise downsize them for
# area while other paths miss, as the first placements showed.
set cells [lindex [through_bus_segment] 0]
set buffers {}
set logic {}
foreach inst $cells {
    if {[get_property [get_cells [$inst getName]] is_buffer]} {
        lappend buffers [$inst getName]
    } else {
        lappend logic $inst
    }
}
if {[llength $buffers]} {
    remove_buffers $buffers
}

# the second stage's own logic (the registers' inverters and the valid bit's
# reset gate) stands beside the second-stage cell that it feeds
foreach inst [lreverse $logic] {
    set target {}
    foreach term [input_terms [[output_term $inst] getNet]] {
        set target [$term getInst]
        if {[string match $::env(ME_THROUGH_EAST_CELLS) [$target getName]]} break
    }
    lassign [$target getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
}

# The segment's end cells drive wires beside 512 others that switch in the
# same instant, which a weak driver pays for many times over, so the
# first-stage registers and the second stage's inverters are sized up.
foreach register [through_bus_registers] {
    replace_cell [get_cells [$register getName]] $::env(ME_THROUGH_REGISTER)
}
foreach inst $logic {
    if {[get_property [get_cells [$inst getName]] is_inverter]} {
        replace_cell [get_cells [$inst getName]] $::env(ME_THROUGH_INVERTER)
    }
}

# Repeaters, the first beside the register. The others of each column are
# set in three staggered lanes, because 513 repeaters in one line crowded the
# router where their wires drop from M6 to their pins.
set pitch [expr {$::env(ME_THROUGH_PITCH) * $dbu}]
set stagger [expr {$::env(ME_THROUGH_STAGGER) * $dbu}]
set repeaters {}
set lane 0
foreach register [through_bus_registers] {
    set net [[output_term $register] getNet]
    set loads [input_terms $net]
    set x1 0
    set y1 0
    foreach term $loads {
        lassign [[$term getInst] getLocation] x y
        incr x1 $x
        incr y1 $y
    }
    set x1 [expr {$x1 / [llength $loads]}]
    set y1 [expr {$y1 / [llength $loads]}]
    lassign [$register getLocation] x0 y0
    set x0 [expr {$x0 + [[$register getMaster] getWidth]}]
    set count [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
    set offset [expr {$stagger * ($lane % 3 - 1)}]
    incr lane
    for {set i 0} {$i < $count} {incr i} {
        set x [expr {($x0 + ($x1 - $x0) * $i / double($count) + ($i > 0 ? $offset : 0)) / $dbu}]
        set y [expr {($y0 + ($y1 - $y0) * $i / double($count)) / $dbu}]
        set repeater [insert_buffer -buffer_cell $::env(ME_THROUGH_BUFFER) -net [$net getName] -location [list $x $y] \
            -buffer_name through_repeater -net_name through_wire]
        lappend repeaters [get_full_name $repeater]
    }
}
set wires {}
foreach name $repeaters {
    foreach term [[$block findInst $name] getITerms] {
        if {[$term isInputSignal] || [$term isOutputSignal]} {
            lappend wires [[$term getNet] getName]
        }
    }
}
set_dont_touch [concat $repeaters [lsort -unique $wires]]
puts "through-bus: [llength $repeaters] repeaters"

# the repeaters' nets keep to the upper layers
set layer_nets [through_bus_wires]
set layer_range $::env(ME_THROUGH_LAYERS)
source $::env(FLOW_HOOKS)/net_layers.tcl

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# a buffer at every port that switches, which the repairs keep
buffer_ports -inputs -outputs

estimate_placed
repair_design
detailed_placement

# setup repair with ideal clocks, ahead of the clock tree
estimate_placed
repair_timing -setup
detailed_placement

# The repair can leave a buffer off the way of a long net, and the later
# repairs build around it. One on the broadcast net to tile 4, 60 um back
# toward the hub, held the placed top at -86.8 ps; without it a second
# repair reached -19.1 ps.
set detoured [detoured_buffers $::env(ME_DETOUR)]
if {[llength $detoured]} {
    remove_buffers [get_cells $detoured]
    estimate_placed
    repair_timing -setup
    detailed_placement
}
check_placement -verbose

write_db $::env(BUILD_DIR)/4_place.odb
write_def $::env(BUILD_DIR)/4_place.def
