# the scan enable is held from the placement's repairs until its tree is built
[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 0

proc term_point {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the loads of a net: input pins of cells and output ports
proc net_sinks {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend sinks $port
        }
    }
    return $sinks
}

# A scan input on a net that repairs may not touch, such as a through-bus
# register's output, is fed through a buffer of its own, so that hold
# repair can still delay the link. The net's hold is lifted only to attach
# the buffer.
proc attach {term net} {
    if {![$net isDoNotTouch]} {
        $term connect $net
        return
    }
    set block [ord::get_db_block]
    set name "scan_link_[incr ::scan_links]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ME_SCAN_LINK_BUFFER)] $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $net setDoNotTouch 0
            $pin connect $net
            $net setDoNotTouch 1
        } elseif {[$pin isOutputSignal]} {
            $pin connect $output
        }
    }
    $term connect $output
    $buffer setLocation {*}[term_point $term]
    $buffer setPlacementStatus PLACED
}

proc output_net_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
}

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
        $pin connect $net
    }
    return $net
}

# the flops of each clock, by query; the core clock is the tiles' clock
set domains [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict set domains [$block findInst [get_full_name $cell]] [get_name $clock]
    }
}
set core_clock {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend core_clock [dict get $domains $inst]
    }
}
set core_clock [lsort -unique $core_clock]
if {[llength $core_clock] != 1} {
    error "scan: the tiles run on [llength $core_clock] clocks"
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $domains $inst]} {
        error "scan: no clock reaches [$inst getName]"
    }
    set kind [expr {[dict get $domains $inst] eq $core_clock ? "core" : "fabric"}]
    dict lappend flops $kind [concat [inst_point $inst] [list $inst]]
}

# A flop whose data come from a register of another clock must not end a
# chain, or a synchronizer's first stage could drive a port or a tile. The
# query also finds the handshake's held data, which costs nothing.
set crossing [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        foreach cell [get_fanin -to $pin -flat -startpoints_only -only_cells] {
            set source [$block findInst [get_full_name $cell]]
            if {[dict exists $domains $source] && [dict get $domains $source] ne [get_name $clock]} {
                dict set crossing $inst 1
                break
            }
        }
    }
}
puts "scan: [dict size $crossing] flops capture from another clock and end no chain"

# The links of every chain as they stand: a net, the load that it feeds (a
# tile's scan input or the scan output), and the places of both ends. The
# chain without a tile has only a tie cell at its output, which goes.
proc sink_name {sink} {
    if {[string match *dbBTerm* $sink]} {
        return [$sink getName]
    }
    return "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
}

set chains [dict create]
foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} continue
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set from [term_point $port]
    set links {}
    set tiles {}
    while 1 {
        set sinks [net_sinks $net]
        if {[llength $sinks] == 0 && [llength $tiles] == 0} {
            set tie [$output getNet]
            if {$tie ne "NULL"} {
                $output disconnect
                if {[llength [net_sinks $tie]] == 0} {
                    foreach term [$tie getITerms] {
                        odb::dbInst_destroy [$term getInst]
                    }
                    odb::dbNet_destroy $tie
                }
            }
            set sinks [list $output]
        }
        if {[llength $sinks] != 1} {
            error "scan chain $chain: [$net getName] has [llength $sinks] loads"
        }
        set sink [lindex $sinks 0]

        # the placer's buffers on a link stay in front of the segment
        if {[string match *dbITerm* $sink] && ![[[$sink getInst] getMaster] isBlock]} {
            set cell [get_cells [[$sink getInst] getName]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set net [output_net_of [$sink getInst]]
                continue
            }
        }
        lappend links [list $net $sink $from [term_point $sink]]
        if {$sink eq $output} break
        if {[string match *dbBTerm* $sink]} {
            error "scan chain $chain ends at [$sink getName]"
        }
        set tile [$sink getInst]
        set pin [[$sink getMTerm] getName]
        if {![[$tile getMaster] isBlock] || ![string match scan_in* $pin]} {
            error "scan chain $chain: [$net getName] feeds [sink_name $sink]"
        }
        lappend tiles $tile
        set out [$tile findITerm [string map {scan_in scan_out} $pin]]
        set net [$out getNet]
        set from [term_point $out]
    }
    dict set chains $chain [dict create links $links tiles $tiles]
}

