source [file join [file dirname [info script]] lib.tcl]
# Detailed routing runs alone on the machine, on 12 of its 15 cores.
set_thread_count 12

read_db [file join $build_dir 9_grt.odb]
set block [ord::get_db_block]

# detailed route
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
set route_start [clock seconds]
detailed_route -output_drc [file join $report_dir 10_route_drc.rpt] -drc_report_iter_step 10 -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]

# ASAP7 has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file [file join $report_dir 10_route_antennas.rpt]

write_db [file join $build_dir 10_route.odb]

# report
set markers 0
if {[file exists [file join $report_dir 10_route_drc.rpt]]} {
    set channel [open [file join $report_dir 10_route_drc.rpt]]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set channel [open [file join $report_dir 10_route.txt] w]
puts $channel [format "detailed route %d s, %d router markers, %d unrouted nets" $route_seconds $markers $unrouted]
close $channel
puts [format "detailed route %d s, %d router markers, %d unrouted nets" $route_seconds $markers $unrouted]
