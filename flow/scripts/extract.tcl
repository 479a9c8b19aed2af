# parasitics from the routed wires by OpenRCX, with the rules of the platform
# cut at M7. The kit has one set of rules, so both corners read the same file.
proc extract_and_read {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
