source [file join [file dirname [info script]] libraries.tcl]
read_db $env(RESULTS)/6_2_eco_shift.odb
source $platform/setRC.tcl
source [file join [file dirname [info script]] routing_layers.tcl]

# The detailed router, started on a routed database, routed every net again
# over the old wires and met 1.7 million violations in its first pass. So the
# signal wires go and the design is routed again, globally and in detail, on
# the repaired placement.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires of $cleared signal nets cleared"

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $env(REPORTS)/6_3_eco_route_congestion.rpt
detailed_route -output_drc $env(REPORTS)/6_3_eco_route_drc.rpt -verbose 1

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
