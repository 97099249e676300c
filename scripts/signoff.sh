#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels to GDS, sign-off and project checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

# The tile's runs share the machine with the top build (14 threads); the
# top's two runs share it with each other and the project checks, at 6
# threads each on the 15 cores of the build machine. The top's DRC is most
# of its run.
tile_jobs=${SIGNOFF_TILE_JOBS:-4}
top_jobs=${SIGNOFF_TOP_JOBS:-6}
logs=build/signoff_checks
source scripts/step.sh

# With SIGNOFF_RELEASE=1 (make signoff RELEASE=1) each sign-off is a release:
# a run with --record writes the build's figures to runs/signoff.csv, and a
# whole run with --release then judges everything, the record included. The
# record run leaves out the two checks that make no recorded figure and take
# most of a run's time (drc and mutants); the release run has every check.
# Without it, each sign-off is one whole run that compares its figures with
# the committed record.
release=${SIGNOFF_RELEASE:-0}
record_checks=lock,design,bench,coverage,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,record

# $1 configuration name, $2 cores
sign_off() {
  local name=$1 jobs=$2
  if [ "$release" = 1 ]; then
    signoff run "signoff/$name.toml" --record --only "$record_checks" -j "$jobs" --out "build/signoff/${name}_record" || return 1
    signoff run "signoff/$name.toml" --release -j "$jobs" --out "build/signoff/$name"
  else
    signoff run "signoff/$name.toml" -j "$jobs" --out "build/signoff/$name"
  fi
}

# ============================================================================
# Tile
# ============================================================================

# The tile's sign-off, its Vt ECO and that ECO's sign-off run while the top
# is built on the tile's views: none of them reads the top, and the top's
# Vt ECO needs the tile's Vt views as soon as the top is closed.
step tile_build        make final-tile
step_background tile_signoff sign_off dmap_tile "$tile_jobs"
step vt_tile           make vt-tile
step_background tile_vt_signoff sign_off dmap_tile_vt "$tile_jobs"

# ============================================================================
# Top
# ============================================================================

# The top's sign-off reads the tile's run, and runs beside the top's Vt ECO,
# that ECO's sign-off and the project checks.
step top_build         make final-top
step_wait tile_signoff
step_background top_signoff sign_off dmap_top "$top_jobs"

# ============================================================================
# Vt recovery ECO of the top
# ============================================================================

# The ECO starts from the closed top and is timed with the tile's views after
# the tile's own ECO.
step vt_top            make vt-top
step_wait tile_vt_signoff
step_background top_vt_signoff sign_off dmap_top_vt "$top_jobs"

# ============================================================================
# Project checks
# ============================================================================

clock_report() {
  local block=$1
  for corner in ss ff; do
    BLOCK=$block BUILD=build/$block CORNER=$corner openroad -exit -no_init scripts/clock_report.tcl || return 1
  done
}


step clock_tile        clock_report dmap_tile
step clock_top         clock_report dmap_top
step clock_report_case tests/cases/clock_report/run_case.sh unknown_pin
step clock_picture     make clock-picture
step clock_picture_case tests/cases/clock_picture/run_case.sh unparsed_row
step flat_timing       scripts/flat_timing.sh
step flat_timing_case  tests/cases/flat_timing/run_case.sh tight_clock tile
step view_flat         python3 scripts/view_against_flat.py
step view_flat_case    tests/cases/view_against_flat/run_case.sh build/view_against_flat
step reset_x           scripts/reset_x.sh
step reset_x_case      tests/cases/reset_x/run_case.sh
step vt_mix            openroad -python -exit scripts/vt_mix.py build/dmap_tile/6_final.odb build/dmap_top/6_final.odb
step layout_targets    openroad -python -exit scripts/check_floorplan.py --final --top-db build/dmap_top/6_final.odb --tile-db build/dmap_tile/6_final.odb
step label_latency     python3 scripts/label_latency.py
step label_latency_case tests/cases/label_latency/run_case.sh extra_stages final
step scan_shift_tile   python3 scripts/scan_shift.py --level tile
step scan_shift_case   python3 scripts/scan_shift.py --level tile --self-test
step scan_shift_top    python3 scripts/scan_shift.py --level top

step_wait top_signoff
step path_classes      scripts/path_classes.sh --level top --tiles views
step path_classes_case tests/cases/path_classes/run_case.sh inner_start tile
step shift_hold_tile   scripts/shift_hold.sh --level tile
step shift_hold_top    scripts/shift_hold.sh --level top
step shift_hold_case   tests/cases/shift_hold/run_case.sh foreign_hop tile
step shift_hold_mode_case tests/cases/shift_hold/run_case.sh scan_en_low tile
step power_breakdown   make power-breakdown power_configs="dmap_tile dmap_top"
step power_breakdown_case tests/cases/power_breakdown/run_case.sh duplicated_row
step vt_mix_eco        openroad -python -exit scripts/vt_mix.py build/dmap_tile_vt/6_final.odb build/dmap_top_vt/6_final.odb
step flat_timing_eco   scripts/flat_timing.sh --out build/flat_timing/top_vt \
  --top-netlist build/dmap_top_vt/6_final.v --top-spef build/dmap_top_vt/6_final.spef \
  --tile-netlist build/dmap_tile_vt/6_final.v --tile-spef build/dmap_tile_vt/6_final.spef
step_wait top_vt_signoff
step power_breakdown_vt make power-breakdown power_configs="dmap_tile_vt dmap_top_vt"

# ============================================================================
# Hand-off views
# ============================================================================

step views             make views
step views_check       make views-check
step views_check_case  tests/cases/handoff_check/run_case.sh build/handoff build/dmap_tile_vt
step handoff_sdc_case  env HANDOFF_BUILD=build/dmap_top_vt HANDOFF_TILE_VT=build/dmap_tile_vt \
  tests/cases/handoff_sdc/run_case.sh budget_changed build/dmap_top_vt/handoff_sdc

# ============================================================================
# Tally
# ============================================================================

echo
for name in tile_signoff top_signoff tile_vt_signoff top_vt_signoff; do
  grep -h '^SIGNOFF' "$logs/$name.log" 2>/dev/null | sed "s/^/  $(printf '%-16s' "$name") /"
done
tally
