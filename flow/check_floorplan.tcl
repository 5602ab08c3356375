source [file join [file dirname [info script]] settings.tcl]

# CHECK_DB and CHECK_NETLIST name other inputs. CHECK_SCAN=pending accepts a database without scan chains,
# for the stages before stitching.
set database [file join $build_dir 5_place.odb]
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set netlist [file join $synth_dir 1_synth.v]
if {[info exists ::env(CHECK_NETLIST)]} {
    set netlist $::env(CHECK_NETLIST)
}
set scan_pending [expr {[info exists ::env(CHECK_SCAN)] && $::env(CHECK_SCAN) eq "pending"}]

read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $database"

# targets
# Each level's outline is frozen with its RTL (design plan, Floorplan and Compact derivative, both under
# Outline): core and die in um. A later netlist may not move it.
set target_aspect 1.6
set die_area_limit {}
set pin_spacing {}
switch -- $flow_variant {
    gre {
        set target_utilization 46.0
        set frozen_core {263.088 164.430}
        set frozen_die {267.408 168.750}
    }
    gre_compact {
        set target_utilization 65.0
        set frozen_core {221.184 138.240}
        set frozen_die {225.504 142.560}
        set die_area_limit 32150.0
        set pin_spacing {west 0.288 east 0.240}
    }
    default {
        puts "Error: no floorplan targets for level $flow_variant"
        exit 1
    }
}
set target_chains 8
set allowed_orients {R0 MY MX R180}
set top_layer M7
set tap_reach 30.0

set failures 0
set items 0
proc result {passed item text} {
    incr ::items
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        incr ::failures
        puts "FAIL $item: $text"
    }
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc overlaps {a b} {
    return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                  && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc first_few {names} {
    set text [join [lrange $names 0 4] ", "]
    if {[llength $names] > 5} {
        append text " and [expr {[llength $names] - 5}] more"
    }
    return $text
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization at floorplan, from the synthesized netlist
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set master_area([$master getName]) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set synth_cells 0.0
set synth_macros 0.0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> master] && [info exists master_area($master)]} {
        if {[string match fakeram* $master]} {
            set synth_macros [expr {$synth_macros + $master_area($master)}]
        } else {
            set synth_cells [expr {$synth_cells + $master_area($master)}]
        }
    }
}
close $stream
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($synth_cells + $synth_macros) / $core_area}]
result [expr {abs($utilization - $target_utilization) <= 1.0}] utilization \
    [format "%.2f%% at floorplan (cells %.1f um2 in %s, macros %.1f um2, core %.1f um2), target %.0f%% within 1 point" \
         $utilization $synth_cells [file tail $netlist] $synth_macros $core_area $target_utilization]

set placed_area 0.0
foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "note: utilization of this database %.2f%% (%d cells and taps, %d macros)" \
          [expr {100.0 * $placed_area / $core_area}] [llength $cells] [llength $macros]]

# aspect
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect / $target_aspect - 1.0) <= 0.01}] aspect \
    [format "core %s x %s um, %.4f, target %.1f within 1%%" [um [$core dx]] [um [$core dy]] $aspect $target_aspect]

# outline against the frozen one
set outline_core [list [um [$core dx]] [um [$core dy]]]
set outline_die [list [um [$die dx]] [um [$die dy]]]
result [expr {$outline_core eq [lmap v $frozen_core {format %.3f $v}] && $outline_die eq [lmap v $frozen_die {format %.3f $v}]}] outline \
    "core [join $outline_core { x }] um, die [join $outline_die { x }] um, frozen core [join $frozen_core { x }], die [join $frozen_die { x }]"

if {$die_area_limit ne ""} {
    set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    result [expr {$die_area <= $die_area_limit}] die-area [format "%.1f um2, at most %.0f um2" $die_area $die_area_limit]
}

