# Metal-only respin on the base's routed and filled database. Both changes are made by reconnecting spare
# cells that the base placed for them, so no cell is added, removed, moved or resized, and the fill stays.
# Only the nets whose pins change lose their wires and are routed again; every other wire stays as it is.
source [file join [file dirname [info script]] .. flow lib.tcl]
source [file join [file dirname [info script]] .. flow extract.tcl]
source [file join [file dirname [info script]] corner_fix.tcl]
set_thread_count 4
set corners {SS FF TT}

set base_dir [file normalize $::env(BASE_BUILD)]
read_db [file join $base_dir final.odb]
read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open [file join $report_dir respin_edits.txt] w]

proc fail {message} {
    puts "Error: $message"
    exit 1
}

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "net [$net getName] has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A net that carries the complement of net: the input of the inverter that drives it. Synthesis does not
# always drive a net through an inverter, so otherwise a spare inverter near x y makes the complement on a new
# net, and it joins the cells of the change that needs it.
proc complement {net x y name change} {
    set iterm [driver $net]
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
    }
    set inverter [take INVx1 $x $y]
    set out [new_net $name]
    hook $inverter A $net
    hook $inverter Y $out
    lappend ::$change [$inverter getName]
    return $out
}

# timing of the paths that the changes use, at SS on the base's parasitics and again after the route
proc report_paths {file} {
    set channel [open $file w]
    close $channel
    set lanes [get_pins -hierarchical {*coef0_*/D *coef1_*/D}]
    report_checks -path_delay max -scenes SS -to $lanes -group_path_count 4 -format end >> $file
    report_checks -path_delay max -scenes SS -to $lanes -fields {slew cap fanout} >> $file
    foreach through {u_recip/recip_clamp u_recip/recip_in_valid u_seq/res_load core_rst} {
        report_checks -path_delay max -scenes SS -through [get_nets $through] -format end >> $file
    }
    foreach flop $::respin_flops {
        report_checks -path_delay max -scenes SS -to [get_pins $flop/D] -format end >> $file
        report_checks -path_delay min -scenes FF -to [get_pins $flop/D] -format end >> $file
    }
    report_checks -path_delay max -scenes SS -to [get_ports {res_data[63]}] -format end >> $file
    report_checks -path_delay min -scenes FF -to [get_ports {res_data[63]}] -format end >> $file
}

set sticky_flop spare_result_sdfh_1
set bit_flop spare_result_sdfh_2
set respin_flops [list $sticky_flop $bit_flop]
read_layout_spef [file join $base_dir final.spef]
report_paths [file join $report_dir respin_paths_before.txt]

# Spare cells whose input pins the held M2 wires of the base leave without free tracks (eco/spare_access.py);
# the router could reach them only through a short, so none is taken.
set access_file [file join $report_dir respin_spare_access.txt]
if {[catch {exec python3 [file join $project_dir eco spare_access.py] [file join $base_dir final.def] \
                --tech-lef $tech_lef {*}[concat {*}[lmap lef $cell_lefs {list --cell-lef $lef}]] \
                --out $access_file} result]} {
    fail "spare access: $result"
}
puts $log $result
set blocked {}
set channel [open $access_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^blocked (\S+):} $line -> name]} {
        dict set blocked $name 1
        puts $log "  $line"
    } elseif {[string trim $line] ne ""} {
        fail "unread line of $access_file: $line"
    }
}
close $channel

# spare cells by kind, nearest first; where a cluster named by prefix has none left, the nearest of any group
set used {}
proc take {kind x y {prefix spare_}} {
    set best [nearest $kind $x $y $prefix]
    if {$best eq "" && $prefix ne "spare_"} {
        set best [nearest $kind $x $y spare_]
        if {$best ne ""} {
            puts $::log "  no usable $kind left in $prefix*: [$best getName] taken"
        }
    }
    if {$best eq ""} {
        fail "no free spare $kind"
    }
    dict set ::used [$best getName] 1
    return $best
}

proc nearest {kind x y prefix} {
    set best ""
    set best_distance 1e9
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match $prefix* $name] || [dict exists $::used $name] || [dict exists $::blocked $name]} {
            continue
        }
        if {[[$inst getMaster] getName] ne "${kind}_ASAP7_75t_$::main_vt"} {
            continue
        }
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Every input of a spare sits on its group's tie net until it is connected here.
set changed_nets {}
# Spares are dont_touch, which odb enforces on every pin, so each is released while it is wired.
proc hook {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed_nets [$old getName] 1
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    dict set ::changed_nets [$net getName] 1
    $inst setDoNotTouch $held
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::changed_nets $name 1
    return $net
}

