source [file join [file dirname [info script]] lib.tcl]

set database [file join $build_dir 8_cts.odb]
if {[info exists ::env(HOLD_DB)] && $::env(HOLD_DB) ne ""} {
    set database [file normalize $::env(HOLD_DB)]
}
if {![file readable $database]} {
    puts "Error: cannot read $database"
    exit 1
}
set stage [file rootname [file tail $database]]

if {[catch {read_db $database} message]} {
    puts "Error: $database: $message"
    exit 1
}
set block [ord::get_db_block]

proc picoseconds {value} {
    return [expr {$value < 1e-3 ? $value * 1e12 : $value}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# hold buffers
# repair_timing names its hold cells hold<N>. A cell that lands inside a module carries the module's path in
# front (u_ingest/hold10740), so the leaf name is matched.
proc is_hold_buffer {inst} {
    return [regexp {(^|/)hold[0-9]+$} [$inst getName]]
}

set hold_buffers {}
set nested 0
foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
        lappend hold_buffers $inst
        incr nested [string match */* [$inst getName]]
    }
}
if {![llength $hold_buffers]} {
    puts "Error: $database holds no hold buffers (hold<N>) to classify"
    exit 1
}

read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return "SRAM input"
    }
    if {$pin eq "SI" && [string match SDFH* $name]} {
        return "scan SI"
    }
    if {$pin eq "D" && [string match DLL* $name] && [string match scan_lockup* [$inst getName]]} {
        return "lockup latch D"
    }
    if {$pin eq "D" && [regexp {^(DFF|SDF|ASYNC_DFF)} $name]} {
        return "flop D"
    }
    return other
}

# Sinks behind a net, through any further hold buffers, as a list of {kind pin} pairs.
proc sinks {net} {
    if {[info exists ::sink_cache($net)]} {
        return $::sink_cache($net)
    }
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[sinks $next]
            }
            continue
        }
        lappend found [list [pin_kind $iterm] "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
        lappend found [list "output port" [$bterm getName]]
    }
    set ::sink_cache($net) $found
    return $found
}

# A buffer whose sinks are of several kinds is counted once, under the first of them in this order.
set kinds {"scan SI" "flop D" "SRAM input" "lockup latch D" "output port" other}
foreach kind $kinds {
    set buffer_count($kind) 0
    set endpoints($kind) [dict create]
}
set mixed 0
set unloaded {}
set other_pins [dict create]
foreach inst $hold_buffers {
    set net [output_net $inst]
    set found {}
    if {$net ne "NULL"} {
        set found [sinks $net]
    }
    if {![llength $found]} {
        lappend unloaded [$inst getName]
        continue
    }
    set present [lsort -unique [lmap item $found {lindex $item 0}]]
    if {[llength $present] > 1} {
        incr mixed
    }
    foreach kind $kinds {
        if {$kind in $present} {
            incr buffer_count($kind)
            break
        }
    }
    foreach item $found {
        lassign $item kind pin
        dict set endpoints($kind) $pin 1
        if {$kind eq "other"} {
            regsub -all {[0-9]+} [file tail [file dirname $pin]] N sink
            dict incr other_pins $sink/[file tail $pin]
        }
    }
}
if {[llength $unloaded]} {
    puts "Error: [llength $unloaded] hold buffers drive nothing, first [lindex $unloaded 0]"
    exit 1
}

# clock arrival by branch
# Each register is put under the clock gate nearest to it on the way back to its port.
proc trace {iterm} {
    set gate ungated
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            if {$gate eq "ungated"} {
                set gate [$driver getName]
            }
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return {}
        }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        return {}
    }
    return [list [[lindex [$net getBTerms] 0] getName] $gate]
}

# Arrival properties take the worst over the scenes: the latest is the SS one and the earliest the FF one.
set branches [dict create]
set untraced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set iterm [$inst findITerm clk]
        set pin_name clk
    } else {
        set iterm [$inst findITerm CLK]
        set pin_name CLK
        if {$iterm eq "NULL" || [string match ICG* [$master getName]]} {
            continue
        }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set root [trace $iterm]
    if {![llength $root]} {
        incr untraced
        continue
    }
    lassign $root port gate
    if {[$master isBlock]} {
        set gate "SRAM clock pins"
    }
    set pin [get_pins [string map {\\ {}} [$inst getName]]/$pin_name]
    set slow [picoseconds [get_property $pin arrival_max_rise]]
    set fast [picoseconds [get_property $pin arrival_min_rise]]
    dict lappend branches [list $port $gate] [list $slow $fast]
}
if {![dict size $branches]} {
    puts "Error: no register clock pin traces back to a clock port"
    exit 1
}

# report
set lines [list "$stage: [llength $hold_buffers] hold buffers, $nested of them inside a module" ""]
lappend lines [format "%-16s %8s %10s" kind buffers endpoints]
foreach kind $kinds {
    lappend lines [format "%-16s %8d %10d" $kind $buffer_count($kind) [dict size $endpoints($kind)]]
}
lappend lines "buffers with sinks of several kinds: $mixed (counted under the first kind above)"
if {[dict size $other_pins]} {
    set ranked [lsort -stride 2 -index 1 -integer -decreasing $other_pins]
    lappend lines "other endpoints by cell and pin: [join [lrange $ranked 0 11] { }]"
}
lappend lines ""
lappend lines [format "%-8s %-52s %6s %25s %25s" clock branch pins "SS min/mean/max ps" "FF min/mean/max ps"]
foreach key [lsort [dict keys $branches]] {
    lassign $key port gate
    set items [dict get $branches $key]
    set columns {}
    foreach index {0 1} {
        set values [lsort -real [lmap item $items {lindex $item $index}]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend columns [format "%7.1f %7.1f %7.1f" [lindex $values 0] $mean [lindex $values end]]
    }
    lappend lines [format "%-8s %-52s %6d %25s %25s" $port $gate [llength $items] {*}$columns]
}
if {$untraced} {
    lappend lines "clock pins not traced to a port: $untraced"
}

set file [file join $report_dir ${stage}_hold.txt]
set channel [open $file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
