#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the power breakdown
# ============================================================================

# Run as: tests/cases/power_breakdown/run_case.sh CASE [CONFIGURATION]
# CASE is duplicated_row, dropped_row, total_off, unknown_column,
# unparsed_line or missing_table. Exits 0 only when the breakdown fails on
# an edited copy of the configuration's sign-off run, for the reason that
# the case expects.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
config=${2:-dmap_tile}
out=build/power_breakdown/cases/$name
runs=$out/runs
table=$runs/$config/power/instances.tsv
report=$runs/$config/report.json
rm -rf "$out"

# Copy of every run's report, and of this run's power table
for source in build/signoff/*/report.json; do
  mkdir -p "$runs/$(basename "$(dirname "$source")")"
  cp "$source" "$runs/$(basename "$(dirname "$source")")/" || exit 2
done
mkdir -p "$runs/$config/power"
cp "build/signoff/$config/power/instances.tsv" "$table" || exit 2

case $name in
  duplicated_row)
    sed -n 2p "$table" >> "$table"
    expect='is listed twice' ;;
  dropped_row)
    sed -i 2d "$table"
    expect='leaves out 1 instances' ;;
  total_off)
    # One percent more power in the report than in the table
    python3 -c 'import json, sys
path = sys.argv[1]
report = json.load(open(path))
report["figures"]["power_mw"] *= 1.01
json.dump(report, open(path, "w"))' "$report" || exit 2
    expect='the shares add up to' ;;
  unknown_column)
    sed -i '1s/total_w/total_mw/' "$table"
    expect="unknown \['total_mw'\]" ;;
  unparsed_line)
    sed -i '3s/\t[^\t]*$//' "$table"
    expect='line 3 is not parsed' ;;
  missing_table)
    rm "$table"
    expect='instances.tsv is missing' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

if python3 scripts/power_breakdown.py --config "signoff/$config.toml" --runs "$runs" --out "$out" > "$out/check.log" 2>&1; then
  echo "power_breakdown case $name: the breakdown passed on a bad input"
  exit 1
fi
if ! grep -q "$expect" "$out/check.log"; then
  echo "power_breakdown case $name: the breakdown failed, but not with '$expect'"
  tail -n 5 "$out/check.log"
  exit 1
fi
grep '^power_breakdown: FAIL' "$out/check.log"
echo "power_breakdown case $name: failed as expected"
