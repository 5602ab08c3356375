source [file join [file dirname [info script]] lib.tcl]
set_thread_count 2

set database [file join $build_dir final.odb]
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "Error: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $database"

set max_slvt 25.0

# Figures go to the log and to the report.
set lines {}
proc note {text} {
    puts $text
    lappend ::lines $text
}

# flavor mix and area
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]] || [$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^TAPCELL} [$master getName]] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr cells
    if {[string match *_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

note [format "standard cells %d, area %.1f um2 with taps, macros %.1f um2, fill and decap %.1f um2, core %.1f um2" \
          $cells $cell_area $macro_area $fill_area $core_area]
note [format "utilization %.1f%% (cells, taps and macros over the core, fill aside)" \
          [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set share [expr {100.0 * $slvt / max($cells, 1)}]
set slvt_passed [expr {$share <= $max_slvt}]
note [format "%s slvt: %d SL cells of %d, %.2f%% (at most %.1f%%)" \
          [expr {$slvt_passed ? "PASS" : "FAIL"}] $slvt $cells $share $max_slvt]

# propagated clock session
# Extracted parasitics are read when the database has a SPEF beside it (final.spef). Otherwise they are
# estimated from placement, with the clock nets on M5 RC as in the tree stage.
read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
set_propagated_clock [all_clocks]
set spef [file rootname $database].spef
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
}
if {[file exists $spef]} {
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    note "parasitics: $spef"
} else {
    set_wire_parasitics
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    note "parasitics: estimated from placement"
}

# Late arrival of the rising clock edge at each register clock pin, per clock and corner. Macros and clock
# gates are left out because they are no sinks of the register tree (the SRAMs are clocked early on purpose).
# The path search runs only on a timing update, which nothing has asked for yet. Corner and clock are taken
# from each path's tag.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set lib_cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $lib_cell] || $lib_cell in $macro_names} {
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set latest [dict create]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
            continue
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
        if {![dict exists $latest $clock $corner] || $time > [dict get $latest $clock $corner]} {
            dict set latest $clock $corner $time
        }
    }
    $paths finish
    dict for {clock times} $latest {
        dict for {corner time} $times {
            dict lappend arrivals [list $clock $corner] $time
        }
    }
}
set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]

note "clock insertion delay, late rising edge at the register clock pins (ps):"
note [format "%-8s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $arrivals [list $clock $corner]]} {
            note [format "%-8s %-6s %6d" $clock $corner 0]
            continue
        }
        set times [lmap time [dict get $arrivals [list $clock $corner]] {sta::time_sta_ui $time}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        note [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
                  $low $mean $high [expr {$high - $low}]]
    }
}

# report
set file [file join $report_dir [file rootname [file tail $database]]_check.txt]
set channel [open $file w]
puts $channel "check: $database"
puts $channel [join $lines \n]
close $channel
report_clock_skew -setup -scenes SS >> $file
report_clock_skew -hold -scenes FF >> $file
report_clock_latency -scenes SS >> $file
report_clock_latency -scenes FF >> $file
puts "report: $file"

exit [expr {!$slvt_passed}]
