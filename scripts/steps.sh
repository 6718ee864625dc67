# Steps of a long make run: each logs to its own file and leaves its status, and a summary ends
# the run. Sourced by ci.sh and signoff.sh.

STEP_DIR=${STEP_DIR:?}
mkdir -p "$STEP_DIR"
rm -f "$STEP_DIR"/*.status
step_names=()

run_step() {
  local name=$1
  shift
  local log=$STEP_DIR/$name.log
  local start=$SECONDS
  local status=0
  "$@" >"$log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$STEP_DIR/$name.status"
  if [ "$status" -eq 0 ]; then
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    echo "== $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# step NAME COMMAND...: runs in the foreground
step() {
  step_names+=("$1")
  echo "== $1: $*"
  run_step "$@"
}

# step_background NAME COMMAND...: runs beside the next steps until finish_steps
step_background() {
  step_names+=("$1")
  echo "== $1 (in the background): $*"
  run_step "$@" &
}

finish_steps() {
  wait
  local passed=0
  local failed=0
  echo
  for name in "${step_names[@]}"; do
    if [ ! -f "$STEP_DIR/$name.status" ]; then
      printf '%-18s FAILED no status\n' "$name"
      failed=$((failed + 1))
      continue
    fi
    read -r status seconds < "$STEP_DIR/$name.status"
    if [ "$status" -eq 0 ]; then
      printf '%-18s passed %6d s\n' "$name" "$seconds"
      passed=$((passed + 1))
    else
      printf '%-18s FAILED %6d s  %s\n' "$name" "$seconds" "$STEP_DIR/$name.log"
      failed=$((failed + 1))
    fi
  done
  echo "total $SECONDS s"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
