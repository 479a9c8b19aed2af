source [file join [file dirname [info script]] extract.tcl]
read_db $env(EXTRACT_INPUT)
extract_to $env(EXTRACT_SPEF)
