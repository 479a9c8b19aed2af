source [file join [file dirname [info script]] .. scripts libraries.tcl]
read_db $env(ECO_RESULTS)/e2_scan.odb
set block [ord::get_db_block]

set new_cells {}
set channel [open $env(ECO_RESULTS)/e1_new_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    lappend new_cells [$block findInst $name]
}
close $channel
set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }

# only the new cells move: every release 1.0 cell is locked around the
# legalization, and the fillers make room
remove_fillers
set status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set before [dict create]
foreach inst $new_cells { dict set before $inst [$inst getLocation] }
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement -verbose

# An old net that the new cells also read keeps its driver, which may be
# small and far away: a new gate of the STATUS read beside the register file
# loaded a flop of the capture unit across the die and gave 0.38 ns of slew
# at SS. Where the new loads lie more than 30 um from the driver, a new
# buffer beside the driver takes them over.
set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set far [expr {30 * $dbu}]
set added 0
set nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict set nets [$iterm getNet] 1 }
    }
}
dict for {net flag} $nets {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[dict exists $is_new [$iterm getInst]]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || [dict exists $is_new [$driver getInst]] || ![llength $new_loads]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set xs 0
    set ys 0
    foreach iterm $new_loads {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
    }
    set cx [expr {$xs / [llength $new_loads]}]
    set cy [expr {$ys / [llength $new_loads]}]
    if {abs($cx - $dx) + abs($cy - $dy) <= $far} continue
    set buffer [odb::dbInst_create $block $buffer_master "eco_feed_$added"]
    set feed [odb::dbNet_create $block "eco_feed_${added}_net"]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    $buffer setLocation $dx $dy
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new $buffer 1
    puts [format "place: %s feeds %d new loads %.0f um from [[$driver getInst] getName]" [$buffer getName] \
        [llength $new_loads] [expr {double(abs($cx - $dx) + abs($cy - $dy)) / $dbu}]]
    incr added
}
puts "place: $added buffers for far new loads"

# the repair's buffers are legalized the same way
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement -verbose

set channel [open $env(ECO_RESULTS)/e3_new_cells.txt w]
foreach inst $new_cells { puts $channel [$inst getName] }
close $channel

set total 0.0
set worst 0.0
dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDefUnits])}]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "place: %d new cells legalized, mean displacement %.2f um, largest %.2f um" \
    [dict size $before] [expr {$total / [dict size $before]}] $worst]

write_db $env(ECO_RESULTS)/e3_place.odb
