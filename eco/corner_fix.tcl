# Line-end fix of the respin's last corner-to-corner spacing markers, sourced by eco/respin.tcl.
#
# A corner marker of the router's checker lies between the corner of a changed net's wire and the corner of a
# held wire, diagonally apart by less than the corner spacing and with no overlap of their projections. The fix
# extends the changed wire's end along the marker's shorter side until it runs past the held wire's corner, so
# that the two wires face each other edge to edge at the ordinary spacing, and the corner rule no longer
# applies. Only the changed net gets metal; the held wire is left as it is. eco/respin.tcl keeps a fix only if
# the router's checker then finds no marker of a changed net around the markers fixed.
#
# Expects from the caller: fail, net, ::tech, ::block, ::dbu.

# The changed nets' shapes on each routing layer, read from a wires file of eco/held_def.py: segments with
# their extensions, the routing layers' boxes of each via, and patch rectangles. Returns a dict from the net's
# database name to a list of {layer x1 y1 x2 y2} in database units.
proc wire_shapes {wires_file} {
    set shapes [dict create]
    set name ""
    set layer ""
    set last {}
    set channel [open $wires_file]
    foreach line [split [read $channel] \n] {
        set fields [split [string trim $line]]
        switch -- [lindex $fields 0] {
            net {
                set name [[net [lindex $fields 1]] getName]
                set layer ""
                set last {}
            }
            path {
                set layer [$::tech findLayer [lindex $fields 1]]
                if {$layer eq "NULL"} {
                    fail "no layer [lindex $fields 1]"
                }
                set last {}
            }
            point {
                lassign [lrange $fields 1 end] x y extension
                set half [expr {[$layer getWidth] / 2}]
                if {$extension eq ""} {
                    set extension $half
                }
                if {$last ne {}} {
                    lassign $last lx ly lextension
                    if {$lx == $x} {
                        if {$ly > $y} {
                            set y1 [expr {$y - $extension}]
                            set y2 [expr {$ly + $lextension}]
                        } else {
                            set y1 [expr {$ly - $lextension}]
                            set y2 [expr {$y + $extension}]
                        }
                        dict lappend shapes $name [list [$layer getName] [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
                    } elseif {$ly == $y} {
                        if {$lx > $x} {
                            set x1 [expr {$x - $extension}]
                            set x2 [expr {$lx + $lextension}]
                        } else {
                            set x1 [expr {$lx - $lextension}]
                            set x2 [expr {$x + $extension}]
                        }
                        dict lappend shapes $name [list [$layer getName] $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
                    } else {
                        fail "diagonal segment of $name in $wires_file: $line"
                    }
                }
                set last [list $x $y $extension]
            }
            via {
                set via [$::tech findVia [lindex $fields 1]]
                if {$via eq "NULL"} {
                    set via [$::block findVia [lindex $fields 1]]
                }
                if {$via eq "NULL"} {
                    fail "no via [lindex $fields 1]"
                }
                lassign $last x y
                if {[$via getTopLayer] eq $layer} {
                    set next_layer [$via getBottomLayer]
                } else {
                    set next_layer [$via getTopLayer]
                }
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} {
                        continue
                    }
                    dict lappend shapes $name [list [$box_layer getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                # a point after the via starts a segment on the via's other layer
                set layer $next_layer
            }
            rect {
                lassign $last x y
                lassign [lrange $fields 1 end] dx1 dy1 dx2 dy2
                dict lappend shapes $name [list [$layer getName] [expr {$x + $dx1}] [expr {$y + $dy1}] \
                    [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
            "" {}
            default {
                fail "unread line of $wires_file: $line"
            }
        }
    }
    close $channel
    return $shapes
}

# The fix of each corner marker: a list of {net layer px py dx1 dy1 dx2 dy2}, a patch rectangle relative to a
# point on the changed wire's end, that runs the end past the held corner by `scale` half widths of the layer's
# minimum width. A marker whose corner lies on no changed wire's corner gets no fix and is returned in the
# second list.
proc corner_fixes {markers shapes scale} {
    set fixes {}
    set unfixed {}
    foreach marker $markers {
        lassign $marker type layer mx1 my1 mx2 my2 sources
        set box [list [expr {round($mx1 * $::dbu)}] [expr {round($my1 * $::dbu)}] \
                     [expr {round($mx2 * $::dbu)}] [expr {round($my2 * $::dbu)}]]
        lassign $box bx1 by1 bx2 by2
        # the two diagonals of the marker's box: each corner pairs with the one opposite
        set corners [list [list $bx1 $by1 $bx2 $by2] [list $bx2 $by2 $bx1 $by1] \
                         [list $bx1 $by2 $bx2 $by1] [list $bx2 $by1 $bx1 $by2]]
        set found {}
        foreach source [split $sources " "] {
            if {![regexp {^net:(.*)$} $source -> name] || ![dict exists $shapes $name]} {
                continue
            }
            foreach shape [dict get $shapes $name] {
                lassign $shape slayer sx1 sy1 sx2 sy2
                if {$slayer ne $layer} {
                    continue
                }
                foreach pair $corners {
                    lassign $pair cx cy hx hy
                    if {($cx == $sx1 || $cx == $sx2) && ($cy == $sy1 || $cy == $sy2)
                            && ($hx < $sx1 || $hx > $sx2 || $hy < $sy1 || $hy > $sy2)} {
                        set found [list $name $shape $cx $cy $hx $hy]
                        break
                    }
                }
                if {$found ne {}} {
                    break
                }
            }
            if {$found ne {}} {
                break
            }
        }
        if {$found eq {}} {
            lappend unfixed $marker
            continue
        }
        lassign $found name shape cx cy hx hy
        lassign $shape slayer sx1 sy1 sx2 sy2
        set overlap [expr {[[$::tech findLayer $layer] getWidth] * $scale / 2}]
        # extend along the shorter side of the marker, which is the stagger between the two ends
        if {abs($hy - $cy) <= abs($hx - $cx)} {
            set px [expr {($sx1 + $sx2) / 2}]
            set py $cy
            if {$hy > $cy} {
                set rect [list [expr {$sx1 - $px}] 0 [expr {$sx2 - $px}] [expr {$hy + $overlap - $cy}]]
            } else {
                set rect [list [expr {$sx1 - $px}] [expr {$hy - $overlap - $cy}] [expr {$sx2 - $px}] 0]
            }
        } else {
            set px $cx
            set py [expr {($sy1 + $sy2) / 2}]
            if {$hx > $cx} {
                set rect [list 0 [expr {$sy1 - $py}] [expr {$hx + $overlap - $cx}] [expr {$sy2 - $py}]]
            } else {
                set rect [list [expr {$hx - $overlap - $cx}] [expr {$sy1 - $py}] 0 [expr {$sy2 - $py}]]
            }
        }
        lappend fixes [list $name $layer $px $py {*}$rect]
    }
    return [list $fixes $unfixed]
}

# A copy of a wires file with each fix's patch added to its net, as a path of its own on the marker's layer.
proc write_fixed_wires {input output fixes} {
    set channel [open $input]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    set out [open $output w]
    foreach line $lines {
        puts $out $line
        set fields [split [string trim $line]]
        if {[lindex $fields 0] ne "net"} {
            continue
        }
        set name [[net [lindex $fields 1]] getName]
        foreach fix $fixes {
            lassign $fix fix_name layer px py dx1 dy1 dx2 dy2
            if {$fix_name eq $name} {
                puts $out "path $layer"
                puts $out "point $px $py"
                puts $out "rect $dx1 $dy1 $dx2 $dy2"
            }
        }
    }
    close $out
}

# Fixes the corner markers left by the route's rounds, on the database that holds the kept round's wires (read
# from wires_file). The patch is tried at one and then two half widths past the held corner; each try is
# encoded and the router's checker runs over the markers' box plus 1 um, in a child session as in the rounds.
# A try is kept only if every marker has a fix and the checker finds no marker that names a changed net;
# otherwise the kept round's wires are encoded again. Returns the number of corner markers left.
proc fix_corners {markers wires_file routed_nets routed_set} {
    set shapes [wire_shapes $wires_file]
    set margin $::dbu
    set box {}
    foreach marker $markers {
        lassign $marker type layer mx1 my1 mx2 my2
        set x1 [expr {int(floor($mx1 * $::dbu)) - $margin}]
        set y1 [expr {int(floor($my1 * $::dbu)) - $margin}]
        set x2 [expr {int(ceil($mx2 * $::dbu)) + $margin}]
        set y2 [expr {int(ceil($my2 * $::dbu)) + $margin}]
        if {$box eq {}} {
            set box [list $x1 $y1 $x2 $y2]
        }
        lassign $box bx1 by1 bx2 by2
        set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
    set fixed_file [file join $::build_dir respin_wires_fixed.txt]
    foreach scale {1 2} {
        lassign [corner_fixes $markers $shapes $scale] fixes unfixed
        puts $::log "line-end fix at $scale half widths: [llength $fixes] patches, [llength $unfixed] markers without a\
            changed wire's corner"
        foreach fix $fixes {
            puts $::log "  patch: $fix"
        }
        if {$unfixed ne {}} {
            foreach marker $unfixed {
                puts $::log "  no fix: $marker"
            }
            break
        }
        write_fixed_wires $wires_file $fixed_file $fixes
        foreach name $routed_nets {
            set wire [[net $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        encode_wires $fixed_file
        set candidate [file join $::build_dir respin_candidate.odb]
        set check_report [file join $::report_dir respin_check_fix_$scale.rpt]
        file delete -force $check_report
        write_db $candidate
        set ::env(CHECK_DB) $candidate
        set ::env(CHECK_BOX) $box
        set ::env(CHECK_OUT) $check_report
        if {[catch {exec openroad -no_init -no_splash -exit -threads 4 \
                        [file join $::project_dir eco held_check.tcl] \
                        > [file join $::build_dir logs respin_check_fix_$scale.log] 2>@1} result]} {
            fail "check of the line-end fix: $result, see [file join $::build_dir logs respin_check_fix_$scale.log]"
        }
        file delete -force $candidate
        set left {}
        foreach marker [read_markers $check_report] {
            lassign $marker type layer mx1 my1 mx2 my2 sources
            foreach source [split $sources " "] {
                if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routed_set $name]} {
                    lappend left $marker
                    break
                }
            }
        }
        puts $::log "  check over $box: [llength $left] markers of changed nets"
        foreach marker $left {
            puts $::log "    $marker"
        }
        flush $::log
        if {$left eq {}} {
            return 0
        }
    }
    foreach name $routed_nets {
        set wire [[net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    encode_wires $wires_file
    puts $::log "line-end fix not kept: the kept round's wires stand"
    return [llength $markers]
}
