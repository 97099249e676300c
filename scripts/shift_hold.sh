#!/usr/bin/env bash
# ============================================================================
# shift_hold.sh : hold of every scan hop in shift mode
# ============================================================================

# Run as: scripts/shift_hold.sh [--level top|tile] [--corner fast|slow]
#   [--hops FILE] [--constraints FOLDER] [--out FOLDER]
set -u
cd "$(dirname "$0")/.."

level=top
corner=fast
hops=
constraints=constraints
out=

tool=shift_hold
options="level corner hops constraints out"
source scripts/level_options.sh

out=${out:-build/shift_hold/$level}
rm -rf "$out/reports" "$out/logs"
mkdir -p "$out/reports" "$out/logs"

# The chains as the scan shift simulation traces them
if [ -z "$hops" ]; then
  hops=$out/hops.txt
  if ! python3 scripts/scan_shift.py --level "$level" --hops "$hops" > "$out/logs/hops.log" 2>&1; then
    cat "$out/logs/hops.log"
    echo "SHIFT HOLD FAIL: the chains could not be traced"
    exit 1
  fi
  cat "$out/logs/hops.log"
fi

log=$out/logs/shift.$corner.log
env BLOCK=$block BUILD=$out LEVEL=$level MODE=shift CORNER=$corner HOPS="$hops" \
  SDC="$constraints/$block.shift.sdc" \
  sta -no_init -no_splash -threads 1 -exit scripts/shift_hold.tcl > "$log" 2>&1
grep -E '^(shift_hold:|chain |[0-9])' "$log"
if ! grep -q "^shift_hold: shift.$corner pass$" "$log"; then
  grep -q "^shift_hold: shift.$corner FAIL" "$log" || { echo "shift_hold: shift.$corner FAIL sta stopped, see $log"; tail -n 5 "$log"; }
  echo "SHIFT HOLD FAIL"
  exit 1
fi
echo "SHIFT HOLD PASS"
