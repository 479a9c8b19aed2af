# spare groups and the revision field's tie cells, placed after global
# placement so that the points beside the register file and the sequencer
# follow where the placer put them. Cells are spare_gNN_KIND and each group's
# tie net spare_gNN_tie.

set spare_kinds {
    tielo TIELOx1_ASAP7_75t_L
    inv2 INVx2_ASAP7_75t_L
    inv4 INVx4_ASAP7_75t_L
    buf2 BUFx2_ASAP7_75t_L
    buf4 BUFx4_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    and2 AND2x2_ASAP7_75t_L
    or2 OR2x2_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xor2 XOR2x1_ASAP7_75t_L
    xnor2 XNOR2x1_ASAP7_75t_L
    flop SDFHx1_ASAP7_75t_L
}

# grid pitch in um over the whole standard-cell area; then any point of that
# area, and any flop of the dense units, farther than its cover radius from
# every group point gets a point of its own
set spare_pitch 26.0
set spare_area_radius 18.4
set spare_flop_radius 11.0
set spare_dense_units {u_regs u_sequencer}
# the sampling step of the area cover, and how far a group may stand from its point
set spare_area_step 1.0
set spare_reach 3.0
set spare_reach_rows 8
# the macros' halo, as the tap cells cut it from the rows
set spare_halo 2.0

proc spare_um {value} { return [expr {round($value * [[ord::get_db_block] getDefUnits])}] }

# boxes that no spare may overlap: macros with their halo, the keep-out, and
# every fixed cell (the taps)
proc spare_blocked_boxes {} {
    set block [ord::get_db_block]
    set halo [spare_um $::spare_halo]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
            # one site clear of a tap, whose padding the legal placer checks
            lappend boxes [list [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 1 }
    }
    return 0
}

# the free span of a row nearest to x for a width, or {} if none within reach
proc spare_find_span {row x width boxes reach} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set y1 [$box yMin]
    set y2 [$box yMax]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            if {![spare_overlaps $candidate $y1 [expr {$candidate + $width}] $y2 $boxes]} { return $candidate }
        }
    }
    return {}
}

# the rows that reach x, ordered by distance of their centre from y
proc spare_rows_near {x y} {
    set keyed {}
    set reach [spare_um $::spare_reach]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach} continue
        lappend keyed [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
    }
    return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

# places a row of masters at the free span nearest to (x, y); returns the
# placed location or {} when nothing within reach is free
proc spare_place_row {names masters x y boxes_var} {
    upvar $boxes_var boxes
    set width 0
    foreach master $masters { incr width [$master getWidth] }
    set reach [spare_um $::spare_reach]
    foreach row [lrange [spare_rows_near $x $y] 0 [expr {$::spare_reach_rows - 1}]] {
        set found [spare_find_span $row $x $width $boxes $reach]
        if {$found eq ""} continue
        set box [$row getBBox]
        set cursor $found
        foreach name $names master $masters {
            set inst [[ord::get_db_block] findInst $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cursor [$box yMin]
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
        }
        lappend boxes [list $found [$box yMin] [expr {$found + $width}] [$box yMax]]
        return [list $found [$box yMin]]
    }
    return {}
}

# is a point within a radius of any point of a list
proc spare_covered {x y points radius} {
    set limit [expr {double($radius) * $radius}]
    foreach point $points {
        set dx [expr {[lindex $point 0] - $x}]
        set dy [expr {[lindex $point 1] - $y}]
        if {$dx * $dx + $dy * $dy <= $limit} { return 1 }
    }
    return 0
}

# grid points inside a box at a pitch, centred on the box
proc spare_grid {box pitch} {
    lassign $box x1 y1 x2 y2
    set columns [expr {max(1, int(floor(double($x2 - $x1) / $pitch)) + 1)}]
    set rows [expr {max(1, int(floor(double($y2 - $y1) / $pitch)) + 1)}]
    set x0 [expr {($x1 + $x2 - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {($y1 + $y2 - ($rows - 1) * $pitch) / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {round($x0 + $column * $pitch)}] [expr {round($y0 + $row * $pitch)}]]
        }
    }
    return $points
}

# is a point on the standard-cell area: on a row, outside every macro halo
# and the keep-out
proc spare_on_cells {x y macro_boxes} {
    if {[spare_overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $macro_boxes]} { return 0 }
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# the revision field's pairs: tie-high and tie-low of each bit side by side,
# the four pairs in one row beside the read path that they feed
proc spare_revision_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach index {0 1 2 3} {
        foreach kind {high low} {
            set inst [$block findInst "u_regs.u_revision.field\\\[$index\\\].u_$kind"]
            if {$inst eq "NULL"} { error "spares: revision cell u_regs.u_revision.field\\\[$index\\\].u_$kind not found" }
            lappend cells $inst
        }
    }
    return $cells
}

# kept from the start of placement, so that the repair of tie fanout, which
# gives each load a tie cell of its own, passes over them
proc spare_keep_revision {} {
    foreach inst [spare_revision_cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        $inst setDoNotTouch 1
    }
}

proc spare_place_revision {boxes_var} {
    upvar $boxes_var boxes
    set block [ord::get_db_block]
    set names {}
    set masters {}
    set sx 0
    set sy 0
    set loads 0
    foreach inst [spare_revision_cells] {
        lappend names [$inst getName]
        lappend masters [$inst getMaster]
    }
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} continue
                lassign [[$load getInst] getLocation] x y
                incr sx $x
                incr sy $y
                incr loads
            }
        }
    }
    if {$loads == 0} { error "spares: the revision cells drive nothing" }
    set placed [spare_place_row $names $masters [expr {$sx / $loads}] [expr {$sy / $loads}] boxes]
    if {$placed eq ""} { error "spares: no room for the revision cells" }
    puts "spares: revision cells placed at [lmap value $placed {format %.3f [expr {$value / double([$block getDefUnits])}]}] um beside $loads loads"
}

