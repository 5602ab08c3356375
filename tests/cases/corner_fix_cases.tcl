# Cases of the respin's line-end fix (eco/corner_fix.tcl, corner_fixes): corner-spacing markers between a
# changed wire and a held wire on the technology's M2 and M3, in database units of 1 nm. Each patch must run
# along the changed wire, keep its width, reach past the held corner, and never enter the gap between the two
# wires. Run by openroad with CORNER_FIX set to the script under test; exits 1 on the first case that fails.
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set ::tech [ord::get_db_tech]
set ::dbu [$::tech getDbUnitsPerMicron]
if {$::dbu != 1000} {
    puts "FAIL cases expect 1000 database units a micron, the LEF gives $::dbu"
    exit 1
}
proc fail {message} {
    puts "FAIL $message"
    exit 1
}
source $::env(CORNER_FIX)

set failures 0
proc expect {name condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        puts "FAIL $name: $message"
        incr ::failures
    } else {
        puts "pass $name: $message"
    }
}

# The marker of a corner pair, as the router's checker gives it: type, layer, box in microns, sources.
proc marker {layer x1 y1 x2 y2} {
    return [list "Corner Spacing" $layer [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] \
                [expr {$y2 / 1000.0}] "net:new net:held"]
}

# one case: the changed net's shape, the marker, the held corner; returns the patch's box or {} without a fix
proc patch {shape marker scale} {
    lassign [corner_fixes [list $marker] [dict create new [list $shape]] $scale] fixes unfixed
    if {[llength $fixes] == 0} {
        return {}
    }
    return [patch_box [lindex $fixes 0]]
}

# A: M3 (vertical), held wire x 0..18 ends at y 1000; the changed wire on the next track, x 36..54, starts 9 nm
# higher. The patch runs the changed wire down past y 1000.
set box [patch {M3 36 1009 54 2000} [marker M3 18 1000 36 1009] 1]
lassign $box x1 y1 x2 y2
expect A {[llength $box] == 4} "a patch for a staggered line end on M3"
expect A {$box eq {} || ($x1 == 36 && $x2 == 54)} "the patch keeps the changed wire's width and track: $box"
expect A {$box eq {} || ($y1 == 991 && $y2 == 1009)} "the patch runs 9 nm past the held corner: $box"

# B: M2 (horizontal), held wire y 0..18 ends at x 1000; the changed wire on the next track, y 36..54, starts at
# x 1018, so the stagger equals the gap. A patch across the gap (y 18..36) would short the two wires.
set box [patch {M2 1018 36 3000 54} [marker M2 1000 18 1018 36] 1]
lassign $box x1 y1 x2 y2
expect B {[llength $box] == 4} "a patch for a stagger equal to the gap on M2"
expect B {$box eq {} || ($y1 == 36 && $y2 == 54)} "the patch stays on the changed wire's track: $box"
expect B {$box eq {} || ($x1 == 991 && $x2 == 1018)} "the patch runs 9 nm past the held corner: $box"

# C: a via's pad on M3 (square here) takes the layer's direction, vertical, and at two half widths runs 18 nm
# past the held corner.
set box [patch {M3 36 1009 54 1027} [marker M3 18 1000 36 1009] 2]
lassign $box x1 y1 x2 y2
expect C {$box eq {36 982 54 1009}} "the pad's patch runs down along M3 by 18 nm past the corner: $box"

# D: no stagger, the two ends level at y 1000; the changed wire lies above its corner, so the patch runs down.
set box [patch {M3 36 1000 54 2000} [marker M3 18 1000 36 1000] 1]
expect D {$box eq {36 991 54 1000}} "a level line end gets a patch away from the wire's body: $box"

# E: the held wire's upper end faces a changed wire that ends below it on M2; the patch runs right.
set box [patch {M2 0 36 1000 54} [marker M2 1000 18 1012 36] 1]
expect E {$box eq {1000 36 1021 54}} "the changed wire's right end runs 9 nm past the held corner at 1012: $box"

