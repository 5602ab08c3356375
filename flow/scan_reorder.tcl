set chain_count 8
set hold_threshold 10.0
set tier_width 5.0

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc scan_input {inst} {
    return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

proc is_first_stage {inst} {
    return [string match *sync_meta* [$inst getName]]
}

# Port behind a clock pin, through the tree buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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

# The scan load behind a net and the net it hangs on. Buffers that repair_design put into a hop are passed
# through, and the next element of a re-ordered chain is hung on that same net, so none of them is left
# without a load.
proc scan_next {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])
                    || [string match scan_out_buffer* [$inst getName]]} {
                    lappend found [list $inst $net]
                } elseif {[string match BUF* $master] && ![string match scan_* [$inst getName]]} {
                    set output [scan_output $inst]
                    if {$output ne "NULL"} {
                        lappend further $output
                    }
                }
            }
        }
        set nets $further
    }
    return $found
}

# Elements of a chain from its scan_in port: flops through SI, latches through D, up to the port buffer.
proc walk_chain {chain} {
    set net [[$::block findBTerm scan_in\[$chain\]] getNet]
    set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {$loads ne [list scan_in_buffer$chain]} {
        error "chain $chain: scan_in\[$chain\] drives $loads, not its buffer alone"
    }
    set previous [$::block findInst scan_in_buffer$chain]
    set elements {}
    while {[llength $elements] <= $::scan_element_limit} {
        set next [scan_next [scan_output $previous]]
        if {[llength $next] != 1} {
            error "chain $chain: [llength $next] scan loads after [llength $elements] elements"
        }
        lassign [lindex $next 0] inst tap
        dict set ::taps $previous $tap
        if {[string match scan_out_buffer* [$inst getName]]} {
            if {[[scan_output $inst] getName] ne "scan_out\[$chain\]"} {
                error "chain $chain: [$inst getName] does not drive scan_out\[$chain\]"
            }
            return $elements
        }
        lappend elements $inst
        set previous $inst
    }
    error "chain $chain: no scan_out buffer within $::scan_element_limit elements"
}

# scan flops and their clocks
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set scan_element_limit [expr {[llength $scan_flops] + $chain_count}]

set chains {}
set taps [dict create]
if {[catch {
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        lappend chains [walk_chain $chain]
    }
} message]} {
    puts "Error: scan chains before re-order: $message"
    exit 1
}

# Clock arrivals at FF, in ps. Arrival properties give the earliest over the scenes, which is the FF one.
set clocks [dict create]
set arrivals [dict create]
set places [dict create]
foreach elements $chains {
    foreach inst $elements {
        set port [clock_port $inst]
        if {$port ni {clk clk_ing}} {
            puts "Error: [$inst getName] is clocked from '$port'"
            exit 1
        }
        dict set clocks $inst $port
        dict set places $inst [scan_center $inst]
        set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
        dict set arrivals $inst [get_property $pin arrival_min_rise]
    }
}

