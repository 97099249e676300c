#!/usr/bin/env bash
# ============================================================================
# run_case.sh : four-state reset check on an RTL copy without a reset
# ============================================================================

# Exits 0 only when scripts/reset_x.sh fails on the patched copy
set -u
cd "$(dirname "$0")/../../.."

rm -rf build/reset_x/bad
mkdir -p build/reset_x
cp -r rtl build/reset_x/bad
patch -s -d build/reset_x/bad -p2 < tests/cases/reset_x/label_valid_no_reset.patch || exit 2
! scripts/reset_x.sh build/reset_x/bad
