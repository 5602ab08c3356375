source [file join [file dirname [info script]] lib.tcl]

read_db [file join $build_dir 6_spares.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Stripes of 4 um balance the crossings of the core against the zigzag inside each stripe.
set chain_count 8
set stripe_height [expr {4 * $dbu}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$main_vt]
set core [$block getCoreArea]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Port behind a net, through clock gates, buffers and inverters.
proc root_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return {}
}

# scan flops and their clocks
set scan_flops {}
set clocks [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [root_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk clk_ing}} {
        puts "Error: [$inst getName] is clocked from '$clock'"
        exit 1
    }
    dict set clocks $inst $clock
    lappend scan_flops $inst
}

# Every SE must hang on the buffered scan_en net.
set scan_enable [[[lindex $scan_flops 0] findITerm SE] getNet]
if {[root_port $scan_enable] ne "scan_en"} {
    puts "Error: the scan enable net [$scan_enable getName] does not come from scan_en"
    exit 1
}
foreach inst $scan_flops {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne $scan_enable} {
        $iterm disconnect
        $iterm connect $scan_enable
    }
}

# Snake over stripes of stripe_height: the first stripe runs east to west, the next back again.
proc snake {insts} {
    if {![llength $insts]} {
        return {}
    }
    set points [lsort -integer -index 2 [lmap inst $insts {concat $inst [center $inst]}]]
    set low [lindex $points 0 2]
    set high [lindex $points end 2]
    set stripes [expr {max(1, round(double($high - $low) / $::stripe_height))}]
    set per_stripe [expr {double([llength $points]) / $stripes}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {round($stripe * $per_stripe)}]
        set last [expr {round(($stripe + 1) * $per_stripe) - 1}]
        set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
        foreach point [lsort -integer $direction -index 1 [lrange $points $first $last]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Each clock domain is snaked on its own and the two are joined, so the order changes clock once. Cut into
# equal pieces, only the chain that holds the join needs a lockup latch.
set ingest_flops [lmap inst $scan_flops {expr {[dict get $clocks $inst] eq "clk_ing" ? $inst : [continue]}}]
set core_flops [lmap inst $scan_flops {expr {[dict get $clocks $inst] eq "clk" ? $inst : [continue]}}]
set order [concat [snake $ingest_flops] [snake $core_flops]]

set chains {}
set total [llength $order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    lappend chains [lrange $order $first $last]
}

# A synchronizer's first stage never ends a chain, because its output would reach scan_out directly. It is
# moved inward past the nearest flop of the same clock, and likewise at the start.
proc is_first_stage {inst} {
    return [string match *sync_meta* [$inst getName]]
}

proc move_inward {flops index step} {
    set clock [dict get $::clocks [lindex $flops $index]]
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $flops]} {incr other $step} {
        set candidate [lindex $flops $other]
        if {![is_first_stage $candidate] && [dict get $::clocks $candidate] eq $clock} {
            set moved [lindex $flops $index]
            lset flops $index $candidate
            lset flops $other $moved
            return $flops
        }
    }
    puts "Error: no flop to trade with [[lindex $flops $index] getName]"
    exit 1
}

set chains [lmap members $chains {
    if {[is_first_stage [lindex $members end]]} {
        set members [move_inward $members [expr {[llength $members] - 1}] -1]
    }
    if {[is_first_stage [lindex $members 0]]} {
        set members [move_inward $members 0 1]
    }
    set members
}]

