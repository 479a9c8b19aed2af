source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $env(ECO_FIX_INPUT)
set ::clock_tree_built 1
set mode $env(ECO_FIX_MODE)
set ::env(MODE) $mode
read_sdc [expr {$mode eq "func" ? $env(SDC_FILE) : $env(SHIFT_SDC_FILE)}]
set_dont_use [get_lib_cells $dont_use]
source $platform/setRC.tcl
source [file join [file dirname [info script]] routing_layers.tcl]

# A last local hold repair, first part: which inputs get how many buffers.
# Run 8 kept seven data inputs of a despread macro 3.9 ps short at FF after
# the ECO's repair, and the first run with clock-gate copies kept port
# registers up to 7 ps short in shift mode. Inputs of macros and registers
# still short of the margin in either mode get BUFx2 ahead of their pin, one
# at a time, where func setup allows it. Extraction drops the router's patches
# from the database in memory, so these sessions only write lists, and
# eco_fix_route.tcl makes the edit on the routed database.
set round $env(ECO_FIX_BASE)
if {$mode eq "func"} {
    extract_and_read $round.spef
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $round.spef
    }
}
stage_summary [file tail $round]_$mode "OpenRCX parasitics, before this round of the local repair"

set margin 7.0
set setup_reserve 60.0
set buffer_delay 25.0
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc pin_slack {pin min_max} {
    set worst ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -to $pin -path_delay $min_max -scenes $corner \
                          -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# func setup at every endpoint guards the shift-mode repair, whose own setup
# is that of a 10 ns shift clock
if {$mode eq "func"} {
    set channel [open ${round}_setup.txt w]
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        puts $channel [list [$inst getName] [get_property $pin lib_pin_name] [get_property $path slack]]
    }
    close $channel
} else {
    set func_setup [dict create]
    set channel [open ${round}_setup.txt]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name pin slack
        dict set func_setup "$name $pin" $slack
    }
    close $channel
}

set pins {}
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        if {$pin ni $pins} { lappend pins $pin }
    }
}

set added 0
set left 0
set inserted [dict create]
foreach pin $pins {
    if {[$pin is_top_level_port]} {
        incr left
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [get_property $pin lib_pin_name]
    set iterm [$inst findITerm $name]
    set count 0
    while {[set slack [pin_slack $pin min]] < $margin && $count < 4} {
        if {$mode eq "func"} {
            if {[pin_slack $pin max] < $setup_reserve} break
        } elseif {[dict exists $func_setup "[$inst getName] $name"]} {
            if {[dict get $func_setup "[$inst getName] $name"] - $buffer_delay * ($count + 1) < $setup_reserve} break
        }
        set net [$iterm getNet]
        set cell [odb::dbInst_create $block $buffer "eco_fix_hold_$added"]
        set new_net [odb::dbNet_create $block "eco_fix_hold_${added}_net"]
        $iterm disconnect
        $iterm connect $new_net
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $new_net
        $cell setLocation {*}[buffer_site $inst $iterm]
        $cell setPlacementStatus PLACED
        incr added
        incr count
    }
    puts [format "eco_fix: %s %s/%s, %d buffers, hold slack %.1f ps" $mode [$inst getName] $name $count $slack]
    if {$count > 0} { dict set inserted [list [$inst getName] $name] $count }
}
puts "eco_fix: $mode, $added buffers at [expr {[llength $pins] - $left}] inputs; $left output ports left as they are"

set channel [open $env(ECO_FIX_PINS) w]
dict for {pin count} $inserted {
    puts $channel [list {*}$pin $count]
}
close $channel
