# paths
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
    set build_dir [file normalize $::env(BUILD)]
} else {
    set build_dir [file join $project_dir build flow]
}
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set threads 4
set design gre

# standard cells
set lib_dir [file join $platform_dir lib NLDM]
set main_vt L
set vt_flavors {L SL R}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt $vt_flavors {
    lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}

# Only SS and FF are read in the flow. The fakeram views are typical only, so the same file serves both corners.
set corners {SS FF}

# macros
set macro_names {fakeram7_256x32 fakeram_256x128}
set macro_lefs {}
set macro_libs {}
foreach name $macro_names {
    lappend macro_lefs [file join $platform_dir lef $name.lef]
    lappend macro_libs [file join $lib_dir $name.lib]
}

# Kept out of mapping and repair. DFFHQx4 has no scan twin, and the scan flops come in later by swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# placement
set place_density 0.62

# The kit ships most Liberty files gzipped. Each is unzipped once under build and read from there.
proc unzipped {path} {
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set folder [file join $::build_dir lib]
    file mkdir $folder
    set target [file join $folder [file rootname [file tail $path]]]
    if {![file exists $target] || [file mtime $target] < [file mtime $path]} {
        set partial $target.[pid]
        exec gzip -dc $path > $partial
        file rename -force $partial $target
    }
    return $target
}

# Liberty files of one corner (SS, TT or FF) in the given flavors.
proc cell_libs {corner vts} {
    set files {}
    foreach vt $vts {
        foreach pattern [list AO_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                             OA_${vt}VT_${corner}_nldm_211120 SIMPLE_${vt}VT_${corner}_nldm_211120 \
                             SEQ_${vt}VT_${corner}_nldm_220123] {
            set found [glob -nocomplain [file join $::lib_dir asap7sc7p5t_$pattern.lib*]]
            if {[llength $found] != 1} {
                error "liberty asap7sc7p5t_$pattern: [llength $found] matches in $::lib_dir"
            }
            lappend files [unzipped [lindex $found 0]]
        }
    }
    return $files
}

# floorplan and power grid
set fp_utilization 0.46
set fp_aspect 1.6
set fp_halo 2.16

# M1 is left to pin access inside the cells, so global routing starts at M2.
set route_bottom_layer M2
set route_top_layer M7

# Options of a derivative level. Each default gives the base; FLOW_VARIANT names a file
# flow/variant_NAME.tcl that overrides them for a derivative, which has its own build folder.
#   fp_core            core width and height, um, on the site and row grid
#   residual_gap_extra um added to the gap between the north and south residual SRAMs of each side
#   pin_pitch          M4 pin pitch per edge, um; empty spreads the pins over the free edge
#   place_density      global placement's target density
#   spare_pitch        spare group grid, um (flow/spares.tcl)
#   cts_balance_levels 1 balances the clock gates' branches against each other in the tree builder
#   scan_reorder       1 re-orders the chains after the clock tree, before hold repair (flow/scan_reorder.tcl)
#   scan_port_ends     1 starts each chain on the suitable flop nearest its scan_in pin, ends it on the one
#                      nearest its scan_out pin and puts the scan_out buffers at their pins (flow/scan_stitch.tcl)
#   scan_repeater_pitch um between repeaters on the wire from a scan port's buffer to a far chain end; empty
#                      puts none
set flow_variant gre
set fp_core {263.088 164.430}
set residual_gap_extra 0.0
set pin_pitch {west {} east {}}
set spare_pitch 13.0
set cts_balance_levels 0
set scan_reorder 0
set scan_port_ends 0
set scan_repeater_pitch {}
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ni {"" gre}} {
    set flow_variant $::env(FLOW_VARIANT)
    source [file join $project_dir flow variant_$flow_variant.tcl]
}

# The synthesized netlist; a derivative reads the base's (SYNTH_BUILD).
set synth_dir $build_dir
if {[info exists ::env(SYNTH_BUILD)] && $::env(SYNTH_BUILD) ne ""} {
    set synth_dir [file normalize $::env(SYNTH_BUILD)]
}
