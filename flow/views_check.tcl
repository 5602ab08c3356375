# Compares the hand-off timing models with flat timing of the block, one corner at a time.
#
# Each corner is judged in two sessions of its own: "flat" reads the final netlist and its SPEF with only that
# corner's libraries, and "model" reads a wrapper that holds the block as one cell of its timing models,
# gre_CORNER.lib for max and gre_CORNER_early.lib for min analysis. Both read
# the same constraints (written here): the two clocks at their periods, func mode's case analysis, the drivers
# and loads of the block's constraints, zero port delays, and the two clocks asynchronous, so that only
# same-clock paths between a port and a register are timed. For every port the worst setup and hold slack of
# the two sessions are compared. A port that is timed on one side only, or whose model slack is more optimistic
# than its flat slack by more than the tolerance, fails the check; pessimism is reported but does not fail.
#
# VIEWS_CHECK_CORNERS limits the corners; VIEWS_CHECK_SWAP=FF=SS compares the flat FF timing with the SS model,
# the broken copy whose slow clock-to-output hides hold misses at a level above. VIEWS_CHECK_DIR names the folder
# of its files and report (default views/check), so that the broken copy keeps the real check's report.

source [file join [file dirname [info script]] lib.tcl]
set_thread_count 2

set corners {SS TT FF}
if {[info exists ::env(VIEWS_CHECK_CORNERS)]} {
    set corners $::env(VIEWS_CHECK_CORNERS)
}
set tolerance_ps 5.0
set view_dir [file join $build_dir views]
set check_dir [file join $view_dir check]
if {[info exists ::env(VIEWS_CHECK_DIR)]} {
    set check_dir [file normalize $::env(VIEWS_CHECK_DIR)]
}

proc fail {message} {
    puts "FAIL views-check: $message"
    exit 1
}

# ---------------------------------------------------------------- one side of one corner
if {[info exists ::env(VIEWS_CHECK_SIDE)]} {
    set side $::env(VIEWS_CHECK_SIDE)
    set corner $::env(VIEWS_CHECK_CORNER)
    set model_corner $::env(VIEWS_CHECK_MODEL_CORNER)
    define_corners $corner
    foreach lib [concat [cell_libs $corner $vt_flavors] $macro_libs] {
        read_liberty -corner $corner $lib
    }
    read_physical
    if {$side eq "flat"} {
        read_verilog [file join $view_dir $design.v]
        link_design $design
        read_spef [file join $view_dir $design.spef]
    } else {
        read_lef [file join $view_dir $design.lef]
        read_liberty -corner $corner -max [file join $view_dir ${design}_$model_corner.lib]
        read_liberty -corner $corner -min [file join $view_dir ${design}_${model_corner}_early.lib]
        read_verilog [file join $check_dir wrapper.v]
        link_design ${design}_top
    }
    read_constraints [file join $check_dir compare.sdc]
    set_propagated_clock [all_clocks]

    set channel [open [file join $check_dir ${side}_$corner.tsv] w]
    set timed 0
    foreach object [concat [all_inputs] [all_outputs]] {
        set port [get_full_name $object]
        if {$port in {clk clk_ing}} {
            continue
        }
        set setup [get_property $object slack_max]
        set hold [get_property $object slack_min]
        # a port that the netlist leaves unconnected reads a slack of 0 in OpenSTA: it is untimed
        set connected 1
        if {$side eq "flat"} {
            set net [[[ord::get_db_block] findBTerm $port] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                set connected 0
            }
        }
        foreach name {setup hold} {
            set value [set $name]
            if {!$connected || $value eq "" || [string is double -strict $value] == 0 || abs($value) > 1e20} {
                set $name -
            } else {
                # OpenSTA reports in the libraries' unit, ps for this kit
                set $name [format %.2f $value]
                incr timed
            }
        }
        puts $channel "$port\t$setup\t$hold"
    }
    close $channel
    puts "$side $corner (model $model_corner): $timed port slacks written"
    if {$timed == 0} {
        fail "$side at $corner: no port is timed"
    }
    exit 0
}

# ---------------------------------------------------------------- orchestration
foreach file [list $design.v $design.spef $design.lef] {
    if {![file exists [file join $view_dir $file]]} {
        fail "no [file join $view_dir $file]"
    }
}
file mkdir $check_dir

# wrapper: the netlist's own header and port declarations around one instance of the model
set channel [open [file join $view_dir $design.v]]
set text [read $channel]
close $channel
if {![regexp "module $design \\((\[^;\]*)\\);" $text -> port_list]} {
    fail "no module header of $design in $design.v"
}
set declarations {}
set names {}
set after [string range $text [expr {[string first "module $design (" $text] + 1}] end]
foreach line [split $after "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> dir range name]} {
        lappend declarations [string trim $line]
        lappend names $name
    } elseif {[llength $names] > 0 && [regexp {^\s*(wire|[A-Za-z])} $line]} {
        break
    }
}
set header_names [lmap name [split $port_list ","] {string trim $name}]
if {[lsort $header_names] ne [lsort $names]} {
    fail "the header of $design lists [llength $header_names] ports and [llength $names] are declared"
}
set channel [open [file join $check_dir wrapper.v] w]
puts $channel "// written by flow/views_check.tcl: the block as one cell of its timing model"
puts $channel "module ${design}_top ([join $names {, }]);"
foreach line $declarations {
    puts $channel " $line"
}
puts $channel " $design u_$design ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

