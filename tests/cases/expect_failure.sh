# ============================================================================
# expect_failure.sh : level and verdict of one bad-input case
# ============================================================================

# Sourced by a case script after it sets tool, name and level. Each case
# starts from an empty folder.
case $level in
  top)  block=dmap_top ;;
  tile) block=dmap_tile ;;
  *) echo "run_case: unknown level $level" >&2; exit 2 ;;
esac

out=build/$tool/cases/$level/$name
rm -rf "$out"
mkdir -p "$out/constraints"

# Runs the check on the bad input into a log, and succeeds only when the
# check fails and the log holds the expected reason
expect_failure() {
  local expect=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "$tool case $name: the check passed on a bad input"
    return 1
  fi
  if ! grep -q "$expect" "$log"; then
    echo "$tool case $name: the check failed, but not with '$expect'"
    tail -n 8 "$log"
    return 1
  fi
  grep -m 1 "$expect" "$log"
  echo "$tool case $name: failed as expected"
}