# The loads of a coefficient net that belong to the lanes: coefficient registers, and buffers that feed them.
# The quantizer's own hold logic stays on the register's value, so where a buffer feeds both, its other loads
# go back to the register's net. Each move is a pin and the side it goes to.
proc lane_moves {net} {
    set moves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set lane [lane_count [sinks $inst]]
        if {$lane == 0} {
            continue
        }
        lappend moves [list $iterm lane]
        if {$lane == [llength [sinks $inst]]} {
            continue
        }
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set sinks [sinks [$load getInst]]
            if {[lane_count $sinks] == 0} {
                lappend moves [list $load register]
            } elseif {[lane_count $sinks] != [llength $sinks]} {
                fail "[[$load getInst] getName] on [$net getName] feeds both lanes and other logic"
            }
        }
    }
    return $moves
}

proc lane_count {sinks} {
    set count 0
    foreach sink $sinks {
        if {[regexp {^g_lane.*coef[01]_[iq]} $sink]} {
            incr count
        }
    }
    return $count
}

proc sinks {inst} {
    if {![regexp {^BUFx} [[$inst getMaster] getName]]} {
        return [list [$inst getName]]
    }
    set found {}
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found {*}[sinks [$iterm getInst]]
        }
    }
    return $found
}

# change 1: each component saturates under its own range flag
# out[b] = flag ? ~sign : in[b] for bits 8 to 0, as AO22 (flag, ~sign, ~flag, in[b]); bit 9 is unchanged.
set change1 {}
foreach part {i q} {
    set sign [net "coef_${part}\\\[9\\\]"]
    set flag [net coef_oor_$part]
    lassign [center [[driver $sign] getInst]] x y
    set not_sign [complement $sign $x $y respin_coef_sign_${part}_n change1]
    lassign [center [[driver $flag] getInst]] x y
    set not_flag [complement $flag $x $y respin_coef_oor_${part}_n change1]
    puts $log "change 1 $part: sign [$sign getName], ~sign [$not_sign getName], flag [$flag getName], ~flag [$not_flag getName]"
    for {set bit 0} {$bit < 9} {incr bit} {
        set source [net "coef_${part}\\\[$bit\\\]"]
        set moves [lane_moves $source]
        if {[llength $moves] == 0} {
            fail "[$source getName] has no lane loads"
        }
        lassign [center [[driver $source] getInst]] x y
        set gate [take AO22x1 $x $y spare_quant]
        set out [new_net respin_coef_lane_${part}_$bit]
        hook $gate A1 $flag
        hook $gate A2 $not_sign
        hook $gate B1 $not_flag
        hook $gate B2 $source
        hook $gate Y $out
        set moved {}
        foreach move $moves {
            lassign $move iterm side
            set old [$iterm getNet]
            dict set changed_nets [$old getName] 1
            $iterm disconnect
            if {$side eq "lane"} {
                $iterm connect $out
                lappend moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } else {
                $iterm connect $source
                lappend moved "([[$iterm getInst] getName]/[[$iterm getMTerm] getName] back to the register)"
            }
        }
        dict set changed_nets [$source getName] 1
        lappend change1 [$gate getName]
        puts $log "change 1 ${part}\[$bit\]: [$gate getName] drives [join $moved { }]"
    }
}

# change 2: low-energy status, sticky until the core reset, and result bit 63 loaded with the result register
# The spare flops have QN only, so each holds its bit true and its QN carries the complement:
#   sticky D = AOI21 (~sticky, ~set, core_rst) = ~core_rst & (sticky | set), set = recip_in_valid & recip_clamp
#   bit D    = AOI21 (~res_load, ~bit, res_load & ~sticky) = res_load ? sticky : bit
#   res_data[63] = ~(~bit)
set change2 {}
set sticky [inst $sticky_flop]
set bit [inst $bit_flop]
set not_sticky [[$sticky findITerm QN] getNet]
set not_bit [[$bit findITerm QN] getNet]
set clamp [net u_recip/recip_clamp]
set strobe [net u_recip/recip_in_valid]
set reset [net core_rst]
set load [net u_seq/res_load]
lassign [center $bit] x y
set not_load [complement $load $x $y respin_res_load_n change2]
puts $log "change 2: ~sticky [$not_sticky getName], ~bit [$not_bit getName], ~res_load [$not_load getName]"

