#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the path class report
# ============================================================================

# Run as: tests/cases/path_classes/run_case.sh inner_start|missing_netlist [tile|top]
# Exits 0 only when scripts/path_classes.sh fails on the bad input for the
# reason that the case expects.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
level=${2:-tile}
tool=path_classes
source tests/cases/expect_failure.sh

options=(--level "$level" --out "$out")

case $name in
  inner_start)
    # An input delay on a buffer output starts paths inside the logic, on a
    # pin that is neither a port nor a register, and 900 ps makes them the
    # worst in setup
    cp "constraints/$block.func.sdc" "$out/constraints/$block.func.sdc"
    cat >> "$out/constraints/$block.func.sdc" <<'SDC'
set_input_delay 900 -clock clk -add_delay [lindex [get_pins -of_objects [get_cells -filter "ref_name =~ BUFx2*" *] -filter "direction == output"] 0]
SDC
    options+=(--constraints "$out/constraints")
    expect='lies outside every class' ;;
  missing_netlist)
    # The level's netlist is not where the flow writes it
    export TILE_NETLIST=$out/dmap_tile.v TOP_NETLIST=$out/dmap_top.v
    expect='FAIL missing input' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

expect_failure "$expect" "$out/check.log" scripts/path_classes.sh "${options[@]}"