# hop figures of one chain: flop to flop hops with their arrival step, and length over every scan connection
proc chain_figures {chain elements} {
    set steps {}
    for {set index 1} {$index < [llength $elements]} {incr index} {
        set launch [lindex $elements [expr {$index - 1}]]
        set capture [lindex $elements $index]
        if {[string match DLL* [[$launch getMaster] getName]] || [string match DLL* [[$capture getMaster] getName]]} {
            continue
        }
        lappend steps [expr {[dict get $::arrivals $capture] - [dict get $::arrivals $launch]}]
    }
    set points [list [scan_center [$::block findInst scan_in_buffer$chain]]]
    foreach inst $elements {
        lappend points [dict get $::places $inst]
    }
    lappend points [scan_center [$::block findInst scan_out_buffer$chain]]
    set length 0
    for {set index 1} {$index < [llength $points]} {incr index} {
        lassign [lindex $points [expr {$index - 1}]] x0 y0
        lassign [lindex $points $index] x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return [list $steps [expr {double($length) / $::dbu}]]
}

# Hold slack of every scan input at FF, the figure hold repair works on.
proc scan_slacks {} {
    set slacks [dict create]
    foreach elements $::chains {
        foreach inst $elements {
            set name [string map {\\ {}} [$inst getName]]
            set pin [get_pins $name/[[[scan_input $inst] getMTerm] getName]]
            dict set slacks $inst [get_property $pin slack_min]
        }
    }
    return $slacks
}

set before_chains $chains
set before_figures {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend before_figures [chain_figures $chain [lindex $chains $chain]]
}
set before_slacks [scan_slacks]

# order within a segment
# Leaves are taken from the latest arrival down, in tiers of tier_width. The leaves of a tier are visited in x
# order, from the end nearer the previous flop, and the flops of a leaf nearest first. A hop inside a tier can
# climb by less than the tier width, and a hop down to the next tier only gains margin.
proc nearest_first {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $flops {
            lassign [dict get $::places $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        lassign [dict get $::places $inst] x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

proc order_segment {flops} {
    if {[llength $flops] < 4} {
        return $flops
    }
    set inner [lrange $flops 1 end-1]
    set leaves [dict create]
    foreach inst $inner {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set ranked {}
    dict for {leaf members} $leaves {
        set sum 0.0
        set x_sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [dict get $::arrivals $inst]}]
            set x_sum [expr {$x_sum + [lindex [dict get $::places $inst] 0]}]
        }
        lappend ranked [list $members [expr {$sum / [llength $members]}] [expr {$x_sum / [llength $members]}]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set tiers {}
    set tier {}
    foreach item $ranked {
        if {[llength $tier] && [lindex $tier 0 1] - [lindex $item 1] >= $::tier_width} {
            lappend tiers $tier
            set tier {}
        }
        lappend tier $item
    }
    lappend tiers $tier

    set order [list [lindex $flops 0]]
    lassign [dict get $::places [lindex $flops 0]] x y
    foreach tier $tiers {
        set tier [lsort -real -index 2 $tier]
        if {abs([lindex $tier end 2] - $x) < abs([lindex $tier 0 2] - $x)} {
            set tier [lreverse $tier]
        }
        foreach item $tier {
            set members [nearest_first [lindex $item 0] $x $y]
            lappend order {*}$members
            lassign [dict get $::places [lindex $members end]] x y
        }
    }
    lappend order [lindex $flops end]
    return $order
}

# Each same-clock segment keeps its first and last flop, so the port buffers, the lockup latch and the
# chain ends stay where scan_stitch.tcl put them.
set chains [lmap elements $chains {
    set order {}
    set segment {}
    foreach inst $elements {
        if {[string match DLL* [[$inst getMaster] getName]]} {
            lappend order {*}[order_segment $segment] $inst
            set segment {}
        } else {
            lappend segment $inst
        }
    }
    concat $order [order_segment $segment]
}]

# rewire
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return 0
    }
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    $iterm connect $net
    return 1
}

set rewired 0
set before_taps $taps
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [dict get $before_taps [$block findInst scan_in_buffer$chain]]
    foreach inst [lindex $chains $chain] {
        incr rewired [reconnect [scan_input $inst] $source]
        set source [dict get $before_taps $inst]
    }
    incr rewired [reconnect [[$block findInst scan_out_buffer$chain] findITerm A] $source]
}
estimate_parasitics -placement

# checks
set failures {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {walk_chain $chain} walked]} {
        lappend failures $walked
        continue
    }
    set planned [lindex $chains $chain]
    if {$walked ne $planned} {
        lappend failures "chain $chain walks [llength $walked] elements apart from the planned order"
    }
    set before [lindex $before_chains $chain]
    if {[lsort $walked] ne [lsort $before]} {
        lappend failures "chain $chain changed its members"
    }
    set before_clocks [lmap inst $before {dict get $clocks $inst}]
    set after_clocks [lmap inst $walked {dict get $clocks $inst}]
    if {$before_clocks ne $after_clocks} {
        lappend failures "chain $chain changed its clock order"
    }
    foreach end [list [lindex $walked 0] [lindex $walked end]] {
        if {[is_first_stage $end]} {
            lappend failures "chain $chain starts or ends on [$end getName]"
        }
    }
    set wanted [expr {$chain < 2 ? "clk_ing" : "clk"}]
    if {[dict get $clocks [lindex $walked 0]] ne $wanted} {
        lappend failures "chain $chain starts on [dict get $clocks [lindex $walked 0]], not $wanted"
    }
    set wanted [expr {$chain < 1 ? "clk_ing" : "clk"}]
    if {[dict get $clocks [lindex $walked end]] ne $wanted} {
        lappend failures "chain $chain ends on [dict get $clocks [lindex $walked end]], not $wanted"
    }
}
set seen [llength [lsearch -all -inline -not -glob [lmap inst [concat {*}$chains] {[$inst getMaster] getName}] DLL*]]
if {$seen != [llength $scan_flops]} {
    lappend failures "$seen of [llength $scan_flops] scan flops in the chains"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    exit 1
}

