# ECO on the routed database, before fill. Timing comes from the routed wires, extracted as in the final
# stage, at SS, FF and TT (the clock slew limit is stated at TT). Each fix below is made only where the
# extracted layout shows the miss, so a clean database passes through with no edit:
#   - input ports whose net reaches logic with no buffer get one at the pin;
#   - register clock pins whose slew at TT is over clock_slew_target get a leaf buffer among them;
#   - nets whose slew at a load pin is over split_slew_target at any corner have their loads split in groups
#     along the net's longer side, each group behind a buffer at its centre. On final-2 these were the scan
#     enable tree's nets in lane 0: BUFx24 drivers with 60 to 86 loads, 20 ps at the driver and up to 336 ps
#     at the far loads at FF, so the slew is the wire's, and sizing the driver does not help;
#   - slew and capacitance, with the scan enable and test mode trees included, by repair_design;
#   - setup and hold at every corner by repair_timing.
# Cells that existed before are locked while the new and resized ones are legalized. The detailed route of
# only the changed nets did not converge on route-2 (eco-1: 5 markers held from pass 2 to 16, then 96 by
# pass 35), so every signal wire is destroyed and the whole block is routed again on the guides of global
# route, which the changed nets get anew from an incremental global route.
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_thread_count 8
set corners {SS FF TT}

set clock_slew_target 52.0
# The cells' max_transition is 320 ps at every corner. The whole block is routed again after the splits, and a
# scan enable net with 67 loads that read under 272 ps here reached 326.6 ps at FF in sign-off, so a split
# leaves 80 ps for the new route and sign-off's extraction.
set split_slew_target 240.0
set split_groups 3
set hold_margin 10
set setup_margin 5

read_db [file join $build_dir 10_route.odb]
read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
set_wire_parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir [file join $build_dir eco]

# state before the edits: each instance's master and place, each net's pins
proc snapshot {} {
    set places [dict create]
    foreach inst [$::block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before [snapshot]
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

set start_spef [file join $build_dir eco 11_eco_start.spef]
set ::env(EXTRACT_DB) [file join $build_dir 10_route.odb]
set ::env(EXTRACT_SPEF) $start_spef
exec openroad -no_init -no_splash -exit -threads $threads [file join $project_dir flow extract_db.tcl] \
    > [file join $build_dir logs 11_eco_extract.log] 2>@1
read_layout_spef $start_spef
report_stage 11_eco_start
set log [open [file join $report_dir 11_eco_edits.txt] w]

global_route -start_incremental

# 1. port buffers
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffered_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set bare 0
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare && $loads > 0} {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        set core [$block getCoreArea]
        set x [expr {min(max($x, double([$core xMin]) / $dbu + 1), double([$core xMax]) / $dbu - 1)}]
        set y [expr {min(max($y, double([$core yMin]) / $dbu + 1), double([$core yMax]) / $dbu - 1)}]
        set name [string map {[ _ ] _} [$bterm getName]]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
            -buffer_name eco_port_$name -net_name eco_port_${name}_net
        lappend buffered_ports [$bterm getName]
    }
}
puts $log "port buffers: [llength $buffered_ports] [join $buffered_ports { }]"
flush $log

