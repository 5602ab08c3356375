# Line-end fix of the respin's corner-to-corner spacing markers, sourced by eco/respin.tcl after each round of
# its route.
#
# A corner marker of the router's checker lies between the corner of a changed net's wire and the corner of a
# held wire, diagonally apart by less than the corner spacing and with no overlap of their projections. The fix
# extends the changed wire's end along the layer's direction until it runs past the held wire's corner, so
# that the two wires face each other edge to edge at the ordinary spacing, and the corner rule no longer
# applies. Only the changed net gets metal; the held wire is left as it is. Each marker's patch is kept only if
# the router's checker then finds no new marker of a changed net near it.
#
# Expects from the caller: fail, net, encode_wires, read_markers, ::tech, ::block, ::dbu, ::log, ::build_dir,
# ::report_dir, ::project_dir, ::routed_nets and ::routed_set.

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

# The fix of each corner marker: a list of {net layer px py dx1 dy1 dx2 dy2 marker}, a patch rectangle relative to
# a point on the changed wire's end, that runs the end past the held corner by `scale` half widths of the layer's
# minimum width. The patch runs along the layer's preferred direction, the one every wire of these layers runs
# in, away from the shape's body, and keeps the shape's width: a patch across the gap between the two wires would
# short them, and the shape at the corner may be a via's pad or a patch of the router a few nanometres long. A marker whose corner lies on no changed wire's corner gets no fix and is returned in
# the second list.
proc corner_fixes {markers shapes scale} {
    set fixes {}
    set unfixed {}
    foreach marker $markers {
        lassign $marker type layer mx1 my1 mx2 my2 sources
        lassign [marker_box $marker] bx1 by1 bx2 by2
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
        set tech_layer [$::tech findLayer $layer]
        set overlap [expr {[$tech_layer getWidth] * $scale / 2}]
        set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
        if {$vertical} {
            set px [expr {($sx1 + $sx2) / 2}]
            set py $cy
            if {$cy == $sy2} {
                set rect [list [expr {$sx1 - $px}] 0 [expr {$sx2 - $px}] [expr {max($hy, $cy) + $overlap - $cy}]]
            } else {
                set rect [list [expr {$sx1 - $px}] [expr {min($hy, $cy) - $overlap - $cy}] [expr {$sx2 - $px}] 0]
            }
        } else {
            set px $cx
            set py [expr {($sy1 + $sy2) / 2}]
            if {$cx == $sx2} {
                set rect [list 0 [expr {$sy1 - $py}] [expr {max($hx, $cx) + $overlap - $cx}] [expr {$sy2 - $py}]]
            } else {
                set rect [list [expr {min($hx, $cx) - $overlap - $cx}] [expr {$sy1 - $py}] 0 [expr {$sy2 - $py}]]
            }
        }
        lappend fixes [list $name $layer $px $py {*}$rect $marker]
    }
    return [list $fixes $unfixed]
}

# A marker's box in database units.
proc marker_box {marker} {
    lassign $marker type layer mx1 my1 mx2 my2
    return [list [expr {round($mx1 * $::dbu)}] [expr {round($my1 * $::dbu)}] \
                [expr {round($mx2 * $::dbu)}] [expr {round($my2 * $::dbu)}]]
}

# A fix's patch in database units.
proc patch_box {fix} {
    lassign $fix name layer px py dx1 dy1 dx2 dy2
    return [list [expr {$px + $dx1}] [expr {$py + $dy1}] [expr {$px + $dx2}] [expr {$py + $dy2}]]
}

proc boxes_near {a b distance} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 <= $bx2 + $distance && $bx1 <= $ax2 + $distance && $ay1 <= $by2 + $distance \
                      && $by1 <= $ay2 + $distance}]
}

