source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $env(RESULTS)/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl

# scan_en stays free, as in the earlier repairs, so shift paths are judged too
unset_case_analysis [get_ports scan_en]

# timing of the routed design from its extracted wires. Extraction drops the
# router's patches from the database in memory, and the ECO routes only the
# changed nets, so the wires were extracted in a session of their own.
foreach corner {slow fast} {
    read_spef -corner $corner $env(RESULTS)/6_1_eco_before.spef
}
stage_summary 6_1_eco_before "OpenRCX parasitics, before the ECO"
lassign [slack_of slow max] setup_worst
lassign [slack_of slow min] hold_slow_worst
lassign [slack_of fast min] hold_fast_worst

set block [ord::get_db_block]
set terminals [net_terminals]
# placement before the edit: name, master and origin of every instance
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# port registers near the mean arrival
# Port budgets count from the mean clock arrival, and sign-off allows a port
# register 50 ps from it. In the first clean rebuild the last flop of scan
# chain 0 hung on a tree node of a copy of the FFT's delay-line gate, 54 ps
# late. A port register more than 35 ps from the mean moves its clock pin to
# the nearest clock net within 25 um, behind the same gate or a copy of it,
# whose registers are clocked nearest the mean.
proc clock_domain {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} { return [$net getName] }
    return [regsub {_clone[0-9]+$} [$driver getName] {}]
}

proc register_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach clock {clk aclk} {
        if {[dict exists $times $clock slow]} { return [list $clock [sta::time_sta_ui [dict get $times $clock slow]]] }
    }
    return {}
}

# scan_en is free in this session and reaches every flop, so it and the
# clock, reset and mode inputs name no port register
set data_inputs [get_ports -filter "direction == input" {tone_* desc_* est_* s_axi_* scan_in*}]
set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} { dict set port_registers [$pin instance] 1 }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![$pin is_top_level_port]} { dict set port_registers [$pin instance] 1 }
}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {[SD][DF]*} [[$inst getMaster] getName]]} {
            lappend clock_nets [list $net [clock_domain $net] $inst]
            break
        }
    }
}
set dbu [$block getDefUnits]
set means [dict create clk [mean_clock_arrival clk slow] aclk [mean_clock_arrival aclk slow]]
set moved_clocks 0
dict for {register flag} $port_registers {
    set inst [sta::sta_to_db_inst $register]
    if {![string match {[SD][DF]*} [[$inst getMaster] getName]]} continue
    lassign [register_arrival [$register find_pin CLK]] clock arrival
    if {$clock eq ""} continue
    set mean [dict get $means $clock]
    if {abs($arrival - $mean) <= 35.0} continue
    set input [$inst findITerm CLK]
    set domain [clock_domain [$input getNet]]
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $clock_nets {
        lassign $candidate net net_domain sample
        if {$net_domain ne $domain} continue
        lassign [$sample getLocation] sample_x sample_y
        if {abs($sample_x - $x) + abs($sample_y - $y) > 25 * $dbu} continue
        set offset [expr {abs([lindex [register_arrival [get_pins "[$sample getName]/CLK"]] 1] - $mean)}]
        if {$best eq "" || $offset < [lindex $best 0]} { set best [list $offset $net] }
    }
    if {$best eq "" || [lindex $best 0] >= abs($arrival - $mean) - 5.0} {
        puts [format "eco: port register %s at %.1f ps, mean %.1f ps, no better clock net" [$inst getName] $arrival $mean]
        continue
    }
    $input disconnect
    $input connect [lindex $best 1]
    incr moved_clocks
    puts [format "eco: port register %s at %.1f ps, mean %.1f ps, now on %s" [$inst getName] $arrival $mean [[lindex $best 1] getName]]
}
puts "eco: $moved_clocks port registers moved to another clock net"

# slew and capacitance against the extracted wires: at the first sign-off a
# BUFx10 with 114 loads, sized on estimated wires, left 0.324 ns at its far
# pins against the library's 0.32 ns
repair_design -slew_margin 10 -cap_margin 10

# setup first, then hold, against the extracted wires; new nets are estimated.
# Sign-off asks +10 ps of setup and +5 ps of hold at SS and FF, and routing
# the changed nets moves a path by a few picoseconds, so the repair keeps 15
# and 10 ps.
repair_timing -setup -setup_margin 15 -verbose

# the cells in place stay where they are, so only new and resized ones move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
repair_timing -hold -hold_margin 10 -setup_margin 15 -verbose
detailed_placement
foreach inst $locked {
    if {![catch {$inst getName}]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# count what the repair changed
set edited 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr edited }
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: $edited cells new, resized or moved, $removed removed"

write_changed_nets $terminals $env(RESULTS)/6_1_eco_nets.txt
write_db $env(RESULTS)/6_1_eco.odb
