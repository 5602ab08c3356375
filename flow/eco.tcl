# ECO on the routed database, before fill. Timing comes from the routed wires, extracted as in the final
# stage, at SS, FF and TT (the clock slew limit is stated at TT). Each fix below is made only where the
# extracted layout shows the miss, so a clean database passes through with no edit:
#   - input ports whose net reaches logic with no buffer get one at the pin;
#   - register clock pins whose slew at TT is over clock_slew_target get a leaf buffer among them;
#   - slew and capacitance, with the scan enable and test mode trees included, by repair_design;
#   - setup and hold at every corner by repair_timing.
# Cells that existed before are locked while the new and resized ones are legalized, every net whose pins
# changed or moved loses its wires, and only those are routed again.
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_thread_count 8
set corners {SS FF TT}

set clock_slew_target 52.0
set hold_margin 5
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

# 3. slew and capacitance, with the scan enable and test mode trees included
set count [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $log "repair_design: [expr {[llength [$block getInsts]] - $count}] cells added"

# 4. setup and hold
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

# Every net whose pins changed, or whose cells moved, is routed again.
set after [snapshot]
set moved {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend moved $name
    }
}
set moved [lsort $moved]
set rerouted 0
set touched_nets [dict create]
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
        dict set touched_nets $name 1
        incr rerouted
    }
}
puts $log "cells added, resized or moved: [llength $moved]; nets to route again: $rerouted"
flush $log
global_route -end_incremental
global_connect

# The detailed router routes every net that has guides, wired or not, and the routed database keeps the
# guides of global route. Only the nets to route again keep theirs.
proc keep_guides_of_touched {} {
    set unguided {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[dict exists $::touched_nets [$net getName]]} {
            if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unguided [$net getName]
            }
        } elseif {[llength [$net getGuides]]} {
            set saved {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                                   [$box yMax] [$guide isCongested]]
            }
            dict set ::saved_guides [$net getName] $saved
            $net clearGuides
        }
    }
    if {[llength $unguided]} {
        puts "Error: [llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
        exit 1
    }
}
set saved_guides [dict create]
keep_guides_of_touched

# detailed route of the changed nets
if {$rerouted == 0} {
    puts $log "no edit: the routed database passes through unchanged"
    close $log
    write_db [file join $build_dir 11_eco.odb]
    exit 0
}
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock M4-$route_top_layer
set route_start [clock seconds]
# The router can stop with DRT-1231 on a pin that the wires of untouched nets have closed (closing notes:
# seen on ASAP7). Every net of that pin's cell then loses its wires and gets a global route, and the route
# runs again, three times at most.
for {set attempt 1} {1} {incr attempt} {
    file delete [file join $report_dir 11_eco_route_drc.rpt]
    set tee [file join $build_dir eco route_$attempt.log]
    utl::teeFileBegin $tee
    set failed [catch {detailed_route -output_drc [file join $report_dir 11_eco_route_drc.rpt] -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
        break
    }
    set channel [open $tee]
    set text [read $channel]
    close $channel
    set pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {set pin}]
    set pins [lsort -unique $pins]
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt >= 3} {
        puts "Error: detailed route, attempt $attempt: $message"
        exit 1
    }
    puts $log "detailed route attempt $attempt stopped with DRT-1231 on [join $pins {, }]"
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            puts "Error: no cell for pin $pin"
            exit 1
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            # the net takes back the guides of global route that it had before the first attempt
            if {[dict exists $saved_guides [$net getName]]} {
                foreach guide [dict get $saved_guides [$net getName]] {
                    lassign $guide layer via_layer x0 y0 x1 y1 congested
                    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
                }
                dict unset saved_guides [$net getName]
            }
            dict set touched_nets [$net getName] 1
            puts $log "  net [$net getName] of [$inst getName] routed again"
        }
    }
    keep_guides_of_touched
    flush $log
}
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
