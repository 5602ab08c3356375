source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_libraries {} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [concat [cell_libs $corner $::vt_flavors] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    foreach pattern $::dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# OpenSTA only warns when a name in the SDC matches nothing, which would drop that constraint without a word.
# While the constraints are read, such a warning stops the run instead.
proc read_constraints {sdc} {
    rename ::sta::sta_warn ::sta::sta_warn_lenient
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "constraint matches nothing: $message"
        }
        ::sta::sta_warn_lenient $id $message
    }
    set failed [catch {read_sdc $sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_lenient ::sta::sta_warn
    if {$failed} {
        puts "Error: $sdc: $message"
        exit 1
    }
}

proc set_wire_parasitics {} {
    source [file join $::platform_dir setRC.tcl]
}

# Timing and area excerpt of a stage: worst paths per clock at SS, hold at FF, utilization.
proc report_stage {stage} {
    set file [file join $::report_dir $stage.txt]
    set channel [open $file w]
    puts $channel [cell_summary]
    close $channel
    foreach clock {clk clk_ing} {
        report_checks -path_delay max -scenes SS -path_group $clock -group_path_count 10 -format end >> $file
    }
    foreach clock {clk clk_ing} {
        report_checks -path_delay max -scenes SS -path_group $clock -fields {slew cap fanout} >> $file
    }
    report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $file
    report_checks -path_delay min -scenes FF >> $file
    report_tns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
}

# Cell count, flavor mix and utilization over the core; taps and fill count as area but not as cells.
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set flavors [dict create L 0 SL 0 R 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        incr cells
        if {[regexp {_75t_(\w+)$} [$master getName] -> flavor]} {
            dict incr flavors $flavor
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set lines [list [format "standard cells %d, area %.1f um2, macros %.1f um2, core %.1f um2" \
                         $cells $cell_area $macro_area $core_area]]
    lappend lines [format "utilization %.1f%% (cells and macros over the core)" \
                       [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    dict for {flavor count} $flavors {
        lappend lines [format "flavor %-2s %6d cells, %.1f%%" $flavor $count [expr {100.0 * $count / max($cells, 1)}]]
    }
    return [join $lines \n]
}