# 2. clock slew at register clock pins, at TT
proc tt_slew {pin} {
    sta::with_output_to_variable text [list report_slews -scenes TT -digits 2 $pin]
    set worst 0.0
    foreach {match value} [regexp -all -inline {(\d+\.\d+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[get_property $pin slew_max] > 0.8 * $clock_slew_target} {
        set slew [tt_slew $pin]
        if {$slew > $clock_slew_target} {
            lappend slow_pins [list $pin $slew $inst]
        }
    }
}
puts $log "register clock pins over $clock_slew_target ps at TT: [llength $slow_pins]"
# The slow pins of each leaf net get one buffer at their centroid, fed from that net.
set groups [dict create]
foreach item $slow_pins {
    lassign $item pin slew inst
    puts $log "  [get_full_name $pin] [format %.1f $slew] ps"
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $item
}
set leaf 0
dict for {net_name items} $groups {
    set xs {}
    set ys {}
    set pins {}
    foreach item $items {
        lassign $item pin slew inst
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend pins $pin
        set net [get_nets -of_objects $pin]
    }
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    insert_buffer -net $net -load_pins $pins -buffer_cell BUFx8_ASAP7_75t_L \
        -location [list $x $y] -buffer_name eco_clkleaf$leaf -net_name eco_clkleaf${leaf}_net
    set leaf_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $leaf_net setSigType CLOCK
    puts $log "  leaf buffer eco_clkleaf$leaf on $net_name for [llength $pins] pins at [format {%.1f %.1f} $x $y],\
        new net [$leaf_net getName]"
    incr leaf
}
flush $log

# 3. wire-dominated slew: loads split in groups behind new buffers
unset_case_analysis [get_ports {scan_en test_mode}]
set slow_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $split_slew_target} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set name [$db_net getName]
    if {![dict exists $slow_nets $name] || [lindex [dict get $slow_nets $name] 1] < $slew} {
        dict set slow_nets $name [list $net $slew]
    }
}
puts $log "nets with a load over $split_slew_target ps: [dict size $slow_nets]"
set split 0
dict for {name item} $slow_nets {
    lassign $item sta_net slew
    set loads {}
    foreach pin [get_pins -of_objects $sta_net -filter "direction==input"] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $loads] < 2 * $split_groups} {
        puts $log "  $name: [format %.1f $slew] ps with [llength $loads] loads, left to repair_design"
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set size [expr {int(ceil(double([llength $loads]) / $split_groups))}]
    set groups {}
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set gx [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
        set gy [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group] / $dbu}]
        set pins [lmap load $group {lindex $load 0}]
        insert_buffer -net $sta_net -load_pins $pins -buffer_cell BUFx12f_ASAP7_75t_L -location [list $gx $gy] \
            -buffer_name eco_split$split -net_name eco_split${split}_net
        lappend groups "[llength $group] at [format {%.1f %.1f} $gx $gy]"
        incr split
    }
    puts $log "  $name: [format %.1f $slew] ps, [llength $loads] loads split: [join $groups {; }]"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $log "split buffers: $split"
flush $log

# 4. slew and capacitance, with the scan enable and test mode trees included
set count [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $log "repair_design: [expr {[llength [$block getInsts]] - $count}] cells added"

# 5. setup and hold
set count [llength [$block getInsts]]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
puts $log "repair_timing: [expr {[llength [$block getInsts]] - $count}] cells added"

# legalize the new and resized cells only
set movable 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr movable
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts $log "legalized: $movable new or resized cells"

# The nets whose pins changed, or whose cells moved, get guides from an incremental global route.
set after [snapshot]
set moved {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend moved $name
    }
}
set moved [lsort $moved]
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[lsearch -sorted $moved [[$iterm getInst] getName]] >= 0} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts $log "cells added, resized or moved: [llength $moved]; nets changed: $changed"
flush $log
global_route -end_incremental
global_connect

if {$changed == 0} {
    puts $log "no edit: the routed database passes through unchanged"
    close $log
    write_db [file join $build_dir 11_eco.odb]
    exit 0
}

# Every signal wire goes, and the detailed router routes the whole block again on the guides.
set unguided {}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
if {[llength $unguided]} {
    puts "Error: [llength $unguided] nets have no global route: [lrange $unguided 0 9]"
    exit 1
}
puts $log "wires destroyed: $destroyed nets"
flush $log

# detailed route as in the routing stage, on 12 threads
set_thread_count 12
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
set route_start [clock seconds]
detailed_route -output_drc [file join $report_dir 11_eco_route_drc.rpt] -drc_report_iter_step 10 -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]
set markers 0
if {[file exists [file join $report_dir 11_eco_route_drc.rpt]]} {
    set channel [open [file join $report_dir 11_eco_route_drc.rpt]]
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
puts $log "detailed route: $route_seconds s, $markers markers, $unrouted unrouted nets"
close $log
write_db [file join $build_dir 11_eco.odb]

# timing of the result
extract_layout [file join $build_dir eco 11_eco_end.spef]
report_stage 11_eco
if {$markers > 0 || $unrouted > 0} {
    puts "Error: ECO route left $markers markers and $unrouted unrouted nets"
    exit 1
}
