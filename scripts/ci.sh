#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
export NUM_CORES=${NUM_CORES:-4}
passed=0
failed=0
summary=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    summary+=("$(printf '%-16s passed %6d s' "$name" $((SECONDS - start)))")
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-16s FAILED %6d s  %s' "$name" $((SECONDS - start)) "$log")")
    echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -25 "$log" | sed 's/^/   | /'
  fi
}

# BENCH
step bench_part make ci-bench-part
step bench_top make ci-bench-top

# PARTITION
step flow_part make part-ci
step flow_test make part-ci-test
step early_part make part-early
step eqcheck_part make part-eqcheck
step floorplan_part make part-check
step floorplan_test make part-check-test

# TOP
# The top reads the partition's views, which must stand before make reads the top's rules.
step abstract_part make part-abstract
step flow_top make top-ci
step early_top make ci-top-early
step eqcheck_top make top-eqcheck

echo
printf '%s\n' "${summary[@]}"
echo "total $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
