#!/usr/bin/env bash
# usage: tests/acc_read/run.sh [--bad | --cover]
# --bad runs the check on a copy of rtl/ with late_read.patch applied, and passes only if the check fails
# --cover runs the checker's cover statements, which takes about 14 minutes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/acc_read"
work="$root/build/acc_read"
cd "$root"

mode=good
task=prove
if [ "${1:-}" = "--bad" ]; then
  mode=bad
  task=bmc
elif [ "${1:-}" = "--cover" ]; then
  mode=cover
  task=cover
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad | --cover]" >&2
  exit 2
fi

mkdir -p "$work"

rtl_root="$root"
if [ $mode = bad ]; then
  rtl_root="$work/bad_src"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r "$root/rtl" "$rtl_root/"
  if ! patch -s -p1 -d "$rtl_root" < "$here/late_read.patch"; then
    echo "FAIL acc_read-bad: late_read.patch does not apply"
    exit 1
  fi
fi

# abc's engines take seconds where smtbmc takes many minutes, but only smtbmc covers
cat > "$work/$mode.sby" <<SBY
[options]
mode $task
depth 80

[engines]
$( [ $mode = cover ] && echo "smtbmc yices" || ([ $mode = bad ] && echo "abc bmc3" || echo "abc pdr") )

[script]
read_slang --top acc_read_check --single-unit --compat vcs --ignore-timing icg_model.sv gre_clock_gate.sv gre_seq.sv gre_lane.sv acc_read_check.sv
prep -flatten -top acc_read_check

[files]
$here/icg_model.sv
$rtl_root/rtl/gre_clock_gate.sv
$rtl_root/rtl/gre_seq.sv
$rtl_root/rtl/gre_lane.sv
$here/acc_read_check.sv
SBY

log="$work/$mode.log"
timeout 1800 sby -f "$work/$mode.sby" > "$log" 2>&1
grep -E 'summary: engine_0|was asserted in frame|reached cover' "$log" | head -12

if [ $mode = good ]; then
  if grep -q 'DONE (PASS' "$log"; then
    echo "PASS acc_read-good: every read of the lane accumulators follows a load from element 0 with no empty ACC stage since"
    exit 0
  fi
  echo "FAIL acc_read-good: see $log"
  exit 1
fi

if [ $mode = cover ]; then
  if grep -q 'DONE (PASS' "$log"; then
    echo "PASS acc_read-cover: a projection read follows an edge that the gate passed with the ACC stage empty"
    exit 0
  fi
  echo "FAIL acc_read-cover: see $log"
  exit 1
fi

# The witness conversion of this sby fails on abc's trace, so the engine's own verdict is read.
if grep -q 'engine_0 (abc bmc3) returned FAIL' "$log" && grep -q 'was asserted in frame' "$log"; then
  echo "PASS acc_read-bad: the late read fails as it must"
  exit 0
fi
echo "FAIL acc_read-bad: the late read was not caught, see $log"
exit 1
