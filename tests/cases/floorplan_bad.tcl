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
$turned setPlacementStatus PLACED
$turned setOrient $orient
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

# die one M4 pitch wider than the frozen outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 48}] [$die yMax]]
write_db [file join $folder die_wider.odb]
$block setDieArea $die

# ingest pin on the east edge
set pin [lindex [[$block findBTerm ing_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
set x [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron] - 0.12}]
place_pin -pin_name ing_valid -layer M4 -location [list $x $y] -pin_size {0.24 0.024}
write_db [file join $folder pin_east.odb]

# The good database must pass, and each bad one must fail on its item.
proc run_check {database} {
    set ::env(CHECK_DB) $database
    set ::env(CHECK_SCAN) pending
    set failed [catch {exec openroad -exit -no_init $::check 2>@1} output]
    return [list $failed [lsearch -all -inline [split $output \n] FAIL*]]
}

set errors 0
foreach {database expected} [list $good {} [file join $folder macro_r90.odb] macros [file join $folder pin_east.odb] pins [file join $folder die_wider.odb] outline] {
    lassign [run_check $database] failed lines
    set items [lmap line $lines {string range [lindex [split $line :] 0] 5 end}]
    if {$expected eq ""} {
        set correct [expr {!$failed && [llength $lines] == 0}]
    } else {
        set correct [expr {$failed && $expected in $items}]
    }
    puts "[file tail $database]: [expr {[llength $lines] ? [join $lines {; }] : "passed"}]"
    if {!$correct} {
        puts "Error: [file tail $database] should [expr {$expected eq "" ? "pass" : "fail on $expected"}]"
        incr errors
    }
}
exit [expr {$errors > 0}]
