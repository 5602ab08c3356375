source [file join [file dirname [info script]] lib.tcl]

read_db [file join $build_dir 5_place.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

# Groups stand on the even squares of a checkerboard with spare_pitch squares, so every point of the core is at
# most one square (Manhattan) from a group. At 13 um that is about 130 groups or 2% of the cells in the base's
# core, and it leaves 7 um of the 20 um reach for groups pushed off the macros and for the size of a group.
# spare_pitch comes from flow/settings.tcl; "derived" sets it from the instance count below.
set spare_reach 20.0
set group_types {TIELOx1 TIEHIx1 INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AOI21x1 OAI21x1 AO22x1 SDFHx1}

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    puts "Error: no clk net"
    exit 1
}

# The scan enable reaches the flops through the port buffer, so spare flops join the net that the logic flops use.
set scan_enable NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
if {$scan_enable eq "NULL"} {
    puts "Error: no scan flop with a scan enable"
    exit 1
}

# row segments, cut around the macros
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Nearest row position to a point that leaves room for a cell of the given width.
proc nearest_row {x y width} {
    set best {}
    set best_distance inf
    foreach row $::rows {
        lassign $row left right bottom orient
        if {$right - $left < $width} {
            continue
        }
        set row_x [expr {min(max($x, $left), $right - $width)}]
        set row_x [expr {$left + (($row_x - $left) / $::site_width) * $::site_width}]
        set distance [expr {abs($row_x - $x) + abs($bottom - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row_x $bottom $orient]
        }
    }
    return $best
}

# Box around the centers of each group's members.
proc group_boxes {groups} {
    set boxes {}
    foreach members $groups {
        set xs {}
        set ys {}
        foreach inst $members {
            set box [$inst getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        lappend boxes [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    }
    return $boxes
}

# Cells farther than limit from every group, farthest first, as {distance x y name}. The distance runs from the
# cell's center to the group's farthest member, bounded by the box. Groups are binned on a 10 um grid and each
# cell looks at the bins within 30 um first, and at every group only when none lies there.
proc uncovered {groups limit} {
    set boxes [group_boxes $groups]
    set bin [expr {10 * $::dbu}]
    set bins [dict create]
    foreach group $boxes {
        dict lappend bins [list [expr {[lindex $group 0] / $bin}] [expr {[lindex $group 1] / $bin}]] $group
    }
    set far {}
    set worst {0 0 0 {}}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set candidates {}
        for {set column [expr {$x / $bin - 3}]} {$column <= $x / $bin + 3} {incr column} {
            for {set row [expr {$y / $bin - 3}]} {$row <= $y / $bin + 3} {incr row} {
                if {[dict exists $bins [list $column $row]]} {
                    lappend candidates {*}[dict get $bins [list $column $row]]
                }
            }
        }
        if {![llength $candidates]} {
            set candidates $boxes
        }
        set nearest inf
        foreach group $candidates {
            lassign $group left bottom right top
            set distance [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest $x $y [$inst getName]]
        }
        if {$nearest > $limit} {
            lappend far [list $nearest $x $y [$inst getName]]
        }
    }
    return [list $worst [lsort -real -decreasing -index 0 $far]]
}

proc spare_master {type} {
    set master [$::db findMaster ${type}_ASAP7_75t_$::main_vt]
    if {$master eq "NULL"} {
        puts "Error: no master ${type}_ASAP7_75t_$::main_vt"
        exit 1
    }
    return $master
}

# Creates one group in two rows near a point. Every input is tied to the group's TIELO and every output stays
# open. The group is anchored as a whole, so that a point over a macro does not split it across the macro.
proc add_group {prefix x y types} {
    set half [expr {[tcl::mathop::+ {*}[lmap type $types {[spare_master $type] getWidth}]] / 2 + 4 * $::site_width}]
    lassign [nearest_row [expr {$x - $half / 2}] $y $half] left bottom orient
    set levels [list [list $left $bottom $orient]]
    foreach step [list $::row_height [expr {-$::row_height}]] {
        set next [nearest_row $left [expr {$bottom + $step}] $half]
        if {[lrange $next 0 1] eq [list $left [expr {$bottom + $step}]]} {
            lappend levels $next
            break
        }
    }

    set tie_net [odb::dbNet_create $::block ${prefix}_tie_low]
    set members {}
    set counts [dict create]
    foreach type $types {
        set master [spare_master $type]
        set name ${prefix}_[string tolower [regsub {x[0-9]+$} $type {}]]
        if {[llength [lsearch -all -exact $types $type]] > 1} {
            dict incr counts $type
            set name ${name}_[dict get $counts $type]
        }
        set inst [odb::dbInst_create $::block $master $name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            if {$type eq "TIELOx1" && $pin eq "L"} {
                $iterm connect $tie_net
            } elseif {$type eq "SDFHx1" && $pin eq "CLK"} {
                $iterm connect $::clock_net
            } elseif {$type eq "SDFHx1" && $pin eq "SE"} {
                $iterm connect $::scan_enable
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }

        set level [expr {[llength $members] % [llength $levels]}]
        lassign [lindex $levels $level] row_x row_y orient
        $inst setOrient $orient
        $inst setOrigin $row_x $row_y
        $inst setPlacementStatus PLACED
        lset levels $level 0 [expr {$row_x + [$master getWidth]}]
        lappend members $inst
    }
    return $members
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc registers {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        puts "Error: no register matches $pattern"
        exit 1
    }
    return $found
}

set logic_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr logic_cells
    }
}

# grid groups
set core [$block getCoreArea]
# A derived pitch aims at spare_share of the final cells, taken as the cells here times spare_growth (the tree,
# repair and hold buffers; 88,156 to 96,238 in the base), in groups of every type on half the squares.
if {$spare_pitch eq "derived"} {
    set wanted_groups [expr {$spare_share * $logic_cells * $spare_growth / [llength $group_types]}]
    set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set spare_pitch [expr {min(13.0, sqrt($core_um2 / 2.0 / $wanted_groups))}]
    puts [format "spares: pitch %.2f um derived from %d cells for %.0f groups (%.1f%% of %.0f cells)" $spare_pitch \
              $logic_cells $wanted_groups [expr {100 * $spare_share}] [expr {$logic_cells * $spare_growth}]]
}
set columns [expr {int(round(double([$core dx]) / $dbu / $spare_pitch))}]
set grid_rows [expr {int(round(double([$core dy]) / $dbu / $spare_pitch))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set groups {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        lappend groups [add_group [format spare_r%02dc%02d $row $column] $x $y $group_types]
    }
}

# clusters for the respin
set quantizer [concat [registers u_reduce/coef_i*] [registers u_reduce/coef_q*]]
lassign [centroid $quantizer] x y
set clusters {}
for {set index 0} {$index < 4} {incr index} {
    set types {TIELOx1 AO22x1 AO22x1 AO22x1 AO22x1 AO22x1 NOR2x1 INVx1}
    set offset [expr {round((2 * ($index % 2) - 1) * 3 * $dbu)}]
    set rise [expr {round((2 * ($index / 2) - 1) * 4 * $row_height)}]
    lappend clusters [add_group spare_quant$index [expr {$x + $offset}] [expr {$y + $rise}] $types]
}
lassign [centroid [registers u_seq/out_entry*]] x y
lappend clusters [add_group spare_result $x $y {TIELOx1 SDFHx1 SDFHx1 SDFHx1 SDFHx1}]

# legalize
detailed_placement

# Deep channels between macros can still lie beyond the reach. A group is added at the farthest such cell, the
# cells it covers are struck off, and so on, leaving 2 um of the reach for the later legalizations.
set limit [expr {($spare_reach - 2.0) * $dbu}]
set added 0
for {set round 0} {$round < 4} {incr round} {
    lassign [uncovered $groups $limit] worst far
    if {![llength $far]} {
        break
    }
    while {[llength $far]} {
        lassign [lindex $far 0] distance x y
        lappend groups [add_group spare_extra$added $x $y $group_types]
        incr added
        set far [lmap cell $far {
            lassign $cell distance cell_x cell_y
            if {abs($cell_x - $x) + abs($cell_y - $y) < $limit - 4 * $dbu} {
                continue
            }
            set cell
        }]
    }
    detailed_placement
}
lassign [uncovered $groups $limit] worst far
lassign $worst worst worst_x worst_y worst_cell
global_connect

# Logic spares and their tie nets are dont_touch, set after global_connect, which skips dont_touch cells. The
# spare flops stay free because a dont_touch flop stops the tree builder.
set spares {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    lappend spares $inst
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr spare_flops
        continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            $net setDoNotTouch 1
        }
    }
}

# report
set lines {}
lappend lines [format "spare cells %d in %d groups (%d added) and %d clusters, %.2f%% of %d standard cells (%d flops)" \
                   [llength $spares] [llength $groups] $added [llength $clusters] \
                   [expr {100.0 * [llength $spares] / $logic_cells}] $logic_cells $spare_flops]
lappend lines [format "checkerboard %d x %d, squares %.2f x %.2f um" $columns $grid_rows \
                   [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
lappend lines "farthest cell from a full group: [um $worst] um (Manhattan, to the group's farthest member), $worst_cell at [um $worst_x], [um $worst_y]"
set channel [open [file join $report_dir 6_spares.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

write_db [file join $build_dir 6_spares.odb]

# checks
set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
if {$worst > $spare_reach * $dbu} {
    lappend failures "$worst_cell lies [um $worst] um from the nearest full group"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    exit 1
}
