source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] neighbours.tcl]
read_db $env(RESULTS)/6_2_eco_shift.odb
source $platform/setRC.tcl
source [file join [file dirname [info script]] routing_layers.tcl]

# Only the nets that the two repairs changed lose their wires; given the global
# routes again, the detailed router keeps every other wire. Routing the whole
# design again moved setup and hold by several picoseconds from run to run.
set block [ord::get_db_block]
set names {}
foreach list {6_1_eco_nets.txt 6_2_eco_shift_nets.txt} {
    set channel [open $env(RESULTS)/$list]
    lappend names {*}[split [string trim [read $channel]] \n]
    close $channel
}
set cleared 0
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}

# neighbours of the edited cells (neighbours.tcl): in the first clean rebuild
# the router stopped with DRT-1231 at pins of cells that the repairs did not
# touch, beside new hold buffers, whose old wires took the only access to the
# pin. The edited cells are those new, resized or moved since the fill stage.
set routed [odb::dbDatabase_create]
odb::read_db $routed $env(RESULTS)/5_3_fill.odb
set placed [dict create]
foreach inst [[[$routed getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set edited {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne $now} { lappend edited $inst }
}
clear_neighbours $edited
clear_blocked

# a net with two terminals or more and no wire is routed too
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "eco: wires of $cleared changed nets cleared, $unrouted nets to route"

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $env(REPORTS)/6_3_eco_route_congestion.rpt
route_or_record $env(REPORTS)/6_3_eco_route_drc.rpt

# fill again, as in the fill stage
set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $env(RESULTS)/6_3_eco_route.odb
