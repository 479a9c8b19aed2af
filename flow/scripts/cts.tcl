source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] spares.tcl]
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

# clock gates cloned by cluster
# A gate whose registers are spread over the unit gets an H-tree whose lowest
# nets span up to 70 um: in run 9 the cancellation's 600 registers over
# 186 x 65 um were clocked between 294 and 411 ps. Such a gate is cloned, one
# copy for each cluster of at most 128 registers, placed at its centre. The
# clusters come from cuts across the longer side, in proportion to their
# share of copies, so that they are of equal size and their trees of equal
# depth.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cluster_size 128
set clone_min_sinks [expr {[info exists env(CLONE_MIN_SINKS)] ? $env(CLONE_MIN_SINKS) : 200}]

proc clusters_of {sinks count} {
    if {$count == 1} { return [list $sinks] }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set ordered [lsort -integer -index $axis [lsort -index 0 $sinks]]
    set first [expr {$count / 2}]
    set cut [expr {[llength $ordered] * $first / $count}]
    return [concat [clusters_of [lrange $ordered 0 [expr {$cut - 1}]] $first] \
        [clusters_of [lrange $ordered $cut end] [expr {$count - $first}]]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [[$iterm getInst] getName] $x $y $iterm]
    }
    set count [expr {int(ceil([llength $sinks] / double($cluster_size)))}]
    if {[llength $sinks] < $clone_min_sinks || $count < 2} continue
    set members [clusters_of $sinks $count]
    set centres {}
    foreach group $members {
        lappend centres [list [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]]
    }

    # the first cluster stays on the gate, each other one gets a copy
    for {set index 0} {$index < $count} {incr index} {
        set group [lindex $members $index]
        if {![llength $group]} continue
        lassign [lindex $centres $index] cx cy
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} { [$copy findITerm $pin] connect $net }
            }
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 3]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        puts [format "cts: %s cluster %d, %d registers around (%.1f, %.1f)" [$gate getName] $index [llength $group] \
            [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    }
}
spare_padding
detailed_placement

# macro clock pins
# the tree builder would give the ten macros a tree of their own, balanced
# only roughly against the registers. Their clock pins are taken off the net
# and hung back on the register tree afterwards, ahead of the registers.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "cts: [llength $macro_pins] macro clock pins taken off clk"

# Leaf clusters of up to 30 registers over 50 um, the builder's own choice
# behind the gates, left a leaf net of 23 registers over 35 x 36 um at 107 ps
# of slew (TT), beyond any driver's reach; smaller clusters keep every leaf
# net short.
set spare_flops [spare_flops]
foreach inst $spare_flops { $inst setDoNotTouch 0 }
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25 -repair_clock_nets
foreach inst $spare_flops { $inst setDoNotTouch 1 }
puts "cts: [llength $spare_flops] spare flops kept again after the builder"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# leaf buffers beside their registers
# The builder left some leaf buffers at their H-tree point: one behind a
# sequencer gate sat 35 um from its 23 registers, which saw 107 ps of slew
# (TT) even from a BUFx16f. A leaf buffer further than 10 um from the centre
# of its registers is moved there, with the builder's dummy load if it has one.
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set dummies {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } elseif {[string match {[SD][DF]*} [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        } else {
            set xs {}
            break
        }
    }
    if {$driver eq "" || ![llength $xs] || ![string match BUF* [[$driver getMaster] getName]]} continue
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [$driver getLocation] x y
    if {abs($x - $cx) + abs($y - $cy) > 10 * $dbu} {
        foreach inst [concat $driver $dummies] { $inst setLocation $cx $cy }
        incr moved
    }
}
puts "cts: $moved leaf buffers moved beside their registers"
spare_padding
detailed_placement
estimate_parasitics -placement

proc pin_arrival {name corner {clock clk}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]]
}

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
spare_padding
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

# gated subtrees balanced against the registers
# The tree builder balanced the copies of a gate only roughly: the
# cancellation's five were clocked from 290 to 365 ps against a register mean
# of 320 ps, and its paths cross between them. Each gate is hung on the tree
# net that brings the mean of its registers nearest the mean of all
# registers, as the macros are above.
proc gated_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set arrival_of {}
foreach candidate $tree_nets { dict set arrival_of [[lindex $candidate 0] getName] [lindex $candidate 1] }
for {set round 0} {$round < 2} {incr round} {
    set target [mean_clock_arrival clk slow]
    foreach gate $gates {
        set input [$gate findITerm CLK]
        set source [[$input getNet] getName]
        if {![dict exists $arrival_of $source]} continue
        set arrivals [lmap pin [gated_registers $gate] { pin_arrival $pin slow }]
        if {![llength $arrivals]} continue
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set transport [expr {$mean - [dict get $arrival_of $source]}]
        lassign [$gate getLocation] x y
        set best ""
        foreach candidate $tree_nets {
            set distance [distance_to $candidate $x $y]
            set cost [expr {abs([lindex $candidate 1] + $transport - $target) + ($distance > 40 ? $distance : 0)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $candidate $distance] }
        }
        lassign $best cost candidate distance
        if {[[lindex $candidate 0] getName] eq $source} continue
        puts [format "cts: round %d %s registers at %.0f ps, target %.0f ps, now from %s (%.0f um)" $round \
            [$gate getName] $mean $target [[lindex $candidate 0] getName] $distance]
        $input disconnect
        $input connect [lindex $candidate 0]
    }
    estimate_parasitics -placement
}

# clock slew
# Sign-off allows 60 ps at TT, and run 9 came to 59.2 ps at a register of a
# gated leaf. Drivers of clock nets with a slower edge than 50 ps at SS are
# made larger; TT edges come out a few picoseconds faster than SS ones.
set sizes {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
for {set round 0} {$round < 3} {incr round} {
    set resized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} continue
        set size [lsearch $sizes [[$driver getMaster] getName]]
        if {$size < 0 || $size == [llength $sizes] - 1} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > 50.0} {
            $driver swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
            incr resized
        }
    }
    puts "cts: round $round, $resized clock drivers made larger"
    if {!$resized} break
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

# arrival spread behind each clock gate
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set arrivals {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend arrivals [pin_arrival [$inst getName]/[[$iterm getMTerm] getName] slow]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    puts $channel [format "gate %s: %d registers from %.1f to %.1f ps (slow)" [$gate getName] [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end]]
}

# slowest clock edge at a register
set worst 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match {[SD][DF]*} [[$inst getMaster] getName]]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} { set worst $slew; set slowest [$inst getName] }
    }
}
puts $channel [format "slowest register clock edge %.1f ps (slow and fast), at %s" $worst $slowest]
close $channel
report_clock_skew >> $env(REPORTS)/4_2_cts_clock.rpt
puts [exec cat $env(REPORTS)/4_2_cts_clock.rpt]
stage_summary 4_2_cts_tree "placement parasitics, built tree, before repair"

# timing repair at both corners
# with a hold margin of 10 ps the largest share of the hold buffers went to
# scan inputs between neighbouring flops, so 5 ps is kept here and global
# routing repairs again with routed parasitics
repair_timing -setup -setup_margin 10 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 10 -verbose

# legal placement
spare_padding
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
