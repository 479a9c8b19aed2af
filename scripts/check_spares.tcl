# Spare cells and the revision field of a placed or routed database, against
# the specification (Spare cells and the revision field): the groups and what
# each holds, their ties and open outputs, fixed and kept cells, their place
# outside the macros' halos and the keep-out, the count and share of cells, the
# distances to the nearest group, and the revision field's pairs and value.
# ODB names the database; REVISION the value that the field must read (1).
# Prints one line a figure and ends with "spares PASS" or "spares FAIL ...".

set odb $env(ODB)
set expected_revision [expr {[info exists env(REVISION)] ? $env(REVISION) : 1}]
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc fail {message} {
    puts "spares: $message"
    lappend ::failures $message
}
proc um {value} { return [format %.2f [expr {$value / double($::dbu)}]] }

# the specification's figures
set kinds {tielo TIELOx1 inv2 INVx2 inv4 INVx4 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2
    or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 xnor2 XNOR2x1
    flop SDFHx1}
set share_min 1.0
set share_max 2.0
set dense_units {u_regs u_sequencer}
set dense_limit_um 13.0
set area_limit_um 21.0
set halo_um 2.0

# standard cells: every instance but macros, taps, fill and decap
set macros {}
set cells 0
set cell_area 0.0
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} continue
    incr cells
    if {[regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
    }
}
if {$cells == 0} { fail "no standard cells in $odb" }

# keep-out and the macros' halos
set blocked {}
set halo [expr {round($halo_um * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc in_blocked {x1 y1 x2 y2} {
    foreach box $::blocked {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 1 }
    }
    return 0
}

# each group: its cells, kept and fixed, inputs on the group's tie net,
# outputs open, outside the halos and the keep-out
set spare_cells 0
set spare_area 0.0
set centres {}
dict for {group members} $groups {
    set sx 0.0
    set sy 0.0
    set tie_net NULL
    if {[dict exists $members tielo]} {
        set tie_net [[[dict get $members tielo] findITerm L] getNet]
        if {$tie_net eq "NULL"} { fail "$group: tie cell drives nothing" }
    }
    foreach {kind master_prefix} $kinds {
        if {![dict exists $members $kind]} {
            fail "$group: no $kind cell"
            continue
        }
        set inst [dict get $members $kind]
        set master [$inst getMaster]
        set name [$inst getName]
        if {![string match ${master_prefix}_ASAP7_75t_* [$master getName]]} { fail "$name is [$master getName], not $master_prefix" }
        if {![$inst isDoNotTouch]} { fail "$name is not kept (dont_touch)" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "$name is [$inst getPlacementStatus], not fixed" }
        set box [$inst getBBox]
        if {[in_blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { fail "$name lies in a macro's halo or the keep-out" }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL" || $net ne $tie_net} { fail "$name/[$mterm getName] is not tied through ${group}_tielo" }
            } elseif {$kind ne "tielo" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "$name/[$mterm getName] drives [$net getName]"
            }
        }
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        incr spare_cells
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set count [dict size $members]
    if {$count != [llength $kinds] / 2} { fail "$group holds $count cells, not [expr {[llength $kinds] / 2}]" }
    if {$tie_net ne "NULL"} {
        if {![$tie_net isDoNotTouch]} { fail "$group: tie net [$tie_net getName] is not kept" }
        foreach iterm [$tie_net getITerms] {
            if {![string match ${group}_* [[$iterm getInst] getName]]} { fail "$group: tie net reaches [[$iterm getInst] getName]" }
        }
    }
    lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}] $group]
}

set share [expr {$cells ? 100.0 * $spare_cells / $cells : 0}]
puts [format "spares: %d groups, %d cells (tie cells included), %.2f%% of %d standard cells, %.1f um2" \
    [dict size $groups] $spare_cells $share $cells $spare_area]
if {$share < $share_min || $share > $share_max} { fail [format "share %.2f%% outside %.1f%% to %.1f%%" $share $share_min $share_max] }
if {[llength $centres] == 0} { fail "no spare groups" }

proc nearest {x y} {
    set best ""
    foreach centre $::centres {
        set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# the register file's and the sequencer's flops
if {[llength $centres]} {
    foreach unit $dense_units {
        set worst 0.0
        set worst_name ""
        set flops 0
        foreach inst [$block getInsts] {
            if {![string match "${unit}.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
            set box [$inst getBBox]
            set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            incr flops
            if {$distance > $worst} {
                set worst $distance
                set worst_name [$inst getName]
            }
        }
        if {$flops == 0} { fail "no flops of $unit" }
        puts "spares: $unit, $flops flops, farthest from a group [um $worst] um ($worst_name)"
        if {$worst > $dense_limit_um * $dbu} { fail "$unit flop $worst_name is [um $worst] um from a group, over $dense_limit_um um" }
    }

    # every point of the standard-cell area, on a 1 um grid over the rows
    set worst 0.0
    set worst_at ""
    set points 0
    set step [expr {round(1.0 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            if {[in_blocked $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
            incr points
            set distance [nearest $x $y]
            if {$distance > $worst} {
                set worst $distance
                set worst_at "[um $x] [um $y]"
            }
        }
    }
    puts "spares: standard-cell area, $points points, farthest from a group [um $worst] um (at $worst_at um)"
    if {$worst > $area_limit_um * $dbu} { fail "the point $worst_at um is [um $worst] um from a group, over $area_limit_um um" }
}

# revision field: four pairs of a tie-high and a tie-low cell, abutted in one
# row, each bit wired to one cell of its pair; the value that the wiring gives
set value 0
foreach index {0 1 2 3} {
    set pair {}
    foreach kind {high low} {
        set inst [$block findInst "u_regs.u_revision.field\\\[$index\\\].u_$kind"]
        if {$inst eq "NULL"} {
            fail "revision bit $index: no tie-$kind cell"
            continue
        }
        if {![$inst isDoNotTouch]} { fail "[$inst getName] is not kept (dont_touch)" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        dict set pair $kind [list $inst $loads]
    }
    if {[dict size $pair] != 2} continue
    lassign [dict get $pair high] high high_loads
    lassign [dict get $pair low] low low_loads
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
        fail "revision bit $index: the pair is not side by side"
    }
    if {($high_loads > 0) == ($low_loads > 0)} {
        fail "revision bit $index: tie-high drives $high_loads loads and tie-low $low_loads"
    } elseif {$high_loads > 0} {
        set value [expr {$value | (1 << $index)}]
    }
}
puts "spares: revision field reads $value from its tie cells"
if {$value != $expected_revision} { fail "revision field reads $value, not $expected_revision" }

if {[llength $failures]} {
    puts "spares FAIL [llength $failures] findings: [join [lrange $failures 0 4] {; }]"
    exit 1
} else {
    puts "spares PASS $odb"
}