# settings
set problems {}
if {abs($fp_utilization - $target_utilization / 100.0) > 1e-6} {
    lappend problems "fp_utilization $fp_utilization"
}
if {abs($fp_aspect - $target_aspect) > 1e-6} {
    lappend problems "fp_aspect $fp_aspect"
}
if {$fp_halo <= 0} {
    lappend problems "fp_halo $fp_halo"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set bottom [$tech findLayer $route_bottom_layer]
set top [$tech findLayer $route_top_layer]
if {$top eq "NULL" || [$top getRoutingLevel] != $top_level} {
    lappend problems "route_top_layer $route_top_layer"
}
if {$bottom eq "NULL" || [$bottom getRoutingLevel] < 1 || [$bottom getRoutingLevel] > $top_level} {
    lappend problems "route_bottom_layer $route_bottom_layer"
}
result [expr {[llength $problems] == 0}] settings \
    [expr {[llength $problems] ? "wrong: [join $problems {, }]" : "utilization $fp_utilization, aspect $fp_aspect,\
     halo $fp_halo um, routing $route_bottom_layer to $route_top_layer"}]

# macros
set row_site [[lindex [$block getRows] 0] getSite]
set grid [$tech getManufacturingGrid]
set problems {}
set count(fakeram7_256x32) 0
set count(fakeram_256x128) 0
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    incr count([[$inst getMaster] getName])
    if {[$inst getOrient] ni $allowed_orients} {
        lappend problems "$name in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend problems "$name not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name off the manufacturing grid"
    }
    if {([$box xMin] - [$core xMin]) % [$row_site getWidth] || ([$box yMin] - [$core yMin]) % [$row_site getHeight]} {
        lappend problems "$name off the row grid"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [rect $box] [rect [$other getBBox]]]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
if {$count(fakeram7_256x32) != 8 || $count(fakeram_256x128) != 4} {
    lappend problems "$count(fakeram7_256x32) fakeram7_256x32 and $count(fakeram_256x128) fakeram_256x128"
}
result [expr {[llength $problems] == 0}] macros \
    [expr {[llength $problems] ? [first_few $problems] : "[llength $macros] in [join $allowed_orients /], inside the core,\
     on the manufacturing and row grids, no overlap"}]

# keep-outs
set halo [expr {round($fp_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set blockages 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [rect [$blockage getBBox]]
        incr blockages
    }
}
set intruders {}
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [rect [$inst getBBox]]
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result [expr {[llength $intruders] == 0}] keep-outs \
    [expr {[llength $intruders] ? "cells inside: [first_few $intruders]" : "no cell within $fp_halo um of a macro\
     or under the $blockages placement blockages"}]

# pins
proc pin_side {name} {
    if {[regexp {^(ing_|clk_ing$|rst_ing_n$)} $name]} {
        return west
    }
    if {[regexp {^(req_|res_|clk$|rst_n$|test_mode$|scan_en$|scan_in|scan_out)} $name]} {
        return east
    }
    return none
}

set edge_span(west) [list [$core yMin] [$core yMax]]
set edge_span(east) [list [$core yMin] [$core yMax]]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    foreach side {west east} {
        set touches [expr {$side eq "west" ? [$box xMin] - [$core xMin] < [$row_site getWidth]
                                           : [$core xMax] - [$box xMax] < [$row_site getWidth]}]
        if {$touches} {
            lassign $edge_span($side) low high
            if {[$box yMax] < $middle} {
                set low [expr {max($low, [$box yMax])}]
            } else {
                set high [expr {min($high, [$box yMin])}]
            }
            set edge_span($side) [list $low $high]
        }
    }
}

set m4 [$tech findLayer M4]
foreach track [[$block findTrackGrid $m4] getGridY] {
    set m4_track([expr {2 * $track}]) 1
}

set problems {}
set count(west) 0
set count(east) 0
set pin_y(west) {}
set pin_y(east) {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want [pin_side $name]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend problems "$name not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } else {
                set side none
            }
            if {$side ne $want} {
                lappend problems "$name on the $side edge, wanted $want"
            } elseif {$layer ne $m4} {
                lappend problems "$name on [$layer getName]"
            } elseif {![info exists m4_track([expr {[$box yMin] + [$box yMax]}])]} {
                lappend problems "$name off the M4 tracks at y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] um"
            } elseif {[$box yMin] < [lindex $edge_span($side) 0] || [$box yMax] > [lindex $edge_span($side) 1]} {
                lappend problems "$name beside a corner macro"
            } else {
                lappend pin_y($side) [list [expr {[$box yMin] + [$box yMax]}] $name]
            }
        }
    }
    if {$want ne "none"} {
        incr count($want)
    }
}

