#!/usr/bin/env bash
# ============================================================================
# path_classes.sh : worst func path of each class, setup and hold
# ============================================================================

# Run as: scripts/path_classes.sh [--level top|tile] [--tiles views|netlist]
#   [--constraints FOLDER] [--out FOLDER]
set -u
cd "$(dirname "$0")/.."

level=top
tiles=views
constraints=constraints
out=

tool=path_classes
options="level tiles constraints out"
source scripts/level_options.sh

out=${out:-build/path_classes/$level}
rm -rf "$out/reports" "$out/logs"
mkdir -p "$out/reports" "$out/logs"

# Setup at the slow corner and hold at the fast one, a session each
for corner in slow fast; do
  env BLOCK=$block BUILD=$out LEVEL=$level MODE=func CORNER=$corner TILE_SOURCE=$tiles \
    SDC="$constraints/$block.func.sdc" \
    sta -no_init -no_splash -threads 1 -exit scripts/path_classes.tcl > "$out/logs/func.$corner.log" 2>&1 &
done
wait

failed=0
for corner in slow fast; do
  log=$out/logs/func.$corner.log
  table=$out/reports/func.$corner.classes.txt
  [ -s "$table" ] && cat "$table" && echo
  grep '^path_classes:' "$log"
  if ! grep -q "^path_classes: func.$corner pass$" "$log"; then
    failed=1
    grep -q "^path_classes: func.$corner FAIL" "$log" || { echo "path_classes: func.$corner FAIL sta stopped, see $log"; tail -n 5 "$log"; }
  fi
done

if [ $failed -ne 0 ]; then
  echo "PATH CLASSES FAIL"
  exit 1
fi
echo "PATH CLASSES PASS"
