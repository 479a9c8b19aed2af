source [file join [file dirname [info script]] .. scripts libraries.tcl]
read_db $env(RESULTS)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $env(ECO_RESULTS)/e0_synth.odb
set synth [[$synth_db getChip] getBlock]

proc is_leaf {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc pin_direction {iterm} {
    return [[$iterm getMTerm] getIoType]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[pin_direction $iterm] eq "OUTPUT"} { return [list iterm $iterm] }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    return [list none ""]
}

# registers of the patched netlist: new ones, and those whose next state the
# patch changes (eco/changed_registers.txt, one pattern a line)
set patterns {}
set channel [open $env(ECO_CHANGED)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend patterns [string map {\[ \\[ \] \\]} $line]
}
close $channel

set new_registers {}
set changed_registers {}
set old_registers 0
foreach inst [$synth getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$block findInst $name] eq "NULL"} {
        lappend new_registers $inst
        continue
    }
    incr old_registers
    foreach pattern $patterns {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            lappend changed_registers $inst
            break
        }
    }
}
puts "cones: [llength $new_registers] new registers, [llength $changed_registers] changed, $old_registers found by name in release 1.0"
set unmatched {}
foreach pattern $patterns {
    set found 0
    foreach inst $changed_registers {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { set found 1 }
    }
    if {!$found} { lappend unmatched $pattern }
}
if {[llength $unmatched]} { error "cones: no register matches $unmatched" }

# fan-in cones, up to registers, macros and ports
set cone [dict create]
set stack {}
foreach inst [concat $new_registers $changed_registers] {
    lappend stack [[$inst findITerm D] getNet]
}
while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} { error "cones: [$net getName] has no driver" }
    if {$kind ne "iterm"} continue
    set inst [$driver getInst]
    if {[is_leaf $inst] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[pin_direction $iterm] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        lappend stack [$iterm getNet]
    }
}
puts "cones: [dict size $cone] gates in the cones"

# a new register may feed only the cones copied here, or an unchanged
# register would depend on it and belong in the changed list
foreach inst $new_registers {
    foreach load [[[$inst findITerm QN] getNet] getITerms] {
        if {[pin_direction $load] ne "INPUT"} continue
        set other [$load getInst]
        if {[dict exists $cone [$other getName]]} continue
        if {$other in $new_registers || $other in $changed_registers} continue
        error "cones: [$inst getName] feeds [$other getName], which is outside the copied cones"
    }
}

# nets of the release 1.0 database for the cones' inputs
set net_map [dict create]
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_$name"]
    if {$net eq "NULL"} { error "cones: net eco_$name exists" }
    return $net
}

