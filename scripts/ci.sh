#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
export NUM_CORES=${NUM_CORES:-4}
STEP_DIR=build/ci/steps
source scripts/steps.sh

# BENCH
# The sign-off command's bench, mutant and coverage runs take longest, so they run beside the flow.
step_background bench_part make ci-bench-part
step_background bench_top make ci-bench-top

# PARTITION
step flow_part make part-ci
step flow_test make part-ci-test
step early_part make part-early
step equiv_part make part-equiv
step floorplan_part make part-check
step floorplan_test make part-check-test

# TOP
# The top reads the partition's views, which must stand before make reads the top's rules.
step abstract_part make part-abstract
step flow_top make top-ci
step flow_top_test make top-ci-slack-test
step early_top make ci-top-early
step equiv_top make top-equiv
step floorplan_top_test make top-check-test

finish_steps
