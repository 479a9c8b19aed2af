source [file join [file dirname [info script]] corners.tcl]
read_db $env(RESULTS)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
    -output_drc $env(REPORTS)/5_2_drt_drc.rpt -drc_report_iter_step 5 -verbose 1

write_db $env(RESULTS)/5_2_drt.odb
