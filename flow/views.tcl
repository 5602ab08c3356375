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
set model_dir [file join $view_dir model]
set model_slews {5 10 20 40 80 160 320}
set model_loads {1 2.5 5 10 20 40 80}
file mkdir $model_dir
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
    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $model_dir ${design}_${corner}_base.lib]
    exit 0
}

# Port timing of one corner, swept over input slew and output load, for flow/views_lib.py.
# write_timing_model keeps one clock-to-output arc per output (its latest path), lumps each input net into one
# pin load and leaves out the wire behind an output's port buffer. The ports are therefore timed flat here, with
# zero port delays and no driving cell, and the models are written from these figures.
if {[info exists ::env(VIEWS_MODEL)]} {
    lassign $::env(VIEWS_MODEL) corner point
    define_corners $corner
    foreach lib [concat [cell_libs $corner $vt_flavors] $macro_libs] {
        read_liberty -corner $corner $lib
    }

    # clocks as the block's constraints create them
    set channel [open [file join $project_dir constraints gre_func.sdc]]
    set periods [regexp -all -inline {create_clock -name (\S+) -period (\S+)} [read $channel]]
    close $channel
    if {[llength $periods] != 6} {
        puts "Error: gre_func.sdc no longer creates clk and clk_ing by name and period"
        exit 1
    }
    foreach {- clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
        dict set period_of $clock $period
    }
    set_clock_groups -asynchronous -group clk -group clk_ing
    set_propagated_clock [all_clocks]

    # func mode, with the block's own exception on its reset inputs
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_false_path -hold -from [get_ports {rst_n rst_ing_n}]

    # the ingest interface and its reset are timed against clk_ing, every other port against clk
    set ports {}
    foreach object [concat [all_inputs -no_clocks] [all_outputs]] {
        set port [get_full_name $object]
        if {$port in {test_mode scan_en}} {
            continue
        }
        # an unconnected port reads a slack of 0 at the first timing update, so it is left out
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            continue
        }
        set clock [expr {[regexp {^(ing_|rst_ing_n$)} $port] ? "clk_ing" : "clk"}]
        set direction [get_property $object direction]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $object
        } else {
            set_output_delay 0 -clock $clock $object
        }
        lappend ports [list $port $clock $direction]
    }
    # OpenSTA keeps a net's reduced parasitics when its load changes, so each point is a session of its own
    # with its slew and load set before the parasitics are read.
    set slew [lindex $model_slews $point]
    set load [lindex $model_loads $point]
    set_input_transition $slew [all_inputs -no_clocks]
    set_load $load [all_outputs]
    read_spef [file join $view_dir $design.spef]

    set channel [open [file join $model_dir ${corner}_$point.tsv] w]
    puts $channel "slews\t[join $model_slews \t]"
    puts $channel "loads\t[join $model_loads \t]"
    dict for {clock period} $period_of {
        puts $channel "clock\t$clock\t$period"
    }

    # input loads: every pin on the net, and the wire as extracted
    foreach entry $ports {
        lassign $entry port clock direction
        if {$direction ne "input"} {
            puts $channel "port\t$port\t$clock\toutput"
            continue
        }
        set net [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
        if {[llength $net] != 1} {
            puts "Error: no net of $port"
            exit 1
        }
        set pin_cap [format %.4f [expr {[$net pin_capacitance $corner min] * 1e15}]]
        set total_cap [format %.4f [expr {[$net capacitance $corner max] * 1e15}]]
        puts $channel "port\t$port\t$clock\tinput\t$pin_cap\t$total_cap"
    }

    set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall
                    slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
    foreach entry $ports {
        set port [lindex $entry 0]
        set values [lmap property $properties {get_property [get_ports $port] $property}]
        puts $channel "point\t$slew\t$load\t$port\t[join $values \t]"
    }
    close $channel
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

# timing models, in sessions of their own per corner, with the sweep's points four at a time on one thread each
foreach corner $corners {
    set ::env(VIEWS_CORNER) $corner
    set log [file join $model_dir ${design}_${corner}_base.log]
    if {[catch {exec openroad -no_init -no_splash -exit -threads 2 [info script] > $log 2>@1}]} {
        puts "Error: timing model at $corner failed, see $log"
        exit 1
    }
    unset ::env(VIEWS_CORNER)

    set figures {}
    set script {}
    for {set point 0} {$point < [llength $model_slews]} {incr point} {
        set log [file join $model_dir ${design}_${corner}_$point.log]
        file delete [file join $model_dir ${corner}_$point.tsv]
        lappend figures [file join $model_dir ${corner}_$point.tsv]
        append script "VIEWS_MODEL='$corner $point' openroad -no_init -no_splash -exit -threads 1 [info script] > $log 2>&1 &\n"
        if {$point % 4 == 3} {
            append script "wait\n"
        }
    }
    append script "wait\n"
    exec sh -c $script
    if {[catch {exec python3 [file join $project_dir flow views_lib.py] \
                    --base [file join $model_dir ${design}_${corner}_base.lib] --figures {*}$figures \
                    --library ${design}_$corner --late [file join $view_dir ${design}_$corner.lib] \
                    --early [file join $view_dir ${design}_${corner}_early.lib]} message]} {
        puts "Error: timing model at $corner: $message"
        exit 1
    }
}

foreach file [lsort [glob -directory $view_dir -types f *.gds *.lef *.lib *.v *.sdc *.spef]] {
    puts [format "%-40s %10d bytes" [file tail $file] [file size $file]]
}
