#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the hold cause table
# ============================================================================

# Run as: tests/cases/hold_causes/run_case.sh dangling_hold|not_a_database
# Exits 0 only when scripts/hold_causes.tcl fails on the bad input for the
# reason that the case expects. Each case reads R12's clock tree database
# from build/dmap_top at the slow corner.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
out=build/hold_causes/cases/$name
rm -rf "$out"
mkdir -p "$out"
source_odb=build/dmap_top/4_cts.odb
[ -f "$source_odb" ] || { echo "run_case: $source_odb is missing" >&2; exit 2; }

case $name in
  dangling_hold)
    IN=$source_odb OUT=$out/bad.odb openroad -exit -no_init -threads 1 \
      tests/cases/hold_causes/dangling_hold.tcl > "$out/make.log" 2>&1 || exit 2
    expect='chains left unclassified' ;;
  not_a_database)
    head -c 4096 flow/dmap_top/clock.tcl > "$out/bad.odb"
    expect="can't be read" ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

if BLOCK=dmap_top BUILD=build/dmap_top ODB=$out/bad.odb CORNER=ss \
    openroad -exit -no_init -threads 1 scripts/hold_causes.tcl > "$out/check.log" 2>&1; then
  echo "hold_causes case $name: the check passed on a bad input"
  exit 1
fi
if ! grep -q "$expect" "$out/check.log"; then
  echo "hold_causes case $name: the check failed, but not with '$expect'"
  tail -n 8 "$out/check.log"
  exit 1
fi
grep -m 1 "$expect" "$out/check.log"
echo "hold_causes case $name: failed as expected"
