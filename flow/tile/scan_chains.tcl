set block [ord::get_db_block]
set chains $::env(TILE_SCAN_CHAINS)

# the output net of a flop, made if nothing reads the flop yet
proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
        $pin connect $net
    }
    return $net
}

# removes the drivers of a net that nothing reads any more, then their inputs
proc drop_unread {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set read 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            } else {
                set read 1
            }
        }
        if {$read} continue
        foreach inst $drivers {
            foreach pin [$inst getITerms] {
                set input [$pin getNet]
                if {[$pin isInputSignal] && $input ne "NULL"} {
                    $pin disconnect
                    lappend nets $input
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# removes buffers and inverters whose output nothing reads any more, and the
# same before them; flip-flops and logic stay
proc drop_unread_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        set inputs {}
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} return
            lappend drivers [$pin getInst]
        }
        if {[llength $drivers] != 1} return
        set inst [lindex $drivers 0]
        if {[[$inst getMaster] isSequential]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        if {[llength $inputs] != 1} return
        set input [[lindex $inputs 0] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# chains that stand already are taken apart first; buffers that only served
# them go, the flops' own output nets stay
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
        lappend links [[$pin getNet] getName]
        $pin disconnect
    }
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[$port getNet] ne "NULL"} {
        lappend links [[$port getNet] getName]
        $port disconnect
    }
}

# The flops are cut into vertical strips of equal count, west to east, and
# each chain runs north through the west half of its strip and back south
# through the east half, so that it starts and ends near the south edge pins.
# Once the clock tree stands, the flops of each clock leaf follow each other,
# in the order in which the path first meets the leaf, since a link between
# two leaves meets shift-mode hold only with delay cells.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $north $south] {lindex $entry 2}]
    if {[info exists scan_by_leaf] && $scan_by_leaf} {
        set leaves [dict create]
        foreach inst $order {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat {*}[dict values $leaves]]
        puts "scan chain $chain: [dict size $leaves] clock leaves"
    }

    # a chain must not end on the first stage of a synchronizer
    set last [llength $order]
    while {[incr last -1] > 0 && [string match $::env(TILE_SCAN_NO_END) [[lindex $order $last] getName]]} {}
    if {$last < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
    }

    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    $port connect $net
    puts "scan chain $chain: [llength $order] flops"
}

# the tie cells of the RTL's scan outputs, and the buffers of the old links
foreach name [lsort -unique $links] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq ""} continue
    set inputs [lmap pin [$driver getITerms] {if {![$pin isInputSignal]} continue; set pin}]
    if {![[$driver getMaster] isSequential] && [llength $inputs] == 0} {
        drop_unread $net
    } else {
        drop_unread_buffers $net
    }
}

# a scan output that a flop drives straight gets a buffer at the port, since
# the old links' buffers were dropped above and every switching port needs one
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach port [$block getBTerms] {
    if {![string match "scan_out*" [$port getName]]} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential]} continue
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
    set buffered [odb::dbNet_create $block "${name}_port_net"]
    $port connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [lindex [$port getBPins] 0]
    set pin_box [lindex [$box getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [[$driver getBBox] yMin]
    $buffer setPlacementStatus PLACED
    puts "scan output [$port getName] buffered"
}
global_connect
