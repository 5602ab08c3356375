source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_thread_count 8

# FINAL_FROM names the stage database to fill (see the Makefile)
read_db [file join $build_dir $::env(FINAL_FROM).odb]
read_libraries
set block [ord::get_db_block]

# fill
# Plain fillers only, in every flavor, since the placer fills each threshold implant with its own. Decap
# cells carry M1 shapes that can break spacing to the finished wiring.
set fillers {}
foreach vt $vt_flavors {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    exit 1
}

# Every row must be full: the row area must equal the area of the cells on it.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set placed_area 0.0
set filler_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match FILLER* [$master getName]]} {
        incr filler_count
    }
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set gap [expr {($row_area - $placed_area) / $dbu / $dbu}]

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $build_dir final.v]

# GDS
# KLayout finds a .lyt's LEF files relative to the DEF, so the run-time copy names them by absolute path.
set stream_dir [file join $build_dir klayout]
file mkdir $stream_dir
set channel [open [file join $platform_dir KLayout asap7.lyt]]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
regsub {<base-path>.*?</base-path>} $technology "<base-path>[file join $platform_dir KLayout]</base-path>" technology
set channel [open [file join $stream_dir gre.lyt] w]
puts -nonewline $channel $technology
close $channel

set cell_gds {}
foreach vt $vt_flavors {
    lappend cell_gds [file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds]
}
# The fakeram macros ship no GDS, so they stay empty cells (black boxes) in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=[file join $build_dir final.def] \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=[file join $build_dir final.gds] \
    -rd tech_file=[file join $stream_dir gre.lyt] -rd layer_map= \
    -r [file join $::env(FLOW_HOME) util def2stream.py] > [file join $build_dir logs final_stream.log] 2>@1

# picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} [file join $report_dir final.png]

# timing on extracted parasitics
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
extract_layout [file join $build_dir final.spef]
report_stage final
set file [file join $report_dir final.txt]
set channel [open $file a]
puts $channel [format "%d fillers, %.3f um2 of row left empty" $filler_count $gap]
close $channel

# Register arrivals per clock and corner, from the same measure that sets the port budgets. The skew
# reports below are dominated by the clock gates and the SRAMs.
set channel [open $file a]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach corner $corners {
        set times [lsort -real [lmap {pin arrivals} $pins {expr {[dict get $arrivals $corner] * 1e12}}]]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "%s at %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $clock $corner \
                           [llength $times] [lindex $times 0] [lindex $times end] $mean]
    }
}
set counts [dict create clock 0 hold 0 sram 0]
foreach inst [$block getInsts] {
    switch -glob [$inst getName] {
        clkbuf* - delaybuf* { dict incr counts clock }
        hold* { dict incr counts hold }
        sram_clock_buffer* { dict incr counts sram }
    }
}
puts $channel [format "tree buffers %d, SRAM clock buffers %d, hold buffers %d" \
                   [dict get $counts clock] [dict get $counts sram] [dict get $counts hold]]
close $channel
report_clock_skew -setup -scenes SS >> $file
report_clock_skew -hold -scenes FF >> $file
report_clock_latency -scenes SS >> $file
report_clock_latency -scenes FF >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

if {$gap > 0.001} {
    puts "Error: rows not full, [format %.3f $gap] um2 empty"
    exit 1
}
