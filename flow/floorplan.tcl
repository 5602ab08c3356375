source [file join [file dirname [info script]] lib.tcl]

read_physical
read_verilog [file join $synth_dir 1_synth.v]
link_design $design
read_libraries

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set row_site $found
    }
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]

# The outline was derived from the synthesis at RTL freeze (design plan, Outline) and is fixed since:
# 263.088 x 164.430 um of core, or a derivative's fp_core (flow/settings.tcl). The derivation from this
# synthesis is still printed, for comparison.
set core_target [expr {($cell_area + $macro_area) / $fp_utilization}]
set derived_width [expr {round(sqrt($core_target * $fp_aspect) * $dbu / $site_width) * $site_width}]
set derived_height [expr {round(sqrt($core_target / $fp_aspect) * $dbu / $row_height) * $row_height}]
set core_width [expr {round([lindex $fp_core 0] * $dbu)}]
set core_height [expr {round([lindex $fp_core 1] * $dbu)}]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
    puts "Error: the frozen outline is off the site and row grid"
    exit 1
}
puts [format "floorplan: outline from this synthesis would be %s x %s um; frozen %s x %s um" \
          [um $derived_width] [um $derived_height] [um $core_width] [um $core_height]]

# The margin is a common multiple of the row height and the M4 pitch, so macros that stand on the
# core edge have their pins on M4 tracks.
set margin [to_dbu 2.16]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 [um $die_width] [um $die_height]] \
    -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]]
source [file join $platform_dir openRoad make_tracks.tcl]

set utilization [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_width / $core_height}]
puts [format "floorplan: standard cells %.1f um2, macros %.1f um2, %d macros" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: core for %.0f%% %.1f um2, chosen %s x %s um, utilization %.2f%%, aspect %.4f" \
          [expr {100 * $fp_utilization}] $core_target [um $core_width] [um $core_height] \
          $utilization [expr {double($core_width) / $core_height}]]
puts "floorplan: die [um $die_width] x [um $die_height] um, core margin [um $margin] um"

# macros by master and lane
proc instance_index {name} {
    set numbers [lsort -unique -integer [lmap {match number} [regexp -all -inline {\\?\[(\d+)\\?\]} $name] {set number}]]
    if {[llength $numbers] == 0} {
        set numbers [lsort -unique -integer [lmap {match number} [regexp -all -inline {_(\d+)(?=[./]|$)} $name] {set number}]]
    }
    if {[llength $numbers] != 1} {
        error "cannot read one index from macro instance $name"
    }
    return [lindex $numbers 0]
}

foreach inst $macros {
    set master [[$inst getMaster] getName]
    set lane [instance_index [$inst getName]]
    if {$master eq "fakeram7_256x32"} {
        lappend lane_channels($lane) $inst
    } elseif {$master eq "fakeram_256x128"} {
        set residual($lane) $inst
    } else {
        error "unexpected macro [$inst getName] ($master)"
    }
}
if {[lsort -integer [array names lane_channels]] ne {0 1 2 3} || [lsort -integer [array names residual]] ne {0 1 2 3}} {
    error "expected the SRAMs of lanes 0 to 3, found channel SRAMs in [array names lane_channels]\
           and residual SRAMs in [array names residual]"
}

# A lane's two channel SRAMs are told apart by name order, bank 0 (SRAM l) before bank 1 (SRAM l + 4).
foreach lane {0 1 2 3} {
    set pair [lsort -dictionary -index 1 [lmap inst $lane_channels($lane) {list $inst [$inst getName]}]]
    if {[llength $pair] != 2} {
        error "lane $lane has [llength $pair] channel SRAMs"
    }
    set channel($lane) [lindex $pair 0 0]
    set channel([expr {$lane + 4}]) [lindex $pair 1 0]
}

set channel_width [[$channel(0) getMaster] getWidth]
set channel_height [[$channel(0) getMaster] getHeight]
set residual_width [[$residual(0) getMaster] getWidth]
set residual_height [[$residual(0) getMaster] getHeight]

set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]

proc site_up {x} {
    return [expr {(($x + $::site_width - 1) / $::site_width) * $::site_width}]
}

proc site_down {x} {
    return [expr {($x / $::site_width) * $::site_width}]
}