proc spare_insert {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set boxes [spare_blocked_boxes]
    set macro_boxes {}
    set halo [spare_um $::spare_halo]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    spare_place_revision boxes

    # points beside the dense units' flops first, then the base grid where it
    # is not already served, then points where the area is left out of reach,
    # as in the channels between facing macros
    set flops {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach unit $::spare_dense_units {
            if {[string match "${unit}.*" $name]} {
                set box [$inst getBBox]
                lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    set points {}
    set radius [spare_um $::spare_flop_radius]
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
        if {![spare_covered {*}$flop $points $radius]} { lappend points $flop }
    }
    set dense [llength $points]

    set core [$block getCoreArea]
    set radius [spare_um [expr {$::spare_pitch / 2}]]
    foreach point [spare_grid [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] [spare_um $::spare_pitch]] {
        if {[spare_on_cells {*}$point $macro_boxes] && ![spare_covered {*}$point [lrange $points 0 $dense-1] $radius]} {
            lappend points $point
        }
    }
    set base [expr {[llength $points] - $dense}]

    set step [spare_um $::spare_area_step]
    set radius [spare_um $::spare_area_radius]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {([$box yMin] - [$core yMin]) % $step >= [$box dy]} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
            if {[spare_overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $macro_boxes]} continue
            if {![spare_covered $x $y $points $radius]} { lappend points [list $x $y] }
        }
    }
    set area [expr {[llength $points] - $base - $dense}]
    puts "spares: [llength $points] groups, $dense for [llength $flops] flops of $::spare_dense_units,\
        $base on the base grid of $::spare_pitch um and $area for the rest of the area"

    set group 0
    set cells 0
    set spares {}
    set tie_nets {}
    set largest_offset 0.0
    foreach point $points {
        set prefix [format spare_g%02d $group]
        set names {}
        set masters {}
        foreach {kind master_name} $::spare_kinds {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            odb::dbInst_create $block $master ${prefix}_$kind
            lappend names ${prefix}_$kind
            lappend masters $master
        }
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        [[$block findInst ${prefix}_tielo] findITerm L] connect $tie_net
        foreach name [lrange $names 1 end] {
            foreach iterm [[$block findInst $name] getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect $tie_net
                }
            }
        }
        lappend spares {*}$names
        lappend tie_nets $tie_net
        # every input on the group's own tie-low cell, the flop's clock
        # included, every output open; two rows, the second beside the first
        set split [lsearch $names ${prefix}_xor2]
        set first [spare_place_row [lrange $names 0 [expr {$split - 1}]] [lrange $masters 0 [expr {$split - 1}]] {*}$point boxes]
        if {$first eq ""} {
            error "spares: no room for $prefix near [lmap value $point {expr {$value / double($dbu)}}] um"
        }
        set second [spare_place_row [lrange $names $split end] [lrange $masters $split end] \
            [expr {[lindex $first 0] + [spare_um 2.3]}] [expr {[lindex $first 1] + [spare_um 0.135]}] boxes]
        if {$second eq ""} {
            error "spares: no room for the second row of $prefix"
        }
        set x1 [lindex $first 0]
        set y1 [lindex $first 1]
        set x2 $x1
        set y2 $y1
        foreach name $names {
            set box [[$block findInst $name] getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
        set offset [expr {hypot(($x1 + $x2) / 2.0 - [lindex $point 0], ($y1 + $y2) / 2.0 - [lindex $point 1])}]
        set largest_offset [expr {max($largest_offset, $offset)}]
        incr group
        incr cells [llength $names]
    }
    # supplies first, since global_connect passes over cells that are kept
    global_connect
    foreach name $spares { [$block findInst $name] setDoNotTouch 1 }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    puts "spares: $group groups of [expr {[llength $::spare_kinds] / 2}] cells, $cells cells, tie cells included"
    puts [format "spares: largest distance of a group's centre from its point %.2f um" [expr {$largest_offset / $dbu}]]
}

# the spares and the revision pairs, by name
proc spare_instances {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_g* $name] || [string match u_regs.u_revision.* $name]} { lappend insts $inst }
    }
    return $insts
}

# the legal placer's padding of one site on each side, which the fixed groups
# and the revision pairs, abutted by design, are kept out of; the padding is a
# setting of the session, so every stage that pads calls this
proc spare_padding {} {
    set_placement_padding -global -left 1 -right 1
    foreach inst [spare_instances] { dpl::set_padding_inst $inst 0 0 }
}

# the spare flops, whose kept status stops the tree builder (ODB-0370) even
# though their clock pins are tied off; the tree stage frees them for the
# builder alone and keeps them again after it
proc spare_flops {} {
    return [lmap inst [spare_instances] {
        if {![[$inst getMaster] isSequential]} continue
        set inst
    }]
}
