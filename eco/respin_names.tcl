# The respin stage moves the port res_data[63] from the base's tie net to the new bit 63 driver, and the tie
# net keeps the port's name with only the tie cell on it. Written out, that net and the port are one Verilog
# name with two drivers, so the tie net is renamed. Names only: no cell, pin or wire changes.
source [file join [file dirname [info script]] .. flow lib.tcl]
set_thread_count 4

read_db [file join $build_dir respin_eco.odb]
set block [ord::get_db_block]

set port [$block findBTerm {res_data[63]}]
set port_net [$port getNet]
set renamed 0
foreach net [$block getNets] {
    if {[$net getName] ne {res_data[63]} || $net eq $port_net} {
        continue
    }
    if {[llength [$net getBTerms]] > 0} {
        puts "Error: net [$net getName] still holds a port"
        exit 1
    }
    $net rename respin_res_data_63_tie
    incr renamed
}
if {$renamed != 1 || [$port_net getName] eq {res_data[63]}} {
    puts "Error: expected one tie net named res_data\[63\] apart from the port's net [$port_net getName], found $renamed"
    exit 1
}
puts "renamed the tie net res_data\[63\] to respin_res_data_63_tie; the port is on [$port_net getName]"
write_db [file join $build_dir respin_names.odb]
