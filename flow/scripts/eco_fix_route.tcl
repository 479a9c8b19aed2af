source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] neighbours.tcl]
read_db $env(ECO_FIX_INPUT)
source $platform/setRC.tcl
source [file join [file dirname [info script]] routing_layers.tcl]

# A last local hold repair, second part: the buffers that
# eco_fix.tcl found, put ahead of their pins on the routed database as read,
# with no extraction in this session. Only the nets whose pins changed lose
# their wires; given the global routes again, the router keeps every other
# wire (five nets cleared on run 8's database: 204 markers after its first
# pass, against 12,146 when every net is routed).
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0
set changed_nets {}
set channel [open $env(ECO_FIX_PINS)]
set lines [split [string trim [read $channel]] \n]
close $channel

remove_fillers
foreach line $lines {
    if {$line eq ""} continue
    lassign $line name pin count
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    for {set i 0} {$i < $count} {incr i} {
        set net [$iterm getNet]
        if {$net ni $changed_nets} { lappend changed_nets $net }
        set cell_name "eco_fix$env(ECO_FIX_ROUND)_hold_$added"
        set cell [odb::dbInst_create $block $buffer $cell_name]
        set new_net [odb::dbNet_create $block "${cell_name}_net"]
        $iterm disconnect
        $iterm connect $new_net
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $new_net
        $cell setLocation {*}[buffer_site $inst $iterm]
        $cell setPlacementStatus PLACED
        incr added
    }
}
puts "eco_fix: $added buffers at [llength $lines] inputs"

# legal places for the new cells; the others stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_fix$env(ECO_FIX_ROUND)_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# the nets whose pins moved lose their wires, and those of the new cells'
# neighbours; the others keep theirs
set new_cells {}
foreach inst [$block getInsts] {
    if {[string match eco_fix$env(ECO_FIX_ROUND)_hold_* [$inst getName]]} { lappend new_cells $inst }
}
clear_neighbours $new_cells

clear_blocked
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_fix: wires of [llength $changed_nets] nets cleared"
global_route -congestion_iterations 50 -verbose
route_or_record [file rootname $env(ECO_FIX_OUTPUT)]_drc.rpt

set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $env(ECO_FIX_OUTPUT)
