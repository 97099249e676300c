#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the label latency check
# ============================================================================

# Run as: tests/cases/label_latency/run_case.sh extra_stages|bypass|truncated [final|synth]
# Exits 0 only when scripts/label_latency.py fails on the bad netlist, and
# fails for the reason that the case expects.
set -u
cd "$(dirname "$0")/../../.."

name=${1:?case name}
stage=${2:-final}
case $stage in
  final) top=build/dmap_top/6_final.v tile=build/dmap_tile/6_final.v ;;
  synth) top=build/dmap_top/1_synth.v tile=build/dmap_tile/1_synth.v ;;
  *) echo "run_case: unknown stage $stage" >&2; exit 2 ;;
esac

out=build/label_latency/cases/$name
rm -rf "$out"
mkdir -p "$out"

case $name in
  extra_stages)
    tests/cases/label_latency/wrap_netlist.py extra_stages "$tile" "$out/dmap_tile.v" || exit 2
    tile=$out/dmap_tile.v
    expect='label_data: up to 9 registers, more than 8' ;;
  bypass)
    tests/cases/label_latency/wrap_netlist.py bypass "$top" "$out/dmap_top.v" || exit 2
    top=$out/dmap_top.v
    expect='sym_data\[0\] reaches label_data\[0\] through logic alone' ;;
  truncated)
    head -c $(( $(stat -c %s "$tile") / 2 )) "$tile" > "$out/dmap_tile.v" || exit 2
    tile=$out/dmap_tile.v
    expect='yosys cannot read the netlists' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

if scripts/label_latency.py --top "$top" --tile "$tile" --out "$out" > "$out/check.log" 2>&1; then
  echo "label_latency case $name: the check passed on a bad input"
  exit 1
fi
if ! grep -q "$expect" "$out/check.log"; then
  echo "label_latency case $name: the check failed, but not with '$expect'"
  tail -n 5 "$out/check.log"
  exit 1
fi
grep -E '^label_latency: .*(more than|through logic|cannot read)' "$out/check.log" | head -3
echo "label_latency case $name: failed as expected"
