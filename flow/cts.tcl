source [file join [file dirname [info script]] lib.tcl]
set_thread_count 8

read_db [file join $build_dir 7_scan.odb]
read_libraries
read_constraints [file join $project_dir constraints gre_func.sdc]
set_wire_parasitics
# The platform's clock RC (51 ohm/um) is far above what the tree routes on.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# The tree builder would put the SRAMs on a macro tree of their own with a latency unrelated to the
# registers'. Their clock pins are taken off the net here and hung on the register tree afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        lappend srams [list $inst [$iterm getNet]]
        $iterm disconnect
    }
}

# clock tree
set tree_start [clock seconds]
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets \
    -apply_ndr none -dont_use_dummy_load {*}[expr {$cts_balance_levels ? "-balance_levels" : ""}]
# Long leaf wires get buffers. A gated clock's 141 registers spread over 88 um got one leaf buffer up to
# 80 um from its sinks, whose clock slew reached 76 ps at TT after routing against the limit of 60.
repair_clock_nets -max_wire_length 60
set tree_seconds [expr {[clock seconds] - $tree_start}]
set tree_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# Port budgets count from the registers' mean arrival, which only exists once the tree is built.
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
estimate_parasitics -placement

# Buffers of the ungated part of a clock's tree with their output nets, walked down from the port.
proc tree_buffers {port} {
    set found {}
    set nets [list [$::block findNet $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found [list $inst [$output getNet]]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock hookup
# The fakeram inputs need about 58 ps of hold at FF (50 ps in the view plus the uncertainty). Each SRAM is
# clocked sram_clock_advance ps (at SS) ahead of the registers' mean, through a buffer of its own beside its
# clock pin, fed from the tree buffer that best trades arrival against distance. The early clock covers that
# hold without delay cells on the 1,650 SRAM inputs. The SRAM paths have over 700 ps of setup slack both
# ways, so the advance costs nothing there.
set sram_clock_advance 150
set sram_buffer_delay 30
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set register_mean [mean_clock_arrival clk SS]
set target [expr {$register_mean - $sram_clock_advance - $sram_buffer_delay}]
set candidates {}
foreach pair [tree_buffers clk] {
    lassign $pair inst net
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend candidates [list $inst $net $arrival]
}
set index 0
foreach pair $srams {
    lassign $pair sram clock_net
    lassign [[$sram findITerm clk] getAvgXY] ok pin_x pin_y
    set best {}
    set best_score inf
    foreach candidate $candidates {
        lassign $candidate inst net arrival
        lassign [center $inst] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set score [expr {abs($arrival - $target) + $distance}]
        if {$score < $best_score} {
            set best_score $score
            set best [list $inst $net]
        }
    }
    lassign $best tree_inst tree_net
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer$index]
    set net [odb::dbNet_create $block sram_clock$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tree_net
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
estimate_parasitics -placement

# scan enable and test mode
# Both sit under case analysis in the SDC, and repair_design leaves a constant net alone, which had left
# scan_en as one buffer driving every scan flop. The case analysis is lifted while these nets are repaired.
# The margin covers the routed scan enable tree, whose slew after routing was up to 7% over the limit.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# scan chains re-ordered by clock leaf and location, ahead of hold repair
if {$scan_reorder} {
    source [file join [file dirname [info script]] scan_reorder.tcl]
}

# clock report before repair
set file [file join $report_dir 8_cts_clock.txt]
set channel [open $file w]
puts $channel [format "tree built in %d s, %d buffers" $tree_seconds $tree_buffers]
puts $channel [format "register mean arrival at SS %.1f ps, SRAM hookup target %.1f ps" $register_mean $target]
foreach pair $srams {
    set sram [lindex $pair 0]
    set pin [get_pins [$sram getName]/clk]
    set hook [driver [[$sram findITerm clk] getNet]]
    set source [driver [[$hook findITerm A] getNet]]
    puts $channel [format "%s clock from %s, arrival %.1f ps, slew %.1f ps at SS" [$sram getName] [$source getName] \
                       [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}
close $channel
report_clock_skew -setup -scenes SS >> $file
report_clock_skew -hold -scenes FF >> $file
report_clock_latency -scenes SS >> $file
report_clock_latency -scenes FF >> $file
set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells *.macro] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
        lappend sram_inputs $pin
    }
}
report_checks -path_delay min -scenes FF -to $sram_inputs -format end -group_path_count 10 >> $file
report_checks -path_delay max -scenes SS -to $sram_inputs -format end -group_path_count 5 >> $file
report_checks -path_delay max -scenes SS -from [get_cells *.macro] -format end -group_path_count 5 >> $file
report_stage 8_cts_unrepaired

# repair
set repair_start [clock seconds]
set cells_before_repair [llength [$block getInsts]]
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement
set repair_seconds [expr {[clock seconds] - $repair_start}]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]

write_db [file join $build_dir 8_cts.odb]

# reports
report_stage 8_cts
set file [file join $report_dir 8_cts.txt]
set channel [open $file a]
puts $channel [format "timing repair %d s, %d cells added" $repair_seconds $repair_cells]
close $channel
report_clock_skew -setup -scenes SS >> $file
report_clock_skew -hold -scenes FF >> $file
report_clock_latency -scenes SS >> $file
report_clock_latency -scenes FF >> $file
report_cts -out_file [file join $report_dir 8_cts_builder.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    exit 1
}
