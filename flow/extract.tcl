# Extraction with the kit's rules, for the stages after detailed routing. The technology LEF gives the cut
# layers no resistance, so each takes the via resistance of the platform's setRC.tcl (kohm there, ohm in the
# database) before extraction. The SPEF is then read for every corner.
proc extract_spef {spef} {
    set channel [open [file join $::platform_dir setRC.tcl]]
    set text [read $channel]
    close $channel
    set tech [[ord::get_db] getTech]
    set count 0
    foreach {line via kohm} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
        [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
        incr count
    }
    if {$count == 0} {
        puts "Error: no via resistance found in setRC.tcl"
        exit 1
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
}

# Extraction alters the database's wires (the router's patches go), so a session that writes or routes the
# database afterwards extracts in a child session and only reads the SPEF.
proc extract_layout {spef} {
    extract_spef $spef
    read_layout_spef $spef
}

proc read_layout_spef {spef} {
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
}
