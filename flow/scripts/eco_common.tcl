# the terminals of every signal net, with each instance's master and place
proc net_terminals {} {
    set terminals [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] { lappend items [$bterm getName] }
        dict set terminals [$net getName] [lsort $items]
    }
    return $terminals
}

# nets whose terminals changed since the snapshot, one name a line
proc write_changed_nets {before path} {
    set changed {}
    dict for {name items} [net_terminals] {
        if {![dict exists $before $name] || [dict get $before $name] ne $items} { lappend changed $name }
    }
    set channel [open $path w]
    puts -nonewline $channel [join $changed \n]
    close $channel
    puts "eco: [llength $changed] nets changed, listed in [file tail $path]"
}

# where a hold buffer goes ahead of an input: beside a macro's pin edge, west
# or east as it is turned, or on the register itself before legalization
proc buffer_site {inst iterm} {
    if {![[$inst getMaster] isBlock]} { return [$inst getLocation] }
    set box [$iterm getBBox]
    set outline [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
        return [list [expr {[$outline xMin] - 2 * $dbu}] [$box yMin]]
    }
    return [list [expr {[$outline xMax] + 2 * $dbu}] [$box yMin]]
}
