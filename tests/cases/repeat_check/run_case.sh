#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the repeat check
# ============================================================================

# Run as: tests/cases/repeat_check/run_case.sh spef_digit|view_missing [BUILD]
# Exits 0 only when scripts/repeat_check.py fails on a copy of the tile's
# build with one edit, and fails for the reason that the case expects.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
build=${2:-build/dmap_tile}
out=build/repeat_check/cases/$name
rm -rf "$out"
mkdir -p "$out"

# Outputs only, without logs and reports
cp -r "$build" "$out/dmap_tile" || exit 2
rm -rf "$out/dmap_tile/logs" "$out/dmap_tile/reports"

case $name in
  spef_digit)
    # One step in the fifth digit of the first capacitance to ground
    spef=$out/dmap_tile/6_final.spef
    line=$(grep -n -m1 -E '^[0-9]+ \S+ [0-9]\.[0-9]{5}e-[0-9]+$' "$spef" | cut -d: -f1)
    [ -n "$line" ] || exit 2
    awk -v line="$line" 'NR == line { value = $3; digit = substr(value, 6, 1); $3 = substr(value, 1, 5) (digit + 1) % 10 substr(value, 7) } { print }' \
      "$spef" > "$spef.edited" && mv "$spef.edited" "$spef" || exit 2
    expect='6_final.spef +differs at line' ;;
  view_missing)
    rm -f "$out/dmap_tile/views/dmap_tile_ff.lib"
    expect='views/dmap_tile_ff.lib +missing' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

if openroad -python -exit scripts/repeat_check.py "$build" "$out/dmap_tile" "$out/check" > "$out/check.log" 2>&1; then
  echo "repeat_check case $name: the check passed on a bad input"
  exit 1
fi
if ! grep -q -E "$expect" "$out/check.log"; then
  echo "repeat_check case $name: the check failed, but not with '$expect'"
  tail -n 5 "$out/check.log"
  exit 1
fi
grep -E "$expect|FAIL" "$out/check.log"
echo "repeat_check case $name: failed as expected"
