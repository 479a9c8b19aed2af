source [file join [file dirname [info script]] .. scripts libraries.tcl]
read_db $env(ECO_RESULTS)/e1_cones.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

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
        if {$gate eq ""} { break }
        set net [[$gate findITerm CLK] getNet]
    }
    # past the tree's buffers to the port
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [lindex [lmap iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set iterm } else continue
        }] 0]
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the scan flop whose scan input a net feeds, if any
proc scan_successor {net} {
    set found ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            set found [$iterm getInst]
        }
    }
    return $found
}

set new_flops {}
set channel [open $env(ECO_RESULTS)/e1_new_cells.txt]
foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
close $channel

# each new flop goes into the chain of the nearest flop of its clock whose
# successor is of the same clock, so no lockup latch is needed; a first
# synchronizer stage keeps its own second stage as successor
set links {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *first_stage* [$inst getName]]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set next [scan_successor $net]
    if {$next eq ""} continue
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ne [clock_port [[$next findITerm CLK] getNet]]} continue
    lappend links [list $inst $domain]
}
puts "scan: [llength $links] links between flops of one clock"

foreach flop $new_flops {
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    if {$domain ni {clk aclk}} { error "scan: [$flop getName] is clocked from '$domain'" }
    lassign [centre $flop] x y
    set best ""
    foreach link $links {
        lassign $link inst link_domain
        if {$link_domain ne $domain} continue
        lassign [centre $inst] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set net [[$best findITerm QN] getNet]
    set next [scan_successor $net]
    [$next findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    lappend links [list $flop $domain]
    puts [format "scan: %s (%s) after %s, before %s, %.1f um away" [$flop getName] $domain [$best getName] \
        [$next getName] [expr {double($best_distance) / $dbu}]]
}

write_db $env(ECO_RESULTS)/e2_scan.odb
