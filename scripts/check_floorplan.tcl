set failures 0
proc verdict {name problems {note ""}} {
    if {[llength $problems]} {
        incr ::failures
        puts "floorplan: FAIL $name"
        foreach problem [lrange $problems 0 9] { puts "    $problem" }
        if {[llength $problems] > 10} { puts "    and [expr {[llength $problems] - 10}] more" }
    } else {
        puts "floorplan: PASS $name$note"
    }
}

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

foreach name {ODB CONFIG} {
    if {![info exists env($name)] || ![file exists $env($name)]} {
        puts "floorplan: FAIL $name not given or missing (ODB=placed.odb CONFIG=flow/config.mk)"
        exit 1
    }
}
read_db $env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

set config {}
set channel [open $env(CONFIG) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} { dict set config $key $value }
}
close $channel

# routing layers
set problems {}
foreach name {V7 M8 V8 M9 V9 Pad} {
    if {[$tech findLayer $name] ne "NULL"} { lappend problems "technology still has layer $name" }
}
set top_routing ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top_routing [$layer getName] }
}
if {$top_routing ne "M7"} { lappend problems "top routing layer is $top_routing" }
if {![dict exists $config MAX_ROUTING_LAYER] || [dict get $config MAX_ROUTING_LAYER] ne "M7"} {
    lappend problems "flow setting MAX_ROUTING_LAYER is not M7"
}
verdict "routing layers M1 to M7" $problems

# keep-out: one fifth of the die width by one third of its height, south-east
set keepout_x1 [expr {[$die xMax] - [$die dx] / 5}]
set keepout_y1 [$die yMin]
set keepout_x2 [$die xMax]
set keepout_y2 [expr {[$die yMin] + [$die dy] / 3}]
set keepout [list $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
puts "floorplan: keep-out [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2] um"

set problems {}
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1
        && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} { set covered 1 }
}
if {!$covered} { lappend problems "no hard placement blockage covers the keep-out" }
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $keepout_x1 && [$box yMin] <= $keepout_y1
            && [$box xMax] >= $keepout_x2 && [$box yMax] >= $keepout_y2} { set covered 1 }
    }
    if {!$covered} { lappend problems "no obstruction covers the keep-out on [$layer getName]" }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} { lappend problems "instance [$inst getName] ([[$inst getMaster] getName])" }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} { lappend problems "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box {*}$keepout]} { lappend problems "pin [$bterm getName]" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout]} {
                lappend problems "[$net getName] [[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$x >= $keepout_x1 && $y <= $keepout_y2} {
            lappend problems "wire of [$net getName] at [um $x] [um $y]"
            break
        }
    }
}
verdict "keep-out empty of cells, rows, pins, straps and wires" $problems

# utilization over the core less the keep-out
set keepout_in_core [expr {double(min([$core xMax], $keepout_x2) - max([$core xMin], $keepout_x1))
    * (min([$core yMax], $keepout_y2) - max([$core yMin], $keepout_y1))}]
set free_area [expr {double([$core dx]) * [$core dy] - max(0.0, $keepout_in_core)}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set target [dict get $config FLOORPLAN_UTILIZATION]
set tolerance [dict get $config FLOORPLAN_UTILIZATION_TOLERANCE]
set problems {}
if {abs($utilization - $target) > $tolerance} {
    lappend problems [format "%.1f%% against %s%% +- %s" $utilization $target $tolerance]
}
verdict "utilization" $problems [format " (%.1f%% of %.0f um2)" $utilization [expr {$free_area / $dbu / $dbu}]]

# pins by edge
set west_pins {tone_* desc_*}
set east_pins {est_*}
set north_left [expr {[$die xMin] + round(0.34 * [$die dx])}]
set north_right [expr {[$die xMin] + round(0.47 * [$die dx])}]
set problems {}
set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend signal_pins $name
    set side north
    foreach pattern $west_pins { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east_pins { if {[string match $pattern $name]} { set side east } }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} { lappend problems "$name has no pin"; continue }
    foreach bpin $bpins {
        set box [$bpin getBBox]
        switch $side {
            west { set good [expr {[$box xMin] == [$die xMin]}] }
            east { set good [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $keepout_y2}] }
            north { set good [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $north_left && [$box xMax] <= $north_right}] }
        }
        if {!$good} { lappend problems "$name not on the $side edge at [um [$box xMin]] [um [$box yMin]]" }
    }
}
verdict "pin sides" $problems " ([llength $signal_pins] signal pins)"

