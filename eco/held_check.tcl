# Child session of eco/respin.tcl: the router's own checker on a candidate respin database, in which every net
# is regular again, over the region of the changed nets' new wires. The markers found there that name a changed
# net guide the next round of the respin's route; sign-off judges the final database on its own.
source [file join [file dirname [info script]] .. flow lib.tcl]
set_thread_count 4

read_db $::env(CHECK_DB)
set box $::env(CHECK_BOX)
if {[llength $box] != 4} {
    puts "Error: CHECK_BOX is not four coordinates: $box"
    exit 1
}
set start [clock seconds]
drt::check_drc -box $box -output_file $::env(CHECK_OUT)
puts "check: [expr {[clock seconds] - $start}] s"
if {![file exists $::env(CHECK_OUT)]} {
    puts "Error: the checker wrote no report"
    exit 1
}