# Every pin edge that faces another macro gets a channel of 10.8 um, which leaves 6.48 um of rows between
# the halos for the hold buffers of the fakeram inputs. A narrower channel under a blockage is closed at the
# core edge, and cells that global placement pulls toward the pins then find no row within 40 um.
set pin_channel [to_dbu 10.8]
set outer_x 0
set inner_x [site_up [expr {$channel_width + $pin_channel}]]
set south_residual_x [site_up [expr {$inner_x + $channel_width + $pin_channel}]]
set north_residual_x [site_up [expr {$south_residual_x + $residual_width + $pin_channel + [to_dbu $residual_gap_extra]}]]

proc east_x {x width} {
    return [site_down [expr {$::core_width - $x - $width}]]
}

# Moves the macro by whole rows until its first signal pin lies on an M4 track.
proc place_on_grid {inst x y orient step} {
    lassign [[$::block findTrackGrid [$::tech findLayer M4]] getGridY] track_origin next_track
    set track_pitch [expr {$next_track - $track_origin}]
    $inst setOrient $orient
    for {set tries 0} {$tries < 16} {incr tries} {
        $inst setLocation [expr {$::core_left + $x}] [expr {$::core_bottom + $y}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set pin [$iterm getBBox]
                break
            }
        }
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($center - $track_origin) % $track_pitch == 0} {
            $inst setPlacementStatus FIRM
            return
        }
        set y [expr {$y + $step * $::row_height}]
    }
    error "no row puts the pins of [$inst getName] on M4 tracks"
}

set north_channel_y [expr {(($core_height - $channel_height) / $row_height) * $row_height}]
set north_residual_y [expr {(($core_height - $residual_height) / $row_height) * $row_height}]

# pins face the core: R180 and MY put the pin edge east, R0 and MX west
place_on_grid $channel(0) $outer_x $north_channel_y R180 -1
place_on_grid $channel(4) $inner_x $north_channel_y R180 -1
place_on_grid $channel(1) [east_x $outer_x $channel_width] $north_channel_y MX -1
place_on_grid $channel(5) [east_x $inner_x $channel_width] $north_channel_y MX -1
place_on_grid $channel(2) $outer_x 0 MY 1
place_on_grid $channel(6) $inner_x 0 MY 1
place_on_grid $channel(3) [east_x $outer_x $channel_width] 0 R0 1
place_on_grid $channel(7) [east_x $inner_x $channel_width] 0 R0 1

place_on_grid $residual(0) $north_residual_x $north_residual_y R180 -1
place_on_grid $residual(1) [east_x $north_residual_x $residual_width] $north_residual_y MX -1
place_on_grid $residual(2) $south_residual_x 0 MY 1
place_on_grid $residual(3) [east_x $south_residual_x $residual_width] 0 R0 1

puts "floorplan: macro placement (lower left corner, um)"
foreach {label inst} [list CH0 $channel(0) CH1 $channel(1) CH2 $channel(2) CH3 $channel(3) \
                          CH4 $channel(4) CH5 $channel(5) CH6 $channel(6) CH7 $channel(7) \
                          RES0 $residual(0) RES1 $residual(1) RES2 $residual(2) RES3 $residual(3)] {
    set box [$inst getBBox]
    puts [format "floorplan:   %-4s %-34s %-4s x %8s y %8s  core x %8s y %8s" $label [$inst getName] [$inst getOrient] \
              [um [$box xMin]] [um [$box yMin]] [um [expr {[$box xMin] - $core_left}]] [um [expr {[$box yMin] - $core_bottom}]]]
}

# halos, and blockages over any channel too narrow for rows between the halos
set halo [to_dbu $fp_halo]
foreach inst $macros {
    $inst setHalo $halo $halo $halo $halo 0
}

set narrow [expr {2 * $halo + [to_dbu 2.16]}]
foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
        set b [$second getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set bottom [expr {max([$a yMin], [$b yMin])}]
        set top [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap < $narrow && $top > $bottom} {
            odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top
            puts "floorplan: channel blockage x [um [$a xMax]] to [um [$b xMin]], y [um $bottom] to [um $top]"
        }
        set gap [expr {[$b yMin] - [$a yMax]}]
        set left [expr {max([$a xMin], [$b xMin])}]
        set right [expr {min([$a xMax], [$b xMax])}]
        if {$gap > 0 && $gap < $narrow && $right > $left} {
            odb::dbBlockage_create $block $left [$a yMax] $right [$b yMin]
            puts "floorplan: channel blockage x [um $left] to [um $right], y [um [$a yMax]] to [um [$b yMin]]"
        }
    }
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $fp_halo -halo_width_y $fp_halo

