#!/usr/bin/env bash
# ============================================================================
# reset_x.sh : four-state reset check of dmap_top in Icarus
# ============================================================================

# Run as: scripts/reset_x.sh [RTL_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=build/reset_x
mkdir -p "$out"

# The clock gate is the kit's cell, simulated from the kit's own model.
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

iverilog -g2012 -o "$out/reset_x.vvp" -s dmap_reset_x_tb \
  tests/reset_x/dmap_reset_x_tb.sv "$rtl"/*.sv sim/fakeram7_128x64.sv "$cells"
vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
grep -q '^RESET_X PASS' "$out/reset_x.log"