# Pins closer than the edge's pitch crowd the M4 access of their neighbors.
set spacing_text ""
foreach {side pitch} $pin_spacing {
    set centers [lsort -integer -index 0 $pin_y($side)]
    set limit [expr {2 * round($pitch * $dbu)}]
    for {set i 1} {$i < [llength $centers]} {incr i} {
        if {[lindex $centers $i 0] - [lindex $centers $i-1 0] < $limit} {
            lappend problems "[lindex $centers $i-1 1] and [lindex $centers $i 1] closer than $pitch um"
        }
    }
    append spacing_text ", $side at least $pitch um apart"
}
result [expr {[llength $problems] == 0}] pins \
    [expr {[llength $problems] ? [first_few $problems] : "$count(west) west (ing_*, clk_ing, rst_ing_n), $count(east) east\
     (req_*, res_*, clock, reset, test and scan), on M4 tracks between the corner macros$spacing_text"}]

# Reads every signal wire as points, each with its layer and x.
proc wire_points {} {
    set points {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT $::odb::dbWireDecoder_VIA \
                            $::odb::dbWireDecoder_TECH_VIA]} {
                set layers [list [$decoder getLayer]]
                if {$op == $::odb::dbWireDecoder_VIA} {
                    set layers [list [[$decoder getVia] getBottomLayer] [[$decoder getVia] getTopLayer]]
                } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    set layers [list [[$decoder getTechVia] getBottomLayer] [[$decoder getTechVia] getTopLayer]]
                }
                set x [lindex [$decoder getPoint] 0]
                foreach layer $layers {
                    lappend points [list [$net getName] [$layer getName] [$layer getRoutingLevel] $x]
                }
            }
        }
    }
    return $points
}
set signal_points [wire_points]

# Every supply and pin shape as name, layer, routing level and box.
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                lappend shapes [list [$net getName] [$layer getName] [$layer getRoutingLevel] [rect $box]]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend shapes [list "pin [$bterm getName]" [$layer getName] [$layer getRoutingLevel] [rect $box]]
        }
    }
}

# routing layers
set problems {}
foreach shape $shapes {
    if {[lindex $shape 2] > $top_level} {
        lappend problems "[lindex $shape 0] on [lindex $shape 1]"
    }
}
foreach point $signal_points {
    if {[lindex $point 2] > $top_level} {
        lappend problems "[lindex $point 0] on [lindex $point 1]"
    }
}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {[$layer getRoutingLevel] > $top_level} {
        lappend problems "obstruction on [$layer getName]"
    }
}
result [expr {[llength $problems] == 0}] layers \
    [expr {[llength $problems] ? "above $top_layer: [first_few [lsort -unique $problems]]" : "nothing above $top_layer\
     ([llength $shapes] supply and pin shapes, [llength $signal_points] signal wire points)"}]

