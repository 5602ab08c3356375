source [file join [file dirname [info script]] lib.tcl]
set_thread_count 2
# the flow reads SS and FF, and the views add TT
set corners {SS TT FF}

set database [file join $build_dir final.odb]
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}
if {![file exists $database]} {
    puts "Error: no database $database"
    exit 1
}
set view_dir [file join $build_dir views]
file mkdir $view_dir
read_db $database

# timing model of one corner
# write_timing_model adds the delay of the clock port's driving cell to every arc, and with several corners
# loaded every view gets the slow clock-to-output. Each corner is therefore written in a session of its own,
# from a copy of the constraints whose driving cell leaves out the clock ports.
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
    define_corners $corner
    foreach lib [concat [cell_libs $corner $vt_flavors] $macro_libs] {
        read_liberty -corner $corner $lib
    }

    set sdc_dir [file join $view_dir sdc_$corner]
    file mkdir $sdc_dir
    file copy -force [file join $project_dir constraints gre_func.sdc] $sdc_dir
    set channel [open [file join $project_dir constraints gre_common.sdc]]
    set text [read $channel]
    close $channel
    if {[regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
        puts "Error: gre_common.sdc no longer has one set_driving_cell on all inputs"
        exit 1
    }
    set channel [open [file join $sdc_dir gre_common.sdc] w]
    puts -nonewline $channel $text
    close $channel

    set ::clock_tree_built 1
    read_constraints [file join $sdc_dir gre_func.sdc]
    set_propagated_clock [all_clocks]
    read_spef [file join $view_dir $design.spef]
    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $view_dir ${design}_$corner.lib]
    exit 0
}

# constraints of one mode as read, in a session of its own
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    read_libraries
    set ::clock_tree_built 1
    read_constraints [file join $project_dir constraints gre_$mode.sdc]
    write_sdc -no_timestamp [file join $view_dir ${design}_$mode.sdc]
    exit 0
}

# layout, abstract and netlist
file copy -force [file join $build_dir final.gds] [file join $view_dir $design.gds]
write_abstract_lef [file join $view_dir $design.lef]
write_verilog [file join $view_dir $design.v]

read_libraries
foreach mode {func shift} {
    set ::env(VIEWS_MODE) $mode
    if {[catch {exec openroad -no_init -no_splash -exit -threads 2 [info script] \
                    > [file join $view_dir ${design}_$mode.log] 2>@1}]} {
        puts "Error: constraints of mode $mode failed, see [file join $view_dir ${design}_$mode.log]"
        exit 1
    }
}
unset ::env(VIEWS_MODE)

# parasitics
# The kit's extraction rules hold one RC corner, so one SPEF serves SS, TT and FF.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $view_dir $design.spef]

# one session per corner
foreach corner $corners {
    set ::env(VIEWS_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit -threads 2 [info script] \
                    > [file join $view_dir ${design}_$corner.log] 2>@1}]} {
        puts "Error: timing model at $corner failed, see [file join $view_dir ${design}_$corner.log]"
        exit 1
    }
}
unset ::env(VIEWS_CORNER)

foreach file [lsort [glob -directory $view_dir -types f *.gds *.lef *.lib *.v *.sdc *.spef]] {
    puts [format "%-40s %10d bytes" [file tail $file] [file size $file]]
}