lassign [center [[driver $clamp] getInst]] x y
set nand [take NAND2x1 $x $y]
set not_set [new_net respin_low_energy_set_n]
hook $nand A $strobe
hook $nand B $clamp
hook $nand Y $not_set

lassign [center $sticky] x y
set hold_sticky [take AOI21x1 $x $y]
set sticky_next [new_net respin_low_energy_next]
hook $hold_sticky A1 $not_sticky
hook $hold_sticky A2 $not_set
hook $hold_sticky B $reset
hook $hold_sticky Y $sticky_next
hook $sticky D $sticky_next

lassign [center $bit] x y
set and [take AND2x2 $x $y]
set load_sticky [new_net respin_res_low_energy_load]
hook $and A $load
hook $and B $not_sticky
hook $and Y $load_sticky
set select [take AOI21x1 $x $y]
set bit_next [new_net respin_res_low_energy_next]
hook $select A1 $not_load
hook $select A2 $not_bit
hook $select B $load_sticky
hook $select Y $bit_next
hook $bit D $bit_next

set port [$block findBTerm {res_data[63]}]
set port_net [$port getNet]
dict set changed_nets [$port_net getName] 1
$port disconnect
set inverter [take INVx1 $x $y]
set out [new_net respin_res_data_63]
hook $inverter A $not_bit
hook $inverter Y $out
$port connect $out
lappend change2 [$nand getName] [$hold_sticky getName] [$and getName] [$select getName] [$inverter getName] \
    $sticky_flop $bit_flop
foreach name $change2 {
    puts $log "change 2: $name [[[inst $name] getMaster] getName]"
}

# gate counts by change and kind
foreach change {change1 change2} {
    set kinds [dict create]
    foreach name [set $change] {
        dict incr kinds [regsub {_ASAP7_75t_.*} [[[inst $name] getMaster] getName] {}]
    }
    puts $log "$change: [llength [set $change]] cells: $kinds"
    puts "$change: [llength [set $change]] cells: $kinds"
    if {[llength [set $change]] > 30} {
        fail "$change uses [llength [set $change]] cells, over 30"
    }
}

# The changed nets lose their wires, and every other net keeps its own. The route runs in a scratch session from
# the DEF, in which each net that keeps its wires is a special net whose shapes the routers cannot move; only the
# changed nets' new wires are copied back here. Routing on the database itself rerouted an untouched neighbour.
set destroyed 0
foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts $log "changed nets: [dict size $changed_nets], wires destroyed: $destroyed"
puts $log "  [join [lsort [dict keys $changed_nets]] { }]"
flush $log

set edit_def [file join $build_dir respin_edit.def]
set held_def [file join $build_dir respin_held.def]
set routed_def [file join $build_dir respin_held_routed.def]
set regular_file [file join $build_dir respin_regular.txt]
set wires_file [file join $build_dir respin_wires.txt]
write_def $edit_def
set held_py [file join $project_dir eco held_def.py]
if {[catch {exec python3 $held_py special $edit_def $held_def --tech-lef $tech_lef --regular $regular_file} result]} {
    fail "held DEF: $result"
}
puts $log $result

# The nets that stay regular, and so are routed, must be changed nets: a net without wires in the base would
# otherwise be routed here unnoticed.
set channel [open $regular_file]
set regular [split [string trim [read $channel]] \n]
close $channel
set routed_nets {}
foreach name $regular {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "regular net $name of the held DEF is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $changed_nets $name]} {
        if {$pins > 1} {
            fail "net $name has no wires in the base and is not a changed net"
        }
        continue
    }
    if {$pins > 1} {
        lappend routed_nets $name
    }
}
puts $log "nets routed: [llength $routed_nets]"

set ::env(HELD_DEF) $held_def
set ::env(HELD_ROUTED_DEF) $routed_def
set ::env(HELD_DRC) [file join $report_dir respin_route_drc.rpt]
set keepout_file [file join $build_dir respin_keepouts.txt]
set ::env(HELD_KEEPOUTS) $keepout_file
file delete -force $keepout_file
set channel [open [file join $build_dir respin_routed.txt] w]
puts $channel [join $routed_nets \n]
close $channel
set tech [ord::get_db_tech]

