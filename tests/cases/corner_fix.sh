#!/usr/bin/env bash
# usage: tests/cases/corner_fix.sh [--bad]
# Runs tests/cases/corner_fix_cases.tcl on eco/corner_fix.tcl. --bad runs it on a copy whose patch direction
# follows the marker's shorter side instead of the layer, and passes only if case B (a stagger equal to
# the gap, where that patch crosses the gap) fails and the run ends with the cases' own verdict.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/ci/corner_fix"
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

mode=good
if [ "${1:-}" = "--bad" ]; then
  mode=bad
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi
mkdir -p "$work"

script="$root/eco/corner_fix.tcl"
if [ $mode = bad ]; then
  script="$work/corner_fix_bad.tcl"
  sed 's/set vertical \[expr {\[$tech_layer getDirection\] eq "VERTICAL"}\]/set vertical [expr {abs($hy - $cy) <= abs($hx - $cx)}]/' \
    "$root/eco/corner_fix.tcl" > "$script"
  if cmp -s "$root/eco/corner_fix.tcl" "$script"; then
    echo "FAIL corner-fix-bad: the direction rule was not found to break"
    exit 1
  fi
fi

log="$work/$mode.log"
export CASES_DIR="$work/$mode"
CORNER_FIX="$script" openroad -no_init -no_splash -exit -threads 1 "$root/tests/cases/corner_fix_cases.tcl" > "$log" 2>&1
status=$?
if [ $mode = good ]; then
  grep -E '^(pass|FAIL|PASS)' "$log"
  if [ $status -ne 0 ] || ! grep -q '^PASS corner fix' "$log"; then
    echo "FAIL corner-fix: see $log"
    exit 1
  fi
  exit 0
fi
if [ $status -ne 0 ] && grep -q '^FAIL B:' "$log" && grep -q '^FAIL corner fix:' "$log"; then
  echo "PASS corner-fix-bad: the copy that patches along the marker's shorter side fails case B"
  exit 0
fi
echo "FAIL corner-fix-bad: the broken copy was not caught, see $log"
exit 1
