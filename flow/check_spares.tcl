source [file join [file dirname [info script]] settings.tcl]

set database [file join $build_dir final.odb]
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "Error: no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $database"

# targets
set min_share 1.5
set spare_reach 20.0
set cluster_reach 10.0
set cluster_ao22 20
set cluster_nor_inv 4
set result_flops 2

# spare types, as the insertion script places them
set channel [open [file join $project_dir flow spares.tcl]]
set source_text [read $channel]
close $channel
if {![regexp {set group_types \{([^\}]*)\}} $source_text -> group_types]} {
    puts "Error: no group_types in spares.tcl"
    exit 1
}
set families [lsort -unique [lmap type $group_types {regsub {x[0-9p]+$} $type {}}]]

set failures 0
proc result {passed item text} {
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        incr ::failures
        puts "FAIL $item: $text"
    }
}

proc um {value} {
    return [format %.2f [expr {double($value) / $::dbu}]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Family of a spare master (NAND2x1_ASAP7_75t_L gives NAND2). A resized flop keeps its family.
proc family {master} {
    if {[regexp {^([A-Z0-9]+?)x[0-9p]+_ASAP7} $master -> base]} {
        return $base
    }
    return $master
}

# standard cells and spares
set cells {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}
set share [expr {100.0 * [llength $spares] / max([llength $cells], 1)}]
result [expr {$share >= $min_share}] share \
    [format "%d spare cells of %d standard cells, %.2f%% (at least %.1f%%)" [llength $spares] [llength $cells] $share $min_share]

# Members are named spare_GROUP_TYPE or spare_GROUP_TYPE_N.
set groups [dict create]
foreach inst $spares {
    if {[regexp {^(spare_[^_]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set full {}
dict for {group members} $groups {
    set present [lsort -unique [lmap inst $members {family [[$inst getMaster] getName]}]]
    set missing 0
    foreach base $families {
        if {$base ni $present} {
            incr missing
        }
    }
    if {!$missing} {
        lappend full $members
    }
}
puts [format "groups: %d in all, %d hold every type (%s)" [dict size $groups] [llength $full] [join $families " "]]

# full groups as boxes around their members' centers
set boxes {}
foreach members $full {
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend boxes [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Distance from a cell's center to a group's farthest member, Manhattan, bounded by the box.
proc reach {x y boxes} {
    set nearest inf
    foreach box $boxes {
        lassign $box left bottom right top
        set distance [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# coverage
# Boxes are binned by their lower left corner on a 10 um grid. A group outside the 7 x 7 bins around a
# cell lies more than 20 um away, so the full list is searched only when the bins give nothing closer.
set limit [expr {$spare_reach * $dbu}]
set bin [expr {10 * $dbu}]
set bins [dict create]
foreach box $boxes {
    dict lappend bins [list [expr {[lindex $box 0] / $bin}] [expr {[lindex $box 1] / $bin}]] $box
}
set worst 0
set worst_cell none
set beyond 0
foreach inst $cells {
    lassign [center $inst] x y
    set candidates {}
    for {set column [expr {$x / $bin - 3}]} {$column <= $x / $bin + 3} {incr column} {
        for {set row [expr {$y / $bin - 3}]} {$row <= $y / $bin + 3} {incr row} {
            if {[dict exists $bins [list $column $row]]} {
                lappend candidates {*}[dict get $bins [list $column $row]]
            }
        }
    }
    set nearest [reach $x $y $candidates]
    if {$nearest > $limit} {
        set nearest [reach $x $y $boxes]
    }
    if {$nearest > $limit} {
        incr beyond
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [list [$inst getName] [um $x] [um $y]]
    }
}
if {$worst == Inf} {
    set worst_text "no full group"
} else {
    set worst_text "[um $worst] um"
}
result [expr {$beyond == 0}] coverage \
    [format "farthest cell from a full group %s (at most %.1f um), %s at %s, %s, %d cells beyond" \
         $worst_text $spare_reach {*}$worst_cell $beyond]

# Spares of the given families within reach of a register's center, as {count farthest_um}.
proc near {spares bases x y limit} {
    set distances {}
    foreach inst $spares {
        if {[family [[$inst getMaster] getName]] ni $bases} {
            continue
        }
        lassign [center $inst] cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance <= $limit} {
            lappend distances $distance
        }
    }
    set distances [lsort -integer $distances]
    return [list [llength $distances] [expr {[llength $distances] ? [um [lindex $distances end]] : "-"}]]
}

proc register_center {patterns} {
    set xs 0
    set ys 0
    set count 0
    foreach inst [$::block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && ![string match spare_* [$inst getName]]
                && [[$inst getMaster] isSequential]} {
                lassign [center $inst] x y
                incr xs $x
                incr ys $y
                incr count
                break
            }
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}] $count]
}

# quantizer cluster
set limit [expr {$cluster_reach * $dbu}]
set anchor [register_center {u_reduce/coef_i* u_reduce/coef_q*}]
if {![llength $anchor]} {
    result 0 quantizer "no u_reduce/coef_i or coef_q flops"
} else {
    lassign $anchor x y count
    lassign [near $spares AO22 $x $y $limit] ao22 ao22_far
    lassign [near $spares {NOR2 INV} $x $y $limit] nor_inv nor_inv_far
    result [expr {$ao22 >= $cluster_ao22 && $nor_inv >= $cluster_nor_inv}] quantizer \
        [format "%d AO22 (farthest %s um) and %d NOR2 or INV (farthest %s um) within %.1f um of the center of %d coefficient flops at %s, %s (at least %d and %d)" \
             $ao22 $ao22_far $nor_inv $nor_inv_far $cluster_reach $count [um $x] [um $y] $cluster_ao22 $cluster_nor_inv]
}

# result register flops
# out_entry is the register that res_load enables.
set anchor [register_center {u_seq/out_entry*}]
if {![llength $anchor]} {
    result 0 result "no u_seq/out_entry flops"
} else {
    lassign $anchor x y count
    lassign [near $spares SDFH $x $y $limit] flops flops_far
    result [expr {$flops >= $result_flops}] result \
        [format "%d spare flops (farthest %s um) within %.1f um of the center of %d result flops at %s, %s (at least %d)" \
             $flops $flops_far $cluster_reach $count [um $x] [um $y] $result_flops]
}

exit [expr {$failures > 0}]
