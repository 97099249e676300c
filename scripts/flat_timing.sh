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

while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "flat_timing: $1 needs a value" >&2
    exit 2
  fi
  case $1 in
    --level)        level=$2 ;;
    --modes)        modes=$2 ;;
    --corners)      corners=$2 ;;
    --constraints)  constraints=$2 ;;
    --out)          out=$2 ;;
    --top-netlist)  top_netlist=$2 ;;
    --top-spef)     top_spef=$2 ;;
    --tile-netlist) tile_netlist=$2 ;;
    --tile-spef)    tile_spef=$2 ;;
    *) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

case $level in
  top)  block=dmap_top ;;
  tile) block=dmap_tile ;;
  *) echo "flat_timing: unknown level $level" >&2; exit 2 ;;
esac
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