# A marker's place, for telling a marker that stands from a new one.
proc marker_key {marker} {
    lassign $marker type layer mx1 my1 mx2 my2
    return [list $type $layer $mx1 $my1 $mx2 $my2]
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

# The changed nets' wires of wires_file, encoded in place of the database's, and the markers of changed nets that
# the router's checker finds over box (database units) in a child session, as in the rounds.
proc check_wires {wires_file box tag} {
    foreach name $::routed_nets {
        set wire [[net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    encode_wires $wires_file
    set candidate [file join $::build_dir respin_candidate.odb]
    set check_report [file join $::report_dir respin_check_$tag.rpt]
    file delete -force $check_report
    write_db $candidate
    set ::env(CHECK_DB) $candidate
    set ::env(CHECK_BOX) $box
    set ::env(CHECK_OUT) $check_report
    if {[catch {exec openroad -no_init -no_splash -exit -threads 4 [file join $::project_dir eco held_check.tcl] \
                    > [file join $::build_dir logs respin_check_$tag.log] 2>@1} result]} {
        fail "check $tag: $result, see [file join $::build_dir logs respin_check_$tag.log]"
    }
    file delete -force $candidate
    set left {}
    foreach marker [read_markers $check_report] {
        lassign $marker type layer mx1 my1 mx2 my2 sources
        foreach source [split $sources " "] {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $::routed_set $name]} {
                lappend left $marker
                break
            }
        }
    }
    return $left
}

# The line-end fix of one round: corner holds the round's corner markers and other its other markers of changed
# nets, found on the wires of wires_file. Each corner marker's patch is tried at one and then at two half widths
# past the held corner. After each try the checker runs over the markers' box plus 1 um; a patch is kept unless
# its own marker stands or a new marker lies within 0.1 um of the patch or of its marker, and the patches of the
# rejected markers are tried at the next width. Returns the wires file that holds the round's wires with the
# patches kept, and the markers of changed nets that the checker finds on it; the database holds those wires.
proc fix_corners {corner other wires_file round} {
    set all [concat $corner $other]
    set box {}
    foreach marker $all {
        lassign [marker_box $marker] x1 y1 x2 y2
        if {$box eq {}} {
            set box [list $x1 $y1 $x2 $y2]
        }
        lassign $box bx1 by1 bx2 by2
        set box [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
    }
    lassign $box bx1 by1 bx2 by2
    set box [list [expr {$bx1 - $::dbu}] [expr {$by1 - $::dbu}] [expr {$bx2 + $::dbu}] [expr {$by2 + $::dbu}]]
    set near [expr {$::dbu / 10}]
    set shapes [wire_shapes $wires_file]
    set fixed_file [file join $::build_dir respin_wires_fixed_$round.txt]
    set original [dict create]
    foreach marker $all {
        dict set original [marker_key $marker] 1
    }
    set accepted {}
    set pending $corner
    set left $all
    set checked {}
    foreach scale {1 2} {
        if {$pending eq {}} {
            break
        }
        lassign [corner_fixes $pending $shapes $scale] fixes unfixed
        puts $::log "  line-end fix at $scale half widths: [llength $fixes] patches, [llength $unfixed] markers\
            without a changed wire's corner"
        foreach marker $unfixed {
            puts $::log "    no fix: $marker"
        }
        if {$fixes eq {}} {
            break
        }
        write_fixed_wires $wires_file $fixed_file [concat $accepted $fixes]
        set checked [concat $accepted $fixes]
        set left [check_wires $fixed_file $box fix_${round}_$scale]
        set pending {}
        set kept 0
        foreach fix $fixes {
            set reject 0
            foreach marker $left {
                set key [marker_key $marker]
                if {$key eq [marker_key [lindex $fix end]]} {
                    set reject 1
                } elseif {![dict exists $original $key] && ([boxes_near [marker_box $marker] [patch_box $fix] $near] \
                              || [boxes_near [marker_box $marker] [marker_box [lindex $fix end]] $near])} {
                    set reject 1
                }
            }
            if {$reject} {
                lappend pending [lindex $fix end]
                puts $::log "    patch not kept: [lrange $fix 0 7]"
            } else {
                lappend accepted $fix
                incr kept
                puts $::log "    patch kept: [lrange $fix 0 7]"
            }
        }
        puts $::log "    check over $box: [llength $left] markers of changed nets, $kept of [llength $fixes]\
            patches kept"
        flush $::log
    }
    if {$accepted eq {}} {
        encode_round_wires $wires_file
        return [list $wires_file $all]
    }
    if {$checked ne $accepted} {
        write_fixed_wires $wires_file $fixed_file $accepted
        set left [check_wires $fixed_file $box fix_${round}_kept]
    }
    puts $::log "  line-end fix of round $round: [llength $accepted] patches kept, [llength $left] markers of changed\
        nets left"
    foreach marker $left {
        puts $::log "    left: $marker"
    }
    return [list $fixed_file $left]
}

# The changed nets' wires of wires_file, encoded in place of the database's, with no check.
proc encode_round_wires {wires_file} {
    foreach name $::routed_nets {
        set wire [[net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    encode_wires $wires_file
}
