# hand-off views of the final design for the SoC top. A timing view is written
# in a session with its corner alone, since with several corners loaded the
# fast view would take the slow corner's clock-to-output delays and hide hold
# misses.
set platform $env(PLATFORM_DIR)
set corner $env(CORNER)
set process [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]
    }
}
# the macros have a typical view only, which serves at every corner with the
# derate that the constraints give them
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $env(RESULTS)/6_final.odb
set ::clock_tree_built 1

switch $env(VIEW) {
    timing {
        # the ports' driving cell would count into every arc of the model
        # and make hold at the top look better than it is, so the view is
        # written from the constraints without it
        set ::timing_view 1
        read_sdc $env(SDC_FILE)
        read_spef $env(RESULTS)/6_final.spef
        write_timing_model -library_name chest_$corner -cell_name chest $env(VIEW_DIR)/chest_$corner.lib
    }
    abstract {
        write_abstract_lef -bloat_occupied_layers $env(RESULTS)/6_final_abstract.lef

        # keep-out, the hard blockage in the die's south-east corner, for the
        # obstructions that the abstract is given afterwards
        set block [ord::get_db_block]
        set dbu [$block getDefUnits]
        set die [$block getDieArea]
        set keepout {}
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
                set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
            }
        }
        if {![llength $keepout]} { error "views: no blockage in the south-east corner" }
        set channel [open $env(RESULTS)/6_final_keepout.txt w]
        puts $channel $keepout
        close $channel
    }
    constraints {
        read_sdc $env(SDC_FILE)
        write_sdc -no_timestamp $env(VIEW_DIR)/chest_$env(MODE).sdc
    }
    default {
        error "views: VIEW is timing, abstract or constraints, not $env(VIEW)"
    }
}
