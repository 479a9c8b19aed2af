source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
read_db $env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $env(RESULTS)/6_final.spef
}

# timing of one mode of the final design, both corners
set mode $env(MODE)
stage_summary 6_final_$mode "OpenRCX parasitics"
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/6_final_${mode}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/6_final_${mode}_hold.rpt
