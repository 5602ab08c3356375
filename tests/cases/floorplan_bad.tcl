source [file join [file dirname [info script]] .. .. flow settings.tcl]

set check [file join $project_dir flow check_floorplan.tcl]
set good [file join $build_dir 2_floorplan.odb]
if {[info exists ::env(CHECK_DB)]} {
    set good $::env(CHECK_DB)
}
set folder [file join $build_dir floorplan_cases]
file mkdir $folder

read_db $good
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cases {}

# residual SRAM turned R90
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set turned $inst
        break
    }
}
set location [$turned getLocation]
set orient [$turned getOrient]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setLocation {*}$location
$turned setPlacementStatus FIRM
write_db [file join $folder macro_r90.odb]
lappend cases [file join $folder macro_r90.odb] macros
$turned setPlacementStatus PLACED
$turned setOrient $orient
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

# die one M4 pitch wider than the frozen outline, which also takes the compact die over its area ceiling
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 48}] [$die yMax]]
write_db [file join $folder die_wider.odb]
set expected outline
if {$flow_variant eq "gre_compact"} {
    lappend expected die-area
}
lappend cases [file join $folder die_wider.odb] $expected
$block setDieArea $die

# pins moved one at a time
proc pin_center {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_pin {name x y} {
    place_pin -pin_name $name -layer M4 -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -pin_size {0.24 0.024}
}

proc write_moved_pin {case name x y} {
    set home [pin_center $name]
    move_pin $name $x $y
    set moved [pin_center $name]
    puts "$case: $name from [join $home {, }] to [join $moved {, }] dbu"
    write_db [file join $::folder $case.odb]
    lappend ::cases [file join $::folder $case.odb] pins
    move_pin $name {*}$home
}

# ingest pin on the east edge
set east_x [expr {[$die xMax] - round(0.12 * $dbu)}]
write_moved_pin pin_east ing_valid $east_x [lindex [pin_center ing_valid] 1]

# An east pin on the M4 track at the middle of the south-east corner macro, below the free span.
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridY] track_origin next_track
set track_pitch [expr {$next_track - $track_origin}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$core xMax] - [$box xMax] < $site_width
        && [$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
        set corner $box
    }
}
set y [expr {([$corner yMin] + [$corner yMax]) / 2}]
set y [expr {$track_origin + (($y - $track_origin) / $track_pitch) * $track_pitch}]
write_moved_pin pin_corner res_valid $east_x $y

# half a track off, which leaves it clear of its neighbors on either pitch
write_moved_pin pin_off_track scan_en $east_x [expr {[lindex [pin_center scan_en] 1] + $track_pitch / 2}]

# The compact level holds its east pins to a 0.240 um pitch. This one is put on the track next to its
# nearest neighbor.
if {$flow_variant eq "gre_compact"} {
    set y [lindex [pin_center scan_en] 1]
    set neighbor {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq "scan_en"} {
            continue
        }
        lassign [pin_center [$bterm getName]] x other
        if {$x == $east_x && ($neighbor eq "" || abs($other - $y) < abs($neighbor - $y))} {
            set neighbor $other
        }
    }
    write_moved_pin pin_crowded scan_en $east_x [expr {$neighbor + ($y > $neighbor ? $track_pitch : -$track_pitch)}]
}

# one M7 strip removed
set m7 [$tech findLayer M7]
set strips [lsort -integer -index 1 [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    list $obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set removed [lindex $strips [expr {[llength $strips] / 2}]]
odb::dbObstruction_destroy [lindex $removed 0]
write_db [file join $folder m7_strip.odb]
lappend cases [file join $folder m7_strip.odb] M7
odb::dbObstruction_create $block $m7 {*}[lrange $removed 1 4]

# Cores cut short at the top, by one row and by a tenth of the rows. These come last, because the rows
# above the cut are removed with it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {[$core dy] / $row_height}]
foreach {case rows expected} [list core_row 1 {outline} core_short [expr {$row_count / 10}] {outline aspect utilization}] {
    set top [expr {[$core yMax] - $rows * $row_height}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] >= $top} {
            odb::dbRow_destroy $row
        }
    }
    puts "$case: core [format %.3f [expr {double([$core dx]) / $dbu}]] x [format %.3f [expr {double($top - [$core yMin]) / $dbu}]] um,\
          $rows of $row_count rows removed"
    write_db [file join $folder $case.odb]
    lappend cases [file join $folder $case.odb] $expected
}

# The good database must pass, and each bad one must fail on every item named for it.
proc run_check {database} {
    set ::env(CHECK_DB) $database
    set ::env(CHECK_SCAN) pending
    set failed [catch {exec openroad -exit -no_init -threads 1 $::check 2>@1} output]
    return [list $failed [lsearch -all -inline -regexp [split $output \n] {^(FAIL |Error)}]]
}

set errors 0
foreach {database expected} [concat [list $good {}] $cases] {
    lassign [run_check $database] failed lines
    set items [lmap line [lsearch -all -inline $lines FAIL*] {string range [lindex [split $line :] 0] 5 end}]
    if {$expected eq ""} {
        set correct [expr {!$failed && [llength $lines] == 0}]
    } else {
        set correct $failed
        foreach item $expected {
            if {$item ni $items} {
                set correct 0
            }
        }
    }
    puts "[file tail $database]: [expr {[llength $lines] ? [join $lines {; }] : "passed"}]"
    if {!$correct} {
        puts "Error: [file tail $database] should [expr {$expected eq "" ? "pass" : "fail on [join $expected {, }]"}]"
        incr errors
    }
}
exit [expr {$errors > 0}]