# H: the corner lies on a patch of the router 2 nm tall under a via's pad on M3, level with the held wire's
# corner 18 nm to the right (a marker of no height); the patch still runs down along M3.
set box [patch {M3 124488 36893 124506 36895} [marker M3 124506 36893 124524 36893] 1]
expect H {$box eq {124488 36884 124506 36893}} "a router's thin patch gets a patch down along M3: $box"

# F: a marker whose corners lie on no corner of the changed net's shapes gets no fix.
set box [patch {M3 36 1100 54 2000} [marker M3 18 1000 36 1009] 1]
expect F {$box eq {}} "no fix where the changed wire has no corner at the marker"

# G: the acceptance of patches, marker by marker, with the router's checker replaced by a rule of this test.
# Net a has case A's marker, whose patch at one half width is clean. Net b has case B's marker, whose patch at one
# half width leaves a new marker 10 nm from its end and at two half widths is clean. Net c's marker, also of case
# A's kind, stands whatever the patch. The fix must keep a's first patch and b's second, and leave c's marker.
set ::build_dir [file join $::env(CASES_DIR)]
file mkdir $::build_dir
set ::log [open [file join $::build_dir corner_fix_cases.log] w]
set ::block NULL
proc net {name} {
    proc ::mock_net_$name {args} [list return $name]
    return ::mock_net_$name
}
set checks 0
proc check_wires {wires_file box tag} {
    incr ::checks
    set channel [open $wires_file]
    set text [read $channel]
    close $channel
    set left {}
    if {![regexp {net b\n(?:[^n][^\n]*\n)*?rect -36 } $text]} {
        if {[regexp {net b\n(?:[^n][^\n]*\n)*?rect -27 } $text]} {
            lappend left [list "Metal Spacing" M2 0.981 0.036 0.991 0.054 "net:b net:held"]
        } else {
            lappend left [marker M2 1000 18 1018 36]
        }
    }
    if {![regexp {net a\n(?:[^n][^\n]*\n)*?rect -9 -18 9 0} $text]} {
        lappend left [marker M3 18 1000 36 1009]
    }
    lappend left [marker M3 5018 1000 5036 1009]
    return $left
}
proc encode_round_wires {wires_file} {}
set wires [file join $::build_dir corner_fix_wires.txt]
set channel [open $wires w]
puts $channel "net a\npath M3\npoint 45 1018\npoint 45 2000"
puts $channel "net b\npath M2\npoint 1027 45\npoint 3000 45"
puts $channel "net c\npath M3\npoint 5045 1018\npoint 5045 2000"
close $channel
set corner [list [marker M3 18 1000 36 1009] [marker M2 1000 18 1018 36] [marker M3 5018 1000 5036 1009]]
foreach index {0 1 2} name {a b c} {
    lset corner $index 6 "net:$name net:held"
}
lassign [fix_corners $corner {} $wires 1] fixed left
close $::log
set channel [open $fixed]
set text [read $channel]
close $channel
expect G {[regexp {net a\npath M3\npoint 45 1009\nrect -9 -18 9 0\npath M3\npoint 45 1018\npoint 45 2000\n} $text]} \
    "net a keeps its patch at one half width, written ahead of its own wires"
expect G {[regexp {net b\npath M2\npoint 1018 45\nrect -36 -9 0 9\npath M2\n} $text]} \
    "net b keeps its patch at two half widths, whose end lies 18 nm past the held corner"
expect G {[llength [regexp -all -inline {\nrect } $text]] == 2} "no other patch is kept"
expect G {[llength $left] == 1 && [lindex $left 0 2] == 5.018} "the standing marker of net c is left: $left"
expect G {$checks == 3} "two tries and one check of the patches kept: $checks checks"

if {$failures > 0} {
    puts "FAIL corner fix: $failures failed"
    exit 1
}
puts "PASS corner fix: every case passed"
