source [file join [file dirname [info script]] .. scripts libraries.tcl]
source [file join [file dirname [info script]] .. scripts neighbours.tcl]
read_db $env(ECO_RESULTS)/e3_place.odb
source $platform/setRC.tcl
source [file join [file dirname [info script]] .. scripts routing_layers.tcl]
set block [ord::get_db_block]

# the terminals of each signal net of a block
proc terminals {block} {
    set result [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
        dict set result [$net getName] [lsort $items]
    }
    return $result
}

# nets whose terminals differ from release 1.0's lose their wires
set release [odb::dbDatabase_create]
odb::read_db $release $env(RESULTS)/6_final.odb
set before [terminals [[$release getChip] getBlock]]
set changed {}
dict for {name items} [terminals $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} { lappend changed $name }
}
set channel [open $env(ECO_RESULTS)/e4_route_nets.txt w]
puts $channel [join $changed \n]
close $channel
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "route: [llength $changed] nets changed since release 1.0, listed in e4_route_nets.txt"

# and so do the nets of the cells beside the new ones (neighbours.tcl)
set new_cells {}
set channel [open $env(ECO_RESULTS)/e3_new_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    lappend new_cells [$block findInst $name]
}
close $channel
clear_neighbours $new_cells
clear_blocked

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unrouted }
}
puts "route: $unrouted nets to route"

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $env(ECO_REPORTS)/e4_route_congestion.rpt
route_or_record $env(ECO_REPORTS)/e4_route_drc.rpt

write_db $env(ECO_RESULTS)/e4_route.odb
