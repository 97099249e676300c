#!/usr/bin/env bash
# ============================================================================
# handoff_check.sh : the hand-off views of dmap_top opened as a user would
# ============================================================================

# Run as: scripts/handoff_check.sh [--handoff FOLDER] [--tile-vt FOLDER]
#   [--corners "ss ff"] [--out FOLDER] [--tolerance PS]
# Reads the GDS and LEF back in KLayout against the netlist's ports
# (scripts/handoff_layout.py), and times each corner's Liberty view in sta
# against the netlist and SPEF under the same port constraints
# (scripts/handoff_timing.tcl, scripts/handoff_compare.py). --tile-vt names
# the tile build whose views the netlist's tiles are timed with.
set -u
cd "$(dirname "$0")/.."

handoff=build/handoff
tile_vt=
corners="ss ff"
out=build/handoff_check
tolerance=5

while [ $# -gt 0 ]; do
  if [ $# -lt 2 ]; then
    echo "handoff_check: $1 needs a value" >&2
    exit 2
  fi
  case $1 in
    --handoff)   handoff=$2 ;;
    --tile-vt)   tile_vt=$2 ;;
    --corners)   corners=$2 ;;
    --out)       out=$2 ;;
    --tolerance) tolerance=$2 ;;
    *) echo "handoff_check: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out/logs"
failed=0

# ============================================================================
# GDS and LEF
# ============================================================================

if ! "$python" scripts/handoff_layout.py "$handoff" > "$out/logs/layout.log" 2>&1; then
  failed=1
fi
grep '^handoff_layout' "$out/logs/layout.log" || { echo "handoff_check: FAIL layout read-back printed nothing"; tail -n 5 "$out/logs/layout.log"; failed=1; }

# ============================================================================
# Liberty against netlist and SPEF, one corner a session
# ============================================================================

for corner in $corners; do
  pids=()
  for role in netlist model; do
    env BLOCK=dmap_top BUILD="$out" ROLE=$role CORNER=$corner HANDOFF="$handoff" OUT="$out" TILE_VT="$tile_vt" \
      sta -no_init -no_splash -threads 2 -exit scripts/handoff_timing.tcl > "$out/logs/$role.$corner.log" 2>&1 &
    pids+=($!)
  done
  for index in 0 1; do
    role=$([ $index -eq 0 ] && echo netlist || echo model)
    if ! wait "${pids[$index]}" || ! grep -q "^handoff_timing: $role.$corner wrote" "$out/logs/$role.$corner.log"; then
      echo "handoff_check: FAIL $role session at $corner, see $out/logs/$role.$corner.log"
      grep '^handoff_timing' "$out/logs/$role.$corner.log"
      tail -n 3 "$out/logs/$role.$corner.log"
      failed=1
      continue 2
    fi
  done
  echo
  echo "Liberty view at $corner against the netlist and SPEF"
  python3 scripts/handoff_compare.py "$out/netlist.$corner.tsv" "$out/model.$corner.tsv" "$tolerance" \
    > "$out/$corner.compare.rpt" 2>&1 || failed=1
  head -n 30 "$out/$corner.compare.rpt"
done

echo
echo "reports in $out"
if [ $failed -ne 0 ]; then
  echo "HANDOFF CHECK FAIL"
  exit 1
fi
echo "HANDOFF CHECK PASS"
