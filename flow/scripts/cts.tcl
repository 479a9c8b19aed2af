source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
read_db $env(RESULTS)/4_1_scan_stitch.odb
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# the stitched design before the tree
estimate_parasitics -placement
stage_summary 4_1_scan_stitch "placement parasitics, ideal clocks"

# clock wires
# the platform estimates clock wires at 51 ohm/um, far above the layers that
# the clock may use; M5 (19 ohm/um) stands for M4 to M7
set_wire_rc -clock -layer M5

# macro clock pins
# the tree builder would give the ten macros a tree of their own, balanced
# only roughly against the registers. Their clock pins are taken off the net
# and hung back on the register tree afterwards, ahead of the registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off clk"

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc pin_arrival {name corner {clock clk}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]]
}

set dbu [$block getDefUnits]
set db [ord::get_db]

# aclk balanced to clk
# the register file's tree is far shallower than the core's, and the paths
# between the two domains are timed at 1 ns in both directions. A chain of
# buffers at the aclk port brings its registers' mean arrival to that of clk,
# to avoid hold repair on every crossing.
set aclk_port [$block findBTerm aclk]
set pin [[lindex [$aclk_port getBPins] 0] getBBox]
set chain_x [expr {[$pin xMin] / double($dbu)}]
set chain_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 2.0}]
set stage_delay 20.0
set chain 0
for {set round 0} {$round < 4} {incr round} {
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    set count [expr {int(round($gap / $stage_delay))}]
    puts [format "cts: aclk %.1f ps before clk, %d buffers in the chain" $gap $chain]
    if {$count <= 0} break
    set before [mean_clock_arrival aclk slow]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$aclk_port getNet] getName] \
            -location [list $chain_x $chain_y] -buffer_name aclk_delay
        incr chain
    }
    estimate_parasitics -placement
    set stage_delay [expr {max(5.0, ([mean_clock_arrival aclk slow] - $before) / $count)}]
}

# macros ahead of their registers
# every macro input needs 50 ps of hold at each corner, against a register's
# clock-to-output of about 20 ps at FF, while paths into and out of the macros
# keep over 300 ps of setup slack at placement. Each macro gets a clock buffer
# of its own beside its clock pin, fed from the tree net that brings it about
# 45 ps (SS) ahead of the registers that drive its inputs. It starts on the
# nearest leaf net, and is moved twice by the arrival measured there.
set early 45.0
set tree_nets {}
set nets [list $clock_net]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            set leaf 0
            foreach load [$output getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]]} { set leaf 1 }
            }
            lassign [$inst getLocation] x y
            lappend tree_nets [list $output [pin_arrival [$inst getName]/Y slow] $x $y $leaf]
            lappend next $output
        }
    }
    set nets $next
}

proc distance_to {candidate x y} {
    lassign $candidate net arrival net_x net_y
    return [expr {(abs($net_x - $x) + abs($net_y - $y)) / double([[ord::get_db_block] getDefUnits])}]
}

set pins_of {}
foreach pin $macro_pins { dict lappend pins_of [lindex $pin 0] [lindex $pin 1] }
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set buffers {}
set index 0
dict for {inst pins} $pins_of {
    set box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach candidate $tree_nets {
        if {![lindex $candidate 4]} continue
        set distance [distance_to $candidate $pin_x $pin_y]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $candidate] }
    }
    set candidate [lindex $nearest 1]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    [$buffer findITerm A] connect [lindex $candidate 0]
    set macro_net [odb::dbNet_create $block "macro_clock_$index"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach pin $pins { [$inst findITerm $pin] connect $macro_net }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set buffers $inst [list $buffer $candidate $pin_x $pin_y]
    incr index
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# the registers that launch into each macro set its target
proc launch_mean {inst clock_pins} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name ni $clock_pins} {
            lappend pins {*}[get_pins "[$inst getName]/$name"]
        }
    }
    set arrivals {}
    foreach path [find_timing_paths -to $pins -path_delay min -scenes slow -group_path_count 10000 -endpoint_path_count 1] {
        set clock_pin [[[get_property $path startpoint] instance] find_pin CLK]
        if {$clock_pin eq "NULL" || $clock_pin eq ""} continue
        set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
        if {[dict exists $times clk slow]} { lappend arrivals [sta::time_sta_ui [dict get $times clk slow]] }
    }
    if {![llength $arrivals]} { return [mean_clock_arrival clk slow] }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

for {set round 0} {$round < 2} {incr round} {
    dict for {inst record} $buffers {
        lassign $record buffer source pin_x pin_y
        set name [lindex [dict get $pins_of $inst] 0]
        set arrival [pin_arrival [$inst getName]/$name slow]
        set target [expr {[launch_mean $inst [dict get $pins_of $inst]] - $early}]
        set transport [expr {$arrival - [lindex $source 1]}]
        set best ""
        foreach candidate $tree_nets {
            set distance [distance_to $candidate $pin_x $pin_y]
            set cost [expr {abs([lindex $candidate 1] + $transport - $target) + ($distance > 60 ? $distance : 0)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $candidate $distance] }
        }
        lassign $best cost candidate distance
        puts [format "cts: round %d %s at %.0f ps, target %.0f ps, now from %s (%.0f um)" $round [$inst getName] \
            $arrival $target [[lindex $candidate 0] getName] $distance]
        if {[lindex $candidate 0] ne [lindex $source 0]} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [lindex $candidate 0]
            dict set buffers $inst [list $buffer $candidate $pin_x $pin_y]
        }
    }
    estimate_parasitics -placement
}

# port budgets and propagated clocks from the built tree
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
estimate_parasitics -placement

# the flow leaves scan_en free, so that hold on the scan paths is repaired too
unset_case_analysis [get_ports scan_en]

set channel [open $env(REPORTS)/4_2_cts_clock.rpt w]
foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    puts $channel [format "clk register mean arrival %s %.1f ps" $corner $mean]
    foreach pin $macro_pins {
        lassign $pin inst name
        set arrival [pin_arrival [$inst getName]/$name $corner]
        puts $channel [format "  %s/%s %.1f ps, %+.1f ps from the mean" [$inst getName] $name \
            $arrival [expr {$arrival - $mean}]]
    }
    puts $channel [format "aclk register mean arrival %s %.1f ps" $corner [mean_clock_arrival aclk $corner]]
}
close $channel
report_clock_skew >> $env(REPORTS)/4_2_cts_clock.rpt
puts [exec cat $env(REPORTS)/4_2_cts_clock.rpt]
stage_summary 4_2_cts_tree "placement parasitics, built tree, before repair"

# timing repair at both corners
# with a hold margin of 10 ps the largest share of the hold buffers went to
# scan inputs between neighbouring flops, so 5 ps is kept here and global
# routing repairs again with routed parasitics
repair_timing -setup -verbose
repair_timing -hold -hold_margin 5 -verbose

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/4_2_cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $env(REPORTS)/4_2_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $env(REPORTS)/4_2_cts_electrical.rpt
stage_summary 4_2_cts "placement parasitics, built tree"

write_db $env(RESULTS)/4_2_cts.odb
