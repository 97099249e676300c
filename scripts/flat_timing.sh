#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of dmap_top across the tile boundary
# ============================================================================

# Run as: scripts/flat_timing.sh [--level top|tile] [--modes "func shift"]
#   [--corners "slow fast"] [--constraints FOLDER] [--out FOLDER]
#   [--top-netlist FILE] [--top-spef FILE] [--tile-netlist FILE] [--tile-spef FILE]
set -u
cd "$(dirname "$0")/.."

level=top
modes="func shift"
corners="slow fast"
constraints=constraints
out=
top_netlist=
top_spef=
tile_netlist=
tile_spef=

tool=flat_timing
options="level modes corners constraints out top_netlist top_spef tile_netlist tile_spef"
source scripts/level_options.sh

out=${out:-build/flat_timing/$level}
rm -rf "$out/reports" "$out/logs"
mkdir -p "$out/reports" "$out/logs"

# ============================================================================
# Sessions
# ============================================================================

# One corner per session, because the mean clock arrival that the SDC takes
# for its port budgets mixes the corners when several are loaded.
failed=0
for mode in $modes; do
  for corner in $corners; do
    log=$out/logs/$mode.$corner.log
    env BLOCK=$block BUILD=$out LEVEL=$level MODE=$mode CORNER=$corner \
      SDC="$constraints/$block.$mode.sdc" \
      TOP_NETLIST="$top_netlist" TOP_SPEF="$top_spef" \
      TILE_NETLIST="$tile_netlist" TILE_SPEF="$tile_spef" \
      sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep '^flat_timing:' "$log"
    result=$out/reports/$mode.$corner.result
    if [ $status -ne 0 ] || [ ! -s "$result" ] || grep -q 'FAIL$' "$result"; then
      failed=1
      if ! grep -q "^flat_timing: $mode.$corner FAIL" "$log"; then
        echo "flat_timing: $mode.$corner FAIL sta stopped with status $status, see $log"
        tail -n 5 "$log"
      fi
    fi
  done
done

# ============================================================================
# Summary
# ============================================================================

echo
echo "Flat timing of $block (ps)"
printf '%-6s %-6s %10s %10s %10s %10s %12s %6s  %s\n' \
  mode corner "setup wns" "setup tns" "hold wns" "hold tns" unannotated time result
for mode in $modes; do
  for corner in $corners; do
    result=$out/reports/$mode.$corner.result
    if [ -s "$result" ]; then
      read -r _ _ setup_wns setup_tns hold_wns hold_tns unannotated seconds status < "$result"
      printf '%-6s %-6s %10s %10s %10s %10s %12s %5ss  %s\n' $mode $corner \
        $setup_wns $setup_tns $hold_wns $hold_tns $unannotated $seconds $status
    else
      printf '%-6s %-6s %10s %10s %10s %10s %12s %6s  %s\n' $mode $corner - - - - - - FAIL
    fi
  done
done
echo "reports in $out/reports"

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