# The routed changed nets' wires, encoded into this database. Returns the box around them in database units.
proc encode_wires {wires_file} {
    set encoder ""
    set box {}
    set channel [open $wires_file]
    set encoded 0
    foreach line [split [read $channel] \n] {
        set fields [split [string trim $line]]
        switch -- [lindex $fields 0] {
            net {
                if {$encoder ne ""} {
                    $encoder end
                }
                set net [net [lindex $fields 1]]
                if {[$net getWire] ne "NULL"} {
                    fail "[$net getName] already has wires"
                }
                set encoder [odb::dbWireEncoder]
                $encoder begin [odb::dbWire_create $net]
                incr encoded
            }
            path {
                set layer [$::tech findLayer [lindex $fields 1]]
                if {$layer eq "NULL"} {
                    fail "no layer [lindex $fields 1]"
                }
                $encoder newPath $layer ROUTED
            }
            point {
                $encoder addPoint {*}[lrange $fields 1 end]
                lassign [lrange $fields 1 2] x y
                if {$box eq {}} {
                    set box [list $x $y $x $y]
                }
                lassign $box x1 y1 x2 y2
                set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
            }
            via {
                set via [$::tech findVia [lindex $fields 1]]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$::block findVia [lindex $fields 1]]
                    if {$via eq "NULL"} {
                        fail "no via [lindex $fields 1]"
                    }
                    $encoder addVia $via
                }
            }
            rect {
                $encoder addRect {*}[lrange $fields 1 end]
            }
            "" {}
            default {
                fail "unread line of $wires_file: $line"
            }
        }
    }
    if {$encoder ne ""} {
        $encoder end
    }
    close $channel
    puts $::log "wires encoded: $encoded nets"
    return $box
}

# The markers of the router's checker, each as {type layer x1 y1 x2 y2 sources} in microns. A line that is not
# read fails the stage.
proc read_markers {file} {
    set markers {}
    set channel [open $file]
    set marker {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set marker [dict create type [string trim $type] sources {}]
        } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
            dict set marker sources $sources
        } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
                       $line -> x1 y1 x2 y2 layer]} {
            if {$marker eq {}} {
                fail "marker box without a type in $file: $line"
            }
            lappend markers [list [dict get $marker type] $layer $x1 $y1 $x2 $y2 [dict get $marker sources]]
            set marker {}
        } elseif {![regexp {^(congestion information|comment):} $line]} {
            fail "unread line of $file: $line"
        }
    }
    close $channel
    return $markers
}

# Rounds of the route. The router keeps its spacing from the held wires but does not apply the corner-to-corner
# rule to them, so after each round its checker runs on the database with the new wires. The line-end fix of
# eco/corner_fix.tcl then patches what corners it can, and a keep-out goes where a new corner that no patch
# mends came too near a held one. The next round starts from the best round so far: only the changed nets that
# its markers name are routed again, from a held DEF in which every other changed net is held with that round's
# wires and patches. After a round whose router left markers of its own, every changed net is routed again
# from the first held DEF.
set rounds_allowed 6
set keepouts {}
set dropped {}
set results [dict create]
set round_wires [dict create]
set round_left [dict create]
set route_seconds 0
set routed_set [dict create]
set def_names [dict create]
foreach name $routed_nets {
    dict set routed_set [[net $name] getName] 1
    dict set def_names [[net $name] getName] $name
}

# the best round so far: the fewest router markers, then the fewest markers of changed nets left after its line-end
# fix, the earliest of equals; none before the first round
proc best_round {results} {
    set best ""
    foreach candidate [lsort -integer [dict keys $results]] {
        if {$best eq ""} {
            set best $candidate
            continue
        }
        lassign [dict get $results $candidate] route_count left_count
        lassign [dict get $results $best] best_route best_left
        if {$route_count < $best_route || ($route_count == $best_route && $left_count < $best_left)} {
            set best $candidate
        }
    }
    return $best
}

# the changed nets that markers name, by their names in the DEF, in the order of routed_nets
proc marker_nets {markers} {
    set named [dict create]
    foreach marker $markers {
        foreach source [split [lindex $marker 6] " "] {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $::routed_set $name]} {
                dict set named [dict get $::def_names $name] 1
            }
        }
    }
    set nets {}
    foreach name $::routed_nets {
        if {[dict exists $named $name]} {
            lappend nets $name
        }
    }
    return $nets
}

