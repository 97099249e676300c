#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the shift hold report
# ============================================================================

# Run as: tests/cases/shift_hold/run_case.sh CASE [tile|top]
# Exits 0 only when scripts/shift_hold.sh fails on the bad input for the
# reason that the case expects.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
level=${2:-tile}
tool=shift_hold
source tests/cases/expect_failure.sh

python3 scripts/scan_shift.py --level "$level" --hops "$out/hops.txt" > "$out/hops.log" 2>&1 || { cat "$out/hops.log"; exit 2; }
options=(--level "$level" --out "$out" --hops "$out/hops.txt")

case $name in
  scan_en_low)
    # The shift constraints with scan_en held at 0, as in func
    sed 's/^set_case_analysis 1 \[get_ports scan_en\]/set_case_analysis 0 [get_ports scan_en]/' \
      "constraints/$block.shift.sdc" > "$out/constraints/$block.shift.sdc"
    grep -q '^set_case_analysis 0 \[get_ports scan_en\]' "$out/constraints/$block.shift.sdc" || exit 2
    options+=(--constraints "$out/constraints")
    expect='not shifting (SE not at 1)' ;;
  scan_in_false)
    # The shift constraints with the scan inputs taken out of timing
    cp "constraints/$block.shift.sdc" "$out/constraints/$block.shift.sdc"
    echo 'set_false_path -from [get_ports {scan_in[*]}]' >> "$out/constraints/$block.shift.sdc"
    options+=(--constraints "$out/constraints")
    expect='hop(s) untimed' ;;
  foreign_hop)
    # Chain 1's fourth hop launched from chain 2's third flop instead
    launch=$(awk '$1 == "hop" && $2 == 2 && $3 == 3 { print $5 }' "$out/hops.txt")
    [ -n "$launch" ] || exit 2
    awk -v launch="$launch" '$1 == "hop" && $2 == 1 && $3 == 3 { $5 = launch } { print }' "$out/hops.txt" > "$out/hops.edit"
    mv "$out/hops.edit" "$out/hops.txt"
    expect='no path from' ;;
  missing_pin)
    # A hop into a flop that the netlist does not have
    awk '$1 == "hop" && $2 == 0 && $3 == 5 { $6 = "no_such_flop/SI" } { print }' "$out/hops.txt" > "$out/hops.edit"
    mv "$out/hops.edit" "$out/hops.txt"
    expect='no_such_flop/SI is not in the timing graph' ;;
  unparsed_line)
    # A hop line that lost its gate columns
    awk '$1 == "hop" && $2 == 0 && $3 == 7 { NF = 6 } { print }' "$out/hops.txt" > "$out/hops.edit"
    mv "$out/hops.edit" "$out/hops.txt"
    expect='unparsed line' ;;
  missing_file)
    options=(--level "$level" --out "$out" --hops "$out/no_hops.txt")
    expect='missing hop list' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

expect_failure "$expect" "$out/check.log" scripts/shift_hold.sh "${options[@]}"
