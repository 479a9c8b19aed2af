source [file join [file dirname [info script]] corners.tcl]
read_db $env(RESULTS)/5_1_grt.odb
source [file join [file dirname [info script]] routing_layers.tcl]

# the heat map is filled only in a session with the GUI, so the repaired
# design is routed afresh here, which also gives its final overflow
global_route -verbose -congestion_report_file $env(REPORTS)/5_1_grt_congestion_check.rpt
gui::dump_heatmap Routing $env(REPORTS)/5_1_grt_congestion.csv
exit