# a wires file with the nets of from_file that are not rerouted and every net of new_file
proc merge_wires {from_file new_file rerouted output} {
    set skip [dict create]
    foreach name $rerouted {
        dict set skip $name 1
    }
    set out [open $output w]
    set channel [open $from_file]
    set keep 1
    foreach line [split [string trimright [read $channel] \n] \n] {
        set fields [split [string trim $line]]
        if {[lindex $fields 0] eq "net"} {
            set keep [expr {![dict exists $skip [lindex $fields 1]]}]
        }
        if {$keep} {
            puts $out $line
        }
    }
    close $channel
    set channel [open $new_file]
    puts -nonewline $out [read $channel]
    close $channel
    close $out
}

proc destroy_routed_wires {} {
    foreach name $::routed_nets {
        set wire [[net $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

for {set round 1} {1} {incr round} {
    set from [best_round $results]
    set rerouted $routed_nets
    set round_held_def $held_def
    if {$from ne "" && [lindex [dict get $results $from] 0] == 0 && [marker_nets [dict get $round_left $from]] ne {}} {
        set rerouted [marker_nets [dict get $round_left $from]]
        encode_round_wires [dict get $round_wires $from]
        foreach name $rerouted {
            set wire [[net $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        set round_def [file join $build_dir respin_round_$round.def]
        set round_held_def [file join $build_dir respin_held_$round.def]
        set round_regular [file join $build_dir respin_regular_$round.txt]
        write_def $round_def
        if {[catch {exec python3 $held_py special $round_def $round_held_def --tech-lef $tech_lef \
                        --regular $round_regular} result]} {
            fail "held DEF of round $round: $result"
        }
        file delete -force $round_def
        # the nets left regular must be the ones rerouted
        set reroute_set [dict create]
        foreach name $rerouted {
            dict set reroute_set $name 1
        }
        set channel [open $round_regular]
        foreach name [split [string trim [read $channel]] \n] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                fail "regular net $name of round $round's held DEF is not in the database"
            }
            if {[$net getSigType] in {POWER GROUND} || [dict exists $reroute_set $name]} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "net $name has no wires in round $round's held DEF and is not rerouted"
            }
        }
        close $channel
        puts $log "route round $round: from round $from, [llength $rerouted] nets routed again: [join $rerouted { }]"
    } else {
        puts $log "route round $round: every changed net routed"
    }
    set reroute_file [file join $build_dir respin_reroute_$round.txt]
    set channel [open $reroute_file w]
    puts $channel [join $rerouted \n]
    close $channel
    set ::env(HELD_DEF) $round_held_def

    set channel [open $keepout_file w]
    foreach keepout $keepouts {
        puts $channel $keepout
    }
    close $channel
    file delete -force $::env(HELD_DRC) $routed_def
    set route_start [clock seconds]
    if {[catch {exec openroad -no_init -no_splash -exit -threads 4 [file join $project_dir eco held_route.tcl] \
                    > [file join $build_dir logs respin_held_route_$round.log] 2>@1} result]} {
        fail "held route, round $round: $result, see [file join $build_dir logs respin_held_route_$round.log]"
    }
    incr route_seconds [expr {[clock seconds] - $route_start}]
    if {[catch {exec python3 $held_py wires $routed_def $reroute_file $wires_file} result]} {
        fail "wires of the routed nets: $result"
    }
    puts $log $result
    set wires_round [file join $build_dir respin_wires_$round.txt]
    if {$rerouted eq $routed_nets} {
        file copy -force $wires_file $wires_round
    } else {
        merge_wires [dict get $round_wires $from] $wires_file $rerouted $wires_round
    }
    destroy_routed_wires
    set box [encode_wires $wires_round]
    if {$box eq {}} {
        fail "round $round routed no wire"
    }
    lassign $box x1 y1 x2 y2
    set margin [expr {2 * $dbu}]
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

    # markers that name a changed net; those of held nets alone are the base's and stay as they are
    set corner {}
    set other {}
    foreach marker [check_wires $wires_round $box $round] {
        lassign $marker type layer
        if {$type eq "Corner Spacing" && $layer ni {M1}} {
            lappend corner $marker
        } else {
            lappend other $marker
        }
    }
    puts $log "route round $round: [llength $keepouts] keep-outs, [llength $corner] corner-spacing markers and\
        [llength $other] other markers on changed nets"
    foreach marker [concat $corner $other] {
        puts $log "  $marker"
    }
    flush $log

    # the router's own markers of this round; a keep-out in one of them is dropped for good
    set route_markers {}
    if {[file exists $::env(HELD_DRC)]} {
        set route_markers [read_markers $::env(HELD_DRC)]
    }
    # the line-end fix, on a round whose router ended clean
    set left [concat $corner $other]
    if {$corner ne {} && $route_markers eq {}} {
        lassign [fix_corners $corner $other $wires_round $round] wires_round left
    }
    dict set results $round [list [llength $route_markers] [llength $left]]
    dict set round_wires $round $wires_round
    dict set round_left $round $left
    set step [expr {$dbu / 1000}]
    set near [expr {40 * $step}]
    set changed 0
    foreach marker $route_markers {
        lassign $marker type layer mx1 my1 mx2 my2 sources
        puts $log "  router: $marker"
        if {[string first obstruction $sources] < 0} {
            continue
        }
        set kept {}
        foreach keepout $keepouts {
            lassign $keepout klayer kx1 ky1 kx2 ky2
            if {$klayer eq $layer && $kx1 <= $mx2 * $dbu + $near && $kx2 >= $mx1 * $dbu - $near \
                    && $ky1 <= $my2 * $dbu + $near && $ky2 >= $my1 * $dbu - $near} {
                lappend dropped $keepout
                puts $log "  keep-out dropped: $keepout"
                set changed 1
            } else {
                lappend kept $keepout
            }
        }
        set keepouts $kept
    }
    if {([llength $left] == 0 && [llength $route_markers] == 0) || $round == $rounds_allowed} {
        break
    }
    # The keep-out covers the marker's box, between the two corners, rounded outward to whole nanometres. A round
    # whose router left markers gets no line-end fix, so each of its corner markers gets a keep-out.
    foreach marker $left {
        lassign $marker type layer mx1 my1 mx2 my2
        if {$type ne "Corner Spacing" || $layer in {M1}} {
            continue
        }
        set kx1 [expr {int(floor($mx1 * $dbu / $step)) * $step}]
        set ky1 [expr {int(floor($my1 * $dbu / $step)) * $step}]
        set kx2 [expr {int(ceil($mx2 * $dbu / $step)) * $step}]
        set ky2 [expr {int(ceil($my2 * $dbu / $step)) * $step}]
        if {$kx2 <= $kx1} {
            set kx2 [expr {$kx1 + $step}]
        }
        if {$ky2 <= $ky1} {
            set ky2 [expr {$ky1 + $step}]
        }
        set keepout "$layer $kx1 $ky1 $kx2 $ky2"
        if {$keepout ni $keepouts && $keepout ni $dropped} {
            lappend keepouts $keepout
            set changed 1
        }
    }
    if {!$changed} {
        puts $log "  no keep-out to add or drop: the rounds end"
        break
    }
}

# The round kept is the best of all (best_round); its wires, with the patches kept, are encoded in place of the
# last try's.
set best [best_round $results]
encode_round_wires [dict get $round_wires $best]
lassign [dict get $results $best] markers left_count
puts $log "route rounds: $round, round kept: $best, keep-outs: [llength $keepouts], dropped: [llength $dropped],\
    router markers: $markers, markers of changed nets left: $left_count"
foreach marker [dict get $round_left $best] {
    puts $log "  left: $marker"
}
if {$left_count > 0} {
    puts "Warning: the respin's route left $left_count markers of changed nets, listed in respin_edits.txt; sign-off's\
        routing and drc checks judge the final database"
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts $log "detailed route: $route_seconds s, $markers markers, $unrouted unrouted nets"
close $log
write_db [file join $build_dir respin_eco.odb]
write_def [file join $build_dir respin_eco.def]

# timing after the change, on a child session's extraction
set spef [file join $build_dir respin_eco.spef]
set ::env(EXTRACT_DB) [file join $build_dir respin_eco.odb]
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit -threads 4 [file join $project_dir flow extract_db.tcl] \
    > [file join $build_dir logs respin_extract.log] 2>@1
read_layout_spef $spef
report_paths [file join $report_dir respin_paths_after.txt]
report_stage respin_eco
if {$markers > 0 || $unrouted > 0} {
    fail "respin route left $markers markers and $unrouted unrouted nets"
}