# listing
set listing [open [file join $report_dir scan_chains.txt] w]
puts $listing "chain order instance clock master"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
        puts $listing "$chain $position [$inst getName] [dict get $clocks $inst] [[$inst getMaster] getName]"
        incr position
    }
}
close $listing

# report
set after_slacks [scan_slacks]
set after_figures {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend after_figures [chain_figures $chain [lindex $chains $chain]]
}

proc over {steps} {
    return [llength [lmap step $steps {expr {$step > $::hold_threshold ? $step : [continue]}}]]
}

proc short {slacks elements} {
    return [llength [lmap inst $elements {expr {[dict get $slacks $inst] < $::hold_threshold ? $inst : [continue]}}]]
}

set lines [list "scan chains re-ordered by clock leaf and location, $rewired scan inputs rewired, tier width $tier_width ps" ""]
lappend lines "Hops are flop to flop connections and their step is the capture flop's clock arrival less the launch"
lappend lines "flop's, at FF. Length is Manhattan between cell centers over every scan connection, port buffers and"
lappend lines "lockup latch included. Short slack counts scan inputs under $hold_threshold ps of hold slack at FF."
lappend lines ""
lappend lines [format "%-6s %6s %14s %14s %14s %20s" chain hops "step > 10 ps" "short slack" "length um" "length change"]
lappend lines [format "%-6s %6s %14s %14s %14s %20s" "" "" "before after" "before after" "before after" ""]
set totals {0 0 0 0 0 0.0 0.0}
set all_before {}
set all_after {}
for {set chain 0} {$chain <= $chain_count} {incr chain} {
    if {$chain < $chain_count} {
        lassign [lindex $before_figures $chain] steps_before length_before
        lassign [lindex $after_figures $chain] steps_after length_after
        lappend all_before {*}$steps_before
        lappend all_after {*}$steps_after
        set elements [lindex $chains $chain]
        set row [list [llength $steps_before] [over $steps_before] [over $steps_after] \
                     [short $before_slacks $elements] [short $after_slacks $elements] $length_before $length_after]
        set totals [lmap total $totals value $row {expr {$total + $value}}]
        set label $chain
    } else {
        set row $totals
        set label total
    }
    lassign $row hops over_before over_after short_before short_after length_before length_after
    lappend lines [format "%-6s %6d %6d %7d %6d %7d %6.0f %7.0f %+19.1f%%" $label $hops $over_before $over_after \
                       $short_before $short_after $length_before $length_after \
                       [expr {100.0 * ($length_after - $length_before) / $length_before}]]
}

# histogram of the arrival step
lappend lines "" [format "%-16s %8s %8s" "step ps" before after]
set bins [dict create]
foreach {name steps} [list before $all_before after $all_after] {
    foreach step $steps {
        dict update bins [expr {int(floor($step / 10.0))}] counts {
            if {![info exists counts]} {
                set counts {0 0}
            }
            lset counts [expr {$name eq "after"}] [expr {[lindex $counts [expr {$name eq "after"}]] + 1}]
        }
    }
}
foreach bin [lsort -integer [dict keys $bins]] {
    lassign [dict get $bins $bin] count_before count_after
    lappend lines [format "%-16s %8d %8d" "[expr {$bin * 10}] to [expr {$bin * 10 + 10}]" $count_before $count_after]
}

set channel [open [file join $report_dir 8_cts_scan_reorder.txt] w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
