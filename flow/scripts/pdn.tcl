source [file join [file dirname [info script]] libraries.tcl]
read_db $env(RESULTS)/2_2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# the keep-out is the blockage in the die's south-east corner
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} { set keepout $box }
}
set keepout_left [expr {[$keepout xMin] / double($dbu)}]
set keepout_top [expr {[$keepout yMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# strap pitches are whole track counts: 56 M5 tracks make 2.688 um and 84 M6
# tracks 5.376 um. Offsets are to the first strap's centre. The M5 and M6
# patterns are shifted so that a gap of each lies along the keep-out's west and
# north edges. The widths trade static drop against the routing that M6 and M7
# carry over the macros, and the kit's rules allow at most 0.64 um on M6 and
# M7. Between two M7 columns of a rail, 40 um apart, the current spreads along
# M6, and along M7 between feed points 40 um apart. Run 6 (M6 0.864 um, M7
# 4 um) gave 1.85% at sign-off but broke the width rule; run 7 (M6 0.624 um
# every 5.376 um, M7 columns of three 0.624 um straps) kept the rule and gave
# 3.5%. So M6 now has two pairs of 0.624 um in every 5.376 um (46% of the
# layer, which carries 14% of the signal demand) and each M7 column seven
# straps of 0.624 um (22% of M7, which signals hardly use).
set m5_width 0.12
set m5_pitch 2.688
set m6_width 0.624
set m6_pitch 5.376
set m5_pair [expr {$m5_width / 2 + 0.072 + $m5_width}]
set m6_pair [expr {$m6_width / 2 + 0.096 + $m6_width}]
set closing_gap 0.3
set m5_closing_width 0.504
set m7_closing_width 0.624
set m5_closing_x [expr {$keepout_left - $closing_gap - 2 * $m5_closing_width - 0.096}]
set m5_offset [expr {fmod($m5_closing_x - $closing_gap - $m5_pair - $core_x, $m5_pitch)}]
set m6_offset [expr {fmod($keepout_top - $closing_gap - $m6_pair - $core_y, $m6_pitch)}]

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
foreach shift {0.0 0.5} {
    add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch \
        -offset [expr {fmod($m6_offset + $shift * $m6_pitch, $m6_pitch)}]
}

# M7 columns repeat every 40 um, VDD on the feed-point columns and VSS 20 um
# to the east. Each column is seven straps 0.96 um apart, the middle one on
# the feed points, so every feed point lands on a strap of its rail.
set feed_pitch 40.0
set feed_x 20.0
set m7_width 0.624
foreach shift {-2.88 -1.92 -0.96 0.0 0.96 1.92 2.88} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$feed_pitch / 2 - $m7_width}] \
        -pitch $feed_pitch -offset [expr {$feed_x + $shift - $core_x}] -starts_with POWER
}

# closing straps
# the keep-out cuts every strap that crosses it. Along its north edge the
# second M6 pattern lays a full pair 1 um above the edge, which joins the cut
# M5 straps; along its west edge a VDD and VSS pair on M5 and on M7 joins the
# cut M6 straps.
add_pdn_stripe -grid core -layer M5 -width $m5_closing_width -spacing 0.096 -pitch $m5_pitch \
    -number_of_straps 1 -starts_with POWER \
    -offset [expr {$m5_closing_x + $m5_closing_width / 2 - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_closing_width -spacing 0.128 -pitch $feed_pitch \
    -number_of_straps 1 -starts_with POWER \
    -offset [expr {$keepout_left - $closing_gap - 2 * $m7_closing_width - 0.128 + $m7_closing_width / 2 - $core_x}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart, under the deck's 45 nm spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macros: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name macros -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# feed points, none in the keep-out, written as sign-off power sources
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set channel [open $env(RESULTS)/power_sources.toml w]
foreach {net offset} [list VDD 0 VSS [expr {$feed_pitch / 2}]] {
    set points {}
    for {set x [expr {$feed_x + $offset}]} {$x < $core_right} {set x [expr {$x + $feed_pitch}]} {
        for {set y $feed_x} {$y < $die_height - $core_y} {set y [expr {$y + $feed_pitch}]} {
            if {$x >= $keepout_left && $y <= $keepout_top} continue
            lappend points "\[\"M7\", $x, $y\]"
        }
    }
    puts $channel "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [llength $points] $net feed points"
}
close $channel

write_db $env(RESULTS)/2_3_pdn.odb
