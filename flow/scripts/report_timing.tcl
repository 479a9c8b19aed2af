source [file join [file dirname [info script]] libraries.tcl]
read_db $env(RESULTS)/3_place.odb
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set mode $env(MODE)
set report $env(REPORTS)/3_place_timing_$mode
file mkdir $env(REPORTS)

# worst paths of each group, setup then hold
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout input_pins} -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
check_setup -verbose > $report.check_setup.rpt

# slack by capture clock and in total
proc group_slack {group min_max} {
    set paths [find_timing_paths -path_group $group -path_delay $min_max -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    return [list $worst $total [llength $paths]]
}

set channel [open $report.summary w]
puts $channel "mode $mode, corner SS, placement parasitics, ideal clocks"
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [group_slack $name max] setup_worst setup_total endpoints
    lassign [group_slack $name min] hold_worst hold_total
    puts $channel [format "  %-5s setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %8.1f ps, %d endpoints" \
        $name $setup_worst $setup_total $hold_worst $hold_total $endpoints]
}
puts $channel [format "  all   setup WNS %8.1f ps TNS %10.1f ps, hold WNS %7.1f ps TNS %8.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $channel
puts [exec cat $report.summary]
