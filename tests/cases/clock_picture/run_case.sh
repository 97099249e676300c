#!/usr/bin/env bash
# ============================================================================
# run_case.sh : one bad-input case of the clock tree picture
# ============================================================================

# Run as: tests/cases/clock_picture/run_case.sh unparsed_row|empty_table|missing_table
# Exits 0 only when scripts/clock_tree_picture.py fails on the bad table for
# the reason that the case expects.
set -u
cd "$(dirname "$0")/../../.."

# The table is read before the database, so one level serves and the cases
# need no build.
tool=clock_picture
name=${1:?case name}
level=tile
source tests/cases/expect_failure.sh

table=$out/clock_tree_ss.csv
cat > "$table" <<'TABLE'
kind,instance,clock,x_um,y_um,arrival_ps,driver
cell,clkbuf_0_clk,clk,24.100,30.450,41.20,clk
cell,clkbuf_1_0__f_clk,clk,12.300,20.100,58.75,clkbuf_0_clk
sink,g_lane\[0\].u_lane/_1204_,clk,11.800,18.340,71.06,clkbuf_1_0__f_clk
sink,g_lane\[0\].u_lane/_1207_,clk,13.020,22.610,72.48,clkbuf_1_0__f_clk
TABLE

case $name in
  unparsed_row)
    # A sink whose arrival was not found
    echo 'sink,g_lane\[0\].u_lane/_1210_,clk,12.460,19.900,n/a,clkbuf_1_0__f_clk' >> "$table"
    expect='line 6 is not parsed' ;;
  empty_table)
    sed -i '2,$d' "$table"
    expect='holds no row' ;;
  missing_table)
    rm "$table"
    expect='clock_tree_ss.csv is missing' ;;
  *) echo "run_case: unknown case $name" >&2; exit 2 ;;
esac

expect_failure "$expect" "$out/check.log" \
  openroad -python -exit scripts/clock_tree_picture.py "build/$block/6_final.odb" "$table" "$out/clock_tree_ss.png"
