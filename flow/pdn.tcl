source [file join [file dirname [info script]] lib.tcl]

read_db [file join $build_dir 2_floorplan.odb]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 straps between the reserved strips
set strips {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend strips [list [$box xMin] [$box xMax]]
    }
}
set strips [lsort -integer -index 0 $strips]
if {[llength $strips] < 2} {
    error "the floorplan has [llength $strips] M7 strips"
}
set period [expr {[lindex $strips 1 0] - [lindex $strips 0 0]}]

# Each pair is centered on M7 tracks 20 tracks apart, in the middle of the gap between two strips.
# The offset of add_pdn_stripe places the center line of the first strap.
lassign [[$block findTrackGrid [$tech findLayer M7]] getGridX] track_origin next_track
set track_pitch [expr {$next_track - $track_origin}]
set strap_width [expr {round(0.544 * $dbu)}]
set gap_center [expr {([lindex $strips 0 1] + [lindex $strips 1 0]) / 2}]
set gap_center [expr {$track_origin + (($gap_center - $track_origin) / $track_pitch) * $track_pitch}]
set pair_offset [expr {10 * $track_pitch}]
set strap_spacing [expr {2 * $pair_offset - $strap_width}]
set strap_offset [expr {$gap_center - $pair_offset - [[$block getCoreArea] xMin]}]
puts "pdn: M7 strap pairs [um $strap_width] um wide, [um [expr {2 * $pair_offset}]] um apart, every [um $period] um\
      from core x [um $strap_offset] um"

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 runs at half the platform's pitch, because the single-cut via stacks from the M2 rails up to M5 carry
# most of the static drop.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [um $strap_width] -spacing [um $strap_spacing] \
    -pitch [um $period] -offset [um $strap_offset]

# The outer channel SRAMs stand at the die edges, out of reach of the pairs between strips, so one more pair
# goes into each edge gap.
set core [$block getCoreArea]
set reach [expr {$pair_offset + $strap_width}]
foreach {left right} [list [$core xMin] [lindex $strips 0 0] [lindex $strips end 1] [$core xMax]] {
    set center [expr {($left + $right) / 2}]
    set center [expr {$track_origin + (($center - $track_origin) / $track_pitch) * $track_pitch}]
    if {$center - $reach >= $left && $center + $reach <= $right} {
        add_pdn_stripe -grid core -layer M7 -width [um $strap_width] -spacing [um $strap_spacing] \
            -pitch [um $period] -number_of_straps 1 -offset [um [expr {$center - $pair_offset - [$core xMin]}]]
        puts "pdn: M7 strap pair at x [um $center] um"
    }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the cut spacing rule, so the cuts are set 78 nm apart.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: the M5 straps of the core grid land on their M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_names -voltage_domains CORE \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $fp_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db [file join $build_dir 3_pdn.odb]
