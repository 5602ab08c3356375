source [file join [file dirname [info script]] lib.tcl]

read_db [file join $build_dir 4_scan.odb]
read_libraries
read_constraints [file join $project_dir constraints gre_func.sdc]
set_wire_parasitics
set block [ord::get_db_block]

# constraint coverage
if {![check_setup -verbose]} {
    puts "Error: check_setup reports unclocked or unconstrained points"
    exit 1
}

# The respin ties into these nets by name. Each name is held on the output of its logical driver, found
# through any buffers in front of the net, and put back there after every step that removes or adds buffers.
# (u_seq/res_load is driven by a buffer, which repair_design removes; dont_touch on it stops repair_design
# with RSZ-3006 where the cells that it drives need a buffer.)
proc kept_nets {} {
    set found {}
    foreach pattern {coef_oor_i coef_oor_q coef_i[*] coef_q[*] *recip_clamp *recip_in_valid *res_load core_rst} {
        set nets [get_nets -hierarchical $pattern]
        if {![llength $nets]} {
            puts "Error: kept net $pattern is missing"
            exit 1
        }
        lappend found {*}$nets
    }
    return $found
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set kept_pins {}
foreach net [kept_nets] {
    set db_net [sta::sta_to_db_net $net]
    set name [$db_net getName]
    set iterm [driver_iterm $db_net]
    while {$iterm ne "NULL" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input [[$iterm getInst] findITerm A]
        set iterm [driver_iterm [$input getNet]]
    }
    if {$iterm eq "NULL"} {
        puts "Error: kept net $name has no logical driver"
        exit 1
    }
    lappend kept_pins [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc restore_kept_names {} {
    foreach item $::kept_pins {
        lassign $item name inst_name pin
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL"} {
            puts "Error: $inst_name, the driver of kept net $name, was removed"
            exit 1
        }
        set net [[$inst findITerm $pin] getNet]
        if {[$net getName] eq $name} {
            continue
        }
        set holder [$::block findNet $name]
        if {$holder ne "NULL"} {
            $holder rename [$holder getName]_moved
        }
        puts "kept net $name: name on the output of $inst_name (was [$net getName])"
        $net rename $name
    }
}

remove_buffers
restore_kept_names

# port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# test_mode and scan_en sit under case analysis, which buffer_ports skips.
foreach port {test_mode scan_en} {
    insert_buffer -net [get_nets $port] -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name ${port}_buffer
}

# global placement
global_placement -timing_driven -density $place_density

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement
restore_kept_names

# setup repair at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
restore_kept_names
optimize_mirroring
global_connect
estimate_parasitics -placement

write_db [file join $build_dir 5_place.odb]

# reports
report_stage 5_place
set channel [open [file join $report_dir 5_place_kept_nets.txt] w]
foreach net [kept_nets] {
    puts $channel "[get_full_name $net] [llength [get_pins -of_objects $net]] pins"
}
close $channel
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Blockages/Routing false} [file join $report_dir 5_place.png]

# checks
set failures {}
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro [$inst getName] stands in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] reaches outside the core"
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
            if {$unpowered <= 10} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$unpowered} {
    lappend failures "$unpowered supply pins unconnected"
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "Error: $failure"
    }
    exit 1
}