# chain ends at the pins
# Each chain's head is the suitable flop nearest its scan_in pin and its tail the one nearest its scan_out pin.
# The chosen flop trades places with the chain's present end, so chain lengths and the clock order stay.
proc pin_center {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {$scan_port_ends} {
    set taken [dict create]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set ends [list scan_in\[$chain\] 0 [expr {$chain < 2 ? "clk_ing" : "clk"}] \
                      scan_out\[$chain\] end [expr {$chain < 1 ? "clk_ing" : "clk"}]]
        foreach {port position clock} $ends {
            lassign [pin_center $port] pin_x pin_y
            set best {}
            set best_distance inf
            for {set other 0} {$other < $chain_count} {incr other} {
                set index 0
                foreach inst [lindex $chains $other] {
                    if {[dict get $clocks $inst] eq $clock && ![is_first_stage $inst] && ![dict exists $taken $inst]} {
                        lassign [center $inst] x y
                        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $other $index]
                        }
                    }
                    incr index
                }
            }
            if {![llength $best]} {
                puts "Error: no $clock flop left for $port"
                exit 1
            }
            lassign $best other index
            set index_here [expr {$position eq "end" ? [llength [lindex $chains $chain]] - 1 : 0}]
            set chosen [lindex $chains $other $index]
            set present [lindex $chains $chain $index_here]
            lset chains $other $index $present
            lset chains $chain $index_here $chosen
            dict set taken $chosen 1
        }
    }
}

# repeaters
# A port wire longer than scan_repeater_pitch gets the fewest repeaters that keep every segment within it,
# evenly spaced on the straight line between its ends. At SS a BUFx12f stage costs about 35 ps however light
# its load, against about 20 ps for 95 um of wire, so a 190 um crossing is best cut once.
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set repeaters 0
proc repeat_wire {source from to} {
    if {$::scan_repeater_pitch eq ""} {
        return $source
    }
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $::dbu}]
    set count [expr {int(ceil($length / $::scan_repeater_pitch)) - 1}]
    set width [$::repeater_master getWidth]
    set height [$::repeater_master getHeight]
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set repeater [odb::dbInst_create $::block $::repeater_master port_repeater$::repeaters]
        [$repeater findITerm A] connect $source
        # a net named like its instance loses its inner nodes when a SPEF is read back (STA-1652)
        set source [odb::dbNet_create $::block port_repeater${::repeaters}_net]
        [$repeater findITerm Y] connect $source
        set x [expr {round($x0 + $fraction * ($x1 - $x0)) - $width / 2}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0)) - $height / 2}]
        $repeater setLocation [expr {min(max($x, [$::core xMin]), [$::core xMax] - $width)}] \
            [expr {min(max($y, [$::core yMin]), [$::core yMax] - $height)}]
        $repeater setPlacementStatus PLACED
        incr ::repeaters
    }
    return $source
}

# The RTL ties scan_out low. Those tie cells are removed before the chains take the ports.
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]] && [output_net $inst] eq "NULL"} {
            odb::dbInst_destroy $inst
        }
    }
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setOrigin [expr {$x + [[$anchor getMaster] getWidth]}] $y
    $inst setPlacementStatus PLACED
}

# Output net of a flop, created for a spare whose QN is open.
proc scan_source {flop} {
    set iterm [$flop findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block [$flop getName]_scan]
    }
    return [$iterm getNet]
}

