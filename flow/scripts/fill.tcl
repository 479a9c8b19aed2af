source [file join [file dirname [info script]] libraries.tcl]
read_db $env(RESULTS)/5_2_drt.odb

# filler and decap cells in every free site, of both threshold voltages, so
# that each gap takes the implant of its neighbours; they carry only rails, so
# the routing stays as it is
set fillers {}
foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $env(RESULTS)/5_3_fill.odb
