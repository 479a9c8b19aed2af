#!/usr/bin/env tclsh
lassign $argv kit out
if {$kit eq "" || $out eq ""} {
    puts stderr "usage: derive.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
set kit [file normalize $kit]
set out [file normalize $out]

# V9 and Pad go too, because they only connect to M9. Nothing else is
# changed, so the kit's DRC and LVS decks still apply.
set removed {V7 M8 V8 M9 V9 Pad}
set removed_gds {75 80 85 90 95}
set top_metal 7

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_removed {line} {
    foreach word [regexp -all -inline {[A-Za-z0-9_]+} $line] {
        if {$word in $::removed} { return 1 }
    }
    return 0
}

# technology lef
proc derive_lef {text} {
    set kept {}
    set block {}
    set ending ""
    set drop 0
    foreach line [split $text \n] {
        if {$ending eq "" && [regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set ending "END $name"
            set block [list $line]
            set drop [expr {$kind eq "LAYER" && $name in $::removed}]
            continue
        }
        if {$ending ne ""} {
            lappend block $line
            if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer] && $layer in $::removed} { set drop 1 }
            if {[string trim $line] eq $ending} {
                if {!$drop} { lappend kept {*}$block }
                set ending ""
            }
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

# line-oriented tcl (rc, tracks, pdn)
proc derive_lines {text} {
    set kept {}
    foreach line [split $text \n] {
        if {![names_removed $line]} { lappend kept $line }
    }
    return [join $kept \n]
}

# klayout technology: layer map, connectivity and symbols
proc derive_lyt {text} {
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {<layer-map>layer_map\((.*)\)</layer-map>} $line -> entries] && $entries ne ""} {
            set items {}
            foreach item [split $entries ";"] {
                regexp {^'([A-Za-z0-9]+)} $item -> layer
                if {$layer ni $::removed} { lappend items $item }
            }
            regsub {layer_map\(.*\)} $line "layer_map([join $items {;}])" line
        } elseif {[regexp {<(connection|symbols)>} $line] && [names_removed $line]} {
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

# klayout layer properties: one <properties> block per gds layer
proc derive_lyp {text} {
    set kept {}
    set block {}
    set inside 0
    foreach line [split $text \n] {
        if {[string trim $line] eq "<properties>"} {
            set inside 1
            set block [list $line]
            continue
        }
        if {$inside} {
            lappend block $line
            if {[string trim $line] eq "</properties>"} {
                set inside 0
                set drop 0
                foreach entry $block {
                    if {[regexp {<source>(\d+)/\d+@} $entry -> number] && $number in $::removed_gds} { set drop 1 }
                }
                if {!$drop} { lappend kept {*}$block }
            }
            continue
        }
        lappend kept $line
    }
    return [join $kept \n]
}

# built beside the old copy and swapped in at the end, because other runs may
# be reading the old one
set final $out
set out $final.[pid]
file delete -force $out
file mkdir $out

set derived {
    lef/asap7_tech_1x_201209.lef derive_lef
    setRC.tcl derive_lines
    fastroute.tcl derive_lines
    openRoad/make_tracks.tcl derive_lines
    openRoad/tapcell.tcl derive_lines
    openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl derive_lines
    openRoad/pdn/BLOCKS_grid_strategy.tcl derive_lines
    openRoad/pdn/BLOCK_grid_strategy.tcl derive_lines
    openRoad/pdn/pdn.cfg derive_lines
    KLayout/asap7.lyt derive_lyt
    KLayout/asap7.lyp derive_lyp
}
dict for {path filter} $derived {
    write_file $out/$path [$filter [read_file $kit/$path]]
}

# unchanged pieces
foreach path {config.mk constraints.sdc fakeram.cfg liberty_suppressions.tcl} {
    file copy $kit/$path $out/$path
}
foreach path {lib gds verilog yoSys drc ram openlane} {
    file link -symbolic $out/$path $kit/$path
}
foreach path [glob -directory $kit/lef *.lef] {
    set name [file tail $path]
    if {![file exists $out/lef/$name]} { file link -symbolic $out/lef/$name $path }
}

# the macro and cell views must not draw on a removed layer
set failures {}
foreach path [glob -directory $out/lef *.lef] {
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
            lappend failures "[file tail $path]: $line"
            break
        }
    }
}

# nothing derived still names a removed layer
dict for {path filter} $derived {
    set text [read_file $out/$path]
    switch $filter {
        derive_lyp {
            foreach number $removed_gds {
                if {[regexp "<source>$number/" $text]} { lappend failures "$path: gds layer $number" }
            }
        }
        default {
            foreach line [split $text \n] {
                if {![string match "#*" [string trim $line]] && [names_removed $line]} {
                    lappend failures "$path: $line"
                }
            }
        }
    }
}
if {[llength $failures]} {
    puts stderr "platform: removed layers still named:\n  [join $failures "\n  "]"
    exit 1
}

set layers [regexp -all -inline -line {^LAYER\s+(M\d|V\d)\s*$} [read_file $out/lef/asap7_tech_1x_201209.lef]]
if {[file exists $final]} {
    file rename $final $final.old.[pid]
}
file rename $out $final
file delete -force $final.old.[pid]
puts "platform: $final"
puts "platform: routing and cut layers [lmap {all name} $layers {set name}]"
