# The cells within 1 um of an edited cell in its row, or overlapping it in
# the rows above and below, give up the wires of their signal nets, save nets
# of more than 200 terminals, so that no old wire takes the only access to a
# pin beside a new cell (DRT-1231 in the first clean rebuild). With a reach
# above 1 um the rows above and below count to the same distance.
proc clear_neighbours {edited {reach_um 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]
    set bucket_width [expr {2 * $dbu}]
    set buckets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set column [expr {[$box xMin] / $bucket_width}]} {$column <= [$box xMax] / $bucket_width} {incr column} {
            dict lappend buckets "[expr {[$box yMin] / $row_height}] $column" $inst
        }
    }
    set neighbours [dict create]
    foreach inst $edited {
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $row_height}]
        foreach offset {-1 0 1} {
            set reach [expr {$offset == 0 || $reach_um > 1 ? round($reach_um * $dbu) : 0}]
            for {set column [expr {([$box xMin] - $reach_um * $dbu) / $bucket_width}]} {$column <= ([$box xMax] + $reach_um * $dbu) / $bucket_width} {incr column} {
                if {![dict exists $buckets "[expr {$row + $offset}] $column"]} continue
                foreach other [dict get $buckets "[expr {$row + $offset}] $column"] {
                    set near [$other getBBox]
                    if {[$near xMax] + $reach >= [$box xMin] && [$near xMin] - $reach <= [$box xMax]} {
                        dict set neighbours [$other getName] $other
                    }
                }
            }
        }
    }
    set nearby 0
    dict for {name inst} $neighbours {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            if {[llength [$net getITerms]] > 200 || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr nearby
        }
    }
    puts "eco: [llength $edited] cells edited, [dict size $neighbours] cells beside them, wires of $nearby more nets cleared"
}

# the instance of a pin named as the router names it, with or without escaped
# brackets
proc pin_instance {pin} {
    set block [ord::get_db_block]
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

# Pins that an earlier attempt found without access point (the file that
# ROUTE_BLOCKED names, written by route_or_record): the nets of every cell
# within 5 um of them lose their wires too.
proc clear_blocked {} {
    if {![file exists $::env(ROUTE_BLOCKED)]} return
    set channel [open $::env(ROUTE_BLOCKED)]
    set blocked {}
    foreach pin [split [string trim [read $channel]] \n] {
        set inst [pin_instance $pin]
        if {$inst eq "NULL"} {
            puts "route: no instance for the pin $pin, its neighbours keep their wires"
            continue
        }
        lappend blocked $inst
    }
    close $channel
    clear_neighbours $blocked 5
}

# Detailed routing of the nets without wires. A pin without access point
# (DRT-1231) is written to the file that ROUTE_BLOCKED names and ends the
# session, so that route_attempts.sh starts again from the database as read:
# routing again in the failed session kept about 370 markers.
proc route_or_record {drc_report} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} return
    set channel [open $::env(ROUTE_BLOCKED) a]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        puts $channel $pin
    }
    close $channel
    error $message
}
