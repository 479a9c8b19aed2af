source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
read_db $env(RESULTS)/4_2_cts.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [info script]] routing_layers.tcl]

pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $env(REPORTS)/5_1_grt_congestion.rpt
if {[catch {gui::dump_heatmap Routing $env(REPORTS)/5_1_grt_congestion.csv} message]} {
    puts "grt: no congestion map written: $message"
}

estimate_parasitics -global_routing
stage_summary 5_1_grt_routed "global-route parasitics, before repair"

# repair with the routed parasitics, and the moved cells routed again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $env(REPORTS)/5_1_grt_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 15 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $env(REPORTS)/5_1_grt_congestion_final.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/5_1_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(REPORTS)/5_1_grt_electrical.rpt
stage_summary 5_1_grt "global-route parasitics"

write_guides $env(RESULTS)/5_1_grt.guide
write_db $env(RESULTS)/5_1_grt.odb
