#!/usr/bin/env bash
# ============================================================================
# run_case.sh : the bad-input case of the hand-off views check
# ============================================================================

# Run as: tests/cases/handoff_check/run_case.sh [HANDOFF_FOLDER [TILE_VT_FOLDER]]
# Copies the hand-off set (default build/handoff) with the SS Liberty edited
# so that the setup of sym_data[5] is 100 ps looser than the netlist's, and
# exits 0 only when scripts/handoff_check.sh then fails on that port's setup.
set -u
cd "$(dirname "$0")/../../.."

handoff=${1:-build/handoff}
tile_vt=${2:-}
lib=$handoff/dmap_top_ss.lib
if [ ! -s "$lib" ]; then
  echo "run_case: $lib is missing; run make views first" >&2
  exit 2
fi

out=build/handoff_check_case
rm -rf "$out"
mkdir -p "$out/handoff"
for file in dmap_top.gds dmap_top.lef dmap_top.v dmap_top.spef; do
  ln -s "$(realpath "$handoff/$file")" "$out/handoff/$file"
done

# In the sym_data[5] pin, the setup_rising constraints drop by 100 ps
awk '
  /pin\("sym_data\[5\]"\)/ { inside = 1 }
  inside && /timing_type : setup_rising;/ { setup = 1 }
  inside && setup && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) - 100
    sub(/"[-0-9.]+"/, "\"" value "\"")
    edited++
  }
  inside && /^    }$/ { inside = 0; setup = 0 }
  { print }
  END { if (edited != 2) exit 1 }
' "$lib" > "$out/handoff/dmap_top_ss.lib" || { echo "run_case: the edit did not find the setup arcs of sym_data[5]" >&2; exit 2; }

expect='FAIL setup at sym_data\[5\]'
if scripts/handoff_check.sh --handoff "$out/handoff" --tile-vt "$tile_vt" --corners ss --out "$out/check" > "$out/check.log" 2>&1; then
  echo "handoff_check case: the check passed on a bad input"
  exit 1
fi
if ! grep -q "$expect" "$out/check/ss.compare.rpt"; then
  echo "handoff_check case: the check failed, but not with '$expect'"
  tail -n 8 "$out/check.log"
  exit 1
fi
grep -m 1 "$expect" "$out/check/ss.compare.rpt"
echo "handoff_check case: failed as expected"
