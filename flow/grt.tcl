source [file join [file dirname [info script]] lib.tcl]
set_thread_count 8

read_db [file join $build_dir 8_cts.odb]
read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
set_wire_parasitics
set block [ord::get_db_block]

# layers
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
set_global_routing_layer_adjustment $route_bottom_layer-$route_top_layer 0.25

# global route
set route_start [clock seconds]
global_route -congestion_report_file [file join $report_dir 9_grt_congestion.rpt] -verbose
set route_seconds [expr {[clock seconds] - $route_start}]
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {{Heat Maps/Routing Congestion} true} [file join $report_dir 9_grt_congestion.png]

# timing before repair
estimate_parasitics -global_routing
report_stage 9_grt_before_repair

# repair on global-route parasitics
set repair_start [clock seconds]
set cells_before [llength [$block getInsts]]
# Case analysis is lifted so that the scan enable and test mode trees are repaired too (see cts.tcl).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 9_grt_congestion_design.rpt]

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir 9_grt_congestion_timing.rpt]
set repair_seconds [expr {[clock seconds] - $repair_start}]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]

global_connect
estimate_parasitics -global_routing
write_db [file join $build_dir 9_grt.odb]

# reports
report_stage 9_grt
set file [file join $report_dir 9_grt.txt]
set channel [open $file a]
puts $channel [format "global route %d s, repair %d s, %d cells added" $route_seconds $repair_seconds $repair_cells]
close $channel
report_clock_skew -setup -scenes SS >> $file
report_clock_skew -hold -scenes FF >> $file

if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    exit 1
}
