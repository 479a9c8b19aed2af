source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $env(RESULTS)/6_4_eco_fix.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)

# the database, the DEF and the netlist go out before extraction, which drops
# the router's patches from the database in memory
write_db $env(RESULTS)/6_final.odb
write_def $env(RESULTS)/6_final.def
# the netlist holds every cell with a function; fillers, decaps and taps are
# physical only
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $env(RESULTS)/6_final.v

extract_and_read $env(RESULTS)/6_final.spef
stage_summary 6_final "OpenRCX parasitics"

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/6_final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(REPORTS)/6_final_electrical.rpt

# the kit's technology LEF has no antenna rules, so this is expected to find none
check_antennas -report_file $env(REPORTS)/6_final_antenna.rpt
