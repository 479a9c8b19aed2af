source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $env(RESULTS)/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl

# scan_en stays free, as in the earlier repairs, so shift paths are judged too
unset_case_analysis [get_ports scan_en]

# timing of the routed design from its extracted wires
extract_and_read $env(RESULTS)/6_1_eco_before.spef
stage_summary 6_1_eco_before "OpenRCX parasitics, before the ECO"
lassign [slack_of slow max] setup_worst
lassign [slack_of slow min] hold_slow_worst
lassign [slack_of fast min] hold_fast_worst

set block [ord::get_db_block]
# placement before the edit: name, master and origin of every instance
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# slew and capacitance against the extracted wires: at the first sign-off a
# BUFx10 with 114 loads, sized on estimated wires, left 0.324 ns at its far
# pins against the library's 0.32 ns
repair_design -slew_margin 10 -cap_margin 10

# setup first, then hold, against the extracted wires; new nets are estimated.
# Routing the design again after the edit moved the worst setup path by about
# 3 ps (run 6: +2.2 ps before its first ECO, -0.7 ps after), so setup is
# repaired with a margin of 10 ps whenever the ECO runs.
repair_timing -setup -setup_margin 10 -verbose

# the cells in place stay where they are, so only new and resized ones move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# with a margin of 5 ps, run 7 kept +0.9 ps (SS) and +1.5 ps (FF) by OpenRCX
# after routing again, and +0.2 ps at FF at sign-off, so 8 ps are kept
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
foreach inst $locked {
    if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# count what the repair changed
set edited 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr edited }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $edited cells new, resized or moved, $removed removed"

write_db $env(RESULTS)/6_1_eco.odb