# M7 reservation
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set strips {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend strips [rect $box]
    }
}
set strips [lsort -integer -index 0 $strips]
set problems {}
set covered 0
foreach x $tracks {
    foreach strip $strips {
        if {$x > [lindex $strip 0] && $x < [lindex $strip 2]} {
            incr covered
            break
        }
    }
}
set share [expr {[llength $tracks] ? double($covered) / [llength $tracks] : 0}]
if {3 * $covered < [llength $tracks]} {
    lappend problems [format "%d of %d tracks blocked (%.1f%%)" $covered [llength $tracks] [expr {100 * $share}]]
}
if {[llength $strips] < 3} {
    lappend problems "[llength $strips] strips"
} else {
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set widths [lmap strip $strips {expr {[lindex $strip 2] - [lindex $strip 0]}}]
    set steps {}
    for {set i 1} {$i < [llength $strips]} {incr i} {
        lappend steps [expr {[lindex $strips $i 0] - [lindex $strips $i-1 0]}]
    }
    set widths [lsort -integer $widths]
    set steps [lsort -integer $steps]
    if {[lindex $widths end] - [lindex $widths 0] > $pitch} {
        lappend problems "strip widths from [um [lindex $widths 0]] to [um [lindex $widths end]] um"
    }
    if {[lindex $steps end] - [lindex $steps 0] > $pitch} {
        lappend problems "strip spacing from [um [lindex $steps 0]] to [um [lindex $steps end]] um"
    }
    set period [lindex $steps 0]
    if {[lindex $strips 0 0] - [$die xMin] > $period || [$die xMax] - [lindex $strips end 2] > $period} {
        lappend problems "strips do not span the width"
    }
    foreach strip $strips {
        if {[lindex $strip 1] > [$die yMin] || [lindex $strip 3] < [$die yMax]} {
            lappend problems "strip at x [um [lindex $strip 0]] um short of the die height"
        }
    }
}
foreach shape $shapes {
    if {[lindex $shape 1] ne "M7"} {
        continue
    }
    foreach strip $strips {
        if {[overlaps [lindex $shape 3] $strip]} {
            lappend problems "[lindex $shape 0] shape in the strip at x [um [lindex $strip 0]] um"
        }
    }
}
foreach point $signal_points {
    if {[lindex $point 1] ne "M7"} {
        continue
    }
    foreach strip $strips {
        if {[lindex $point 3] > [lindex $strip 0] && [lindex $point 3] < [lindex $strip 2]} {
            lappend problems "[lindex $point 0] wire in the strip at x [um [lindex $strip 0]] um"
        }
    }
}
result [expr {[llength $problems] == 0}] M7 \
    [expr {[llength $problems] ? [first_few [lsort -unique $problems]] : [format "%d strips, %d of %d tracks\
     blocked (%.1f%%), evenly spaced over the die, no shape inside" [llength $strips] $covered [llength $tracks] [expr {100 * $share}]]}]

# taps
set tap_x [dict create]
set tap_count 0
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend tap_x [$box yMin] $center
        dict lappend tap_x [$box yMax] $center
        incr tap_count
    }
}
foreach rail [dict keys $tap_x] {
    dict set tap_x $rail [lsort -integer [dict get $tap_x $rail]]
}
set macro_rects [lmap inst $macros {rect [$inst getBBox]}]

# True when no macro stands on the rail between the two x.
proc continuous {rail left right} {
    foreach macro $::macro_rects {
        if {[lindex $macro 1] < $rail && [lindex $macro 3] > $rail && [lindex $macro 0] < $right && [lindex $macro 2] > $left} {
            return 0
        }
    }
    return 1
}