# constraints common to both sides
set channel [open [file join $check_dir compare.sdc] w]
puts $channel "# written by flow/views_check.tcl
create_clock -name clk -period 1250 \[get_ports clk\]
create_clock -name clk_ing -period 2034.5 \[get_ports clk_ing\]
set_clock_groups -asynchronous -group clk -group clk_ing
set_false_path -hold -from \[get_ports {rst_n rst_ing_n}\]
set_case_analysis 0 \[get_ports test_mode\]
set_case_analysis 0 \[get_ports scan_en\]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs -no_clocks\]
set_load 10 \[all_outputs\]
set_load 4 \[get_ports ing_ready\]
set ing_inputs \[get_ports {ing_valid ing_addr* ing_data* rst_ing_n}\]
set clk_inputs \[get_ports {req_valid req_data* res_ready rst_n scan_in*}\]
set_input_delay -clock clk_ing 0 \$ing_inputs
set_input_delay -clock clk 0 \$clk_inputs
set_output_delay -clock clk_ing 0 \[get_ports ing_ready\]
set_output_delay -clock clk 0 \[get_ports {req_ready res_valid res_data* scan_out*}\]"
close $channel

set swaps {}
if {[info exists ::env(VIEWS_CHECK_SWAP)]} {
    foreach pair [split $::env(VIEWS_CHECK_SWAP) ","] {
        lassign [split $pair "="] from to
        dict set swaps $from $to
    }
}

set failures 0
set report [open [file join $check_dir report.txt] w]
foreach corner $corners {
    set model_corner $corner
    if {[dict exists $swaps $corner]} {
        set model_corner [dict get $swaps $corner]
    }
    foreach suffix {{} _early} {
        if {![file exists [file join $view_dir ${design}_$model_corner$suffix.lib]]} {
            fail "no [file join $view_dir ${design}_$model_corner$suffix.lib]"
        }
    }
    foreach side {flat model} {
        set ::env(VIEWS_CHECK_SIDE) $side
        set ::env(VIEWS_CHECK_CORNER) $corner
        set ::env(VIEWS_CHECK_MODEL_CORNER) $model_corner
        set log [file join $check_dir ${side}_$corner.log]
        if {[catch {exec openroad -no_init -no_splash -exit -threads 2 [info script] > $log 2>@1}]} {
            fail "$side session at $corner failed, see $log"
        }
    }
    foreach side {flat model} {
        set table($side) [dict create]
        set channel [open [file join $check_dir ${side}_$corner.tsv]]
        foreach line [split [string trim [read $channel]] "\n"] {
            lassign [split $line "\t"] port setup hold
            dict set table($side) $port [list $setup $hold]
        }
        close $channel
    }
    if {[lsort [dict keys $table(flat)]] ne [lsort [dict keys $table(model)]]} {
        puts $report "$corner: the two sides list different ports"
        incr failures
        continue
    }
    # difference = model slack - flat slack: above zero the model is optimistic
    set worst [dict create]
    foreach kind {setup hold} {
        foreach direction {input output} {
            dict set worst $kind $direction optimistic {0.0 - - -}
            dict set worst $kind $direction pessimistic {0.0 - - -}
        }
    }
    set compared 0
    set corner_failures 0
    dict for {port flat} $table(flat) {
        set model [dict get $table(model) $port]
        set direction [expr {[regexp {^(ing_ready|req_ready|res_valid|res_data|scan_out)} $port] ? "output" : "input"}]
        foreach kind {setup hold} index {0 1} {
            set a [lindex $flat $index]
            set b [lindex $model $index]
            if {$a eq "-" && $b eq "-"} {
                continue
            }
            if {$a eq "-" || $b eq "-"} {
                puts $report "$corner $port $kind: timed on one side only (flat $a, model $b)"
                incr corner_failures
                continue
            }
            incr compared
            set difference [expr {$b - $a}]
            set sense [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
            if {abs($difference) > abs([lindex [dict get $worst $kind $direction $sense] 0])} {
                dict set worst $kind $direction $sense [list $difference $port $a $b]
            }
            if {$difference > $tolerance_ps} {
                puts $report "$corner $port $kind: flat $a ps, model $b ps, model optimistic by [format %.2f $difference] ps"
                incr corner_failures
            }
        }
    }
    foreach kind {setup hold} {
        foreach direction {input output} {
            foreach sense {optimistic pessimistic} {
                lassign [dict get $worst $kind $direction $sense] difference port a b
                set line "$corner (model $model_corner): $kind at ${direction}s, most $sense"
                if {$port eq "-"} {
                    append line ": none"
                } else {
                    append line " [format %.2f [expr {abs($difference)}]] ps at $port (flat $a, model $b)"
                }
                puts $report $line
                puts $line
            }
        }
    }
    set line "$corner: $compared slacks compared, $corner_failures with the model optimistic by more than $tolerance_ps ps or timed on one side only"
    puts $report $line
    puts $line
    if {$compared == 0} {
        incr corner_failures
    }
    incr failures $corner_failures
}
close $report
if {$failures > 0} {
    fail "$failures port slacks of the models are optimistic or one-sided against flat timing, see [file join $check_dir report.txt]"
}
puts "PASS views-check: no model slack more than $tolerance_ps ps more optimistic than flat timing at [join $corners {, }]"
exit 0
