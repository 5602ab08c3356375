# Child session of the ECO stage: extracts the database EXTRACT_DB into the SPEF EXTRACT_SPEF.
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] extract.tcl]
read_db $::env(EXTRACT_DB)
extract_spef $::env(EXTRACT_SPEF)
