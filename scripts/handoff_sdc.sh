#!/usr/bin/env bash
# ============================================================================
# handoff_sdc.sh : plain hand-off SDC of dmap_top, written and checked
# ============================================================================

# Run as: scripts/handoff_sdc.sh [--modes "func shift"] [--corners "ss tt ff"]
#   [--out FOLDER] [--plain FOLDER] [--build FOLDER] [--tile-vt FOLDER]
# With --plain, the files dmap_top.MODE.sdc of that folder are checked
# instead of newly written ones. --build names the top's build folder
# (6_final.odb and 6_final.spef, default build/dmap_top), and --tile-vt the
# folder of the tile after its Vt ECO, whose views then time the tiles.
set -u
cd "$(dirname "$0")/.."

modes="func shift"
corners="ss tt ff"
out=build/dmap_top/handoff_sdc
plain=
top_build=build/dmap_top
tile_vt=

while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "handoff_sdc: $1 needs a value" >&2
    exit 2
  fi
  case $1 in
    --modes)   modes=$2 ;;
    --corners) corners=$2 ;;
    --out)     out=$2 ;;
    --plain)   plain=$2 ;;
    --build)   top_build=$2 ;;
    --tile-vt) tile_vt=$2 ;;
    *) echo "handoff_sdc: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

# The SS session writes the file, so it comes first.
case " $corners " in
  *" ss "*) corners="ss ${corners/ss/}" ;;
  *) if [ -z "$plain" ]; then echo "handoff_sdc: the corners must include ss, where the budgets are resolved" >&2; exit 2; fi ;;
esac

rm -rf "$out"
mkdir -p "$out/logs"

session() {
  local mode=$1 corner=$2 role=$3
  local log=$out/logs/$mode.$corner.$role.log
  local sdc=
  [ -n "$plain" ] && sdc=$plain/dmap_top.$mode.sdc
  env BLOCK=dmap_top BUILD="$top_build" TOP_ODB="$top_build/6_final.odb" TOP_SPEF="$top_build/6_final.spef" \
    TILE_VT="$tile_vt" MODE=$mode CORNER=$corner ROLE=$role OUT="$out" PLAIN_SDC="$sdc" \
    openroad -no_init -no_splash -threads 2 -exit scripts/handoff_sdc.tcl > "$log" 2>&1
  local status=$?
  grep '^handoff_sdc:' "$log"
  if [ $status -ne 0 ] || ! grep -q "^handoff_sdc: $mode.$corner.$role \(pass\|wrote\|figures\)" "$log"; then
    if ! grep -q "^handoff_sdc: $mode.$corner.$role FAIL" "$log"; then
      echo "handoff_sdc: $mode.$corner.$role FAIL openroad stopped with status $status, see $log"
      tail -n 5 "$log"
    fi
    return 1
  fi
}

# ============================================================================
# Sessions
# ============================================================================

# One corner a session, as in sign-off, and a fresh session for the plain
# file, so that nothing of the source SDC's helper is left in it.
failed=0
declare -A result
for mode in $modes; do
  for corner in $corners; do
    result[$mode.$corner]=FAIL
    session "$mode" "$corner" sourced || { failed=1; continue; }
    session "$mode" "$corner" plain || { failed=1; continue; }
    result[$mode.$corner]=pass
  done
done

# ============================================================================
# Summary
# ============================================================================

echo
echo "Plain SDC against the sourced SDC of dmap_top (ps)"
printf '%-6s %-6s %10s %10s %10s %10s  %s\n' mode corner "setup" "hold" closest allowed result
for mode in $modes; do
  for corner in $corners; do
    report=$out/$mode.$corner.compare.rpt
    if [ -s "$report" ]; then
      setup=$(awk '/^worst setup/ { print $5 }' "$report")
      hold=$(awk '/^worst hold/ { print $5 }' "$report")
      closest=$(awk '/^closest/ { print $2 }' "$report")
      allowed=$(awk '/^closest/ { print $5 }' "$report")
      printf '%-6s %-6s %10s %10s %10s %10s  %s\n' $mode $corner $setup $hold $closest $allowed ${result[$mode.$corner]}
    else
      printf '%-6s %-6s %10s %10s %10s %10s  %s\n' $mode $corner - - - - FAIL
    fi
  done
done
echo "reports in $out"

if [ $failed -ne 0 ]; then
  echo "HANDOFF SDC FAIL"
  exit 1
fi
echo "HANDOFF SDC PASS"