# stitch
# A lockup latch is transparent while its clock is low and takes the clock of the flop before it, so the next
# flop still sees the old value when the two clocks are skewed.
set lockups 0
set lines {}
set listing [open [file join $report_dir scan_chains.txt] w]
puts $listing "chain order instance clock master"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    # Each scan_in port gets a buffer at its pin. The ports were unread when buffer_ports ran at placement.
    set port [$block findBTerm scan_in\[$chain\]]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer$chain]
    [$buffer findITerm A] connect [$port getNet]
    set source [odb::dbNet_create $block scan_in${chain}_buffered]
    [$buffer findITerm Y] connect $source
    $buffer setLocation [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
        [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    set repeated [repeat_wire $source [center $buffer] [center [lindex $members 0]]]
    if {$repeated ne $source} {
        $buffer swapMaster $repeater_master
        set source $repeated
    }
    set previous {}
    set position 0
    foreach flop $members {
        set clock [dict get $clocks $flop]
        if {$previous ne "" && [dict get $clocks $previous] ne $clock} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup$lockups]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $block scan_lockup${lockups}_q]
            [$latch findITerm Q] connect $source
            place_beside $latch $previous
            puts $listing "$chain $position [$latch getName] [dict get $clocks $previous] [$lockup_master getName]"
            incr position
            incr lockups
        }
        # a spare's SI comes off its dont_touch tie net, which is released only for that
        set scan_in [$flop findITerm SI]
        set tie [$scan_in getNet]
        if {$tie ne "NULL" && [$tie isDoNotTouch]} {
            $tie setDoNotTouch 0
            $scan_in disconnect
            $tie setDoNotTouch 1
        }
        $scan_in disconnect
        $scan_in connect $source
        puts $listing "$chain $position [$flop getName] $clock [[$flop getMaster] getName]"
        incr position
        set source [scan_source $flop]
        set previous $flop
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer$chain]
    if {$scan_port_ends} {
        set port_box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
        $buffer setLocation [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
            [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        $buffer setPlacementStatus PLACED
        set source [repeat_wire $source [center $previous] [center $buffer]]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect [[$block findBTerm scan_out\[$chain\]] getNet]
    if {!$scan_port_ends} {
        place_beside $buffer $previous
    }
    set clock_counts [lmap clock {clk clk_ing} {
        llength [lmap flop $members {expr {[dict get $clocks $flop] eq $clock ? $flop : [continue]}}]
    }]
    lappend lines [format "chain %d: %d flops (clk %d, clk_ing %d), first %s, last %s" $chain [llength $members] \
                       {*}$clock_counts [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $listing
lappend lines "lockup latches: $lockups"
if {$repeaters} {
    lappend lines "port repeaters: $repeaters"
}

# legalize
detailed_placement
global_connect

set channel [open [file join $report_dir 7_scan.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

write_db [file join $build_dir 7_scan.odb]

# checks
# Each chain is walked again from its port: flops through SI, latches through D, the port buffer at the end.
set failures {}
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {$loads ne [list scan_in_buffer$chain]} {
        lappend failures "chain $chain: scan_in\[$chain\] drives $loads, not its buffer alone"
        continue
    }
    set net [output_net [$block findInst scan_in_buffer$chain]]
    set length 0
    set ended 0
    for {set step 0} {$step <= $total + $repeaters} {incr step} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
                || [string match scan_out_buffer* [$inst getName]] || ($pin eq "A" && [string match port_repeater* [$inst getName]])} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            lappend failures "chain $chain: [llength $next] scan loads after $length flops"
            break
        }
        set inst [lindex $next 0]
        if {[string match port_repeater* [$inst getName]]} {
            set net [output_net $inst]
            continue
        }
        if {[string match scan_out_buffer* [$inst getName]]} {
            set ended [expr {[[[$inst findITerm Y] getNet] getName] eq "scan_out\[$chain\]"}]
            break
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            set last $inst
        }
        set net [output_net $inst]
    }
    if {!$ended} {
        lappend failures "chain $chain does not reach scan_out\[$chain\]"
    } elseif {[is_first_stage $last]} {
        lappend failures "chain $chain ends on [$last getName]"
    }
    if {$length != [llength [lindex $chains $chain]]} {
        lappend failures "chain $chain walks $length flops, planned [llength [lindex $chains $chain]]"
    }
    incr seen $length
}
# The shift-mode SDC times scan_in[0], scan_in[1] and scan_out[0] against clk_ing and the other scan ports
# against clk.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set wanted [expr {$chain < 2 ? "clk_ing" : "clk"}]
    set first [lindex $chains $chain 0]
    if {[dict get $clocks $first] ne $wanted} {
        lappend failures "chain $chain starts on [$first getName] of [dict get $clocks $first], the SDC times its port against $wanted"
    }
    set wanted [expr {$chain < 1 ? "clk_ing" : "clk"}]
    set last [lindex $chains $chain end]
    if {[dict get $clocks $last] ne $wanted} {
        lappend failures "chain $chain ends on [$last getName] of [dict get $clocks $last], the SDC times its port against $wanted"
    }
}
if {$seen != [llength $scan_flops]} {
    lappend failures "$seen of [llength $scan_flops] scan flops in the chains"
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    exit 1
}