# pins
proc bus_ports {name} {
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {[llength $bits] == 0} {
        puts "floorplan: warning, no port $name in the netlist"
    }
    return [lmap bit [lsort -integer -decreasing -index 0 $bits] {lindex $bit 1}]
}

# Spreads the groups, north first, over the core edge between the corner macros, on M4 tracks.
proc place_edge_pins {side groups} {
    set core [$::block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set low [$core yMin]
    set high [$core yMax]
    foreach inst $::macros {
        set box [$inst getBBox]
        if {($side eq "west" && [$box xMin] - [$core xMin] < $::site_width)
            || ($side eq "east" && [$core xMax] - [$box xMax] < $::site_width)} {
            if {[$box yMax] < $middle} {
                set low [expr {max($low, [$box yMax] + $::halo)}]
            } else {
                set high [expr {min($high, [$box yMin] - $::halo)}]
            }
        }
    }

    set groups [lmap group $groups {concat {*}[lmap name $group {bus_ports $name}]}]
    set groups [lsearch -all -inline -not -exact $groups {}]
    set count [llength [concat {*}$groups]]
    set slots [expr {$count + 4 * ([llength $groups] - 1)}]
    lassign [[$::block findTrackGrid [$::tech findLayer M4]] getGridY] track_origin next_track
    set track_pitch [expr {$next_track - $track_origin}]
    set spacing [expr {(($high - $low) / $slots / $track_pitch) * $track_pitch}]
    set pitch [dict get $::pin_pitch $side]
    if {$pitch ne ""} {
        set spacing [to_dbu $pitch]
        if {$spacing % $track_pitch != 0 || ($slots - 1) * $spacing > $high - $low} {
            error "$side pins: $slots slots at [um $spacing] um are off the M4 tracks or longer than the free edge\
                   [um $low] to [um $high] um"
        }
    }
    set y [expr {($low + $high + ($slots - 1) * $spacing) / 2}]
    set y [expr {$track_origin + (($y - $track_origin) / $track_pitch) * $track_pitch}]
    set half_length [to_dbu 0.12]
    set x [expr {$side eq "west" ? $half_length : $::die_width - $half_length}]
    set top $y
    foreach group $groups {
        foreach name $group {
            place_pin -pin_name $name -layer M4 -location [list [um $x] [um $y]] -pin_size {0.24 0.024}
            set y [expr {$y - $spacing}]
        }
        set y [expr {$y - 4 * $spacing}]
    }
    puts "floorplan: $count $side pins on M4 from y [um [expr {$y + 5 * $spacing}]] to [um $top] um, pitch [um $spacing] um, free edge [um $low] to [um $high] um"
}

place_edge_pins west {ing_data ing_addr {ing_valid ing_ready} {clk_ing rst_ing_n}}
place_edge_pins east {req_data {req_valid req_ready} {clk rst_n} {test_mode scan_en} scan_in scan_out {res_valid res_ready} res_data}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place on the edges"
    }
}

# M7 reservation
# A third of the M7 tracks is kept free for the parent's buses, in strips across the width. Twelve strips
# give a period near 20 um, which keeps the supply straps between them close.
set m7 [$tech findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set strips 12
set period [expr {[llength $tracks] / $strips}]
set strip_tracks [expr {([llength $tracks] + 3 * $strips - 1) / (3 * $strips)}]
set first [expr {([llength $tracks] - $strips * $period) / 2 + ($period - $strip_tracks) / 2}]
set half_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 2}]
for {set strip 0} {$strip < $strips} {incr strip} {
    set start [expr {$first + $strip * $period}]
    set left [expr {[lindex $tracks $start] - $half_pitch}]
    set right [expr {[lindex $tracks [expr {$start + $strip_tracks - 1}]] + $half_pitch}]
    odb::dbObstruction_create $block $m7 $left 0 $right $die_height
}
puts "floorplan: M7 strips of $strip_tracks tracks every $period of [llength $tracks] tracks,\
      first at x [um [expr {[lindex $tracks $first] - $half_pitch}]] um,\
      [format %.1f [expr {100.0 * $strips * $strip_tracks / [llength $tracks]}]]% of M7 reserved"

# tie cells
# repair_tie_fanout leaves each new tie beside its load but off the rows. They are unplaced again, so the
# grid check at the next stage passes over them and global placement puts them on rows.
foreach tie [list $tie_low $tie_high] {
    repair_tie_fanout [get_lib_pins [join $tie /]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
        $inst setPlacementStatus NONE
    }
}

write_db [file join $build_dir 2_floorplan.odb]
