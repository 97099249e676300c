#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the hand-off SDC check
# ============================================================================

# Run as: tests/cases/handoff_sdc/run_case.sh budget_changed|preset_dropped|helper_sourced [FOLDER]
# FOLDER holds the written dmap_top.func.sdc (default build/dmap_top/handoff_sdc).
# Exits 0 only when scripts/handoff_sdc.sh fails on the edited file, and fails
# for the reason that the case expects. Each case runs func at SS. The check
# reads the top in HANDOFF_BUILD (default build/dmap_top), with the tile views
# of HANDOFF_TILE_VT where that is set, as the file was written.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
written=${2:-build/dmap_top/handoff_sdc}/dmap_top.func.sdc
if [ ! -s "$written" ]; then
  echo "run_case: $written is missing; run scripts/handoff_sdc.sh first" >&2
  exit 2
fi

out=build/handoff_sdc_cases/$name
rm -rf "$out"
mkdir -p "$out/plain"
bad=$out/plain/dmap_top.func.sdc

case $name in
  budget_changed)
    # The sym_data[5] input budget grows from 376 to 396 ps
    sed 's/^\(set_input_delay \)376\.000\( .* -max .*\[get_ports {sym_data\[5\]}\]\)$/\1396.000\2/' "$written" > "$bad"
    expect='FAIL .*port {sym_data\[5\]}' ;;
  preset_dropped)
    # Without the variable, rst_n is no longer timed through the clear pins
    sed '/^set sta_preset_clear_arcs_enabled 1$/d' "$written" > "$bad"
    expect='FAIL .*port rst_n' ;;
  helper_sourced)
    sed 's|^current_design dmap_top$|&\nsource /opt/signoff/sdc.tcl|' "$written" > "$bad"
    expect='FAIL .* is not plain SDC' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac
if cmp -s "$written" "$bad"; then
  echo "run_case: the edit of case $name changed nothing" >&2
  exit 2
fi

if scripts/handoff_sdc.sh --modes func --corners ss --plain "$out/plain" --out "$out/check" \
    --build "${HANDOFF_BUILD:-build/dmap_top}" --tile-vt "${HANDOFF_TILE_VT:-}" > "$out/check.log" 2>&1; then
  echo "handoff_sdc case $name: the check passed on a bad input"
  exit 1
fi
if ! grep -q "$expect" "$out/check.log"; then
  echo "handoff_sdc case $name: the check failed, but not with '$expect'"
  tail -n 8 "$out/check.log"
  exit 1
fi
grep -m 1 "$expect" "$out/check.log"
echo "handoff_sdc case $name: failed as expected"
