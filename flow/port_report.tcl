# Port timing at SS in one mode: each scan port's setup and hold slack and each output's slew at its pin,
# under the constraints' loads. PORT_REPORT_DB names the database (default the build's final.odb) and
# PORT_REPORT_MODE the mode (func or shift). Extracted parasitics are read when a SPEF stands beside the
# database; otherwise they are estimated from global route if the database has guides, else from placement.
source [file join [file dirname [info script]] lib.tcl]
set corners {SS}

set database [file join $build_dir final.odb]
if {[info exists ::env(PORT_REPORT_DB)]} {
    set database [file normalize $::env(PORT_REPORT_DB)]
}
set mode func
if {[info exists ::env(PORT_REPORT_MODE)]} {
    set mode $::env(PORT_REPORT_MODE)
}
set output [file join $report_dir port_timing_$mode.tsv]
if {[info exists ::env(PORT_REPORT_OUT)]} {
    set output $::env(PORT_REPORT_OUT)
}

read_db $database
read_libraries
set ::clock_tree_built 1
read_constraints [file join $project_dir constraints gre_$mode.sdc]
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves the gated
# registers untimed in shift mode. The scan enable's case analysis is lifted here, so its own figures are void.
set lifted {}
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set lifted scan_en
}

set spef [file rootname $database].spef
if {[file exists $spef]} {
    read_spef -corner SS $spef
    set parasitics "extracted, $spef"
} else {
    set_wire_parasitics
    set_wire_rc -clock -layer M5
    set has_guides 0
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getGuides]]} {
            set has_guides 1
            break
        }
    }
    if {$has_guides} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global route"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}

proc ps {value} {
    if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        return -
    }
    return [format %.2f $value]
}

set channel [open $output w]
puts $channel "# $database, mode $mode, SS, parasitics $parasitics"
puts $channel "port\tdirection\tsetup_ps\thold_ps\tslew_ps"
foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    set direction [get_property $object direction]
    if {$port in {clk clk_ing}} {
        continue
    }
    # slew_max reads one edge only, so the two edges are taken apart
    set slew -
    if {$direction eq "output"} {
        set slew [ps [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]]
    }
    set setup [ps [get_property $object slack_max]]
    set hold [ps [get_property $object slack_min]]
    set pin [sta::get_port_pin $object]
    if {$port in $lifted || [sta::pin_case_logic_value $pin] ne "X"} {
        set setup case
        set hold case
    }
    puts $channel "$port\t$direction\t$setup\t$hold\t$slew"
}
close $channel

set paths [file rootname $output]_paths.txt
set ports [get_ports {scan_in* scan_out*}]
report_checks -path_delay max -through $ports -group_path_count 16 -format end > $paths
report_checks -path_delay min -through $ports -group_path_count 16 -format end >> $paths
foreach port {scan_in[0] scan_in[1] scan_out[0] scan_out[7]} {
    report_checks -path_delay max -through [get_ports $port] -fields {slew cap fanout} >> $paths
}
puts "port timing ($mode, SS, $parasitics): $output"
