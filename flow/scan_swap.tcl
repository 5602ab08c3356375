source [file join [file dirname [info script]] lib.tcl]

read_db [file join $build_dir 3_pdn.odb]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    puts "Error: no scan_en net"
    exit 1
}

# Each DFFHQNx<n> becomes SDFHx<n> of the same flavor. Both give QN = !D with SE low, so the logic keeps its
# polarity. The reset synchronizers use DFFASRHQNx1 and are not matched.
# The new flop keeps the old name, place and supplies. SI is tied to the flop's own QN until the chains are
# stitched after placement, which keeps every input driven without a tie net of some ten thousand loads.
set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[regexp {^(DFF|SDF)} $master_name]} {
            dict incr kept $master_name
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        puts "Error: no scan twin for $master_name"
        exit 1
    }

    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    $flop setOrient $orient
    $flop setOrigin {*}$origin
    $flop setPlacementStatus $status
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

global_connect

set summary [open [file join $report_dir 4_scan.txt] w]
puts $summary "swapped to SDFH: $swapped"
dict for {master count} $kept {
    puts $summary "left alone: $count $master"
}
close $summary
puts "scan swap: $swapped flops, left alone: $kept"

write_db [file join $build_dir 4_scan.odb]
