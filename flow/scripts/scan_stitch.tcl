source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] spares.tcl]
read_db $env(RESULTS)/3_place.odb
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set chains 8

# clock domain of a register, through its clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 10} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set gate ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} { return "" }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

set flops {clk {} aclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # spare flops stay off the chains, their inputs tied
    if {[string match spare_* [$inst getName]]} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk aclk}} { error "[$inst getName] is clocked from '$domain'" }
    dict lappend flops $domain $inst
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops aclk]] on aclk"

# synchronizer pairs
# a first stage is stitched straight into its own second stage, so that its
# output reaches no other register and no chain ends on it
set second_of {}
foreach inst [concat {*}[dict values $flops]] {
    set name [$inst getName]
    if {[regsub {first_stage} $name second_stage partner]} {
        set second [$block findInst $partner]
        if {$second eq "NULL"} { error "no second stage for $name" }
        dict set second_of $name $second
    }
}
if {[dict size $second_of] != 2} { error "expected two reset synchronizers, found [dict size $second_of]" }
set seconds [lmap inst [dict values $second_of] {$inst getName}]

# placement order
# each domain is walked in bands of 20 rows, west to east and back, and the
# clk walk is followed by the aclk walk. Cutting that one order into equal
# pieces keeps every chain local and leaves at most one clock change in it.
set band [expr {round(20 * 0.27 * $dbu)}]
set order {}
foreach domain {clk aclk} {
    set keyed {}
    foreach inst [dict get $flops $domain] {
        if {[$inst getName] in $seconds} continue
        lassign [$inst getLocation] x y
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        lappend order $inst
        if {[dict exists $second_of [$inst getName]]} { lappend order [dict get $second_of [$inst getName]] }
    }
}
set total [llength $order]

# chain lengths differ by one at most. The longer chains are placed so that
# no cut falls between the stages of a synchronizer.
set short [expr {$total / $chains}]
set long_count [expr {$total % $chains}]
set firsts [dict keys $second_of]
set lengths {}
for {set mask 0} {$mask < (1 << $chains)} {incr mask} {
    set candidate {}
    for {set index 0} {$index < $chains} {incr index} {
        lappend candidate [expr {$short + (($mask >> $index) & 1)}]
    }
    if {[tcl::mathop::+ {*}$candidate] != $total} continue
    set start 0
    set good 1
    foreach length $candidate {
        set start [expr {$start + $length}]
        if {[[lindex $order [expr {$start - 1}]] getName] in $firsts} { set good 0 }
    }
    if {$good} { set lengths $candidate; break }
}
if {![llength $lengths]} { error "no cut keeps the synchronizers whole" }

# stitching
# SDFH has QN only, so every flop inverts the shifted data. The shift
# simulation allows for that, and nothing else depends on the chain's polarity.
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set clk_net [[$block findBTerm clk] getNet]
set report [open $env(REPORTS)/4_1_scan_chains.rpt w]
set start 0
for {set index 0} {$index < $chains} {incr index} {
    set members [lrange $order $start [expr {$start + [lindex $lengths $index] - 1}]]
    set start [expr {$start + [lindex $lengths $index]}]

    # scan_in, buffered at its pin
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_$index"]
    [$buffer findITerm Y] connect $net
    set pin [[lindex [$port getBPins] 0] getBBox]
    place_near $buffer [$pin xMin] [expr {min([$pin yMin], [$core yMax]) - $dbu}]

    set previous ""
    set latches 0
    set wire 0
    foreach inst $members {
        set domain [expr {[lsearch -exact [dict get $flops aclk] $inst] >= 0 ? "aclk" : "clk"}]
        if {$previous ne "" && $previous_domain eq "clk" && $domain eq "aclk"} {
            # lockup latch on the launching clock, open in its low phase
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$index"]
            [$latch findITerm CLK] connect $clk_net
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            place_near $latch $x $y
            incr latches
            puts $report "chain $index: lockup latch after [$previous getName]"
        }
        if {$domain eq "clk" && $previous ne "" && $previous_domain eq "aclk"} {
            error "chain $index passes from aclk back to clk"
        }
        [$inst findITerm SI] connect $net
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        if {$previous ne ""} {
            lassign [$previous getLocation] x1 y1
            lassign [$inst getLocation] x2 y2
            set wire [expr {$wire + abs($x2 - $x1) + abs($y2 - $y1)}]
        }
        set previous $inst
        set previous_domain $domain
    }

    # scan_out
    # the port buffer drove a constant until now. A buffer beside the last
    # flop keeps the long wire to the pin off that flop's functional net.
    set driver [odb::dbInst_create $block $buffer_master "scan_out_driver_$index"]
    [$driver findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    [$driver findITerm Y] connect $net
    place_near $driver {*}[$previous getLocation]
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set input [$port_buffer findITerm A]
    $input disconnect
    $input connect $net

    puts $report [format "chain %d: %d flops, %d lockup, %s to %s, %.0f um between flops" $index \
        [llength $members] $latches [[lindex $members 0] getName] [[lindex $members end] getName] \
        [expr {double($wire) / $dbu}]]
}
close $report
puts [exec cat $env(REPORTS)/4_1_scan_chains.rpt]

# the constant that drove the scan outputs may now drive nothing; the
# revision field's unused tie cells drive nothing by design and are kept
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] == 1
            && [llength [[$iterm getNet] getBTerms]] == 0} {
            set net [$iterm getNet]
            puts "scan: removing [$inst getName], which now drives nothing"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

# electrical repair of the new wires and legal placement
estimate_parasitics -placement
repair_design
spare_padding
detailed_placement
check_placement -verbose

write_db $env(RESULTS)/4_1_scan_stitch.odb
