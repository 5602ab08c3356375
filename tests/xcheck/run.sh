#!/usr/bin/env bash
# usage: tests/xcheck/run.sh [--bad]
# --bad runs the check on a copy of rtl/ with bad_reset.patch applied, and passes only if the check fails
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/xcheck"
work="$root/build/xcheck"
cd "$root"

mode=good
if [ "${1:-}" = "--bad" ]; then
  mode=bad
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 2
mkdir -p "$work"

rtl_root="$root"
if [ $mode = bad ]; then
  rtl_root="$work/bad"
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r "$root/rtl" "$rtl_root/"
  if ! patch -s -p1 -d "$rtl_root" < "$here/bad_reset.patch"; then
    echo "FAIL xcheck-bad: bad_reset.patch does not apply"
    exit 1
  fi
fi

sources=""
for file in $files; do
  sources="$sources $rtl_root/$file"
done

log="$work/$mode.log"
if ! iverilog -g2012 -s gre_xcheck_tb -o "$work/$mode.vvp" \
    "$here/xcheck_models.sv" $sources "$here/gre_xcheck_tb.sv" > "$log" 2>&1; then
  cat "$log"
  echo "FAIL xcheck-$mode: compile error"
  exit 1
fi
timeout 300 vvp -n "$work/$mode.vvp" >> "$log" 2>&1
grep -E '^(PASS|FAIL) ' "$log" | head -12

# a run passes only on its closing PASS line with no FAIL before it
passed=0
if grep -q '^PASS xcheck' "$log" && ! grep -q '^FAIL' "$log"; then
  passed=1
fi

if [ $mode = good ]; then
  if [ $passed = 1 ]; then
    echo "PASS xcheck-good: no control output unknown after reset"
    exit 0
  fi
  echo "FAIL xcheck-good: see $log"
  exit 1
fi

if [ $passed = 0 ] && grep -q '^FAIL xcheck at' "$log"; then
  echo "PASS xcheck-bad: the broken copy fails as it must"
  exit 0
fi
echo "FAIL xcheck-bad: the broken copy was not caught, see $log"
exit 1
