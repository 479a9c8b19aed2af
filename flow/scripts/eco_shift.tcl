source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] stage_summary.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_db $env(RESULTS)/6_1_eco.odb
set ::clock_tree_built 1

# Hold in shift mode at the reset and scan inputs. The func constraints exempt
# the reset ports from hold, since they are asynchronous there; in shift mode
# the synchronizers are bypassed and the ports are timed like any input, and at
# the first sign-off rst_n and aresetn missed hold at their first synchronizer
# stages by up to 55 ps. At the second, scan_in[1] missed by 4.4 ps at its
# chain's first flop after the wires were routed again, where OpenRCX had
# shown +0.9 ps. The other shift paths were repaired with scan_en free. A
# general hold repair in this mode also delayed func ports whose setup it
# cannot see (est_ready, 128 endpoints 44 ps short in func), so only paths
# from these ports, which carry nothing in func, get delay here: BUFx2 cells
# ahead of the failing pin, one at a time, until both corners keep the margin.
set ::env(MODE) shift
read_sdc $env(SHIFT_SDC_FILE)

# the wires as extracted before the ECO; the nets that the ECO made have none.
# Placement estimates instead put the clock wires at the platform's 51 ohm/um
# and showed 352 shift hold misses that the routed design does not have.
foreach corner {slow fast} {
    read_spef -corner $corner $env(RESULTS)/6_1_eco_before.spef
}
stage_summary 6_2_eco_shift_before "extracted parasitics, new nets without wires, before the shift repair"

set margin 10.0
set block [ord::get_db_block]
set terminals [net_terminals]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set added 0

# worst hold slack in ps at the pin over both corners, of paths from the port
proc reset_hold_slack {port pin} {
    set worst ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -from [get_ports $port] -to $pin -path_delay min \
                          -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set ports {rst_n aresetn}
foreach port [get_ports scan_in*] { lappend ports [get_name $port] }
foreach port $ports {
    set pins {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -from [get_ports $port] -path_delay min -scenes $corner \
                          -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    foreach pin $pins {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set count 0
        while {[set slack [reset_hold_slack $port $pin]] ne "" && $slack < $margin && $count < 12} {
            set net [$iterm getNet]
            set name "shift_hold_[regsub -all {[][]} $port _]_$added"
            set cell [odb::dbInst_create $block $buffer $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            $iterm disconnect
            $iterm connect $new_net
            [$cell findITerm A] connect $net
            [$cell findITerm Y] connect $new_net
            lassign [$inst getLocation] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            incr added
            incr count
        }
        puts [format "eco_shift: %s to %s, %d buffers, hold slack %.1f ps" $port [get_full_name $pin] $count $slack]
    }
}
puts "eco_shift: $added buffers on reset port paths"

# legal places for the new cells; the others stay where they are
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match shift_hold_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
stage_summary 6_2_eco_shift "extracted parasitics, new nets without wires"

write_changed_nets $terminals $env(RESULTS)/6_2_eco_shift_nets.txt
write_db $env(RESULTS)/6_2_eco_shift.odb
