set previous 1_floorplan
source [file join [file dirname [info script]] load.tcl]

# every flip-flop becomes the scan flop of the same drive and flavour; the kit
# has no scan flop with Q or with an asynchronous reset, so only DFFHQN is
# swapped and any other flop stops the run
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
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
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] "[$inst getName]__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    set instance_name [$inst getName]
    odb::dbInst_destroy $inst
    $scan rename $instance_name
    incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flops"

write_db $::env(BUILD_DIR)/2_scan.odb
write_def $::env(BUILD_DIR)/2_scan.def
