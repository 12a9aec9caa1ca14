# Static drop of the top's grid with each tile's current where it enters: at
# every crossing of a top M7 strap with one of the tile's M6 supply straps.
# The sign-off solver takes each tile's whole current at one node of its pin,
# which no layout can feed, so this check stands in for the top's share.
set net $::env(CHECK_IR_NET)
set volts $::env(CHECK_IR_VOLTS)
set limit $::env(CHECK_IR_LIMIT_PCT)
set tile_watts [expr {$::env(CHECK_IR_TILE_MW) / 1000.0 * $::env(CHECK_IR_TILE_SCALE)}]

# sheet and cut resistances from the kit's RC table: ohms a micron times the
# layer's width, and ohms a cut
set wire_ohms {}
set via_ohms {}
proc set_layer_rc {args} {
    array set option $args
    if {[info exists option(-layer)]} {
        dict set ::wire_ohms $option(-layer) [expr {$option(-resistance) * 1000}]
    } else {
        dict set ::via_ohms $option(-via) [expr {$option(-resistance) * 1000}]
    }
}
proc set_wire_rc {args} {}
source $::env(CHECK_IR_RC)
rename set_layer_rc {}

foreach lef $::env(CHECK_LEF_FILES) {
    read_lef $lef
}
set db [ord::get_db]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $wire_ohms $name]} {
        $layer setResistance [expr {[dict get $wire_ohms $name] * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[dict exists $via_ohms $name]} {
        $layer setResistance [dict get $via_ohms $name]
    }
}

# a current sink: a small cell with both supply pins on M6, read as a LEF
# macro so that the timer knows it
set lef $::env(CHECK_IR_OUT)/current_sink.lef
set output [open $lef w]
puts $output "VERSION 5.8 ;\nMACRO divot_current_sink\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.544 BY 0.288 ;"
foreach {pin kind} {VDD POWER VSS GROUND} {
    puts $output "  PIN $pin\n    DIRECTION INOUT ;\n    USE $kind ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.544 0.288 ;\n    END\n  END $pin"
}
puts $output "END divot_current_sink\nEND LIBRARY"
close $output
read_lef $lef
set sink [$db findMaster divot_current_sink]
set dbu [$tech getDbUnitsPerMicron]
set sink_width [$sink getWidth]
set sink_height [$sink getHeight]

read_def $::env(CHECK_IR_DEF)
set block [ord::get_db_block]
set supply [$block findNet $net]
if {$supply eq "NULL"} {
    error "no net $net in the layout"
}

# the top's M7 straps of the net
set straps {}
foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
set straps [lsort -integer -unique $straps]
if {[llength $straps] == 0} {
    error "$net has no M7 straps"
}

# sinks under each M7 strap at each of the tile's M6 straps of the net
set sinks {}
set tiles 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getMaster] eq $sink} continue
    incr tiles
    set box [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set rows {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M6"} continue
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$inst getOrient] eq "MX"} {
                set y [expr {$height - $y}]
            }
            lappend rows [expr {[$box yMin] + $y}]
        }
    }
    set points {}
    foreach x $straps {
        if {$x <= [$box xMin] || $x >= [$box xMax]} continue
        foreach y $rows {
            lappend points [list $x $y]
        }
    }
    if {[llength $points] == 0} {
        error "[$inst getName]: no M7 strap crosses its $net straps"
    }
    foreach point $points {
        lassign $point x y
        set current [odb::dbInst_create $block $sink "current_sink_[llength $sinks]"]
        $current setLocation [expr {$x - $sink_width / 2}] [expr {$y - $sink_height / 2}]
        $current setPlacementStatus FIRM
        foreach name {VDD VSS} {
            [$current findITerm $name] connect [$block findNet $name]
        }
        lappend sinks $current [expr {$tile_watts / [llength $points]}]
    }
    puts "[$inst getName]: [llength $points] sinks of [format %.3f [expr {$tile_watts * 1000 / [llength $points]}]] mW"
}
if {$tiles == 0} {
    error "the layout holds no tile"
}

# the spine's cells at their own power; the tiles' current is in the sinks
set scene [sta::cmd_scene]
set powers {}
set input [open $::env(CHECK_IR_POWER)]
gets $input header
if {[lindex [split $header \t] end] ne "total_w"} {
    error "$::env(CHECK_IR_POWER): no total_w column"
}
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields 0] [lindex $fields end]
}
close $input
set counted 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        psm::set_inst_power $inst $scene 0
    } elseif {[dict exists $powers $name]} {
        psm::set_inst_power $inst $scene [dict get $powers $name]
        incr counted
    }
}
foreach {current watts} $sinks {
    psm::set_inst_power $current $scene $watts
}
puts "FIGURE ir_powered_cells_$net $counted"

# feed points from the sources file, each a 0.544 um square on M7
set points {}
set input [open $::env(CHECK_IR_SOURCES)]
set inside 0
while {[gets $input line] >= 0} {
    if {[regexp "^sources\\.$net = " $line]} {
        set inside 1
    } elseif {[regexp {^sources\.} $line]} {
        set inside 0
    } elseif {$inside && [regexp {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $line -> layer x y]} {
        lappend points [list $layer $x $y]
    }
}
close $input
if {[llength $points] == 0} {
    error "$::env(CHECK_IR_SOURCES) has no sources for $net"
}
foreach port [$supply getBTerms] {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$supply getBTerms] 0]
if {$port eq ""} {
    set port [odb::dbBTerm_create $supply ${net}_feed]
}
set pin [odb::dbBPin_create $port]
set half [expr {int(0.272 * $dbu)}]
foreach point $points {
    lassign $point layer x y
    set x [expr {int(round($x * $dbu))}]
    set y [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM
puts "FIGURE ir_sources_$net [llength $points]"

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    } elseif {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}
set voltages $::env(CHECK_IR_OUT)/$net.voltage.csv
analyze_power_grid -net $net -voltage_file $voltages

# worst drop over every cell and sink
set nominal [expr {[$supply getSigType] eq "POWER" ? $volts : 0.0}]
set worst 0.0
set where {}
set input [open $voltages]
gets $input
while {[gets $input line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs($nominal - [lindex $fields end])}]
    if {$drop > $worst} {
        set worst $drop
        set where [lindex $fields 0]
    }
}
close $input
set percent [expr {100.0 * $worst / $volts}]
puts [format "FIGURE ir_tiles_drop_pct_%s %.3f" $net $percent]
puts [format "FIGURE ir_tiles_drop_mv_%s %.2f" $net [expr {1000 * $worst}]]
if {$percent <= $limit} {
    puts [format "PASS ir %s: %.3f%% at %s (at most %s%%)" $net $percent $where $limit]
} else {
    puts [format "FAIL ir %s: %.3f%% at %s (at most %s%%)" $net $percent $where $limit]
    exit 1
}
