# parasitics from the routed wires by OpenRCX, as sign-off extracts them
# The kit's rules are read whole, since the copy cut at M7 gave up to 16% more
# capacitance on a net and 12 ps of setup on run 9's worst path. The kit has
# one set of rules, so both corners read the same file.
proc extract_to {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc extract_and_read {spef} {
    extract_to $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
