source [file join [file dirname [info script]] .. .. flow settings.tcl]

set good [file join $build_dir final.odb]
if {[info exists ::env(CHECK_DB)]} {
    set good $::env(CHECK_DB)
}
set folder [file join $build_dir check_cases]
file mkdir $folder

read_db $good
set block [ord::get_db_block]
set db [ord::get_db]

proc remove {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

proc members {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Each copy keeps the changes of the copies before it. Logic spares and their tie nets are dont_touch, which
# odb enforces on deletion too, so the flags are cleared first.

# quantizer and result clusters removed
set removed 0
foreach inst [concat [members spare_quant*] [members spare_result*]] {
    remove $inst
    incr removed
}
write_db [file join $folder clusters.odb]
puts "clusters.odb: $removed spare cells of the clusters removed"

# grid groups of the lower half removed
set removed 0
foreach inst [members spare_r*] {
    if {[regexp {^spare_r(\d+)c} [$inst getName] -> row] && [scan $row %d] < 6} {
        remove $inst
        incr removed
    }
}
write_db [file join $folder grid_half.odb]
puts "grid_half.odb: $removed spare cells of grid groups removed"

# every second LVT cell swapped to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_75t_)L$} $name -> stem] || [regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$inst isDoNotTouch]} {
        continue
    }
    if {[incr index] % 2} {
        continue
    }
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
write_db [file join $folder slvt_swap.odb]
puts "slvt_swap.odb: $swapped cells swapped to SLVT"

# The good database must pass both checks, and each broken copy must fail at least on the items that its
# own change breaks.
proc run_check {script database} {
    set ::env(CHECK_DB) $database
    set failed [catch {exec openroad -exit -no_init -threads 2 [file join $::project_dir flow $script] 2>@1} output]
    return [list $failed [lsearch -all -inline -regexp [split $output \n] {^(PASS|FAIL) }]]
}

set cases [list \
    check_spares.tcl $good {} \
    check_final.tcl $good {} \
    check_spares.tcl [file join $folder grid_half.odb] {share coverage} \
    check_spares.tcl [file join $folder clusters.odb] {quantizer result} \
    check_final.tcl [file join $folder slvt_swap.odb] {slvt}]

set errors 0
foreach {script database expected} $cases {
    lassign [run_check $script $database] failed lines
    set failing [lmap line [lsearch -all -inline $lines FAIL*] {string range [lindex [split $line :] 0] 5 end}]
    puts "$script [file tail $database]:"
    foreach line $lines {
        puts "  $line"
    }
    if {$expected eq ""} {
        set correct [expr {!$failed && ![llength $failing] && [llength $lines]}]
    } else {
        set correct $failed
        foreach item $expected {
            if {$item ni $failing} {
                set correct 0
            }
        }
    }
    if {!$correct} {
        puts "Error: $script [file tail $database] should [expr {$expected eq "" ? "pass" : "fail on $expected"}]"
        incr errors
    }
}
exit [expr {$errors > 0}]
