#!/usr/bin/env bash
# usage: tests/scan/run.sh [--break | --break-lockup] [--flush] [--seed N]
set -euo pipefail

cd "$(dirname "$0")/../.."
BUILD=${BUILD:-build/flow}
mode=good
seed=1
flush=
while [ $# -gt 0 ]; do
    case $1 in
        --break) mode=skip ;;
        --break-lockup) mode=lockup ;;
        --flush) flush=+flush ;;
        --seed) seed=$2; shift ;;
        *) echo "unknown option $1" >&2; exit 2 ;;
    esac
    shift
done

# the final database by default; SCAN_DB names another, such as the stitched one
database=${SCAN_DB:-$BUILD/final.odb}
chains=$BUILD/reports/scan_chains.txt
work=$BUILD/scan_shift/$mode
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"
for file in "$database" "$chains"; do
    [ -f "$file" ] || { echo "missing $file" >&2; exit 2; }
done

# netlist, with a flop of chain 3 (--break) or the lockup latch (--break-lockup) bypassed
cat > "$work/netlist.tcl" <<'EOF'
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc chain_members {chain} {
    set members {}
    set listing [open $::env(SCAN_CHAINS)]
    gets $listing
    while {[gets $listing line] >= 0} {
        set fields [split $line]
        if {[lindex $fields 0] == $chain} {
            lappend members [lindex $fields 2]
        }
    }
    close $listing
    return $members
}

proc scan_pin {name} {
    set inst [$::block findInst $name]
    return [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "D" : "SI"}]]
}

# The element after the bypassed one takes its scan input. The bypassed element keeps its own, so the netlist
# stays complete.
proc bypass {chain index} {
    set members [chain_members $chain]
    set skipped [scan_pin [lindex $members $index]]
    set next [scan_pin [lindex $members [expr {$index + 1}]]]
    $next disconnect
    $next connect [$skipped getNet]
    puts "bypassed [lindex $members $index] in chain $chain"
}

switch $::env(SCAN_MODE) {
    skip {
        bypass 3 [expr {[llength [chain_members 3]] / 2}]
    }
    lockup {
        for {set chain 0} {$chain < 8} {incr chain} {
            set index [lsearch [chain_members $chain] scan_lockup*]
            if {$index >= 0} {
                bypass $chain $index
                break
            }
        }
        if {$index < 0} {
            error "no lockup latch in this database"
        }
    }
}
write_verilog $::env(SCAN_NETLIST)
EOF
SCAN_DB=$database SCAN_CHAINS=$chains SCAN_MODE=$mode SCAN_NETLIST=$work/gre_layout.v \
    openroad -no_init -no_splash -exit -threads 4 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }
grep bypassed "$work/netlist.log" || true

# The platform's behavioural models exist in the R flavor only. Flavors share their function, so the
# simulation netlist names the R cells.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$work/gre_layout.v" > "$work/gre_sim.v"

# chain lengths count scan flops only; a lockup latch adds no cycle
plusargs=$(awk 'NR > 1 && $5 ~ /^SDFH/ { count[$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' "$chains")

iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.sv "$work/gre_sim.v" \
    "$models"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v \
    "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models"/empty.v > "$work/compile.log" 2>&1 \
    || { grep -v "sorry: ifnone" "$work/compile.log" | tail -20; exit 1; }

status=0
# shellcheck disable=SC2086
vvp -n "$work/sim.vvp" +seed=$seed $flush $plusargs > "$work/sim.log" 2>&1 || status=$?
grep -E "^(chain|mismatch|SCAN SHIFT)" "$work/sim.log" || true

# A broken netlist passes only if the testbench reports FAIL.
if [ "$mode" = good ]; then
    grep -q "^SCAN SHIFT PASS" "$work/sim.log" && [ $status -eq 0 ] && exit 0
    exit 1
fi
if grep -q "^SCAN SHIFT FAIL" "$work/sim.log" && [ $status -ne 0 ]; then
    echo "broken netlist ($mode) caught"
    exit 0
fi
echo "broken netlist ($mode) was not caught"
exit 1
