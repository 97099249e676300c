#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the clock report
# ============================================================================

# Run as: tests/cases/clock_report/run_case.sh unknown_pin|unknown_net
# Exits 0 only when scripts/clock_report.tcl fails on the tile's final SPEF,
# changed so that one connection names a pin or a net that the database
# does not hold, for the reason that the case expects.
set -u
cd "$(dirname "$0")/../../.."

tool=clock_report
name=${1:?case name}
level=tile
source tests/cases/expect_failure.sh

for file in build/$block/6_final.odb build/$block/6_final.spef; do
  if [ ! -f "$file" ]; then
    echo "$tool case $name: $file is missing"
    exit 1
  fi
done

mkdir -p "$out/build"
ln -s "$PWD/build/$block/6_final.odb" "$out/build/6_final.odb"
spef=$out/build/6_final.spef

case $name in
  unknown_pin)
    # The first instance pin of the connection sections on a cell that does
    # not exist
    awk '!done && /^\*I / { sub(/^\*I [^:]+:/, "*I no_such_cell:"); done = 1 } { print }' \
      "build/$block/6_final.spef" > "$spef"
    expect='warning(s)' ;;
  unknown_net)
    # The first net of the file under a name that no net has
    awk '!done && /^\*D_NET / { $2 = "no_such_net"; done = 1 } { print }' \
      "build/$block/6_final.spef" > "$spef"
    expect='warning(s)' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac
if cmp -s "$spef" "build/$block/6_final.spef"; then
  echo "$tool case $name: the SPEF was not changed"
  exit 1
fi

expect_failure "$expect" "$out/check.log" \
  env BLOCK=$block BUILD=$out/build CORNER=ss openroad -exit -no_init scripts/clock_report.tcl
