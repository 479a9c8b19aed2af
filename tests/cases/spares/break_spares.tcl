# planted faults for check_spares.tcl: the groups beside the register file's
# flops and the most isolated other group removed, one spare input freed,
# and revision bit 2 left without its load
read_db $env(GOOD)
set block [ord::get_db_block]

proc centre {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]] }

# group centres
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
    lassign [centre [$inst getBBox]] x y
    dict lappend groups $group [list $x $y]
}
set centres {}
dict for {group points} $groups {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set centres $group [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
if {[dict size $centres] < 3} { error "break_spares: [dict size $centres] groups in $env(GOOD)" }

# the register file's flops
set sx 0.0
set sy 0.0
set flops 0
foreach inst [$block getInsts] {
    if {![string match u_regs.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [centre [$inst getBBox]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr flops
}
set regs_x [expr {$sx / $flops}]
set regs_y [expr {$sy / $flops}]

# every group within 12 um of the register file's centre
set nearest {}
dict for {group point} $centres {
    if {hypot([lindex $point 0] - $regs_x, [lindex $point 1] - $regs_y) < 12 * [$block getDefUnits]} { lappend nearest $group }
}
if {[llength $nearest] == 0} { error "break_spares: no group within 12 um of the register file" }

# the group whose nearest neighbour is farthest away
set isolated ""
set gap 0.0
dict for {group point} $centres {
    if {$group in $nearest} continue
    set closest ""
    dict for {other other_point} $centres {
        if {$other eq $group || $other in $nearest} continue
        set distance [expr {hypot([lindex $point 0] - [lindex $other_point 0], [lindex $point 1] - [lindex $other_point 1])}]
        if {$closest eq "" || $distance < $closest} { set closest $distance }
    }
    if {$closest > $gap} {
        set gap $closest
        set isolated $group
    }
}

foreach group [concat $nearest [list $isolated]] {
    set net [$block findNet ${group}_tie]
    $net setDoNotTouch 0
    foreach inst [$block getInsts] {
        if {[string match ${group}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
    puts "break_spares: $group removed"
}

# one input of another group freed
set freed ""
foreach inst [$block getInsts] {
    if {[string match spare_g*_nand2 [$inst getName]]} {
        set freed $inst
        break
    }
}
$freed setDoNotTouch 0
[[$freed findITerm A] getNet] setDoNotTouch 0
[$freed findITerm A] disconnect
puts "break_spares: [$freed getName]/A freed"

# revision bit 2 without its load
foreach kind {high low} {
    set inst [$block findInst "u_regs.u_revision.field\\\[2\\\].u_$kind"]
    set net [[$inst findITerm [expr {$kind eq "high" ? "H" : "L"}]] getNet]
    if {$net eq "NULL"} continue
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { $iterm disconnect }
    }
}
puts "break_spares: revision bit 2 unloaded"

write_db $env(BAD)
