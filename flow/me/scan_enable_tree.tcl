# scan enable tree
# The scan enable reaches every scan flop, the clock gates, the reset
# synchronizers' override and the eight tiles. Left to the repairs it was
# buffered like a data net, as a chain up to 18 buffers deep whose last
# pins missed the slew limit, so it gets a tree of its own here. The loads
# are halved across the longer side of their box until a group is small and
# close enough for one leaf buffer at its centre, and every four entries
# of the level below share a buffer at their centre.
set group_pins $::env(ME_SCAN_ENABLE_GROUP)
set group_span [expr {$::env(ME_SCAN_ENABLE_SPAN) * $dbu}]
set leaf_master [$db findMaster $::env(ME_SCAN_ENABLE_LEAF_BUFFER)]
set node_master [$db findMaster $::env(ME_SCAN_ENABLE_BUFFER)]
set scan_enable [[$block findBTerm scan_en] getNet]
set ::scan_enable_buffers 0

# loads are kept as {x y term}, so that each pin is looked up once
proc centre {loads} {
    set x 0
    set y 0
    foreach load $loads {
        incr x [lindex $load 0]
        incr y [lindex $load 1]
    }
    return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# a buffer at the centre of the loads, driving them; returns the buffer's
# input as a load of the level above
proc drive {master loads} {
    set block [ord::get_db_block]
    set name scan_enable_buffer_[incr ::scan_enable_buffers]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block scan_enable_$::scan_enable_buffers]
    foreach load $loads {
        set term [lindex $load 2]
        $term disconnect
        $term connect $net
    }
    set input {}
    foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} {
            $pin connect $net
        } elseif {[$pin isInputSignal]} {
            set input $pin
        }
    }
    lassign [centre $loads] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return [list $x $y $input]
}

# returns the loads that the level above must drive
proc build {loads} {
    set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $::group_pins && $width + $height <= $::group_span} {
        return [list [drive $::leaf_master $loads]]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set entries [concat [build [lrange $sorted 0 [expr {$half - 1}]]] [build [lrange $sorted $half end]]]
    if {[llength $entries] >= 4} {
        return [list [drive $::node_master $entries]]
    }
    return $entries
}

set loads {}
foreach term [$scan_enable getITerms] {
    if {[$term isInputSignal]} {
        lappend loads [list {*}[term_point $term] $term]
    }
}
set roots [build $loads]
foreach root $roots {
    [lindex $root 2] connect $scan_enable
}
puts "scan enable: [llength $loads] pins on $::scan_enable_buffers buffers, [llength $roots] at the port"
