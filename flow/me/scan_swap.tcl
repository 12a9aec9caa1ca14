# Every spine flip-flop but the reset synchronizers' becomes the scan flop of
# the same drive and flavour, in the same fence. The kit has no scan flop
# with Q or with an asynchronous reset, so only DFFHQN is swapped and any
# other flop stops the run.
set scan_enable [[$block findBTerm scan_en] getNet]
set plain_patterns $::env(ME_SCAN_PLAIN_CELLS)
set plain {}
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} continue
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
            error "[$inst getName] is a $name, which has no scan twin"
        }
        continue
    }
    set instance_name [$inst getName]
    set keep 0
    foreach pattern $plain_patterns {
        if {[string match $pattern $instance_name]} {
            set keep 1
        }
    }
    if {$keep} {
        lappend plain $instance_name
        continue
    }

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] "${instance_name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    # SI waits on the scan enable net until the chains are stitched after
    # the first global placement; that net reaches every scan flop anyway,
    # so the placer sees no new pull
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    odb::dbInst_destroy $inst
    $scan rename $instance_name
    incr swapped
}

# each pattern of the plain flops must still name one, or the netlist changed
foreach pattern $plain_patterns {
    if {![llength [lsearch -all -inline -glob $plain $pattern]]} {
        error "scan: no plain flip-flop matches $pattern"
    }
}
# the scan enable gets its own tree once the chains are stitched, so the
# placement's repairs leave it alone until then
$scan_enable setDoNotTouch 1

puts "scan: $swapped flip-flops swapped for scan flops, [llength $plain] kept plain: [lsort $plain]"
