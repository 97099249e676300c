#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration steps and their tally
# ============================================================================

set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
logs=build/ci
source scripts/step.sh

# ============================================================================
# Model and vectors
# ============================================================================

step model_selftest    python3 model/test_model.py
step model_vectors     python3 model/gen_vectors.py --check

# ============================================================================
# Function: design, bench, mutants and coverage at both levels
# ============================================================================

step top_function      signoff run signoff/dmap_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top -j "$jobs"
step tile_function     signoff run signoff/dmap_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tile -j "$jobs"

# ============================================================================
# Flow through placement of the tile, and the top's floorplan
# ============================================================================

step tile_flow         make ci-flow
step top_floorplan     make floorplan-top
step tile_early        signoff run signoff/dmap_tile.toml --early build/dmap_tile/3_place.odb --out build/signoff/ci_tile_early -j "$jobs"
step top_early         signoff run signoff/dmap_top.toml  --early build/dmap_top/2_floorplan.odb --out build/signoff/ci_top_early -j "$jobs"
step floorplan_targets openroad -python -exit scripts/check_floorplan.py --top-db build/dmap_top/2_floorplan.odb --tile-db build/dmap_tile/2_floorplan.odb
step floorplan_cases   openroad -python -exit scripts/check_floorplan.py --self-test --top-db build/dmap_top/2_floorplan.odb --tile-db build/dmap_tile/2_floorplan.odb

# ============================================================================
# Four-state reset check, and its bad-input case
# ============================================================================

step reset_x           scripts/reset_x.sh
step reset_x_case      tests/cases/reset_x/run_case.sh

# ============================================================================
# Vt mix of the placed tile, and its bad-input case
# ============================================================================

vt_mix_bad_case() {
  IN=build/dmap_tile/3_place.odb OUT=build/ci/all_slvt.odb openroad -exit -no_init tests/cases/vt_mix/all_slvt.tcl
  ! openroad -python -exit scripts/vt_mix.py build/ci/all_slvt.odb
}

step vt_mix            openroad -python -exit scripts/vt_mix.py build/dmap_tile/3_place.odb
step vt_mix_case       vt_mix_bad_case

# ============================================================================
# Tally
# ============================================================================

tally
