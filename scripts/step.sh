# ============================================================================
# step.sh : one logged step of a check list, and its tally
# ============================================================================

passed=0
failed=0
failures=()

# Runs one step with its log in the folder named by $logs
step() {
  local name=$1
  shift
  mkdir -p "$logs"
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '  pass  %-24s %6d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '  FAIL  %-24s %6d s  (%s/%s.log)\n' "$name" $((SECONDS - start)) "$logs" "$name"
    tail -n 25 "$logs/$name.log" | sed 's/^/        /'
  fi
}

tally() {
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
