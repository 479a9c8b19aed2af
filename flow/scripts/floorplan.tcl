source [file join [file dirname [info script]] libraries.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog $env(NETLIST)
link_design chest
read_sdc $env(SDC_FILE)
set_dont_use [get_lib_cells $dont_use]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline
# the outline is 1.6:1 and sized so that the synthesized cells, taps and
# macros (17,768 um2 at FFT_WIDTH 11) fill 53% of the core less the keep-out.
# Both sides are whole multiples of the row height and site width, so the
# core's rows and the keep-out's edges fall on the grid. The height is also a
# multiple of eight rows, which puts the north macros, whose tops meet the
# core edge, on the M4 track grid (48 nm) that their pins need.
set die_width 245.376
set die_height 153.36
set margin 2.16
set site_width 0.054
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# keep-out
# the south-east corner is one fifth of the width by one third of the height,
# rounded outward to the site and row grid. It reaches the die edge, so it
# also keeps pins out.
set keepout_left [expr {$margin + floor((0.8 * $die_width - $margin) / $site_width) * $site_width}]
set keepout_top [expr {$margin + ceil(($die_height / 3.0 - $margin) / $row_height) * $row_height}]
set keepout [lmap value [list $keepout_left 0 $die_width $keepout_top] {expr {round($value * $dbu)}}]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
puts "keep-out: $keepout_left 0 $die_width $keepout_top um"

# rows are cut one row above the keep-out too, because that row's lower rail
# would lie on its edge.
set row_limit [expr {$keepout_y2 + round($row_height * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $row_limit || [$box xMax] <= $keepout_x1} continue
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set x [$box xMin]
    set y [$box yMin]
    set sites [expr {($keepout_x1 - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}

# macros
# each lands on the site grid. R0 has its pins on the west edge and MY on the
# east edge, so the left macro of a pair is mirrored to face its partner.
proc place_macro_at {pattern master x y orientation} {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        error "macro $pattern ($master): [llength $matches] instances found"
    }
    set inst [lindex $matches 0]
    set x [expr {$::margin + round(($x - $::margin) / $::site_width) * $::site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # place_macro snaps y to the row grid, but the 84 um macros are no whole
    # number of rows, so the exact location is set again to keep their tops on
    # the core's north edge
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] location_x location_y
    set shift [expr {round($y * $dbu) - [[$inst getBBox] yMin]}]
    $inst setLocation $location_x [expr {$location_y + $shift}]
    $inst setPlacementStatus FIRM
}

set core_top [expr {$die_height - $margin}]
set wide_width 16.72
set wide_height 84.0
set channel 12.0
set north_y [expr {$core_top - $wide_height}]

# despread pair, centred on 0.12 to 0.34 of the width
set despread_x [expr {0.23 * $die_width - $wide_width - $channel / 2}]
place_macro_at *u_despread_lo* fakeram_256x128 $despread_x $north_y MY
place_macro_at *u_despread_hi* fakeram_256x128 [expr {$despread_x + $wide_width + $channel}] $north_y R0

# estimate banks X and Y, centred on 0.47 to 0.88 of the width, back to back
set pair_gap 4.32
set pair_width [expr {2 * $wide_width + $channel}]
set banks_x [expr {0.675 * $die_width - $pair_width - $pair_gap / 2}]
foreach bank {x y} {
    place_macro_at *u_bank_${bank}_lo* fakeram_256x128 $banks_x $north_y MY
    place_macro_at *u_bank_${bank}_hi* fakeram_256x128 [expr {$banks_x + $wide_width + $channel}] $north_y R0
    set banks_x [expr {$banks_x + $pair_width + $pair_gap}]
}

# south band: tap memory at the engine input, then one delay line to the east
# of each of stages 1 to 3 with its pins facing the stage
place_macro_at *u_tap_ram* fakeram_256x64 [expr {0.05 * $die_width}] $margin MY
place_macro_at *u_stage1_delay* fakeregfile_128x64 [expr {0.16 * $die_width}] $margin R0
place_macro_at *u_stage2_delay* fakeregfile_128x64 [expr {0.24 * $die_width}] $margin R0
place_macro_at *u_stage3_delay* fakeregfile_64x64 [expr {0.32 * $die_width}] $margin R0

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[$inst getPlacementStatus] ne "FIRM"} { error "macro [$inst getName] was not placed" }
        incr placed
    }
}
puts "macros placed: $placed"

# pins
# release 1.2 keeps the pins of the released die: each pin takes its layer,
# shape and place from the committed DEF of the released die, core and pins
# (scripts/write_frozen_def.tcl), which the frozen check then compares the
# final layout with. Release 1.0 placed them with the io placer, north pins in
# the centre column between the despread and estimate macros and east pins
# above the keep-out; that placement depends on the netlist, so a new
# synthesis would move the north pins.
if {![info exists env(PINS_DEF)]} { error "floorplan: PINS_DEF is not set" }
set pins_def [open $env(PINS_DEF) r]
set pins_text [read $pins_def]
close $pins_def
if {![regexp {\nPINS ([0-9]+) ;\n(.*)\nEND PINS} $pins_text -> pin_count pin_lines]} {
    error "floorplan: no PINS section in $env(PINS_DEF)"
}
set pin_pattern {- (\S+) \+ NET \S+ [^\n]*\n\s*\+ PORT\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;}
set pins_read 0
foreach {- name layer_name x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pin_lines] {
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: pin $name of $env(PINS_DEF) is no port of the netlist" }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "floorplan: no layer $layer_name for pin $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr pins_read
}
if {$pins_read != $pin_count || $pins_read != [llength [$block getBTerms]]} {
    error "floorplan: $pins_read pins read of $pin_count in $env(PINS_DEF), [llength [$block getBTerms]] ports"
}
puts "floorplan: $pins_read pins placed from $env(PINS_DEF)"

set unplaced [llength [lmap bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
    set bterm
}]]
if {$unplaced} { error "$unplaced pins were not placed" }

# tap cells, with the halo cut from the rows around every macro
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# utilization over the core less the keep-out, and the outline that would give 53%
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_box [$block getCoreArea]
set free_area [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu
    - ([$core_box xMax] / double($dbu) - $keepout_left) * ($keepout_top - $margin)}]
puts [format "floorplan: cells, taps and macros %.0f um2, %.1f%% of %.0f um2" \
    $cell_area [expr {100 * $cell_area / $free_area}] $free_area]

write_db $env(RESULTS)/2_1_floorplan.odb
