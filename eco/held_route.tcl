# Scratch session of the respin's route: it reads a DEF in which every net that keeps its wires is a special
# net (eco/held_def.py special), so the routers see those wires as fixed shapes and route only the regular
# nets, the ones that the change touched. Its routed DEF is read back by eco/respin.tcl, which copies only the
# changed nets' wires into the respin's database.
source [file join [file dirname [info script]] .. flow lib.tcl]
set_thread_count 4

set held_def $::env(HELD_DEF)
set routed_def $::env(HELD_ROUTED_DEF)
set drc_report $::env(HELD_DRC)

read_physical
read_def $held_def
set block [ord::get_db_block]

set regular 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        incr regular
    }
}
puts "regular nets to route: $regular"

# Keep-outs from earlier rounds of eco/respin.tcl: the router keeps the changed nets' wires off each rectangle.
# They stand where a new wire's corner came within the corner-to-corner spacing of a held wire's corner, a rule
# that the router does not apply against special-net shapes. A line reads LAYER X1 Y1 X2 Y2 in database units.
set keepouts 0
if {[info exists ::env(HELD_KEEPOUTS)] && [file exists $::env(HELD_KEEPOUTS)]} {
    set tech [ord::get_db_tech]
    set channel [open $::env(HELD_KEEPOUTS)]
    foreach line [split [read $channel] \n] {
        set fields [split [string trim $line]]
        if {[llength $fields] == 0} {
            continue
        }
        if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 1]]} {
            puts "Error: unread keep-out line: $line"
            exit 1
        }
        set layer [$tech findLayer [lindex $fields 0]]
        if {$layer eq "NULL"} {
            puts "Error: keep-out on unknown layer [lindex $fields 0]"
            exit 1
        }
        odb::dbObstruction_create $block $layer {*}[lrange $fields 1 4]
        incr keepouts
    }
    close $channel
}
puts "keep-outs: $keepouts"

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer 0.25
global_route -verbose

set route_start [clock seconds]
# a round whose router is stuck on a keep-out ends after 24 passes, and the next round drops that keep-out
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -droute_end_iter 24 -verbose 1
puts "held route: [expr {[clock seconds] - $route_start}] s"
write_def $routed_def
