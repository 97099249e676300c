#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the flat timing check
# ============================================================================

# Run as: tests/cases/flat_timing/run_case.sh tight_clock|missing_net|missing_file [tile|top]
# Exits 0 only when scripts/flat_timing.sh fails on the bad input, and fails
# for the reason that the case expects. Each case runs func at the slow corner.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
level=${2:-tile}
tool=flat_timing
source tests/cases/expect_failure.sh

options=(--level "$level" --modes func --corners slow --out "$out")

case $name in
  tight_clock)
    # A 600 ps clock leaves the tile's critical paths about 250 ps short
    sed 's/-period 941 /-period 600 /' "constraints/$block.func.sdc" > "$out/constraints/$block.func.sdc"
    grep -q -- '-period 600 ' "$out/constraints/$block.func.sdc" || exit 2
    options+=(--constraints "$out/constraints")
    expect='FAIL setup WNS -' ;;
  missing_net)
    # The first net of the tile SPEF with a load pin is dropped
    awk '
      /^\*D_NET/ { block = $0 "\n"; inside = 1; next }
      inside {
        block = block $0 "\n"
        if (/^\*END/) {
          inside = 0
          if (!done && block ~ /\n\*I [^\n]* I /) { done = 1 } else { printf "%s", block }
        }
        next
      }
      { print }' build/dmap_tile/6_final.spef > "$out/dmap_tile.spef" || exit 2
    options+=(--tile-spef "$out/dmap_tile.spef")
    expect='FAIL [0-9]* unannotated net' ;;
  missing_file)
    options+=(--tile-netlist "$out/dmap_tile.v")
    expect='FAIL missing input' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

expect_failure "$expect" "$out/check.log" scripts/flat_timing.sh "${options[@]}"
