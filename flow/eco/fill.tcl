source [file join [file dirname [info script]] .. scripts libraries.tcl]
read_db $env(ECO_RESULTS)/e4_route.odb

# filler and decap cells in the free sites again, as in release 1.0's fill
# stage
set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $env(ECO_RESULTS)/e5_fill.odb
