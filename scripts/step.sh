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

# Runs a step in the background; step_wait collects its result in order
declare -A step_pids
step_background() {
  local name=$1
  shift
  mkdir -p "$logs"
  rm -f "$logs/$name.status"
  (
    start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
      echo "pass $((SECONDS - start))" > "$logs/$name.status"
    else
      echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
    fi
  ) &
  step_pids[$name]=$!
}

step_wait() {
  local name=$1
  local result=FAIL seconds=0
  wait "${step_pids[$name]}"
  if [ -f "$logs/$name.status" ]; then
    read -r result seconds < "$logs/$name.status"
  fi
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
    printf '  pass  %-24s %6d s  (in the background)\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '  FAIL  %-24s %6d s  (in the background, %s/%s.log)\n' "$name" "$seconds" "$logs" "$name"
    tail -n 25 "$logs/$name.log" | sed 's/^/        /'
  fi
}