# The distance runs from the tap's center to the far edge of the cell.
set reach [expr {round($tap_reach * $dbu)}]
set far {}
set worst 0
set placed 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr placed
    set box [$inst getBBox]
    foreach rail [list [$box yMin] [$box yMax]] {
        set nearest inf
        if {[dict exists $tap_x $rail]} {
            set row_taps [dict get $tap_x $rail]
            set index [lsearch -sorted -integer -bisect $row_taps [$box xMin]]
            foreach tap [lrange $row_taps [expr {max($index, 0)}] [expr {$index + 1}]] {
                set distance [expr {max(abs($tap - [$box xMin]), abs($tap - [$box xMax]))}]
                if {$distance < $nearest && [continuous $rail [expr {min($tap, [$box xMin])}] [expr {max($tap, [$box xMax])}]]} {
                    set nearest $distance
                }
            }
        }
        if {$nearest > $reach} {
            lappend far [$inst getName]
            break
        }
        set worst [expr {max($worst, $nearest)}]
    }
}
result [expr {[llength $far] == 0 && $tap_count > 0}] taps \
    [expr {[llength $far] ? "[llength $far] cells beyond $tap_reach um of a tap: [first_few $far]" : [expr {$placed ? "$tap_count taps,\
     each of $placed placed cells within $tap_reach um of one along both wells (farthest [um $worst] um)" : "$tap_count taps,\
     no placed cells yet"}]}]

# scan chains
proc ports_of {name} {
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend ports [list $bit $bterm]
        }
    }
    return [lmap port [lsort -integer -index 0 $ports] {lindex $port 1}]
}

proc signal_terms {inst direction} {
    return [lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} {
            continue
        }
        set iterm
    }]
}

# Scan inputs reached from the net: scan flop SI, lockup latch D or a scan_out port, through buffers and inverters.
proc scan_sinks {net depth} {
    set sinks {}
    if {$net eq "NULL" || $depth > 16} {
        return $sinks
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend sinks [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend sinks [list latch $inst]
        } elseif {[llength [signal_terms $inst INPUT]] == 1 && [llength [signal_terms $inst OUTPUT]] == 1} {
            lappend sinks {*}[scan_sinks [[lindex [signal_terms $inst OUTPUT] 0] getNet] [expr {$depth + 1}]]
        }
    }
    return $sinks
}

set scan_flops 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths {}
set problems {}
set ends {}
foreach port [ports_of scan_in] {
    set net [$port getNet]
    set length 0
    set visited [dict create]
    while {1} {
        set sinks [scan_sinks $net 0]
        if {[llength $sinks] != 1} {
            if {$length > 0 || [llength $sinks] > 1} {
                lappend problems "[$port getName] breaks after $length flops ([llength $sinks] scan inputs follow)"
            }
            set length -1
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            lappend ends [$object getName]
            break
        }
        if {[dict exists $visited [$object getName]]} {
            lappend problems "[$port getName] loops at [$object getName]"
            set length -1
            break
        }
        dict set visited [$object getName] 1
        if {$kind eq "flop"} {
            incr length
        }
        set net [[lindex [signal_terms $object OUTPUT] 0] getNet]
    }
    if {$length >= 0} {
        lappend lengths $length
    }
}
if {[llength $lengths] == 0 && [llength $problems] == 0} {
    if {$scan_pending} {
        puts "SKIP scan chains: none in this database, and CHECK_SCAN=pending says none are expected yet ($scan_flops scan flops)"
    } else {
        result 0 scan "no chain from scan_in to scan_out in this database ($scan_flops scan flops); set CHECK_SCAN=pending\
                       before stitching"
    }
} else {
    set sorted [lsort -integer $lengths]
    set total [expr [join [concat 0 $lengths] +]]
    if {[llength $lengths] != $target_chains} {
        lappend problems "[llength $lengths] chains, wanted $target_chains"
    } elseif {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        lappend problems "chains from [lindex $sorted 0] to [lindex $sorted end] flops"
    }
    if {[llength [lsort -unique $ends]] != [llength $ends]} {
        lappend problems "two chains end on one scan_out"
    }
    if {$total != $scan_flops} {
        lappend problems "$total of $scan_flops scan flops in the chains"
    }
    result [expr {[llength $problems] == 0}] scan \
        [expr {[llength $problems] ? [first_few $problems] : "[llength $lengths] chains of [lindex $sorted 0] to\
         [lindex $sorted end] flops, all $scan_flops scan flops"}]
}

puts "check: [expr {$items - $failures}] of $items items passed"
if {$failures} {
    exit 1
}
