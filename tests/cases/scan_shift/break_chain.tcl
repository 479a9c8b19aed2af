# deliberate fault: chain 2 skips two flops, and one flop of chain 6 loses its scan enable
read_db $env(GOOD)
set db [ord::get_db]
set block [ord::get_db_block]

# the first flop behind a net, through buffers and latches
proc flop_behind {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "no flop behind [$net getName]" }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} { return $driver }
        set net [[$driver findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
    }
}

proc feeding_flop {flop} {
    return [flop_behind [[$flop findITerm SI] getNet]]
}

proc flop_from_end {chain steps} {
    set flop [flop_behind [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]]
    for {set step 1} {$step < $steps} {incr step} {
        set flop [feeding_flop $flop]
    }
    return $flop
}

# chain 2 shortened by two flops
set flop [flop_from_end 2 400]
set skipped [feeding_flop [feeding_flop $flop]]
set source [feeding_flop $skipped]
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "fault: [$flop getName] now shifts from [$source getName]"

# scan enable of one chain 6 flop tied low
set flop [flop_from_end 6 300]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] fault_tie_low]
set low [odb::dbNet_create $block fault_low]
[$tie findITerm L] connect $low
set enable [$flop findITerm SE]
$enable disconnect
$enable connect $low
puts "fault: [$flop getName] has its scan enable tied low"

write_db $env(BAD)
