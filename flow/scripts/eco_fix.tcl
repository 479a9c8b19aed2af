source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $env(ECO_FIX_INPUT)
set ::clock_tree_built 1
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
source [file join [file dirname [info script]] routing_layers.tcl]

# A last local repair at the macros' inputs, first part: which pins get how
# many buffers. Routing the whole design again after the ECO's repair moved
# hold by several picoseconds (runs 6 to 8), and run 8 kept seven data inputs
# of a despread macro 3.9 ps short at FF. Macro inputs still short of the
# margin get BUFx2 ahead of their pin, one at a time, where setup allows it;
# registers short of it passed sign-off and are left. Extraction drops the
# router's patches from the database in memory, so this session only writes
# the list, and eco_fix_route.tcl makes the edit on the routed database.
extract_and_read [file rootname $env(ECO_FIX_PINS)].spef
stage_summary [file tail [file rootname $env(ECO_FIX_PINS)]] "OpenRCX parasitics, before this round of the local repair"

set margin 5.0
set setup_reserve 60.0
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc pin_slack {pin min_max} {
    set worst ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -to [get_pins $pin] -path_delay $min_max -scenes $corner \
                          -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set pins {}
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_full_name [get_property $path endpoint]]
        if {$pin ni $pins} { lappend pins $pin }
    }
}

set added 0
set left 0
set changed_nets {}
set inserted [dict create]
foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        incr left
        continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    set count 0
    while {[set slack [pin_slack $pin min]] < $margin && $count < 4} {
        if {[pin_slack $pin max] < $setup_reserve} break
        set net [$iterm getNet]
        if {$net ni $changed_nets} { lappend changed_nets $net }
        set name "eco_fix_hold_$added"
        set cell [odb::dbInst_create $block $buffer $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        $iterm disconnect
        $iterm connect $new_net
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $new_net
        # beside the macro's pin edge, west or east as it is turned
        set box [$iterm getBBox]
        set outline [$inst getBBox]
        set dbu [$block getDefUnits]
        if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
            set x [expr {[$outline xMin] - 2 * $dbu}]
        } else {
            set x [expr {[$outline xMax] + 2 * $dbu}]
        }
        set y [$box yMin]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        incr added
        incr count
    }
    puts [format "eco_fix: %s, %d buffers, hold slack %.1f ps" $pin $count $slack]
    if {$count > 0} { dict set inserted $pin $count }
}
puts "eco_fix: $added buffers at [expr {[llength $pins] - $left}] macro inputs; $left register endpoints left as they are"

set channel [open $env(ECO_FIX_PINS) w]
foreach pin [lsort [dict keys $inserted]] {
    puts $channel "$pin [dict get $inserted $pin]"
}
close $channel
