yosys -import
source [file join [file dirname [info script]] settings.tcl]

set lanes 4
set mapping_libs [concat [cell_libs SS $main_vt] $macro_libs]
set seq_lib [lindex [cell_libs SS $main_vt] end]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# kit cells and macros as boxes
foreach lib [concat [cell_libs SS $vt_flavors] $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
set sources [lsort [glob [file join $project_dir rtl *.sv]]]
read_slang -D SYNTHESIS --threads $threads --keep-hierarchy --ignore-assertions --top $design -G LANES=$lanes {*}$sources
hierarchy -check -top $design

# The functional units keep their own modules, so cell counts come out per unit and the lanes stay separate
# placement objects. Only the small wrappers are flattened into their parents.
foreach unit {gre_lane gre_reduce gre_recip gre_rate gre_seq gre_ingest} {
    setattr -mod -set keep_hierarchy 1 $unit*
}

# Arrays become one register per word before generic synthesis, named by the RTL's own indices. Left to
# synth, the memory passes merged neighbouring words into wide words (stage_element[0][4..7] for the RTL's
# stage_element[1][0..3]), so the final netlist's registers could not be paired with the RTL's.
yosys proc
opt_clean
memory_collect
memory_map

# generic synthesis
# The stock full-adder map builds ripple chains that missed 800 MHz at SS, so adders go through the
# Kogge-Stone carry map and multipliers through Booth encoding, and ABC maps the whole gate netlist once.
synth -top $design -flatten -noabc -booth -extra-map [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
yosys rename -wire
opt -purge

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# gates
setundef -zero
set constraint_file [file join $build_dir abc.constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$main_vt"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $mapping_libs {
    lappend liberty_args -liberty $lib
}
abc -script [file join $::env(FLOW_HOME) scripts abc_speed.script] {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D 1250

# netlist cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_$main_vt A Y
check -assert -mapped

# reports
set stat_args {}
foreach lib [concat [cell_libs SS $vt_flavors] $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o [file join $report_dir synth_stat.txt] stat {*}$stat_args

# kept nets
set kept_nets {coef_oor_i coef_oor_q coef_i coef_q recip_clamp recip_in_valid res_load core_rst}
foreach net $kept_nets {
    select -assert-min 1 w:$net
}
tee -o [file join $report_dir synth_kept_nets.txt] select -list {*}[lmap net $kept_nets {string cat w: $net}]

write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
