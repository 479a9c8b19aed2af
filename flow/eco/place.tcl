source [file join [file dirname [info script]] .. scripts libraries.tcl]
read_db $env(ECO_RESULTS)/e2_scan.odb
set block [ord::get_db_block]

set new_cells {}
set channel [open $env(ECO_RESULTS)/e1_new_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    lappend new_cells [$block findInst $name]
}
close $channel

# only the new cells move: every release 1.0 cell is locked around the
# legalization, and the fillers make room
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
    if {$inst in $new_cells} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set before [dict create]
foreach inst $new_cells { dict set before $inst [$inst getLocation] }
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement -verbose

set total 0.0
set worst 0.0
foreach inst $new_cells {
    lassign [dict get $before $inst] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDefUnits])}]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "place: %d new cells legalized, mean displacement %.2f um, largest %.2f um" \
    [llength $new_cells] [expr {$total / [llength $new_cells]}] $worst]

write_db $env(ECO_RESULTS)/e3_place.odb
