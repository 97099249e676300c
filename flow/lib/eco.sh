#!/bin/sh
# ============================================================================
# eco.sh : the repair stage, one openroad session a round
# ============================================================================
#
# Usage: flow/lib/eco.sh OPENROAD-COMMAND...  (with BLOCK and BUILD set)
#
# flow/lib/eco.tcl runs one round a session (ECO_ROUND) and leaves
# BUILD/5_3_eco_ROUND.status: "next" when another round follows, "done" when
# it has written BUILD/5_3_eco.odb. A session that ends without a status, or
# more rounds than eco_max_sessions, fails the stage.
set -eu
: "${BUILD:?BUILD is not set}"
eco_max_sessions=6
rm -f "$BUILD"/5_3_eco_*.status "$BUILD/5_3_eco.odb"
round=1
while :; do
  echo "eco.sh: round $round in a session of its own, $(date -u +%H:%M:%S)"
  ECO_ROUND=$round "$@" flow/lib/eco.tcl
  status_file="$BUILD/5_3_eco_$round.status"
  if [ ! -f "$status_file" ]; then
    echo "eco.sh: round $round left no status" >&2
    exit 1
  fi
  status=$(cat "$status_file")
  case "$status" in
    done) break ;;
    next) ;;
    *) echo "eco.sh: round $round left status '$status'" >&2; exit 1 ;;
  esac
  round=$((round + 1))
  if [ "$round" -gt "$eco_max_sessions" ]; then
    echo "eco.sh: more than $eco_max_sessions rounds" >&2
    exit 1
  fi
done
if [ ! -f "$BUILD/5_3_eco.odb" ]; then
  echo "eco.sh: no $BUILD/5_3_eco.odb after round $round" >&2
  exit 1
fi
echo "eco.sh: stage done after round $round"