# Segments: the core flops in vertical strips of equal count, west to east,
# each strip cut at its median height. The upper half goes to a chain of a
# north tile and the lower half to one of a south tile, both taken from
# west to east.
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set north {}
set south {}
set fabric_chains {}
dict for {chain entry} $chains {
    set tiles [dict get $entry tiles]
    if {[llength $tiles] == 0} {
        lappend fabric_chains $chain
        continue
    }
    lassign [inst_point [lindex $tiles 0]] x y
    if {$y > $middle} {
        lappend north [list $x $chain]
    } else {
        lappend south [list $x $chain]
    }
}
if {[llength $north] != [llength $south] || [llength $fabric_chains] != 1} {
    error "scan: [llength $north] north, [llength $south] south and [llength $fabric_chains] tile-free chains"
}
set north [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $north]] {lindex $entry 1}]
set south [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $south]] {lindex $entry 1}]

set core [lsort -integer -index 0 [dict get $flops core]]
set count [llength $core]
set strips [llength $north]
set segments [dict create]
for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $core [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set members [lsort -integer -index 1 $members]
    set half [expr {[llength $members] / 2}]
    dict set segments [lindex $south $strip] [lrange $members 0 [expr {$half - 1}]]
    dict set segments [lindex $north $strip] [lrange $members $half end]
}
dict set segments [lindex $fabric_chains 0] [dict get $flops fabric]

# A segment runs east and west by turns through lanes somewhat taller than
# the mean spacing of its flops.
proc lane_order {members} {
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set low [tcl::mathfunc::min {*}$ys]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low)}]
    set lane [expr {sqrt(3.0 * $width * $height / [llength $members])}]
    set lanes [expr {max(1, int(ceil($height / $lane)))}]
    set rows [dict create]
    foreach member $members {
        dict lappend rows [expr {min($lanes - 1, int(([lindex $member 1] - $low) * $lanes / double($height)))}] $member
    }
    set order {}
    set turn 0
    foreach row [lsort -integer [dict keys $rows]] {
        set line [lsort -integer -index 0 [dict get $rows $row]]
        if {$turn % 2} {
            set line [lreverse $line]
        }
        incr turn
        foreach member $line {
            lappend order [lindex $member 2]
        }
    }
    return $order
}

# Each segment goes into the link of its chain, and in the direction, that
# adds the least wire, and is wired from its scan input pins on.
set scan_enable [[$block findBTerm scan_en] getNet]
set ::scan_links 0
set total 0
foreach chain [lsort -integer [dict keys $segments]] {
    set order [lane_order [dict get $segments $chain]]
    set first [inst_point [lindex $order 0]]
    set last [inst_point [lindex $order end]]
    set best {}
    foreach link [dict get $chains $chain links] {
        lassign $link net sink from to
        set direct [distance $from $to]
        foreach reverse {0 1} {
            if {$reverse} {
                set cost [expr {[distance $from $last] + [distance $first $to] - $direct}]
            } else {
                set cost [expr {[distance $from $first] + [distance $last $to] - $direct}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $link $reverse]
            }
        }
    }
    lassign $best cost link reverse
    if {$reverse} {
        set order [lreverse $order]
    }

    # the last flop before a tile or the port must not capture from another clock
    set end [llength $order]
    while {[incr end -1] >= 0 && [dict exists $crossing [lindex $order $end]]} {}
    if {$end < 0} {
        error "scan chain $chain: every flop captures from another clock"
    }
    if {$end < [llength $order] - 1} {
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
            [list [lindex $order $end]]]
    }

    lassign $link net sink from to
    $sink disconnect
    # a net that keeps a port's name but leaves it would be read as the port
    if {[$net getName] eq [sink_name $sink]} {
        $net rename "[string map {[ _ ] {}} [$net getName]]_link"
    }
    set wire 0
    set previous $from
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        attach $pin $net
        set net [output_net $block $inst]
        set point [inst_point $inst]
        set wire [expr {$wire + [distance $previous $point]}]
        set previous $point
    }
    attach $sink $net
    set wire [expr {$wire + [distance $previous $to] - [distance $from $to]}]
    set total [expr {$total + $wire}]
    puts [format "scan chain %d: %d spine flops before %s, %d tile chains; %.2f mm of scan wire added" $chain \
        [llength $order] [sink_name $sink] [llength [dict get $chains $chain tiles]] [expr {double($wire) / $dbu / 1000}]]
}
puts [format "scan: %d spine flops on %d chains, %.1f mm of scan wire added, %d link buffers" \
    [llength [concat {*}[dict values $segments]]] [dict size $segments] [expr {double($total) / $dbu / 1000}] $::scan_links]

foreach pin [$scan_enable getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
        error "scan: [[$pin getInst] getName] is on no chain"
    }
}
