proc slack_of {corner min_max} {
    set paths [find_timing_paths -scenes $corner -path_delay $min_max -group_path_count 1000000 -endpoint_path_count 1]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

# setup at the slow corner, hold at both, size and utilization over the core
# less the keep-out
proc stage_summary {stage parasitics} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set keepout_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            set keepout_area [expr {double([$core xMax] - [$box xMin]) * ([$box yMax] - [$core yMin])}]
        }
    }
    set free_area [expr {double([$core dx]) * [$core dy] - $keepout_area}]
    set area 0.0
    set cells 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        if {[string match {*hold*} [$inst getName]]} { incr buffers }
    }

    set report $::env(REPORTS)/${stage}.summary
    set channel [open $report w]
    set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
    puts $channel "$stage: mode $mode, $parasitics"
    lassign [slack_of slow max] worst total failing
    puts $channel [format "  setup slow  WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $worst $total $failing]
    foreach corner {slow fast} {
        lassign [slack_of $corner min] worst total failing
        puts $channel [format "  hold  %-5s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $corner $worst $total $failing]
    }
    puts $channel [format "  cells %d (taps and macros aside), hold buffers %d, utilization %.1f%%" \
        $cells $buffers [expr {100.0 * $area / $free_area}]]
    close $channel
    puts [exec cat $report]
}