# an input port's net, past the input buffer that the flow put at the pin
proc port_net {bterm} {
    set net [[[ord::get_db_block] findBTerm [$bterm getName]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {[llength $loads]} { error "cones: input [$bterm getName] has loads but no buffer at its pin" }

    # an input that release 1.0 left unread gets its buffer at the pin
    global new_cells place pinned
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "eco_input_[regsub -all {\W} [$bterm getName] _]"]
    [$buffer findITerm A] connect $net
    set output [new_net "[$buffer getName]_out"]
    [$buffer findITerm Y] connect $output
    set pin [[lindex [[$block findBTerm [$bterm getName]] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    dict set place [$buffer getName] [list $x $y]
    lappend pinned $buffer
    lappend new_cells $buffer
    puts "cones: input [$bterm getName] gets the buffer [$buffer getName]"
    return $output
}

# new registers are scan flops from the start
set new_cells {}
set place [dict create]
set pinned {}
foreach inst $new_registers {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size vt]} { error "cones: no scan twin for $master" }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [$inst getName]]
    set net [new_net [[[$inst findITerm QN] getNet] getName]]
    [$flop findITerm QN] connect $net
    dict set net_map [[[$inst findITerm QN] getNet] getName] $net
    lappend new_cells $flop
}

dict for {name inst} $cone {
    set gate [odb::dbInst_create $block [$db findMaster [[$inst getMaster] getName]] "eco_$name"]
    foreach iterm [$inst getITerms] {
        if {[pin_direction $iterm] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        set net [new_net [[$iterm getNet] getName]]
        [$gate findITerm [[$iterm getMTerm] getName]] connect $net
        dict set net_map [[$iterm getNet] getName] $net
    }
    lappend new_cells $gate
}

proc mapped_net {net} {
    global net_map block
    set name [$net getName]
    if {[dict exists $net_map $name]} { return [dict get $net_map $name] }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
        set mapped [port_net $driver]
    } else {
        set source [$block findInst [[$driver getInst] getName]]
        if {$source eq "NULL"} { error "cones: [[$driver getInst] getName] is not in release 1.0" }
        set pin [[$driver getMTerm] getName]
        set iterm [$source findITerm $pin]
        set mapped [$iterm getNet]
        if {$mapped eq "NULL"} {
            set mapped [new_net "[$source getName]_$pin"]
            $iterm connect $mapped
        }
    }
    dict set net_map $name $mapped
    return $mapped
}

dict for {name inst} $cone {
    set gate [$block findInst "eco_$name"]
    foreach iterm [$inst getITerms] {
        if {[pin_direction $iterm] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
        [$gate findITerm [[$iterm getMTerm] getName]] connect [mapped_net [$iterm getNet]]
    }
}

# the registers' D pins move to the copied cones; the old cones' nets are kept
# for the sweep
set old_nets {}
foreach inst [concat $new_registers $changed_registers] {
    set flop [$block findInst [$inst getName]]
    set iterm [$flop findITerm D]
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect [mapped_net [[$inst findITerm D] getNet]]
}

# sweep: gates whose outputs no longer reach anything go, back through their
# inputs
set removed {}
while {[llength $old_nets]} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[pin_direction $iterm] eq "OUTPUT"} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq "" || [is_leaf $driver] || [$driver isDoNotTouch]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[pin_direction $iterm] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {[pin_direction $other] ne "OUTPUT"} { set busy 1 }
            }
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[pin_direction $iterm] eq "INPUT" && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed "[$driver getName] [[$driver getMaster] getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
        if {$input ni $old_nets} { lappend old_nets $input }
    }
}
puts "cones: [llength $removed] gates of the old cones swept"

# places: each new cell at the mean of the cells that it connects to,
# repeated so that cells with only new neighbours follow the others
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {$inst in $pinned} continue
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $place [$neighbour getName]]} {
                    lassign [dict get $place [$neighbour getName]] x y
                } elseif {$neighbour ni $new_cells} {
                    lassign [centre $neighbour] x y
                } else {
                    continue
                }
                incr xs $x
                incr ys $y
                incr count
            }
        }
        if {$count} { dict set place [$inst getName] [list [expr {$xs / $count}] [expr {$ys / $count}]] }
    }
}
foreach inst $new_cells {
    if {![dict exists $place [$inst getName]]} { error "cones: no place for [$inst getName]" }
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# clock and scan enable of a new register: those of the nearest old register
# on the same clock net of the patched netlist
foreach inst $new_registers {
    set flop [$block findInst [$inst getName]]
    lassign [dict get $place [$inst getName]] x y
    set best ""
    foreach load [[[$inst findITerm CLK] getNet] getITerms] {
        set other [$block findInst [[$load getInst] getName]]
        if {$other eq "NULL" || $other in $new_cells || ![string match SDFH* [[$other getMaster] getName]]} continue
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cones: no old register shares the clock of [$inst getName]" }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    puts [format "cones: %s clocked as %s (%s), %.1f um away" [$inst getName] [$best getName] \
        [[[$best findITerm CLK] getNet] getName] [expr {double($best_distance) / $dbu}]]
}

set channel [open $env(ECO_RESULTS)/e1_new_cells.txt w]
foreach inst $new_cells { puts $channel [$inst getName] }
close $channel
set channel [open $env(ECO_REPORTS)/e1_removed_cells.txt w]
foreach line $removed { puts $channel $line }
close $channel
puts "cones: [llength $new_cells] cells added, [llength $removed] removed"

write_db $env(ECO_RESULTS)/e1_cones.odb
