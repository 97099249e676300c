#!/usr/bin/env bash
# ============================================================================
# run_case.sh : the bad-input case of the hand-off views check
# ============================================================================

# Run as: tests/cases/handoff_check/run_case.sh [HANDOFF_FOLDER [TILE_VT_FOLDER]]
# Copies the hand-off set (default build/handoff) with the SS Liberty edited
# so that the setup of sym_data[5] is 100 ps looser than the netlist's, and
# its min-analysis companion so that llr_data[0] arrives 20 ps later than
# the netlist's, and exits 0 only when scripts/handoff_check.sh then fails on
# that port's setup and on this port's hold.
set -u
cd "$(dirname "$0")/../../.."

handoff=${1:-build/handoff}
tile_vt=${2:-}
lib=$handoff/dmap_top_ss.lib
min_lib=$handoff/dmap_top_ss_min.lib
for file in "$lib" "$min_lib"; do
  if [ ! -s "$file" ]; then
    echo "run_case: $file is missing; run make views first" >&2
    exit 2
  fi
done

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

# In the llr_data[0] pin of the min-analysis view, the clock-to-output
# delays rise by 20 ps
awk '
  /pin\("llr_data\[0\]"\)/ { inside = 1 }
  inside && /timing_type : rising_edge;/ { arc = 1 }
  inside && arc && /cell_(rise|fall)\(/ { delay = 1 }
  inside && arc && /_transition\(/ { delay = 0 }
  inside && arc && delay && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
    text = ""
    for (i = 1; i <= count; i++) text = text (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 20)
    sub(/"[^"]*"/, "\"" text "\"")
    edited++
  }
  inside && /^    }$/ { inside = 0; arc = 0; delay = 0 }
  { print }
  END { if (edited != 2) exit 1 }
' "$min_lib" > "$out/handoff/dmap_top_ss_min.lib" || { echo "run_case: the edit did not find the output arc of llr_data[0]" >&2; exit 2; }

if scripts/handoff_check.sh --handoff "$out/handoff" --tile-vt "$tile_vt" --corners ss --out "$out/check" > "$out/check.log" 2>&1; then
  echo "handoff_check case: the check passed on a bad input"
  exit 1
fi
for expect in 'FAIL setup at sym_data\[5\]' 'FAIL hold at llr_data\[0\]'; do
  if ! grep -q "$expect" "$out/check/ss.compare.rpt"; then
    echo "handoff_check case: the check failed, but not with '$expect'"
    tail -n 8 "$out/check.log"
    exit 1
  fi
  grep -m 1 "$expect" "$out/check/ss.compare.rpt"
done
echo "handoff_check case: failed as expected"
