#!/usr/bin/env bash
# ============================================================================
# run_case.sh : the bad-input case of the view against flat comparison
# ============================================================================

# Run as: tests/cases/view_against_flat/run_case.sh RUN [VIEWS [OPTION...]]
# RUN is the folder of a finished scripts/view_against_flat.py run, whose
# flat sessions are read again, and the options go to that script. The SS
# view in VIEWS (default build/dmap_tile/views) gets a clock-to-output arc
# 20 ps faster, and the comparison at the slow corner in func mode must fail
# on that pin.
set -u
cd "$(dirname "$0")/../../.."

run=${1:?folder of a finished run}
views=${2:-build/dmap_tile/views}
pin='label_data[0]'
out=build/view_against_flat/cases/faster_arc
rm -rf "$out"
mkdir -p "$out/views"

python3 tests/cases/view_against_flat/faster_arc.py "$views/dmap_tile_ss.lib" "$out/views/dmap_tile_ss.lib" "$pin" 20 || exit 2
if scripts/view_against_flat.py --modes func --corners slow --views "$out/views" --flat-from "$run" --out "$out" "${@:3}" \
  > "$out/check.log" 2>&1; then
  echo "view_against_flat case faster_arc: the comparison passed on a bad input"
  exit 1
fi
expect="FAIL func slow setup: [0-9]* pins more than [0-9.]* ps optimistic: u_tile_[0-7]/label_data\[0\] +"
if ! grep -q "$expect" "$out/check.log"; then
  echo "view_against_flat case faster_arc: the comparison failed, but not on $pin"
  tail -n 8 "$out/check.log"
  exit 1
fi
grep -m 1 -o "FAIL func slow setup: [0-9]* pins[^,]*" "$out/check.log"
echo "view_against_flat case faster_arc: failed as expected"
