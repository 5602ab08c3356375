# Clock arrival of clk at SS by branch: behind which clock gate a register sits, how many tree cells lie
# between it and the clock port, and the SRAM clock pins apart.
source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] extract.tcl]
set_thread_count 2
set corners {SS FF TT}

set database [file join $build_dir final.odb]
read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_func.sdc]
read_layout_spef [file join $build_dir final.spef]
set block [ord::get_db_block]

# tree cells from a clock pin back to the port, and the first clock gate on the way
proc picoseconds {value} {
    return [expr {$value < 1e-3 ? $value * 1e12 : $value}]
}

proc trace {iterm} {
    set depth 0
    set gate ungated
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        incr depth
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] && $gate eq "ungated"} {
            set gate [$driver getName]
        }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return [list $gate $depth [expr {$net ne "NULL" ? [[lindex [$net getBTerms] 0] getName] : ""}]]
}

set rows [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    lassign [trace $iterm] gate depth root
    if {$root ne "clk"} {
        continue
    }
    set arrival [picoseconds [get_property $pin arrival_max_rise]]
    # one class per gate kind and lane: indices of entries, users and bits are dropped
    regsub {^g_lane\\?\[([0-9])\\?\]} $gate {lane\1} class
    set class [regsub -all {\\?\[[0-9]+\\?\]} $class {[*]}]
    dict lappend rows $class [list $arrival $depth]
}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set iterm [$sram findITerm clk]
    lassign [trace $iterm] gate depth root
    set pin [get_pins [string map {\\ {}} [$sram getName]]/clk]
    dict lappend rows "SRAM clock pins" [list [picoseconds [get_property $pin arrival_max_rise]] $depth]
}

set file [file join $report_dir clock_branches.txt]
set channel [open $file w]
puts $channel [format "%-44s %6s %9s %9s %9s %7s" branch pins "min ps" "max ps" "mean ps" depth]
set all {}
dict for {class items} $rows {
    set arrivals [lmap item $items {lindex $item 0}]
    set depths [lsort -integer -unique [lmap item $items {lindex $item 1}]]
    if {$class ne "SRAM clock pins"} {
        lappend all {*}$arrivals
    }
    set sorted [lsort -real $arrivals]
    puts $channel [format "%-44s %6d %9.1f %9.1f %9.1f %7s" $class [llength $arrivals] [lindex $sorted 0] \
                       [lindex $sorted end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                       [lindex $depths 0]-[lindex $depths end]]
}
set sorted [lsort -real $all]
puts $channel [format "registers of clk: %d, arrival %.1f to %.1f ps at SS" [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
close $channel
puts [read [open $file]]