# macros
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "$name is [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus]" }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name leaves the core"
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$box yMax] != [$core yMax]} {
        lappend problems "$name is not against the north edge"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set box [$second getBBox]
        if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend problems "[$first getName] overlaps [$second getName]"
        }
    }
}
if {[llength $macros] != 10} { lappend problems "[llength $macros] macros, not 10" }
verdict "macros R0 or MY, legal" $problems

# scan flops and chains
# the port that drives a net through a tree of buffers
proc source_port {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return "" }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

set problems {}
set enable_sources {}
set flops 0
set spare_flops 0
set open_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {^(ICG|DLL)} [$master getName]]} continue
    if {![string match SDFH* [$master getName]]} {
        lappend problems "[$inst getName] is [$master getName]"
        continue
    }
    # spare flops stay off the chains, every input tied
    if {[string match spare_g* [$inst getName]]} {
        incr spare_flops
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [source_port $net] eq "scan_en"} { lappend problems "spare [$inst getName] SE is on scan_en" }
        continue
    }
    incr flops
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
        lappend problems "[$inst getName] SE is open"
        continue
    }
    if {![dict exists $enable_sources $net]} { dict set enable_sources $net [source_port $net] }
    if {[dict get $enable_sources $net] ne "scan_en"} { lappend problems "[$inst getName] SE is not driven from scan_en" }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_inputs }
}
verdict "scan flops" $problems " ($flops SDFH, SE on scan_en; $spare_flops spare flops off the chains)"

# a chain runs from scan_in[i] through SI to QN of each flop, and through
# buffers, inverters and lockup latches, to scan_out[i].
proc follow {net} {
    set start [$net getName]
    set nets [list $net]
    # a flop's output can also feed functional buffers, so every buffered
    # branch is searched for the next scan input
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set branches {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {[string match SDFH* $master] && $pin eq "SI"} { return [list flop [[$inst findITerm QN] getNet]] }
                if {[string match DLL* $master] && $pin eq "D"} { return [list pass [[$inst findITerm Q] getNet]] }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend branches [$output getNet] }
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list end [$bterm getName]] }
            }
        }
        set nets $branches
    }
    return [list lost $start]
}

set chains [dict get $config SCAN_CHAINS]
if {$open_inputs == $flops} {
    puts "floorplan: NOT CHECKED scan chains, not stitched yet ($open_inputs open SI)"
    if {[dict get $config SCAN_STITCHED]} { verdict "scan chains" [list "none stitched"] }
} else {
    set problems {}
    set lengths {}
    for {set index 0} {$index < $chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        for {set step 0} {$step < 2 * $flops + 100} {incr step} {
            lassign [follow $net] kind net
            if {$kind eq "flop"} { incr length }
            if {$kind in {end lost}} break
        }
        if {$kind eq "lost"} { lappend problems "chain $index stops at net $net" }
        if {$kind eq "end" && $net ne "scan_out\[$index\]"} { lappend problems "chain $index ends at $net" }
        lappend lengths $length
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $flops} { lappend problems "chains hold $total of $flops flops" }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { lappend problems "lengths $lengths" }
    verdict "scan chains" $problems " ($chains chains of $lengths)"
}

if {$failures} {
    puts "floorplan: $failures checks failed"
    exit 1
}
puts "floorplan: all checks passed"
