read_db $env(ODB)
set out $env(OUT)
set block [ord::get_db_block]
set chains 8

set failures {}

# instances and nets share one name space in Verilog
# A clashing net is renamed in this session only, so that the shift can still
# be simulated, and the check fails.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { lappend clashes $net }
}
foreach net $clashes {
    puts "netlist: net and instance both named [$net getName], net renamed for the simulation"
    $net rename "[$net getName]_net"
}
if {[llength $clashes]} { lappend failures "net and instance names clash" }

# fillers, decaps and taps have no function
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/chest.v

# backward from each scan_out to its scan_in
# Every stage has one driver, so the walk needs no choice. A cell other than a
# scan flop, buffer, inverter or latch on the way means a broken chain.
set on_chain {}
set results {}
for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    set inversions 0
    set latches 0
    set start ""
    set broken ""
    while {$broken eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set start [$bterm getName] }
        }
        if {$start ne ""} break

        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {[llength $drivers] != 1} {
            set broken "net [$net getName] has [llength $drivers] drivers"
            break
        }
        set inst [[lindex $drivers 0] getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            SDFH* {
                if {[dict exists $on_chain [$inst getName]]} {
                    set broken "[$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
                    break
                }
                dict set on_chain [$inst getName] $index
                incr flops
                incr inversions
                set pin SI
            }
            BUF* - HB* { set pin A }
            INV* { incr inversions; set pin A }
            DLL* - DHL* { incr latches; set pin D }
            default {
                set broken "[$inst getName] ($master) drives net [$net getName]"
                break
            }
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            set broken "[$inst getName] has $pin open"
        }
    }

    if {$broken ne ""} {
        puts "chain $index: broken after $flops flops from scan_out, $broken"
        lappend failures "chain $index broken"
        lappend results [list 0 0]
        continue
    }
    if {$start ne "scan_in\[$index\]"} {
        puts "chain $index: starts at $start"
        lappend failures "chain $index starts at $start"
    }
    puts [format "chain %d: %d flops, %d inversions, %d lockup latches, from %s" \
        $index $flops $inversions $latches $start]
    lappend results [list $flops $inversions]
}

# full scan and balance
set total 0
set missing {}
set spares 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # spare flops must be on no chain
    if {[string match spare_* [$inst getName]]} {
        incr spares
        if {[dict exists $on_chain [$inst getName]]} {
            puts "trace: spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
            lappend failures "spare flop on a chain"
        }
        continue
    }
    incr total
    if {![dict exists $on_chain [$inst getName]]} { lappend missing [$inst getName] }
}
puts "trace: [dict size $on_chain] of $total scan flops on a chain, $spares spare flops on none"
if {[llength $missing]} {
    puts "trace: [llength $missing] scan flops on no chain, such as [lindex $missing 0]"
    lappend failures "flops on no chain"
}

set lengths [lmap result $results {lindex $result 0}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
# a functional ECO links its new flops into the nearest chains, and its run
# allows that many more through SCAN_SPREAD
set spread [expr {[info exists ::env(SCAN_SPREAD)] ? $::env(SCAN_SPREAD) : 1}]
if {$longest - $shortest > $spread} {
    puts "trace: chains unbalanced, $shortest to $longest flops"
    lappend failures "chains unbalanced"
}

# lengths and inversions for the testbench, one chain a line
set file [open $out/chains.hex w]
foreach result $results {
    puts $file [format "%08x %08x" {*}$result]
}
close $file

if {[llength $failures]} {
    puts "trace FAIL [join $failures {, }]"
} else {
    puts "trace PASS $chains chains of $shortest to $longest flops"
}
