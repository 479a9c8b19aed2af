source [file join [file dirname [info script]] libraries.tcl]
read_db $env(RESULTS)/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops
# scan_replace crashes on this kit, so every DFFHQN becomes the SDFH of the
# same size and flavour by hand. SE joins scan_en now; SI is left open until
# the chains are stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [$master getName] -> size vt]} {
        if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
            lappend others "[$inst getName] ([$master getName])"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"
if {[llength $others]} {
    puts "scan: [llength $others] sequential cells without a scan twin:\n  [join $others "\n  "]"
}

write_db $env(RESULTS)/2_2_scan.odb
